1 GHz speed grade of the base revision
======================================

The grade is the base revision with the level-bus pause fixed (``rtl/``)
built for a 1.000 ns clock in the released base's outline and pins, as its
own configuration ``signoff/brocket_rdoq_1ghz.toml``. It met 1.000 ns at
the first attempt, from unchanged RTL, so ``grade/speed_1ghz.patch`` does
not exist and the grade's copy of the RTL equals ``rtl/`` file for file.
Its layout differs from the base's flow in three places, all in
``grade/``: the grid below M8, the spare groups placed before the clock
tree, and the frame read from the released base layout (stage ``8_eco``).

The whole sign-off of the grade gave SIGNOFF PASS with ``--record`` on the
layout built at commit ``834d186``. The first whole run on the same layout
passed every check but ``record``, which had no figures yet.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 643 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 17 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_throughput=1 synth_cells=57445 die_area_um2=32610 core_area_um2=32610
            cell_area_um2=12097 wire_length_um=3.9308e+05 power_mw=75.902 period_ns=1
            setup_slack_ns=0.023787 hold_slack_ns=0.007388 timed_endpoints=73558
   SIGNOFF PASS brocket_rdoq_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs gave the same figures. The figures below come from them.

Trial by path class
-------------------

``make grade-report`` times a stage of the grade at SS with the grade's
constraints (``grade/trial_report.tcl``) and gives the worst path of each
class, its data delay and the share of that delay in adder cells (FA, HA
and MAJ). The first column is the trial at placement from unchanged RTL
with the released flow, before any timing repair and with SLVT held back.
The other columns are after the tree and after routing of that first
layout, and the routed grade as built (its grid and spares in), by the
flow's timer; the routed columns read the extracted SPEF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class (slack ps, data ps, adders)
     - placement
     - after the tree
     - routed, first layout
     - routed grade
   * - quantizer partial products (``q2``)
     - +35.5, 812.6, 59%
     - +21.1, 849.1, 64%
     - +20.5, 839.1, 65%
     - +21.0, 813.9, 70%
   * - quantizer scale product (``q3``)
     - +100.4 (a scan path)
     - +48.0, 786.5, 55%
     - +58.4, 778.6, 55%
     - +64.4, 790.0, 55%
   * - quantizer distortion (``q5``)
     - +47.9, 815.3, 67%
     - +22.0, 831.8, 67%
     - +26.8, 828.1, 67%
     - +18.3, 838.0, 72%
   * - quantizer choice
     - +90.2
     - +109.2
     - +115.1
     - +102.0
   * - ACS loop, lanes 0 to 2
     - +125.0 to +132.6, 707 to 752
     - +91.3 to +118.6
     - +102.3 to +121.2
     - +94.7 to +114.5, 722 to 748
   * - trellis, rate products (``t1``)
     - **-21.8**, 915.7, 64%
     - +17.2, 833.2, 66%
     - +19.6, 834.9, 64%
     - +19.1, 840.0, 62%
   * - group decision
     - +50.9, 814.9, 78%
     - +20.1
     - +28.6
     - +22.8
   * - coefficient inputs, ``coef_ready`` (560 ps)
     - +373.1, +255.0
     - +293.6, +215.2
     - +275.2, +252.6
     - +268.6, +233.5
   * - level outputs, ``lvl_ready`` (560 ps)
     - +295.2, +318.1
     - +254.1, +183.9
     - +278.1, +199.2
     - +258.7, +142.4
   * - cost outputs, ``cost_valid``, ``cost_ready`` (390 ps)
     - +249.9, +172.9, +160.7
     - +198.9, +129.3, +64.5
     - +206.3, +152.5, +71.9
     - +197.0, +136.3, +36.7
   * - macro outputs, macro inputs
     - +682.3, +704.0
     - +630.4, +621.0
     - +637.6, +629.8
     - +637.8, +623.4
   * - scan inputs, reset pin, reset tree
     - +60.8, +886.2, +638.9
     - +48.3, +889.7, +546.3
     - +84.2, +919.2, +522.7
     - +89.6, +911.4, +570.0

