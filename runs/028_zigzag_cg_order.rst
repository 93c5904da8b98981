Run 028: the last CG in AVS2's zig-zag CG order, and every layout built again
=============================================================================

The group decision chose the last CG of a TU in raster CG order and the
output writer zeroed by it, while AVS2 scans the CGs of a TU in zig-zag
order (``doc/design_review.rst``, LF-5). From 16x16 up the two orders
differ, so ``lvl_last_pos``, the zeroed CGs and the TU cost were wrong on
about one 16x16 or 32x32 TU in five. Commit ``91af70b`` changes the RTL:
the group decision walks the grid of CGs in zig-zag order with a row and
column counter, addresses the records and names ``G`` by raster number and
forms the last-CG rate from the zig-zag position, and the output writer
compares CGs by diagonal and by step inside the diagonal. The locked model,
bench and pending list came with the change.

Every netlist holds both units, so no layout could be kept. This run lays
out all five configurations again from the changed RTL in the working build
(layouts of commit ``8163914``, whose inputs the later commits leave as
they are), judges each by a whole sign-off run with ``--record``, and runs
every own check, the measurements and the fault targets that the new build
introduced.

Bench before and after
----------------------

The locked bench on the RTL of ``2efe8b1`` (raster order) and on the RTL of
``91af70b``, three lanes, ``make bench``:

.. code-block:: text

   2efe8b1: bench: 4 passed, 8 failed   (workload, sizes, backpressure, malformed,
                                         reset, levels, staging, short_phases)
   levels:  ERROR [cycle 2115] TU 31 (size 2, qp 30, lambda_idx 3, lambda 543,
            scale 1593, G 2) beat 35: lvl_last_pos 64, expected 32
   91af70b: bench: 12 passed, 0 failed

TU 31 is the directed 16x16 case: DC levels in CG 2 (zig-zag position 5)
and CG 4 (position 2), where the raster order named CG 4. On ``91af70b`` the
bench also passes at four lanes (``make four-lane-bench``, 12 of 12) and on
the final revision's RTL (``make final-bench``, 12 of 12), and sign-off's
bench check passed on the base, so the lock's pending row for the bench
was dropped at once; the rows for gatesim and mutants went once both passed
in the whole runs below.

Frames
------

