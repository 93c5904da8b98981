Four-lane derivative under the release bars
===========================================

The derivative's limits now carry its frozen outline as a goal, die area
at most 43,402 um2, and nothing else in them changed. Its layout is the one
of ``runs/018_four_lane_first_pass.rst`` and ``runs/019_signoff_four_configurations.rst``:
no RTL, constraint, floorplan or flow setting changed, and ``make
four-lane-layout`` rebuilt nothing. The DEF that sign-off judged has the
sha256 that ``runs/release_1_3.sha256`` records (``1405d7c9...``).

A whole run with ``signoff run signoff/brocket_rdoq_4lane.toml --release``
in the working build at commit ``3778cea`` took 32 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 340 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals read ``bench_lane_throughput 0.92 (at least 0.9)`` and
``die_area_um2 43401 (at most 43402)``. The pending list (``tb/pending``)
has no row. The own checks (``make four-lane-checks``) passed again on the
same layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - target
   * - setup, func, SS / TT / FF (1.111 ns)
     - +29.8 / +219.9 / +282.8 ps
     - at least 0
   * - setup, shift, SS / TT / FF (10 ns)
     - +1,041.4 / +1,063.0 / +1,075.0 ps
     - at least 0
   * - hold, FF / TT / SS, both modes
     - +7.5 / +11.7 / +21.0 ps
     - at least 0
   * - worst output setup and hold, func
     - +262.1 ps (``cost_valid``, SS), +41.9 ps (``cost_data[18]``, FF)
     - at least 0
   * - SLVT share (``make four-lane-check-vt-share``)
     - 5.6%, 5,018 of 90,404 cells
     - at most 32%
   * - utilization (``make four-lane-check-flow-check``)
     - 52.34% placed, 14,717 um2 of cells and taps and 7,999 um2 of macros
     - 51% at RTL freeze, at most 56%
   * - utilization (sign-off, routed)
     - 54.94%
     -
   * - die area
     - 43,401.3 um2, 176.256 x 246.240 um
     - at most 43,402 um2
   * - static drop, ``VDD`` / ``VSS``, macros at 3.0 / 0.8 / 0.6 mW
     - 2.01% (14.1 mV) / 2.23% (15.6 mV), at lane 3's rate table
     - at most 3% per rail
   * - routing layers
     - M2 to M7, 0 nets above M7, 0 violations, 0 opens
     - M1 to M7
   * - throughput on 32x32 TUs
     - 0.920
     - at least 0.9
   * - cells, synthesized and placed
     - 74,277 and 90,404
     -
   * - wire length
     - 547,132 um, 824,677 vias
     -
   * - workload power at TT
     - 89.3 mW: macros 56.3, clock 10.7, other registers 13.6, logic 8.7
       (leakage 1.7 of the total)
     -
   * - clock mean arrival at the registers, SS / TT / FF
     - 327.0 / 242.0 / 194.2 ps
     -
   * - skew at the registers, port registers off the mean
     - 22.3 ps, at most 10.0 ps (FF)
     - port registers at most 55.6 ps
   * - mutants, all and control (design bench)
     - 29 of 30 and 20 of 20
     - at least 85% and 70%
   * - coverage, lines and branches
     - 99.915% and 99.816%
     -

Sign-off times no port against a bus's budget. The report of the flow's
timer on the extracted layout at SS (``make four-lane-report
FOUR_REPORT_STAGE=6_final``) gives each bus's slack inside the block. The
constraints give the outside 440 ps on the coefficient and level buses and
610 ps on the cost bus, so the block's shares are 671 and 501 ps, and each
slack is what the block leaves of its share.

.. code-block:: text

   port budgets: coef 671 ps, lvl 671 ps, cost 501 ps of the period
   class coef inputs (671 ps)         slack   394.1 ps, data  162.1 ps
   class coef_ready (671 ps)          slack   317.9 ps, data  183.1 ps
   class lvl outputs (671 ps)         slack   335.0 ps, data  194.6 ps
   class lvl_ready (671 ps)           slack   263.5 ps, data  185.0 ps
   class cost outputs (501 ps)        slack   320.8 ps, data   40.2 ps
   class cost_valid (501 ps)          slack   223.1 ps, data  136.5 ps
   class cost_ready (501 ps)          slack    97.6 ps, data  190.2 ps

