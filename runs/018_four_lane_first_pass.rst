Four-lane derivative: synthesis, outline and first full pass
============================================================

The derivative is the base revision with the level-bus fix (``rtl/``) at
``LANES = 4``, with twelve macros, as its own configuration
``signoff/brocket_rdoq_4lane.toml``. Its make (``four_lane/four_lane.mk``)
copies ``rtl/`` to ``build/four_lane/rtl`` with the top's ``LANES`` default
set to 4, and gives ``LANES = 4`` to synthesis, the equivalence reference,
the flow and every own check. Its constraints are the base's
(``constraints/brocket_rdoq_4lane.sdc``). The grid and the spare cells
follow the 1 GHz grade's: ``four_lane/grid.tcl`` and the grade's
``grade/place.tcl`` with ``grade/spare_groups.tcl``. The flow runs at eight
threads. Every layout figure below comes from the one layout built from
the stage scripts and settings committed in ``8fb3e2c``, which no later
commit of this record changes.

Synthesis
---------

``make four-lane-synth`` gave 74,277 cells, 22,360 flops and 12 macros.
The plan's estimate was about 74,000: the fixed three-lane netlist's 57,014
cells plus one lane of about 17,300. The fourth lane came out at 17,113
cells, and the distributor and level merge grew by 6 and 12 cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - cells, 3 lanes
     - cells, 4 lanes
     - flops, 3 lanes
     - flops, 4 lanes
   * - ``lane`` (each)
     - 17,105
     - 17,113
     - 4,923
     - 4,923
   * - of it ``rdoq_trellis``
     - 7,127
     - 7,124
     - 1,274
     - 1,274
   * - of it ``quantizer``
     - 2,739
     - 2,736
     - 703
     - 703
   * - of it ``lane_buffer_ctrl``
     - 2,663
     - 2,594
     - 1,408
     - 1,408
   * - of it ``group_decision``
     - 2,617
     - 2,595
     - 701
     - 701
   * - ``cfg_regs``
     - 1,892
     - 1,894
     - 1,524
     - 1,524
   * - ``coef_ingress``
     - 1,465
     - 1,482
     - 459
     - 459
   * - ``level_merge``
     - 929
     - 941
     - 359
     - 361
   * - ``tu_distributor``
     - 762
     - 768
     - 311
     - 314
   * - whole block
     - 57,014
     - 74,277
     - 17,431
     - 22,360
   * - macros
     - 9
     - 12
     -
     -

The size check of the whole run reads 74,252 cells against the planned
150,000, which it allows up to 1.5 times.

Outline
-------

The floorplan script sizes the outline from the netlist when no outline is
given (``FOUR_WIDTH`` and ``FOUR_HEIGHT`` empty). It counts every flop at
the size of its scan flop and steps the height by 2.16 um and the width by
0.432 um:

.. code-block:: text

   outline 176.256 x 246.240 um, ratio 1.3971
   area: cells 13934.6, taps 266.6, macros 7998.8 um2, planned utilization 51.15%
   west strip 13.824 um, lane columns 40.608 um
   lane 0: column east edge 54.432 um, buffer slot 19.888 um of rows
   lane 3: column east edge 176.256 um, buffer slot 19.888 um of rows

The outline is frozen at 176.256 x 246.240 um, 43,401.3 um2 (die and core
coincide), in ``four_lane/four_lane.mk``. The plan's first estimate was
43,500 to 44,500 um2. The floorplan check on the placement reads 52.34%
(``make four-lane-check-flow-check``), and the routed layout 54.94%.

Floorplan
---------

The derivative keeps the base's column plan: four lane columns of
40.608 um east of a 13.824 um west strip, lane 0 nearest it, the buffer
macro at the north edge of each column and the cost record and rate table
at its south edge, all R0 with pins west. The placement showed no reason
for another arrangement. The pins follow ``flow/pin_order.txt``, spread
over the 246.24 um west edge by the base's rule; ``clk`` lands at
123.132 um on the east edge, its middle.

Trial by path class
-------------------

``make four-lane-report`` times a stage at SS with the derivative's
constraints. At placement (scan flops, clock gates, OCV and uncertainty in,
ideal clocks, the spares placed) every class met with at least 26.3 ps, so
no RTL change was needed and the copy equals ``rtl/`` but for the
``LANES`` default.