Release 1.1's layouts were the 1.0 netlists with spare cells and a
metal-only ECO, and the RTL no longer gives those netlists. A clean clone of
``2efe8b1`` built them (``make base-recovered-frame final-recovered-frame``,
which builds 1.1's base and final layouts first) and ``make
released-check`` found all eight 1.1 netlists and DEFs equal to
``runs/release_1_1.sha256``. ``make frame-1-1-record`` then wrote
``flow/frame/release_1_1.tcl`` (the frame that both revisions' 1.1 layouts
gave, identical past the header), ``release_1_1_listing.txt.gz`` and
``release_1_1.def`` from that base layout, and ``make frame-1-3-record``
wrote ``release_1_3_four_lane.def`` from the same clone's four-lane
placement. The frame files repeat byte for byte when written again.

A DEF with outline, rows and pins alone was refused by sign-off's frozen
check ("start.v holds no cell"); with the macros and tap cells added it
passed: pins, pin order and outline unchanged, on 1.1's stage ``6_final``
and on the new four-lane layout against 1.3's placement.

Layouts
-------

Each layout took about 5 minutes at 8 threads. The flow's own timer on the
routed layouts:

.. code-block:: text

   base                worst slack max 20.79 ps, min 7.34 ps
   final               worst slack max 25.38 ps, min 6.25 ps
   grade (1.000 ns)    worst slack max 22.75 ps, min 7.26 ps
   four-lane           worst slack max 26.64 ps, min 8.45 ps
   recovered four-lane worst slack max 50.23 ps, min 8.04 ps

The base's closest setup path in the flow's report runs from lane 2's rate
context into the trellis's last-position term.

Sign-off
--------

Whole runs with ``--record``, one after another, with own checks and
measurements beside them (base about 13 minutes, derivative 18.5, final
15.5, recovered derivative 18.5, grade 13.1):

.. code-block:: text

   SIGNOFF PASS brocket_rdoq: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS brocket_rdoq_4lane: 30 passed; not applicable: antenna, rebuilt, levels, record
           fail power_mw: 67.824 (at most 67.7)
   SIGNOFF FAIL brocket_rdoq-final (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS brocket_rdoq_4lane-recovered: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS brocket_rdoq_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record

The final revision failed its power goal alone, 67.824 mW against 67.7 mW,
0.047 mW above run 025's 67.777 mW on the raster-order RTL. The goal went
back into ``tb/pending`` under the configuration's new name, with the
cause that run 025 found, and the final runs without the release bars.

.. list-table:: Figures of the sign-off reports
   :header-rows: 1
   :widths: 26 15 15 15 15 14

   * - figure
     - base
     - final
     - 1 GHz grade
     - four-lane
     - recovered four-lane
   * - synthesized cells
     - 57,223
     - 58,658
     - 57,595
     - 74,814
     - 74,814
   * - placed cells
     - 63,889
     - 66,467
     - 70,002
     - 92,498
     - 85,472
   * - setup at SS, func (ps)
     - +28.9
     - +31.0
     - +27.3
     - +31.9
     - +54.2
   * - hold at FF / TT / SS (ps)
     - +5.6 / +9.4 / +13.3
     - +5.1 / +9.4 / +13.3
     - +7.2 / +11.9 / +20.3
     - +8.0 / +13.6 / +24.5
     - +4.7 / +10.3 / +14.7
   * - shift setup at SS (ps)
     - +1,043
     - +1,063
     - +945
     - +1,043
     - +1,045
   * - workload power (mW), clock
     - 66.94, 6.82
     - 67.82, 7.20
     - 76.10, 8.84
     - 89.01, 10.27
     - 87.25, 9.02
   * - static drop
     - 2.76% (19.3 mV)
     - 2.76% (19.3 mV)
     - 2.45% (17.2 mV)
     - 2.23% (15.6 mV)
     - 2.22% (15.6 mV)
   * - utilization, routed
     - 54.23%
     - 55.17%
     - 56.23%
     - 55.39%
     - 53.79%
   * - wire (um)
     - 385,849
     - 403,441
     - 395,253
     - 543,189
     - 532,851
   * - clock arrival at SS, skew, port registers (ps)
     - 271.5, 49.0, 25.9
     - 267.3, 50.1, 28.0
     - 265.4, 19.4, 9.0
     - 273.0, 32.5, 11.0
     - 282.6, 54.3, 27.3
   * - throughput on 32x32 TUs
     - 1.000
     - 1.000
     - 1.000
     - 0.920
     - 0.920
   * - coverage, lines / branches
     - 99.918% / 99.820%
     - 99.919% / 99.821%
     - 99.918% / 99.820%
     - 99.918% / 99.820%
     - 99.918% / 99.820%

Against the layouts before the change (runs 025, 016, 020 and 022) the
synthesized netlists grew by 209 cells on the base (57,014), 292 on the
final (58,366), 150 on the grade (57,445) and 537 on the derivative
(74,277): the row and column counters and the compare of the zig-zag order
in each lane. Setup stayed above +25 ps on every layout. Hold at FF moved
by at most 0.5 ps, except on the recovered derivative (+5.6 to +4.7 ps). Power moved by -0.05 mW on the base, +0.05 mW on the final,
+0.2 mW on the grade, -0.3 mW on the derivative and +0.05 mW on the
recovered derivative. The recovered derivative's skew of 54.3 ps is within
sign-off's limit of 55.6 ps by 1.3 ps.

Every goal of the base (placed cells at most 67,133, power at most 67.0 mW:
66.943), the derivative (die area, throughput) and the recovered derivative
(placed cells at most 86,000, power at most 88.3 mW) held; gatesim passed
24 of 24 runs on every configuration, and the mutants check passed on
each, the design's own bench catching 28 of 30 drawn over all modules at
three lanes and 29 of 30 at four (93.3% and 96.7%), and 20 of 20 in
control logic.

Own checks and measurements
---------------------------

``make base-recovered-checks``, ``final-recovered-checks``,
``grade-checks``, ``four-lane-checks``, ``recovered-checks`` and
``revisions-balance`` passed, with the four-state reset check of both
revisions, which the new build had left out of their lists until commit
``89550ae`` (run there on its own: 340 level beats and 5 cost words, 0
unknown control outputs on each):

.. code-block:: text

   SLVT share            base 5.8%, final 7.3%, grade 6.8%, four-lane 6.3%, recovered 7.5% (limit 32%)
   scan chains           16 on each; 1,092-1,093 flops (base), 1,102-1,103 (final), 1,401-1,402 (four-lane)
   spare flops           98 / 144, none chained, all on ungated leaves
   farthest from spares  19.2 um base, 19.8 final, 19.4 grade, 18.5 four-lane and recovered (limit 30)
   routed proofs         base 39,194 points and 1,188 outputs against the RTL in 31.4 s;
                         final 39,548 and 1,188; four-lane 50,293 and 1,548
   frame compares        base and final against release 1.1's listing, grade against 1.1's frame
                         and the base's M8/M9, recovered four-lane against the derivative's placement
   clock balance         final less base at the port registers -4.75 / -3.52 / -2.48 ps at
                         SS / TT / FF (limit 5 ps)

Hold cells (``make base-recovered-measure``, ``final-recovered-measure``,
``four-lane-hold-buffers``, ``recovered-hold-buffers``): 1,490 on the base
(2.33% of placed cells; 1,441 in run 025), 1,467 on the final (1,299),
8,074 on the derivative (8.73%; 8,209 in run 020) and 1,812 on the
recovered derivative (2.12%; 1,789 in run 022).

The fault targets of the changed checks failed as they should: the compare
against the committed listing (``make base-recovered-compare-fault``: the
moved macro, the short strap, the swapped pins, the cut chain and the
missing spare), the grade's compare against the new base
(``grade-compare-fault``: the moved strap) and the balance
(``revisions-balance-fault``).

Port documents
--------------

Two own benches measured what the interface and the specification now
state (``tests/throughput_tb.sv``, RTL of ``91af70b``), with the source
always valid and the sinks always ready:

.. code-block:: text

   make throughput   size     3_lanes  4_lanes
                     4x4        0.416    0.416
                     8x8        0.805    0.815
                     16x16      1.000    0.931
                     32x32      1.000    0.920
   make drain        one configuration packet behind a 32x32 TU, six packet kinds,
                     every placement in a window, four seeds:
                     3 lanes: TUs behind it delayed up to 1,203 cycles, coef_ready low up to 1,487
                     4 lanes: up to 1,183 cycles, coef_ready low up to 1,137

``throughput-fault`` (size 4, three lanes counted as two) and
``drain-fault`` (a settling window of one TU, a cycle limit of 2,000) fail
as they should.

Views and hand-off
------------------

In the working build, after the sign-off runs and one target at a time:
``make base-recovered-views``, ``final-recovered-views``, ``grade-views``,
``four-lane-views`` and ``recovered-views`` passed (3.7, 6.0, 6.5, 5.9 and
5.0 minutes). On each, the view check found 222 of 222 pins with the DEF's
shapes and layers and every delay ordered SS over TT over FF, the wrapper
timing passed, and the wrapper range put every port check of the delivered
models at least 2.00 ps below flat at the four corners of its range (over
``BUFx2_ASAP7_75t_R`` to ``BUFx8_ASAP7_75t_L`` for the revisions,
``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` for the grade and both
four-lane layouts, into 1 and 64 fF). Each ``-views-fault`` target found its
six faults. The hand-off targets gathered 21 files for each revision and
both four-lane layouts and 19 for the grade. ``make recovered-handoff``
first stopped on a quote in its new manifest line ("the derivative's
placement"), which its own check passes to grep in single quotes; the line
now reads "the placement of the derivative" (commit ``dc170a6``), and the
target then passed.

CI
--

``make ci`` (``.ci/run``) in a fresh clone of ``dc170a6`` with an empty
home passed every step in 509 s, while the fresh clone below ran its whole
``make signoff`` beside it. It now places the base revision's layout in
1.1's committed frame and runs the proof of its placed netlist, its early
sign-off and the floorplan check there (``base-recovered-early``, which
also passed in the working build).

Fresh clone
-----------

A fresh clone of ``4883924`` (the commit that records the figures above),
with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` on the 15-core, 47 GB machine: exit 0 in 5,989 s
(99.8 minutes), used memory at most 33.6 GiB (sampled every 20 s, at minute
11, while the base's run and two own-check units ran side by side). Beside
it, the working build ran the views, hand-offs and view faults of all five
configurations (minutes 3 to 35), and another clone ran CI (minutes 37 to
46).

.. code-block:: text

   schedule: unit, start and length in minutes, exit status
   schedule: layout-final                         0.0     1.9  0
   schedule: layout-base                          0.0     1.9  0
   schedule: layout-four                          0.0     2.8  0
   schedule: layout-grade                         1.9     2.2  0
   schedule: final-recovered-checks               1.9    11.6  0
   schedule: signoff-base                         2.8    19.5  0
   schedule: base-recovered-checks                4.1    11.7  0
   schedule: layout-recovered                    13.4     3.4  0
   schedule: grade-checks                        15.8     9.0  0
   schedule: four-lane-checks                    16.9    12.3  0
   schedule: recovered-checks                    22.3    12.3  0
   schedule: revisions-balance                   24.8     0.0  0
   schedule: signoff-four                        24.8    24.8  0
   schedule: signoff-final                       49.6    15.5  0
   schedule: signoff-recovered                   65.1    20.0  0
   schedule: signoff-grade                       85.1    14.4  0
   schedule: 16 units in 99.5 minutes

   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_4lane: 31 passed; not applicable: antenna, rebuilt, levels
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 67.824 (at most 67.7) [open: 67.82 mW against 67.7 (run 028; 67.78 in run 025 after three attempts): the 98 spare flops on t
   SIGNOFF OPEN brocket_rdoq-final (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_4lane-recovered: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

Every configuration was judged under the release bars but the final
revision, which ``FINAL_SIGNOFF_FLAGS`` runs without them while its power
goal stands in ``tb/pending``; it gave SIGNOFF OPEN on that goal alone. The
record check passed on 16 of 16 figures of each, and the frozen check
(outline, pins and pin order against ``flow/frame/``) passed on each. Every
own check and the clock balance passed. The netlists, DEFs and layout
pictures of all five configurations are byte-identical to the working
build's. The base's run, in short:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  frozen       3 of 3 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  placement    4 of 4 items passed, 339 s
   PASS  electrical   13 of 13 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 367 s
   PASS  corners      11 of 11 items passed, 373 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 421 s
   PASS  crossings    4 of 4 items passed, 429 s
   PASS  grid         7 of 7 items passed, 429 s
   PASS  macros       15 of 15 items passed, 460 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  exceptions   3 of 3 items passed, 848 s
   PASS  clocks       10 of 10 items passed, 849 s
   PASS  constrained  19 of 19 items passed, 849 s
   PASS  sdc          20 of 20 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 922 s
   PASS  power        3 of 3 items passed, 933 s
   PASS  routing      5 of 5 items passed, 982 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  rtl          7 of 7 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1145 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 8 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels

The reports of these five runs were copied into the working build, whose
layouts are the same files, and the hand-off targets gathered the packages
again, so each manifest carries its release-bar verdict: SIGNOFF PASS on
the base, the grade and both four-lane layouts, SIGNOFF OPEN on the final.

The layout pictures of run 028 are ``doc/images/run028/`` (base, final,
grade, four_lane, four_lane_recovered); ``doc/images/layout.png`` is the
base's.

Open
----

- The final revision's power goal, 67.824 mW against 67.7 mW
  (``tb/pending``).
- Thinnest margins: hold at FF +4.7 ps on the recovered derivative and
  +5.1 ps on the final; the recovered derivative's clock skew 54.3 ps
  against sign-off's 55.6 ps; the clock balance at SS 4.75 ps against 5 ps;
  the base's power 0.057 mW under its goal.
- The grade's hold cells were not counted by an own report.
- The SRAM views are typical only: macro paths, power and drop are
  estimates.
