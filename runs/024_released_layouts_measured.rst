Run 024: release 1.1's base and final layouts measured before recovery
======================================================================

Release 1.1 ships two three-lane layouts, the base and the final revision,
each routed at 900 MHz with its hold repaired three times (after the tree,
on global routes and after detailed routing). Spare cells were then placed
on the routed layout and the level-bus pause was fixed by a metal-only ECO,
so the layouts that signed off are ``8_eco`` in ``build/flow`` and
``build/final/flow``. Both DEFs match ``runs/release_1_1.sha256``. This run
measures them with the four reports that runs 020 and 022 used on the
four-lane derivative: the hold cells with and without them, each SRAM's
clock against its port registers, the power by cell group and the
flow-to-sign-off hold difference.

``make released-measure`` (``recovered/measure.mk``) runs the derivative's
targets in sub-makes, with each revision's layout, sign-off run
(``build/signoff/brocket_rdoq`` and ``build/signoff/brocket_rdoq-final``),
configuration, flow SDC and the three-lane constraints
(``constraints/func.sdc``, ``constraints/shift.sdc``) given in place of the
derivative's. The reports go to ``build/released_measure/base`` and
``build/released_measure/final``. The 28 router sessions ran at 4 threads,
one at a time, and the whole target took 8 minutes. Neither sign-off run
was repeated. Each report checks that the run it reads recorded the digest
of the ``8_eco`` DEF it measures.

Reports on three lanes
----------------------

The derivative's make includes now take the layout stage, the mode
constraints, the flow SDC, the SRAM count, the report title, the lane count
and the layout labels from variables. Their defaults are the derivative's
values, and ``make -n`` prints the same commands as before for
``four-lane-hold-buffers``, ``four-lane-hold-difference``,
``recovered-sram-report`` and ``recovered-power-share`` and for their fault
targets. The hold-cell, SRAM and power summaries were run again on the
stored 1.3 and recovered sessions and wrote byte-identical files. The
``flow`` and ``replay_FF`` sessions of the hold difference, run again on
1.3's layout, wrote the same CSV files.

Two changes were needed beyond the names. The flow's setup propagates the
clocks only for the stages up to ``6_final``, so the hold difference now
tells it that the tree is built before it reads ``8_eco``. The hold-cell
summary has a new option, ``--by-kind``, which counts every hold cell once
by the kind of endpoint that it feeds (scan input, register data, SRAM
input, clock-gate enable, output port, or several kinds) and writes
``kinds.csv``. Clock-gate enables are the ``ENA`` pins of the ICGx1 and
ICGx2 cells, 1,021 in the base and 1,033 in the final revision.

Hold cells
----------

The report finds the hold cells by name (``hold`` and a number) and checks
the count against the repair lines of the stage logs, stage by stage. The
882 spare cells of each revision are named ``spare_g*`` and are not
counted. The other new buffers since placement are the setup repair's
``rebuffer`` cells (52 in the base, 67 in the final revision).

.. list-table:: Hold cells (H) by the kind of endpoint that they feed
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - kind
     - base
     - base, tree and route
     - final
     - final, tree and route
   * - scan input (SI, SE, ``scan_out``)
     - 1,303
     - 666 + 637
     - 1,354
     - 670 + 684
   * - register data (D)
     - 1,357
     - 589 + 768
     - 1,486
     - 668 + 818
   * - SRAM input
     - 3,856
     - 3,533 + 323
     - 3,777
     - 3,447 + 330
   * - clock-gate enable
     - 0
     - 0
     - 0
     - 0
   * - output port
     - 0
     - 0
     - 0
     - 0
   * - several kinds
     - 26
     - 17 + 9
     - 32
     - 18 + 14
   * - H, total
     - 6,542
     - 4,805 + 1,737
     - 6,649
     - 4,803 + 1,846

The logs give the same counts (base 68 + 4,737 after the tree and 2 +
1,335 + 400 on routes, final 49 + 4,754 and 27 + 3 + 1,335 + 481). H is
9.38% of the base's 69,750 standard cells and 534.6 um2 (4,565 BUFx2 and
1,977 BUFx4), and 9.28% of the final revision's 71,633 and 551.2 um2 (4,370
BUFx2 and 2,279 BUFx4). No cell feeds a clock-gate enable alone. In the
final revision 14 enables are fed by cells that also feed other kinds.