Until this run the report labelled the derivative's buses with the 1 GHz
grade's shares (560 and 390 ps), which run 018 copied. The script now
takes them from the constraints, and the slacks did not change.

Thin margins
------------

No margin was given away for this release, and the RTL and floorplan are
unchanged, since every check passed.

Hold at FF is +7.5 ps on a scan path inside lane 2's group decision, from
an SLVT flop straight into the next flop's scan input with no cell between.
The capture clock arrives 31.6 ps after the launch clock, and the flow's
hold repair stops at 3 ps over the 8 ps hold uncertainty (``HOLD_MARGIN``
in ``flow/flow.mk``), so every short path ends a few ps above zero. The
flow's own routed figure is +7.7 ps. A larger repair margin raises it at a
cost of buffers (8 ps cost 8,478 buffers on the base), and so would keeping
launch flops of short scan paths out of SLVT.

.. code-block:: text

   hold, func, FF, worst of 5 paths read, groups 'clk'
   startpoint  gen_lane[2].u_lane.u_group_decision.s2_z_q[1]$_DFF_P_
   endpoint    gen_lane[2].u_lane.u_group_decision.f0_q[6]$_DFF_P_
        2    14.0     24.9     204.8 v s2_z_q[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
             14.0      0.1     204.9 v f0_q[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                     211.5     211.5   capture clock network, 10 cells, to f0_q[6]$_DFF_P_/CLK
                                +7.5   slack (MET)

Setup at SS is +29.8 ps on lane 1's trellis rate product, 28 cells and
1,012 ps of data of which 63% is the full adders and majority gates of the
product's carry chain, with the capture clock 56.2 ps earlier than the
launch. The quantizer's partial products (+23.1 ps on the flow's timer) and
the group decision (+26.7 ps) are as close. Raising them needs a shorter
adder structure or a pipeline stage in the trellis's rate term, both RTL
changes.

.. code-block:: text

   setup, func, SS, worst of 6 paths read, groups 'clk', 'path delay'
   startpoint  gen_lane[1].u_lane.u_rate_ctx.rc_rates[12]$_DFFE_PP_
   endpoint    gen_lane[1].u_lane.u_trellis.t1_zero_term[1][15]$_DFFE_PP_
   data path 1012.1 ps through 28 cells, by cell: FAx1 x9 368.8 ps (36%), MAJx2 x8 265.8 ps (26%),
     SDFHx1 x1 75.8 ps (7%), OA211x2 x1 66.8 ps (7%), 6 other cells 234.9 ps
   capture minus launch clock network: -56.2 ps
                                +29.8   slack (MET)

Throughput is 0.920 against 0.9. At four lanes the coefficient bus has no
slack left, and the fill of a 32x32 TU loses about 22 cycles to the
trellis's accesses of the buffer's port (design review D4-F3). Raising it
needs more fill staging or a buffer port of its own for the fill, an RTL
change.

Hold buffers
------------

``make four-lane-hold-buffers`` finds 8,209 hold buffers in the routed
layout, 9.08% of the 90,404 placed cells and 671.7 um2 (5,696 BUFx2 and
2,513 BUFx4, all LVT). The instance names, the new non-clock buffers since
placement and the repair lines of the stage logs agree on the count. The
7,808 quoted earlier left out three repair passes: 6,137 were added after
the clock tree (72 in the setup repair's hold pass and 6,065 in the hold
repair) and 2,072 after routing (12 on the global routes, 1,732 on the
routed estimate and 328 after extraction). They form 3,783 chains of up to
8 buffers.

.. list-table:: Hold buffers by the endpoints they feed
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - scan input
     - functional
     - both
     - total
   * - lanes 0 to 3, SRAM inputs
     - 0
     - 5,043
     - 0
     - 5,043
   * - lanes 0 to 3, other
     - 1,358
     - 1,102
     - 19
     - 2,479
   * - coefficient ingress
     - 21
     - 379
     - 0
     - 400
   * - level merge
     - 39
     - 123
     - 0
     - 162
   * - configuration registers
     - 59
     - 38
     - 0
     - 97
   * - distributor and top
     - 19
     - 8
     - 1
     - 28
   * - total
     - 1,496
     - 6,693
     - 20
     - 8,209

Inside the lanes the trellis holds 674, the buffer control 651, the
quantizer 567, the rate context 176 and the group decision 173, besides
the SRAM inputs. Per unit and lane the table is in
``build/four_lane/hold_buffers/units.csv``.

The report times the routed placement with parasitics estimated from it,
once as routed and once with all 8,209 buffers removed, with one corner's
libraries loaded a session. As routed, the estimate reads within 1 ps of
sign-off (+7.3 against +7.5 ps at FF).

.. list-table:: Hold and setup with and without the hold buffers, placement estimate (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner, mode
     - hold, kept
     - hold, removed
     - endpoints below 0, removed
     - setup, kept / removed
   * - FF, func
     - +7.3
     - -42.5
     - 1,271 (111 scan inputs)
     - +264.5 / +295.9
   * - SS, func
     - +20.1
     - -55.2
     - 713 (20 scan inputs)
     - +18.5 / +18.5

Shift gives the same hold figures as func, because the scan flop's hold
checks include an arc with no condition on its scan enable. Of the 1,271
endpoints below zero at FF, 1,078 are SRAM inputs, whose 50 ps hold time
comes from the typical-only SRAM views, so those figures are estimates.
Of the 1,328 scan inputs and 1,353 register data pins that hold buffers
feed, only 111 and 82 fall below zero without them, because the flow
repaired hold with both corners loaded, on earlier parasitics and with
``scan_en`` free. This is a figure for a later area and power job, and no
buffer was removed. ``make four-lane-hold-buffers-fault`` sees the report
fail on the placement (no hold buffer), on a name pattern that finds only
part of them, on an unclassified buffer and on a missing timing line.

Views and hand-off
------------------

``make four-lane-views`` wrote the views from the routed database, each
timing model in a session with one corner loaded and from constraints
without a driving cell. The margin step counted the four corners of the
range ``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF.

.. list-table:: Delivered models against the flat layout, 1,307 port checks per corner (ps below flat)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - least, constraints' driver and load
     - most
     - least over the range
   * - SS
     - 2.40 (``rst_n`` setup)
     - 26.02 (``scan_out[11]`` hold, shift)
     - 2.00
   * - TT
     - 2.17 (``scan_out[15]`` setup)
     - 20.66 (``lvl_last_pos[3]`` hold)
     - 2.00
   * - FF
     - 2.19 (``lvl_last_pos[9]`` setup)
     - 22.20 (``scan_out[15]`` hold)
     - 2.00

``make check-views`` found the LEF's 222 pins (187 on M4, 33 on M5, and
``VDD`` and ``VSS`` on M1, M2, M5, M6, M8 and M9) equal to the DEF's, the
obstructions on M1 to M9, and every delay arc ordered FF below TT below SS
on 1,896 tables (TT over FF by 0.75 ps or more, SS over TT by 1.78 ps or
more). ``make four-lane-views-fault`` saw each view check fail on a bad
view of the derivative:

.. code-block:: text

   four lef: pin coef_cfg has M5 ... where the DEF has M4          (pin)
   FAIL, 948 problems ... reads 215.25 ps more at FF than at TT    (corners)
   four lef: no obstruction on M3                                  (obstruction)
   FAIL, four: 2348 port checks of raw optimistic or missing       (margin)
   SS func block FAIL, 35 port checks with negative slack          (budget)
   FAIL, four: 1788 port checks of block optimistic ... (INVxp33_ASAP7_75t_R-16fF)   (range)

Outside the range the models can read optimistic: with
``INVxp33_ASAP7_75t_R`` on every input and 16 fF loads, input setup reads
up to 9.0 ps above flat. Loads of 128 fF from ``HB1xp67_ASAP7_75t_R`` stay
below flat, and at 256 fF the flat layout itself misses 41 port checks.
The obstruction check is new, and it passes on the released views of the
base, final and grade as before.

``make four-lane-handoff`` gathered 21 files and ``SHA256SUMS`` into
``build/four_lane/handoff``: database, DEF, GDS, synthesized and routed
netlists, the views, the configuration with its limits and bump file, the
run's report (checked to be of a whole run on the same DEF), the pin-order
file, ``rtl_files.sha256`` for the 16 RTL files that synthesis read, and a
manifest with lanes 4.

Not run or unchecked
--------------------

Points inside the drive and load range were not timed. The hold-buffer
figures rest on placement-estimated parasitics, with all buffers removed at
once and nothing legalized or repaired after. The SRAM views are typical
only, so macro paths, power and drop are estimates.
