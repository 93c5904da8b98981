# deliberate test bug: the internal power of the clock root is no number
s/^\(clkbuf_0_clk\t[^\t]*\t\)[^\t]*/\1n\/a/
