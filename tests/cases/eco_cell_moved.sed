# deliberate test bug: one spare cell of the ECO'd DEF moves in x, so the base-layer compare must fail
0,/\(- spare_g0_AND2x2_0 AND2x2_ASAP7_75t_L + FIXED ( \)\([0-9]*\) /s//\11\2 /