.. list-table:: H by unit of the endpoints that they feed
   :header-rows: 1
   :widths: 40 15 15

   * - unit
     - base
     - final
   * - lane 0 / lane 1 / lane 2
     - 2,051 / 1,976 / 1,955
     - 1,863 / 2,166 / 1,858
   * - of them SRAM inputs, three lanes
     - 3,856
     - 3,777
   * - buffer controls
     - 607
     - 609
   * - quantizers
     - 493
     - 337
   * - trellises
     - 446
     - 519
   * - rate contexts
     - 226
     - 178
   * - group decisions
     - 169
     - 216
   * - cost records, coefficient buffers, rest of the lanes
     - 185
     - 251
   * - coefficient ingress
     - 367
     - 511
   * - level merge
     - 85
     - 141
   * - configuration registers
     - 59
     - 89
   * - distributor
     - 47
     - 21
   * - top level, several units
     - 2
     - 0

The router session removes the named cells and times every endpoint again
with placement-estimated parasitics, one Liberty corner at a time. Without
the hold cells, in func mode:

.. list-table:: Endpoints below 0 ps without the hold cells
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - endpoints
     - base FF
     - base SS
     - final FF
     - final SS
   * - scan inputs
     - 86
     - 18
     - 88
     - 20
   * - register data
     - 94
     - 71
     - 91
     - 80
   * - SRAM inputs
     - 837
     - 460
     - 836
     - 417
   * - all
     - 1,017
     - 549
     - 1,015
     - 517

.. list-table:: Worst hold slack, ps, with the hold cells and without them
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner and mode
     - base, kept
     - base, removed
     - final, kept
     - final, removed
   * - FF func
     - +6.1
     - -44.0
     - +7.4
     - -43.3
   * - FF shift
     - +6.1
     - -44.0
     - +7.4
     - -43.3
   * - SS func
     - +22.9
     - -48.9
     - +23.6
     - -54.2
   * - SS shift
     - +22.9
     - -48.9
     - +23.6
     - -54.2

Shift mode reads the same worst hold as func mode in both revisions. At FF
the worst end without the hold cells is lane 1's rate table write data in
both revisions (``wdata_in[58]`` in the base, ``wdata_in[14]`` in the final
revision). At SS it is a scan input, of
``gen_lane[0].u_lane.u_group_decision.acc_a_q[20]`` in the base and of
``u_cfg_regs.tu_count_q[13]`` in the final revision.

SRAM clocks
-----------

Each SRAM clock pin is driven by a BUFx4f of its own
(``sram_clock_buffer_1`` to ``_12``, for nine SRAMs with twelve clock pins)
hung off the leaf of the SRAM's nearest register.
``recovered-sram-report`` times both layouts on sign-off's parasitics
in func mode. The table gives each SRAM's clock arrival less the mean
arrival of its port registers (the registers that launch into it or
capture from it). Both are taken midway between the early and the late
arrival, as sign-off's own.

.. list-table:: SRAM clock less its port registers, ps
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - SRAM
     - base SS
     - base TT
     - base FF
     - final SS
     - final TT
     - final FF
   * - lane 0 coef_buf
     - +30.0
     - +19.7
     - +14.0
     - +28.0
     - +18.4
     - +13.0
   * - lane 0 cost_rec
     - +30.4
     - +19.7
     - +13.9
     - +26.4
     - +16.6
     - +11.1
   * - lane 0 rate_table
     - +22.2
     - +14.9
     - +11.0
     - +25.4
     - +18.3
     - +14.4
   * - lane 1 coef_buf
     - +26.0
     - +17.0
     - +11.8
     - +30.4
     - +19.6
     - +13.5
   * - lane 1 cost_rec
     - +28.3
     - +17.9
     - +12.0
     - +31.6
     - +20.1
     - +13.6
   * - lane 1 rate_table
     - +35.8
     - +25.8
     - +20.2
     - +32.7
     - +23.2
     - +17.9
   * - lane 2 coef_buf
     - +28.8
     - +18.8
     - +13.2
     - +30.8
     - +20.7
     - +14.9
   * - lane 2 cost_rec
     - +27.5
     - +17.6
     - +12.1
     - +27.3
     - +17.4
     - +11.8
   * - lane 2 rate_table
     - +25.3
     - +17.4
     - +13.1
     - +33.9
     - +24.7
     - +19.6