.. code-block:: text

   setup WNS 26.3 ps, TNS 0.0 ps at the slow corner, period 1111 ps
   class quantizer partial products   slack    85.4 ps, data  917.5 ps,  29 cells, 20 adder cells (72%)
   class quantizer distortion         slack   110.7 ps, data  865.1 ps,  29 cells, 18 adder cells (64%)
   class ACS loop lane 1              slack   191.5 ps, data  797.6 ps,  21 cells,  7 adder cells (38%)
   class ACS loop lane 3              slack   236.3 ps, data  723.9 ps,  20 cells,  0 adder cells (0%)
   class trellis other                slack    26.3 ps, data  977.3 ps,  31 cells, 17 adder cells (54%)
   class group decision               slack    77.5 ps, data  906.4 ps,  33 cells, 24 adder cells (81%)
   class distributor to lane 3        slack   322.9 ps, data  664.8 ps,  15 cells,  0 adder cells (0%)
   class lane 3 to level merge        slack   575.8 ps, data  409.3 ps,   8 cells,  0 adder cells (0%)
   class coef inputs (560 ps)         slack   505.5 ps, data   79.3 ps
   class lvl outputs (560 ps)         slack   360.0 ps, data  201.7 ps
   class cost_valid (390 ps)          slack   241.6 ps, data  150.1 ps
   class cost_ready (390 ps)          slack   263.7 ps, data  178.0 ps
   class macro inputs                 slack   783.7 ps, data  136.4 ps
   class scan inputs                  slack   105.1 ps, data  467.5 ps
   class reset tree                   slack   711.3 ps, data  213.1 ps

The ACS loop reads 724 to 798 ps of data against its 900 ps budget. The
trellis's rate products (``t1``) are the closest class, as in the base. The
distributor's paths grow with the distance of the lane, 361 ps of data to
lane 0 and 665 ps to lane 3, about 130 um from the strip, with 323 ps to
spare. Lane 3's paths into the level merge take 409 ps.

Channels at global route
------------------------

Global routing ended without overflow. ``make four-lane-channels``
(``four_lane/channel_report.tcl``) reads the router's cell grid from
``5_1_grt.odb`` and gives, per region and layer, the share of capacity in
use. Macro and grid blockages count as used, so the macro tops read
100% on M2 to M4. The same script on the base's global route gives the
comparison:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - region, layer (use of capacity)
     - base, lane 0
     - derivative, lane 0
     - derivative, lane 3
     - base, lane 2
   * - north channel M2 / M4 / M6 / M7
     - 61.9 / 45.6 / 51.5 / 52.6%
     - 61.6 / 45.7 / 51.6 / 56.2%
     - 58.5 / 42.7 / 50.2 / 61.0%
     - 58.0 / 43.5 / 50.6 / 47.5%
   * - slot mouth M2 / M4 / M6 / M7
     - 67.2 / 53.5 / 57.8 / 60.8%
     - 67.2 / 48.9 / 54.4 / 68.3%
     - 61.8 / 46.3 / 51.7 / 63.2%
     - 61.9 / 44.5 / 48.6 / 52.4%
   * - middle band M2 / M4 / M6 / M7
     - 60.5 / 49.0 / 57.4 / 52.0%
     - 61.0 / 47.8 / 55.8 / 57.0%
     - 57.3 / 41.6 / 49.1 / 52.8%
     - 57.8 / 42.8 / 49.9 / 48.9%
   * - south channel M2 / M4 / M6 / M7
     - 59.6 / 48.8 / 57.5 / 47.6%
     - 59.0 / 46.1 / 56.7 / 50.6%
     - 54.9 / 41.8 / 51.3 / 48.4%
     - 53.6 / 42.9 / 52.4 / 44.1%

The west strip reads 51.9% on M2 and 47.5% on M6 (base 53.2% and 47.7%).
The extra lane shows mainly on M7, 3.6 to 7.5 points more in lane 0's
channels and slot mouth than in the base, while M2 to M6 stay within five
points of the base. No region is near full, and detailed routing ended
with no violation.

Routing and the whole sign-off run
----------------------------------

The clock tree (``4_cts``) had 351 to 372 ps of insertion and 21.1 ps of
skew by the flow's estimate, and hold repair added 6,065 buffers there and
1,743 more after global and detailed routing. Detailed routing ended with
0 violations, and the flow's timer read +23.1 ps setup and +7.7 ps hold on
the extracted layout.

