# deliberate test bug: the session lost every row of one SRAM
/^[a-z]*\tgen_lane\[2\]\.u_lane\.u_cost_rec\.u_macro\t/d