Every SRAM is clocked after its registers, by 22 to 36 ps at SS and 11 to
20 ps at FF, as the derivative's 1.3 layout was. The later capture clock
takes that much hold slack from every path into the SRAM, and more than
half of H sits on SRAM inputs.

.. list-table:: Worst SRAM slacks over the nine SRAMs, ps
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - corner
     - layout
     - setup in
     - hold in
     - setup out
     - hold out
   * - SS
     - base
     - 737.5
     - 66.7
     - 744.0
     - 175.0
   * - SS
     - final
     - 734.6
     - 65.0
     - 747.0
     - 179.3
   * - TT
     - base
     - 829.2
     - 34.0
     - 770.1
     - 177.0
   * - TT
     - final
     - 827.2
     - 34.6
     - 771.3
     - 177.6
   * - FF
     - base
     - 880.8
     - 14.0
     - 783.7
     - 176.9
   * - FF
     - final
     - 877.4
     - 13.8
     - 783.5
     - 177.9

These slacks include the hold cells. The router's SRAM input slacks lie
within 0.9 ps of sign-off's ``sta.tsv``, and its port register arrivals
within 0.08 ps of sign-off's.

Power by group
--------------

``recovered-power-share`` groups every instance of the ``8_eco`` DEF and
sums sign-off's per-instance workload power (``power/instances.tsv``). The
sum plus ``power.macro_mw`` for the nine macros must equal report.json's
``power_mw`` within 0.001 mW, as must the clock, sequential, macro,
combinational, internal, switching and leakage figures. All agree in both
revisions:

.. code-block:: text

   power-share: base: instances 54.7995 mW plus power.macro_mw 13.2000 mW for 9 macros give power_mw 67.9995 mW; each figure agrees within 0.001 mW
   power-share: final: instances 55.4869 mW plus power.macro_mw 13.2000 mW for 9 macros give power_mw 68.6869 mW; each figure agrees within 0.001 mW

.. list-table:: Workload power by group, mW
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - group
     - base cells
     - base
     - final cells
     - final
   * - clock tree buffers (BUFx12f)
     - 1,482
     - 6.704
     - 1,464
     - 6.761
   * - clock gates
     - 1,021
     - 0.798
     - 1,033
     - 0.824
   * - SRAM clock buffers (BUFx4f)
     - 12
     - 0.151
     - 12
     - 0.151
   * - hold cells
     - 6,542
     - 0.440
     - 6,649
     - 0.478
   * - flops
     - 17,529
     - 10.792
     - 17,688
     - 11.084
   * - macros, Liberty
     - 9
     - 29.380
     - 9
     - 29.372
   * - macros, configured power
     -
     - 13.200
     -
     - 13.200
   * - other logic
     - 43,164
     - 6.534
     - 44,787
     - 6.818
   * - fill and taps
     - 453,534
     - 0.000
     - 444,559
     - 0.000
   * - total (report.json ``power_mw``)
     -
     - 67.999 (68.00)
     -
     - 68.687 (68.69)

The spare cells fall into the flops (98 SDFHx1) and other logic by their
masters. Together they draw 0.051 mW in the base and 0.070 mW in the final
revision. The hold cells and the tree and SRAM clock buffers, which a
recovered layout builds again, draw 7.295 mW (10.7%) in the base and
7.390 mW (10.8%) in the final revision. Neither 1.1 configuration sets a
power goal, so none is compared.

Flow-to-sign-off hold difference
--------------------------------

``four-lane-hold-difference`` times each layout as the flow's last hold
repair saw it (both corners, the flow SDC, the flow's own extraction
``8_eco.spef``) and joins every endpoint with sign-off's hold slack. Over
the endpoints below 30 ps at sign-off, the flow reads hold better than
sign-off by at most:

