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
