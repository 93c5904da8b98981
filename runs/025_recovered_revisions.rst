Run 025: the base and final revisions laid out again by the recovered recipe
============================================================================

Release 1.1's base and final layouts carry the recipe that release 1.4
replaced on the four-lane derivative: BUFx12f at every tree level, each
SRAM clock pin on a BUFx4f of its own, and hold repaired three times. Run
024 measured them: 6,542 and 6,649 hold cells (H), SRAMs clocked 11 to
36 ps after their port registers, and a flow-to-sign-off hold difference of
at most 4.5 ps at FF. This run lays out 1.1's fixed-RTL netlists (57,014 and
58,366 cells) again in 1.1's frame, as the configurations
``brocket_rdoq-recovered`` and ``brocket_rdoq-final-recovered``
(``recovered/revisions.mk``, folders ``build/base_recovered`` and
``build/final_recovered``). The goals were set from H and committed in
``1724429``, before any recovered layout was judged.

Recipe
------

Each revision takes its frame from its own 1.1 layout: the floorplan script
of the final revision (``eco/final_floorplan.tcl``) reads the outline,
rows, macros, taps and pins of ``8_eco``, and the grid is 1.1's
(``flow/pdn.tcl``). Placement is the released one with the spare groups
added before the tree (``grade/place.tcl``): 49 groups of 17 cells and a tie
(833 spare cells, 1.5% of the netlist), every cell within 19.8 um of a
group, and the 98 spare flops on the clock port's net, so on no gated
leaf. The scan chains are stitched after placement in 1.1's scan pin order.
The clock tree and routing run the derivative's scripts
(``recovered/cts.tcl``, ``recovered/route.tcl``) through
``recovered/revision_cts.tcl`` and ``revision_route.tcl``, which wrap the
repair command (``recovered/revision_repair.tcl``).

