# deliberate test bug: the clock root's total power is given as 10 mW
/^clkbuf_0_clk\t/s/\t[^\t]*$/\t0.01/