At placement only the rate products of the trellis missed, by 21.8 ps, on
a path of 32 cells from ``rc_lambda`` to ``t1_zero_term``. The timing
repair after the tree closed it with the released rule, and every class met
from then on. Synthesis at 1.000 ns built the arithmetic wider than at
1.111 ns: the scale product, 1,013 ps of data at SS in the 1.1 base, is
790 ps in the grade. The adder classes (partial products, distortion,
rate products, group decision) are the closest, at +18 to +23 ps, and no
class needed a change of structure, so the RTL stayed as it is.

The SLVT rule is the released flow's and is not changed for the grade:
synthesis maps LVT and takes SLVT where its own timing needs it (9.0% of
the netlist), repair at placement may use LVT only, and the repair after
the tree and at global route may swap a cell to SLVT only on a path below
its setup target. The tree's repair swapped 2,828 cells this way; the routed
grade has 7.3% SLVT, against the limit of 32%.

The worst path at sign-off is the rate product of lane 0
(``path_excerpt.py`` on the first whole run):

.. code-block:: text

   startpoint  gen_lane[0].u_lane.u_rate_ctx.rc_lambda[1]$_DFFE_PP_
   endpoint    gen_lane[0].u_lane.u_trellis.t1_zero_term[1][14]$_DFFE_PP_
                     297.4     297.4   launch clock network, 9 cells
                              1184.0   data arrival time
                    1000.0    1000.0   clock clk (rise edge)
                     241.5    1241.5   capture clock network, 8 cells
                     -33.0    1208.5   clock uncertainty
                      25.0    1233.5   clock reconvergence pessimism
                     -25.7    1207.8   library setup time
                               +23.8   slack (MET)
   data path 886.6 ps through 30 cells, by cell: MAJx2 x12 368.6 ps (42%), FAx1 x6 148.7 ps (17%),
   BUFx3 x3 117.0 ps (13%), SDFHx1 x1 51.6 ps (6%), 6 other cells 200.5 ps

The worst hold path is a scan shift step inside lane 0's cost record
(``rdata[22]`` to ``rdata[30]/SI``), +7.4 ps at FF.

Grid
----

The released base's ir check (2.75% on VSS and 2.51% on VDD at 900 MHz)
had its hot spots on the M4 supply pins of the rate-table and
cost-record macros at the south edge, 16 to 19 mV against 4 to 9 mV in the
logic around them. Current leaves those pins through the M5 macro straps
into M6 and reaches M8 only where an M7 strap crosses, every 21.6 um. The
grade's grid (``grade/grid.tcl``) keeps M8, M9 and their cuts, adds an M7
strap between each pair of the base's (10.8 um pitch, every line of the
base kept), and doubles the M5 straps over the macros (1.35 um pitch).

``make grade-grid-trial`` draws both grids on the grade's placement and
compares the flow's static drop with the bump feed points and the grade's
macro powers. The flow's drop is a relative measure only, since its M8
and M9 resistances are those of the extraction rules and its cell powers
are estimates.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - released
     - 5.33 mV, at lane 2's cost record
     - 4.54 mV, at lane 2's rate table
   * - grade
     - 3.70 mV (-31%)
     - 3.78 mV (-17%), now in the logic

Global routing of the grade ended without overflow (the flow does not
allow congestion, so it would have stopped), and detailed routing ended
with no violation. Sign-off's ir check on the routed grade, at 75.9 mW with the
macro powers of 1 GHz:

.. list-table::
   :header-rows: 1

   * - rail
     - released base at 900 MHz (run 013)
     - grade at 1 GHz
   * - VDD
     - 2.51%
     - 2.46% (17.2 mV) at lane 2's rate table
   * - VSS
     - 2.75% (19.3 mV)
     - 1.65% (11.6 mV) at lane 2's cost record

The VDD hot spot at lane 2's rate table improved least: that macro sits at
the east edge, 28 um from the nearest VDD feed point, which the grade may
not move. ``doc/images/drop_grade.png`` is the drop map of the grade
(``scripts/drop_map.py``). It was drawn again from the same sign-off run's
drop files once the script gained its scale in mV and the feed points of
``signoff/bump_sources.toml``; the figures are unchanged.

Spare cells and their clock
---------------------------