.. list-table:: Settings of both revisions
   :header-rows: 1
   :widths: 35 65

   * - setting
     - value
   * - tree
     - BUFx12f root, levels of BUFx4f to BUFx12f sized by load, BUFx8 cluster
       drivers, 50 ps slew aim, 40 ps skew limit, trunk nets at double
       spacing
   * - SRAM clocks
     - each below its lane's clock gate through a BUFx4f of its own, from
       the latest tree net that leaves at most 4 inputs under a 10 ps hold
       aim with setup in and out above 150 ps and hold out above 40 ps
   * - setup repair
     - at the tree and on global routes, margin 0 ps
   * - hold repair
     - once after detailed routing, on extraction read for each corner, to
       3 + 4.5 ps (the difference measured on each revision's 1.1 layout),
       only ends that miss it, HB1xp67 to HB4xp67 allowed; the constraints
       are read again first
   * - threads
     - 8 for every stage

Trials at the tree stage
------------------------

The tree was chosen by trial on the base's placement
(``make base-recovered-tree-trial``), by clock power at the tree stage
(the flow's estimate, slow corner) and skew, and each candidate that
passed was built on the final revision as well to see whether both
revisions' trees stay balanced.

.. list-table:: Tree trials on the base's placement (tree stage, flow estimate)
   :header-rows: 1
   :widths: 30 12 18 10 12 12

   * - levels, cluster driver, slew aim
     - buffers
     - insertion, ps
     - skew, ps
     - clock, mW
     - total, mW
   * - BUFx4f-12f, BUFx8, 50 ps (kept)
     - 1,311
     - 272.1 to 306.6
     - 34.5
     - 6.342
     - 90.19
   * - BUFx4f-12f, BUFx6f, 50 ps
     - 1,705
     - 282.9 to 302.9
     - 20.0
     - 7.014
     - 90.76
   * - BUFx4f-12f, BUFx8, 40 ps
     - 1,642
     - 268.0 to 297.7
     - 29.6
     - 6.739
     - 90.83
   * - BUFx4f-12f, BUFx8, 45 ps
     - 1,806
     - 295.7 to 311.4
     - 15.7
     - 7.167
     - 90.98
   * - BUFx4f-12f, BUFx8, 55 ps
     - 1,215
     - 270.8 to 299.7
     - 28.9
     - 6.277
     - 90.00
   * - BUFx4f-12f, BUFx8, 60 ps
     - 1,877
     - 284.6 to 309.3
     - 24.8
     - 7.528
     - 91.10
   * - BUFx4f-12f, BUFx12f, 50 ps
     - 1,417
     - 275.3 to 296.3
     - 21.0
     - 6.921
     - 90.66
   * - BUFx4f-12f, BUFx4f, 50 ps
     - 1,555
     - 273.0 to 310.2
     - 37.2
     - 6.607
     - 90.36
   * - BUFx4f-12f, BUFx6f, 60 ps
     - 1,335
     - 269.5 to 301.1
     - 31.6
     - 6.484
     - 90.39
   * - BUFx4f-8, BUFx8, 50 ps
     - 1,289
     - 273.6 to 304.0
     - 30.5
     - 6.162
     - 90.00
   * - BUFx4f-8, BUFx8, 55 ps
     - 1,852
     - 326.5 to 345.5
     - 19.0
     - 7.278
     - 91.08
   * - BUFx4f-6f, BUFx8, 50 ps
     - 1,632
     - 292.5 to 316.2
     - 23.7
     - 6.569
     - 90.76

The tree builder's buffer count jumps by up to 600 between neighbouring
settings, so the table is read as a set of candidates, not as a trend. Three
candidates were built on both revisions to ``6_final`` and timed by the
clock report on the flow's extraction:

.. list-table:: Mean clock arrival at the port registers, final less base, ps
   :header-rows: 1
   :widths: 46 18 18 18

   * - levels, cluster driver, slew aim
     - SS
     - TT
     - FF
   * - BUFx4f-12f, BUFx8, 50 ps
     - -4.1
     - -0.9
     - +0.5
   * - BUFx4f-12f, BUFx8, 55 ps
     - +30.2
     - +22.7
     - +18.1
   * - BUFx4f-8, BUFx8, 50 ps
     - +42.7
     - +31.6
     - +25.6

The two settings that drew less clock power on the base built the final's
tree 30 to 43 ps later, so the derivative's setting stands for both.

Attempts at the power goal
--------------------------

The first layouts took the derivative's recipe unchanged (setup margin
25 ps, BUFx8 SRAM clock buffers). Both passed every check but the power
goal: the base drew 67.048 mW (goal 67.0) and the final 67.832 mW (goal
67.7). Against 1.1 the base saved 0.74 mW in the tree and 0.40 mW in hold
cells, and spent 0.09 mW more in flops and 0.05 mW more in other logic.
The flops' share has two causes: the 98 spare flops, now on the ungated
clock as asked, draw 0.111 mW against 0.049 mW gated in 1.1, and setup repair
sized about 70 flops up or to SLVT (SDFHx2 and SLVT SDFHx1 flops).

.. list-table:: Attempts, in order
   :header-rows: 1
   :widths: 34 33 33

   * - change
     - result
     - worst path or limit
   * - derivative's recipe (setup margin 25 ps, BUFx8 SRAM clock)
     - base 67.048 mW, final 67.832 mW; setup +50.9 and +57.7 ps
     - setup repair sizes cells along paths that met (4,223 changed at
       the tree for 92 failing ends)
   * - give spare setup slack back for power at the tree
       (``repair_timing -recover_power 100``)
     - the router took the repair back: nothing changed
     - judged at the tree stage
   * - setup repair of failing paths' cells only (the router's own
       option, ``PNR_SETUP_FEW_CELLS``)
     - setup -22.1 ps at the tree
     - stopped at the tree stage
   * - tree levels without BUFx12f
     - clock power 0.18 mW less on the base at the tree
     - final's port registers 43 ps later (above)
   * - setup margin 10 ps, BUFx4f SRAM clock buffers
     - base 67.005 mW, setup +40.9 ps; hold -1.25 ps at FF
     - ``coef_data[25]`` into ``u_coef_ingress.pin_data_q[25]``, a port
       budget counted from the tree stage's reference register (BR-F1)
   * - setup repair without threshold swaps, constraints read again
       before hold repair
     - flow power 0.9 mW more (2,726 cells sized up in place of swaps),
       setup +64.5 ps in the flow
     - rejected at ``6_final``
   * - setup margin 0 ps, constraints read again before hold repair
       (kept)
     - base 66.994 mW, setup +29.2 ps, hold +5.4 ps; final 67.777 mW, setup +29.6 ps, hold +5.4 ps
     - below

