# deliberate test bug: the first chained scan flop is renamed as a spare, so the check must find a spare flop in a chain
0,/^ \(SDFHx[0-9]_ASAP7_75t_[A-Z]*\) \\gen_lane/s// \1 \\spare_gfault_gen_lane/
