Sign-off of the spare-cell layouts of release 1.0
=================================================

The spare-cell stage (``flow/spares.tcl``, stage ``7_spares``) places 49
groups of 17 spare cells and a tie cell on each routed 1.0 layout. Both
layouts were signed off with their spares before the metal-only change was
judged. The runs were made on the branch ``spares-on-1.0``, commit
``d29f980``, which is release 1.0 (``32ff204``) with the spare-cell stage
and the sign-off configurations reading ``7_spares``, so that the RTL, the
bench and the netlists are those of release 1.0. ``[frozen]`` compared each
spare-cell layout with its routed 1.0 layout, with placement, pins, pin
order and outline kept.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 590 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       4 of 4 items passed, 459 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq-final: 31 passed; not applicable: antenna, rebuilt, levels

Two first runs of the base failed and were stopped. The tie net of each
group had the name of its tie cell, which the netlist reader refuses, and
then the spare flops' clock pins were left undriven, so ``structure`` found
98 undriven pins and ``constrained`` 98 registers with no clock. The tie
net is now ``spare_gN_tie_lo``, and each spare flop is clocked from the
leaf net of the clock tree whose driver is nearest. Of the 66 leaves that
took a spare flop in the base, 64 are behind a clock gate. The first
``[frozen]`` also listed the fill under ``except``, which matched no change
and failed; it was taken out.

What moved
----------

The sign-off's frozen figures: 882 cells added (833 spares and 49 tie
cells), none removed, moved or resized. 151 nets of the base and 144 of the
final were routed again: the 49 new tie nets, the 66 and 64 clock leaves
that took a spare flop, and nets next to them that the router moved.

.. list-table:: Figures of release 1.0 and of the spare-cell layouts (sign-off)
   :header-rows: 1

   * - figure
     - base 1.0
     - base spares
     - final 1.0
     - final spares
   * - placed cells
     - 68,868
     - 69,750
     - 70,751
     - 71,633
   * - cell area
     - 11,961 um2
     - 12,058 um2
     - 12,228 um2
     - 12,325 um2
   * - wire length
     - 399,315 um
     - 400,060 um
     - 405,496 um
     - 406,232 um
   * - setup slack, SS, func
     - +26.7 ps
     - +26.7 ps
     - +26.2 ps
     - +26.2 ps
   * - hold slack, FF
     - +8.44 ps
     - +8.31 ps
     - +8.37 ps
     - +8.20 ps
   * - setup slack, SS, shift
     - +1,059 ps
     - +1,059 ps
     - +1,034 ps
     - +1,034 ps
   * - clock skew, SS
     - 24.4 ps
     - 24.7 ps
     - 24.4 ps
     - 24.7 ps
   * - workload power
     - 67.93 mW
     - 68.00 mW
     - 68.60 mW
     - 68.68 mW
   * - clock power
     - 7.64 mW
     - 7.65 mW
     - 7.72 mW
     - 7.74 mW
   * - leakage
     - 1.308 mW
     - 1.309 mW
     - 1.314 mW
     - 1.315 mW
   * - static drop, worst rail
     - 2.75%
     - 2.75%
     - 2.76%
     - 2.76%
   * - SLVT share (own check)
     - 6.3%
     - 6.3%
     - 6.9%
     - 6.8%

The spares add 97 um2 of cell area (0.8%), which is the 882 new LVT cells.
The 98 clocked spare flops add about 0.01 mW of clock power, and the spare
logic, tied low and idle, adds leakage alone, which together make the
0.07 to 0.09 mW of workload power. Hold at FF loses 0.13 ps in the base and
0.17 ps in the final, because the leaves that took a spare flop carry one
more load and were routed again. Setup and the drop are unchanged. The SLVT
share of the final falls by 0.1 point because the spares are LVT.

The farthest design cell is 20.7 um from a group in the base and 19.6 um in
the final (limit 30 um). The stage's own router ended with 0 violations on
both layouts, and so did sign-off's DRC.

Worst paths
-----------

Both revisions keep the paths of 1.0. The base's worst setup path at SS in
``func`` runs from ``q1_scale[11]`` to ``q2_high[22]`` in lane 0's
quantizer, through 14 full adders of the product's carry chain
(``scripts/path_excerpt.py`` on the run folder):

.. code-block:: text

   startpoint  gen_lane[0].u_lane.u_quantizer.q1_scale[11]$_DFFE_PP_
   endpoint    gen_lane[0].u_lane.u_quantizer.q2_high[22]$_DFFE_PP_
                     292.9     292.9   launch clock network, 8 cells
        4    41.0     60.6     353.5 v q1_scale[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
       18    64.4     64.4     417.9 ^ _4085_/Y (XOR2x2_ASAP7_75t_SL)
        1    59.4     76.5     639.7 v _4630_/SN (FAx1_ASAP7_75t_L)
       ...
        1    12.6     46.7    1305.5 ^ _4745_/Y (XOR2x2_ASAP7_75t_L)
                              1305.5   data arrival time
                              1332.3   data required time
                               +26.7   slack (MET)
   data path 1012.6 ps through 25 cells, by cell: FAx1 x14 571.4 ps (56%), MAJx2 x5 163.3 ps (16%), ...

Not checked here
----------------

The project's own checks were not run on these layouts; they ran on the
ECO'd layouts that follow from them (``runs/013_level_pause_eco.rst``).
The lock check compares with the locked limits in the working checkout;
the branch's runs had the lock available and it passed.