``grade/spare_groups.tcl`` places the released mix in 49 groups on the
same 7 by 7 grid at the end of placement, into free sites only, FIRM and
dont_touch, after the scan chains are stitched. Every spare flop hangs on
the clock port's net, so the tree builder reached them: on the routed
grade ``make grade-check-spare-clocks`` traces all 98 spare flops to
``clk`` through buffers alone, on 29 leaf nets, none behind a clock gate
(at most 9 buffers deep). On the released base the same check fails on 95
of 98 flops and 64 of 66 leaves (``make spare-clocks-fault``), and on the
released final on 96 of 98. The farthest design cell lies 19.3 um from a
group (``make grade-check-spare-distance``), and the 833 spares are 1.2%
of the 69,341 placed cells. The floorplan check now counts spare flops
apart from the scan flops: 17,429 of 17,429 scan flops are chained and
none of the 98 spare flops is.

Frame
-----

``make grade-compare`` compares the grade's routed layout with the released
base (``8_eco``). The die, the core, 1,814 rows, 9 macros, 5,245 taps and
220 pin shapes are equal, both pin orders match ``flow/pin_order.txt``, and
the 1,053 lines of special wiring on M8 and M9, with the cuts between them,
are equal line for line. M1 to M7 and the cuts from M7 up to M8 may differ.
With one M8 strap moved by one unit the compare fails
(``make grade-compare-fault``).

Own checks
----------

``make grade-checks`` ran every own check on the routed grade, and each
passed: four-state reset (``XPROP PASS``, 340 level beats and 5 cost
words, no unknown control output), SLVT share 7.3%, floorplan and scan
(16 chains of 1,089 to 1,090 flops, 98 spare flops on none), scan shift of
all 16 chains, the proof of the routed netlist against the grade's
synthesized netlist (39,098 compare points, registers paired) and against
its RTL (1,188 points), spare-flop clocks, spare reach and the frame
compare. The clock report failed in that run only because a second make,
started by hand beside it, rewrote the same frame stamp (``mv: cannot stat
frame.sha.new``); run alone it passed at every corner and mode, with no
unclocked pin, insertion 230.1 to 324.8 ps and worst clock slew 83.5 ps
at SS. The fault targets ``grade-check-flow-check-spare-fault``,
``grade-check-spare-distance-fault``, ``grade-compare-fault``,
``spare-clocks-fault`` and ``spare-clocks-selftest`` failed their bad
inputs as they must.

Views
-----

``make grade-views`` built the grade's views from its own constraints:
``check-views`` passed (222 pins against the DEF, corner order on 1,896
delay tables, SS at least 1.81 ps over TT and TT at least 0.78 ps over
FF), the wrapper timing passed, and at the four corners of the range
``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF every
port check of the delivered models lies 2.00 ps or more below flat.

Figures
-------

From the whole sign-off run unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - grade
   * - period
     - 1.000 ns
   * - setup slack, func, SS / TT / FF
     - +23.8 / +138.9 / +196.2 ps
   * - hold slack, func, SS / TT / FF
     - +22.8 / +11.9 / +7.4 ps
   * - setup slack, shift, SS
     - +912.9 ps
   * - worst output setup at SS
     - +182.0 ps (``cost_valid``)
   * - port slack by bus at SS, flow's timer on the routed grade
     - coefficient +268.6, ``coef_ready`` +233.5, level +258.7,
       ``lvl_ready`` +142.4, cost +197.0, ``cost_valid`` +136.3,
       ``cost_ready`` +36.7 ps
   * - SLVT share
     - 7.3% of 69,341 cells
   * - cells
     - 57,445 synthesized, 69,341 placed
   * - cell area
     - 12,097 um2 (macros 5,999 um2)
   * - utilization
     - 55.96%
   * - wire length
     - 393,079 um
   * - workload power
     - 75.90 mW, an estimate (macros 47.17 mW)
   * - worst rail drop
     - 2.46% (17.2 mV, VDD)
   * - clock latency and skew
     - 265 ps at SS, skew 26 ps, clock slew 22.2 ps
   * - throughput on 32x32 TUs
     - 1.000 coefficients per cycle per lane

Checked and not checked
-----------------------

The grade's bench at 1.000 ns passed in RTL and, by the gatesim check, on
the synthesized and final netlists. Coverage was 99.9% of lines and 99.8%
of branches, and the mutants check caught every mutant with the clock-gate
bench; the design's own bench alone catches 28 of 30, as in the released
revisions. The rtl check leaves compare points to random cycles as
for the released revisions; the grade's own proofs are in
``make grade-checks``. The grid trial compares grids in the flow's own
analysis only, not at sign-off. The spare groups' reach is measured from
cell origins to group centres.
