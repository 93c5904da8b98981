# deliberate test bug: the first NAND2 inside a lane becomes an AND2, so its output is inverted
0,/^\( *\)NAND2x1_ASAP7_75t_\([A-Z]*\) \(\\gen_lane\)/s//\1AND2x2_ASAP7_75t_\2 \3/