The margin follows from the layouts: setup repair overshot its margin by
about 20 ps at the tree, and sign-off read the base 8.6 ps better than the
flow's routed layout, so a margin of 0 ps left +29.2 ps at sign-off. The
base meets its power goal by 0.006 mW, which leaves no room: any change to
its layout should be judged against that goal first.

Sign-off
--------

Both layouts are those of commit ``6aeff79``, and both whole sign-off runs
wrote their 14 figures to ``runs/signoff.csv`` (``--record``). The base ran
on 7 cores beside the final's first run, which the machine could not hold
(run 026), and took 69 minutes; the final then ran alone in 26 minutes.

.. code-block:: text

   SIGNOFF PASS brocket_rdoq-recovered: 30 passed; not applicable: antenna, rebuilt, levels, record
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 67.777 (at most 67.7)
   SIGNOFF FAIL brocket_rdoq-final-recovered (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

The recovered base meets its three goals. The recovered final failed only
its power goal, after the attempts above, so the goal stands in
``tb/pending`` with its figure and what limits it, and the final runs
without the release bars. Its whole run with that row, again with ``--record``, gave
the same figures:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN brocket_rdoq-final-recovered (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

.. list-table:: Targets and figures
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.1
     - recovered base
     - final 1.1
     - recovered final
   * - netlist in the layout
     - 1.0 netlist with the spare-cell fix (56,893 cells)
     - fixed-RTL netlist (57,014)
     - 1.0 netlist with the spare-cell fix (58,537)
     - fixed-RTL netlist (58,366)
   * - hold cells (target at most 0.35 H)
     - 6,542
     - 1,441 (2,289)
     - 6,649
     - 1,299 (2,327)
   * - placed cells (goal 1.1 less 0.4 H)
     - 69,750
     - 64,633 (67,133)
     - 71,633
     - 65,932 (68,973)
   * - workload power, mW (goal)
     - 68.00
     - 66.99 (67.0)
     - 68.69
     - 67.78 (67.7)
   * - setup at SS, func, ps (at least +25)
     - +26.7
     - +29.2
     - +26.2
     - +29.6
   * - hold at FF / TT / SS, ps (at least 0)
     - +8.3 / +13.7 / +23.0
     - +5.4 / +10.6 / +17.4
     - +8.2 / +13.7 / +24.2
     - +5.4 / +10.2 / +17.3
   * - mean register arrival SS / TT / FF, ps (sign-off)
     - 264.2 / 193.3 / 153.9
     - 271.9 / 198.6 / 157.9
     - 262.2 / 192.1 / 152.9
     - 265.5 / 193.4 / 153.2
   * - skew across the registers, port registers off the mean, ps
     - 24.6, 11.8
     - 46.6, 29.4
     - 24.7, 13.9
     - 50.0, 30.3
   * - drop, % of VDD
     - 2.75
     - 2.75
     - 2.76
     - 2.76
   * - SLVT share (own check)
     - 
     - 7.1%
     - 
     - 7.2%

Shift, port budgets, M2 to M7 routing, throughput 1.000, the die and the
pins passed in both. The drop did not move, so no new drop map is drawn.
The layout pictures are ``doc/images/layout_base_recovered.png`` and
``doc/images/layout_final_recovered.png``: the units sit where 1.1's do,
each lane's column between its macros, and the spare groups keep 1.1's grid.

Worst paths
-----------

The base's worst setup path at SS is lane 2's trellis rate product, 998 ps
of data through 30 cells, 41% of it in thirteen full adders, with the
capture flop clocked 59 ps before the launching rate register::

   startpoint  gen_lane[2].u_lane.u_rate_ctx.rc_rates[2]$_DFFE_PP_
   endpoint    gen_lane[2].u_lane.u_trellis.t1_zero_term[0][15]$_DFFE_PP_
   launch clock 314.3 ps, data 997.6 ps, arrival 1311.9 ps
   capture clock 255.1 ps, uncertainty -33.0, pessimism +34.7, setup -26.8
   slack +29.2 ps

Its worst hold path at FF is a write-data register of lane 0's coefficient
buffer into its SRAM, with the SRAM clocked 3.4 ps earlier than the
register::

   startpoint  gen_lane[0].u_lane.u_coef_buf.wdata_q[2]$_DFF_P_
   endpoint    gen_lane[0].u_lane.u_coef_buf.u_macro (wd_in[2])
   launch clock 141.1 ps, data 47.7 ps, capture clock 137.7 ps
   slack +5.4 ps

The final's worst setup path at SS is lane 0's group-decision
accumulator, 1,021 ps of data through 37 cells, 62% in 21 full adders, with
the capture flop clocked 34 ps before the launching register (+29.6 ps).
Its worst hold path at FF is a read-data register of lane 0's coefficient
buffer into the buffer control, two cells of data, +5.4 ps.

Hold cells, SRAM clocks and power
---------------------------------

``make base-recovered-measure`` and ``final-recovered-measure`` run run
024's reports on the recovered layouts.

.. list-table:: Hold cells by the kind of endpoint that they feed
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - kind
     - base 1.1
     - recovered base
     - final 1.1
     - recovered final
   * - scan input
     - 1,303
     - 754
     - 1,354
     - 727
   * - register data
     - 1,357
     - 441
     - 1,486
     - 373
   * - SRAM input
     - 3,856
     - 229
     - 3,777
     - 195
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
   * - output port
     - 0
     - 5
     - 0
     - 0
   * - several kinds
     - 26
     - 12
     - 32
     - 4
   * - total
     - 6,542
     - 1,441
     - 6,649
     - 1,299

Without them, at FF, 411 endpoints of the recovered base fall below 0 ps
(1,017 in 1.1), 125 of them SRAM inputs (837).

Every SRAM of the recovered base is clocked before its port registers, by
25 to 52 ps at SS, 21 to 41 ps at TT and 19 to 35 ps at FF (1.1: 22 to
36 ps after them at SS). The rate tables take the latest taps. The worst
SRAM input hold is +50.0 ps at SS and +5.7 ps at FF.
The recovered final's SRAMs are clocked 26 to 57 ps before their port
registers at SS, 23 to 44 ps at TT and 21 to 36 ps at FF, and its worst
SRAM input hold is +49.8 ps at SS and +5.7 ps at FF. Without its hold
cells 341 endpoints fall below 0 ps at FF (1,015 in 1.1), 119 of them SRAM
inputs (836).

.. list-table:: Workload power by group, mW
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - base 1.1
     - recovered base
     - final 1.1
     - recovered final
   * - clock tree buffers
     - 6.704
     - 5.969
     - 6.761
     - 6.237
   * - clock gates
     - 0.798
     - 0.807
     - 0.824
     - 0.833
   * - SRAM clock buffers
     - 0.151
     - 0.147
     - 0.151
     - 0.147
   * - hold cells
     - 0.440
     - 0.040
     - 0.478
     - 0.036
   * - flops
     - 10.792
     - 10.878
     - 11.084
     - 11.152
   * - macros, Liberty and configured
     - 42.580
     - 42.574
     - 42.572
     - 42.570
   * - other logic
     - 6.534
     - 6.578
     - 6.818
     - 6.803
   * - total
     - 68.000
     - 66.994
     - 68.687
     - 67.777

Checks
------

``make base-recovered-checks`` and ``final-recovered-checks`` passed: SLVT
share, floorplan check, scan shift through all 16 chains, clock report at
every corner and mode, the routed netlist proved against the fixed-RTL
netlist and against the RTL, spare clocks (98 flops, none gated), spare
reach (19.6 um) and pin order, and the frame compare against 1.1's layout
(die, 1,814 rows, 9 macros, 5,245 taps, 220 pins and their order, the grid
on M1 to M9 with 21,599 wires and 64,393 vias, the M8 and M9 bump straps,
and 833 spare cells, 49 ties and 16 complete chains in the new layout).
``make base-recovered-compare-fault`` fails on a macro moved by one site, on
an M9 strap shortened by 1 um and on three faults in the listing.

Not checked
-----------

- The SRAM views are typical only: SRAM input hold and the macros' power
  are estimates.
- The tree trials were judged by the flow's power estimate at the tree
  stage; only the kept setting went through sign-off.
- The base meets its power goal by 0.006 mW.