The first whole sign-off run of the derivative, at commit ``c5e9693``,
passed 29 checks and failed one:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 107 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 1095 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       2 of 2 items passed, 21 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for brocket_rdoq_4lane: run once with --record, and commit it
   SIGNOFF FAIL brocket_rdoq_4lane (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record check fails on a first run by design: it has no figures to
compare with. The derivative's figures are written to ``runs/signoff.csv``
by the next whole run with ``--record`` (``make signoff
FOUR_SIGNOFF_FLAGS=--record``). Nothing else failed, so the pending list
holds no row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - derivative, whole run at ``c5e9693``
   * - setup, ``func``, SS / TT / FF
     - +29.8 / +219.9 / +282.8 ps
   * - hold, ``func``, FF / TT / SS
     - +7.5 / +11.7 / +21.0 ps
   * - setup, ``shift``, SS
     - +1,041 ps
   * - output ports, setup at SS and hold at FF
     - +262 ps (``cost_valid``), +41.9 ps (``cost_data[18]``)
   * - port skew at the port registers, SS / TT / FF
     - 9.1 / 7.5 / 10.0 ps (limit 55.6 ps)
   * - clock mean arrival at SS / TT / FF, skew
     - 327 / 242 / 194 ps, 22.3 ps
   * - SLVT share
     - 5.6% (5,018 of 90,404 cells)
   * - cells, synthesized and placed
     - 74,277 and 90,404
   * - utilization, cell area
     - 54.94%, 15,652 um2 of cells and 7,999 um2 of macros
   * - wire length
     - 547,132 um, on M2 to M7
   * - workload power at TT
     - 89.3 mW (macros 56.3, clock 10.7, leakage 1.7)
   * - worst static drop, VDD and VSS
     - 2.01% (14.1 mV) and 2.23% (15.6 mV), both at lane 3's rate table
       (172.1, 35.5 um), estimates
   * - throughput on 32x32 TUs
     - 0.920 coefficients per cycle per lane
   * - coverage, lines and branches
     - 99.915% and 99.816%
   * - mutants, all and control
     - 29 of 30 and 20 of 20

Port slack per bus, by the flow's timer on the extracted layout at SS
(``make four-lane-report FOUR_REPORT_STAGE=6_final``), against the block's
share of the period. The report script wrote the 1 GHz grade's shares
(560 and 390 ps) into its labels. The slacks are against the derivative's
own shares, 671 ps on the coefficient and level buses and 501 ps on the
cost bus, and the script now takes the labels from the constraints
(``runs/020_four_lane_release.rst``):

.. code-block:: text

   class coef inputs (560 ps)         slack   394.1 ps, data  162.1 ps
   class coef_ready (560 ps)          slack   317.9 ps, data  183.1 ps
   class lvl outputs (560 ps)         slack   335.0 ps, data  194.6 ps
   class lvl_ready (560 ps)           slack   263.5 ps, data  185.0 ps
   class cost outputs (390 ps)        slack   320.8 ps, data   40.2 ps
   class cost_valid (390 ps)          slack   223.1 ps, data  136.5 ps
   class cost_ready (390 ps)          slack    97.6 ps, data  190.2 ps
   class distributor to lane 3        slack   287.6 ps, data  393.9 ps
   class lane 3 to level merge        slack   535.0 ps, data  361.7 ps

The closest classes on the routed layout are the quantizer's partial
products (+23.1 ps), the trellis's rate products (+23.8 ps) and the group
decision (+26.7 ps), all adder paths; the ACS loop reads 719 to 796 ps of
data.

Worst paths
~~~~~~~~~~~

Worst setup path of brocket_rdoq_4lane at SS in the func mode (timing/func/SS/setup.rpt):

.. code-block:: text

   setup, func, SS, worst of 6 paths read, groups 'clk', 'path delay'
   startpoint  gen_lane[1].u_lane.u_rate_ctx.rc_rates[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[1].u_lane.u_trellis.t1_zero_term[1][15]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[1].u_lane

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     355.3     355.3   launch clock network, 10 cells, to u_rate_ctx.rc_rates[12]$_DFFE_PP_/CLK
        5    49.0     75.8     431.1 ^ u_rate_ctx.rc_rates[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        3    28.8     26.2     457.3 ^ u_trellis._11898_/Y (AO21x1_ASAP7_75t_SL)
        2    26.1     16.9     474.1 v u_trellis._11908_/Y (NOR2x1_ASAP7_75t_L)
        4    24.0     35.0     509.2 v u_trellis._11909_/Y (AO21x1_ASAP7_75t_L)
       13    51.1     66.8     576.0 v u_trellis._11914_/Y (OA211x2_ASAP7_75t_L)
        6    48.9     36.3     612.3 ^ u_trellis._11915_/Y (INVx1_ASAP7_75t_L)
        1    22.8     46.6     658.8 ^ u_trellis._11916_/Y (OA222x2_ASAP7_75t_L)
        1    60.2     67.2     726.1 v u_trellis._11917_/SN (FAx1_ASAP7_75t_L)
        1    82.4     50.7     776.8 ^ u_trellis._11970_/CON (FAx1_ASAP7_75t_L)
        1    42.2     21.6     798.3 v u_trellis._11970_/SN (FAx1_ASAP7_75t_L)
        1    18.3     41.6     839.9 v u_trellis._11975_/Y (MAJx2_ASAP7_75t_L)
        1    54.9     26.2     866.2 ^ u_trellis._11986_/CON (FAx1_ASAP7_75t_L)
        1    25.6     15.0     881.2 v u_trellis._11987_/Y (INVx1_ASAP7_75t_SL)
        2    81.5     43.7     924.9 ^ u_trellis._11988_/CON (FAx1_ASAP7_75t_L)
        2    24.2     35.6     960.5 ^ u_trellis._12000_/Y (MAJx2_ASAP7_75t_SL)
        1    49.7     17.8     978.3 v u_trellis._12024_/Y (OAI22x1_ASAP7_75t_L)
        2    87.7     52.3    1030.7 ^ u_trellis._12025_/CON (FAx1_ASAP7_75t_L)
        1    52.9     17.1    1047.7 v u_trellis._12038_/Y (OAI22x1_ASAP7_75t_SL)
        2    66.3     41.5    1089.2 ^ u_trellis._12050_/CON (FAx1_ASAP7_75t_L)
        1    21.0     31.9    1121.1 ^ u_trellis._12062_/Y (MAJx2_ASAP7_75t_SL)
        2    54.5     26.2    1147.3 v u_trellis._12071_/CON (FAx1_ASAP7_75t_L)
        2    19.2     35.9    1183.2 v u_trellis._12087_/Y (MAJx2_ASAP7_75t_SL)
        2    19.9     29.8    1213.0 v u_trellis._12102_/Y (MAJx2_ASAP7_75t_SL)
        1    18.2     26.2    1239.2 v u_trellis._12116_/Y (MAJx2_ASAP7_75t_SL)
        1    17.1     27.9    1267.1 v u_trellis._12118_/Y (MAJx2_ASAP7_75t_SL)
        2    73.7     39.4    1306.5 ^ u_trellis._12119_/CON (FAx1_ASAP7_75t_L)
        1    19.9     36.9    1343.4 ^ u_trellis._12125_/Y (MAJx2_ASAP7_75t_L)
        1    21.1     24.0    1367.4 ^ u_trellis._12126_/Y (XOR2x1_ASAP7_75t_L)
             21.1      0.0    1367.4 ^ u_trellis.t1_zero_term[1][15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                              1367.4   data arrival time

                    1111.0    1111.0   clock clk (rise edge)
                     299.1    1410.1   capture clock network, 10 cells, to u_trellis.t1_zero_term[1][15]$_DFFE_PP_/CLK
                     -33.0    1377.1   clock uncertainty
                      46.0    1423.2   clock reconvergence pessimism
                     -25.9    1397.3   library setup time
                              1397.3   data required time
                               +29.8   slack (MET)

   data path 1012.1 ps through 28 cells, by cell: FAx1 x9 368.8 ps (36%), MAJx2 x8 265.8 ps (26%), SDFHx1 x1 75.8 ps (7%), OA211x2 x1 66.8 ps (7%), 6 other cells 234.9 ps
   capture minus launch clock network: -56.2 ps

Worst hold path of brocket_rdoq_4lane at FF in the func mode (timing/func/FF/hold.rpt):

.. code-block:: text

   hold, func, FF, worst of 5 paths read, groups 'clk'
   startpoint  gen_lane[2].u_lane.u_group_decision.s2_z_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   endpoint    gen_lane[2].u_lane.u_group_decision.f0_q[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   path group  clk
   pins below are under gen_lane[2].u_lane.u_group_decision

   fanout    slew    delay      time   description
                       0.0       0.0   clock clk (rise edge)
                     179.9     179.9   launch clock network, 10 cells, to s2_z_q[1]$_DFF_P_/CLK
        2    14.0     24.9     204.8 v s2_z_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
             14.0      0.1     204.9 v f0_q[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                               204.9   data arrival time

                       0.0       0.0   clock clk (rise edge)
                     211.5     211.5   capture clock network, 10 cells, to f0_q[6]$_DFF_P_/CLK
                       8.0     219.5   clock uncertainty
                     -27.6     192.0   clock reconvergence pessimism
                       5.4     197.3   library hold time
                               197.3   data required time
                                +7.5   slack (MET)

   data path 25.0 ps through 1 cell, by cell: SDFHx1 x1 24.9 ps (100%)
   capture minus launch clock network: +31.6 ps


Drop and layout
~~~~~~~~~~~~~~~

``make four-lane-drop-map`` draws the drop of the whole run with the feed
points (``doc/images/drop_four_lane.png``). The worst drop of both rails
lies in the east 36 um, which no ground bump column reaches, at lane 3's
rate table in the south-east corner. It stays within the 3% limit, so the
grid below M8 is the 1 GHz grade's, unchanged.

.. image:: ../doc/images/drop_four_lane.png
   :width: 320
   :alt: Static drop of the derivative with the bump feed points

.. image:: ../doc/images/layout_four_lane.png
   :width: 320
   :alt: Placement of the routed derivative by unit

Own checks
----------

``make four-lane-checks`` passed every check on the routed layout:

.. code-block:: text

   XPROP: 340 level beats and 5 cost words seen, 0 unknown control outputs
   check_vt_share: SLVT share 5.6% (limit 32%) PASS
   PASS  utilization 52.34% (cells and taps 14717.1 um2, macros 7998.8 um2, limit 56%, target 51% at RTL freeze)
   PASS  12 macros, expected 12
   PASS  clk at 123.132 um, middle of the east edge
   PASS  144 spare flops, 0 of them on a chain
   scan-shift: PASS 16 chains, 22358 flops, lengths 1397 to 1398
   clock-report SS func  ... insertion 288.8..392.7 ps skew 103.9 ps ... PASS
   equiv-routed: compare points proved: 50165
   spare_distance: farthest cell ... is 18.4 um from a group centre (limit 30 um)
   pin order check PASS: 220 pins on their listed edges in the listed order (west 185, east 2, south 33)

The routed netlist is proved against the derivative's synthesized netlist
(50,165 points) and against its RTL copy. The spare groups number 72, with
1,224 spare cells and 72 tie cells (1.65% of the synthesized cells), every
spare flop on the clock port's net ahead of the tree (``make
four-lane-check-spare-clocks``). ``make four-lane-check-pin-order-fault``
swaps ``lvl_valid`` and ``lvl_ready`` in a copy of the DEF, and the check
names the pair.

The clock report's skew counts the clock gates, which the tree reaches
earlier than the registers; sign-off's skew at the registers is 22.3 ps.

Bench at four lanes
-------------------

All twelve runs pass at four lanes, ``short_phases`` covers 16 of 16 phases
in every lane in both parts, and the workload gives 0.920, above its floor
of 0.90. The whole run above counted 29 of 30 mutants: a mutant that kept
lane 3 from preloading its next TU's first level beat survived. Commit
``d819536`` states the handover in ``doc/interface.rst`` and checks it in
every run; with it, sign-off's mutants check on the derivative catches 30
of 30 and 20 of 20 (29 of 30 from the design's bench alone), and the
base's figures are unchanged. The whole run with ``--record`` in ``make
signoff`` uses that bench.

The watchdogs now scale with the lane count. At four lanes the runs use at
most 64% of their limits, and all twelve take about 2 s of simulation
together, far under the 40 s that sign-off allows:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - run
     - three lanes, cycles of limit
     - four lanes, cycles of limit
   * - ``short_phases``
     - 50,566 of 80,000
     - 68,151 of 106,666
   * - ``staging``
     - 28,507 of 60,000
     - 38,219 of 80,000
   * - ``workload``
     - 23,305 of 40,000
     - 19,272 of 40,000
   * - ``reset``
     - 11,436 of 60,000
     - 28,254 of 80,000
   * - the other eight
     - 10,855 or fewer of 60,000
     - 10,640 or fewer of 80,000

What was not done
-----------------

- The SRAM views are typical only, so macro paths, power and drop are
  estimates, as for the released configurations.
- The derivative has no views, hand-off or release yet, and its outline is
  not yet a locked goal.
- The lanes run at 0.920 coefficients a cycle, not the 1.0 that the buses
  allow, because the fill side loses about 22 cycles a 32x32 TU to the
  trellis at four lanes (``doc/design_review.rst``, D4-F3).