.. code-block:: text

   base
   difference SS 2.5
   difference TT 0.0 (the router reads every thin endpoint worse, by at least 3.65 ps)
   difference FF 4.5
   final
   difference SS 2.0
   difference TT 0.0 (the router reads every thin endpoint worse, by at least 2.98 ps)
   difference FF 4.5

The figures are rounded up to 0.5 ps. The largest differences before
rounding are 2.01 ps (SS) and 4.27 ps (FF) in the base, and 1.75 ps and
4.49 ps in the final revision. At FF the SRAM inputs set them. Flop D and
SI pins differ by at most 3.14 and 3.05 ps in the base and 3.79 and 3.96 ps
in the final revision. The derivative measured 2.0 ps at SS and 5.0 ps at
FF (runs 020 and 022), so the three-lane layouts lie within it at FF and
within 0.5 ps of it at SS. As on the derivative, the extraction is the
main cause. The flow's ``8_eco.spef`` reads a median 16.4% (base) and 16.3%
(final) more capacitance per net than sign-off's.

The corrected view, one corner a session, reads up to 5.2 ps (base, SS)
and 11.5 ps (final, FF) above sign-off, before rounding. Both ends are the
SI pin of a scan chain's first flop, whose path starts at a ``scan_in``
port (``gen_lane[1].u_lane.u_trellis.out_record[25]`` from ``scan_in[10]``
in the final revision). The budgets of such paths take their reference
register when the SDC is read, and the corrected view reads the SDC before
the parasitics. In the final revision at FF, 233 of the 234 ends that move
at that step are ports or start at one. The replay of sign-off's order
brings every end within 0.96 ps. The flow's own view, which sets the
differences above, does not contain this effect.

Fault targets
-------------

``make released-measure-fault`` runs the derivative's fault targets on the
base revision's reports and sign-off files, with the existing cases in
``tests/cases/``. Every report failed on its bad input, in 1 minute 29
seconds:

.. code-block:: text

   hold-buffers: FAIL the layout holds 98 hold buffers from the tree stage and 1737 from routing, but the logs give 4805 and 1737
   hold-buffers: FAIL hold5293 feeds UNKNOWN:gen_lane\[2\].u_lane.u_cost_rec.u_macro/addr_in[4], which has no class
   hold-buffers: FAIL .../no_timing/SS_shift.log has no 'removed worst hold' line
   hold-difference: FAIL sign-off TT func lacks endpoint u_level_merge.lvl_first_q$_DFFE_PP_/D against SS func
   hold-difference: FAIL .../unparsed/timing/shift/FF/sta.tsv:40497: cannot parse the hold slack line
   hold-difference: FAIL .../cut/FF.csv:202341: 4 fields, expected 6
   sram-report: FAIL the base TT session lacks SRAM gen_lane[2].u_lane.u_cost_rec.u_macro against sign-off's .../func/TT/sta.tsv
   sram-report: FAIL .../unparsed/timing/func/FF/sta.tsv:3717: cannot parse the number 'n/a'
   sram-report: FAIL .../before_SS.tsv ends before the worst slacks, so the session was cut short
   power-share: FAIL .../unparsed/power/instances.tsv:454086: cannot parse the power of clkbuf_0_clk
   power-share: FAIL base: the instances give power_mw 77.989204 mW, report.json 67.999466 mW, more than 0.001 mW apart
   power-share: FAIL .../missing/power/instances.tsv is missing

The router session on ``build/flow/3_place.odb`` also stopped with ``no
hold buffer found``, as it should on a placement.

Not checked
-----------

- The SRAM views are typical only. The SRAM slacks, the hold cells on SRAM
  inputs and the macros' power are estimates.
- Timing without the hold cells rests on placement-estimated parasitics,
  not on an extraction of the layout without them.
- The fault targets ran on the base revision only. The final revision's
  reports use the same scripts and the same checks.
- The kinds table has no fault case of its own. A cell that feeds an
  endpoint of no known kind fails the classification before it, as the
  unclassified case shows.
- The flow has no TT corner. Its TT reading is the worse of SS and FF, so
  the TT difference is 0.0 by construction, and TT was read at sign-off
  only.
