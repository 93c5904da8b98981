Release 1.5
===========

Release 1.5 of Brocket-RDOQ is commit ``7bc0983``. It adds the recovered
layouts of the base and final revisions to the configurations of releases
1.1 to 1.4, which it keeps as released. The recovered pair are the
databases to hand off; release 1.1's layouts of both revisions stay in
``make signoff`` as released.

- The recovered base (``signoff/brocket_rdoq_recovered.toml``) and final
  (``signoff/brocket_rdoq_final_recovered.toml``) are 1.1's fixed-RTL
  netlists (57,014 and 58,366 cells) placed and routed again in 1.1's
  frame: outline, pins, pin order, macros, rows, the grid on M1 to M9 with
  its M9 power pins, taps and bump feeds. Each drops into 1.1's slot.
- Both are built by the recovered derivative's recipe of 1.4: the clock
  tree sized by level, each SRAM clocked below its lane's gate before its
  port registers, every spare flop on the ungated clock, and one hold
  repair on extracted wires. They have 78% and 80% fewer hold cells than
  1.1's layouts, 7% and 8% fewer placed cells, and 1.0 and 0.9 mW less
  workload power.
- The recovered final misses its power goal by 0.08 mW; the goal stands
  in ``tb/pending`` and the final runs without the release bars (below).
- The 1.1 revisions, the 1.2 grade, the 1.3 derivative and the 1.4
  recovered derivative rebuild as released, netlist for netlist, DEF for
  DEF and GDS shape for shape, and keep their views and limits.

The release run (``runs/027_release_1_5.rst``) ran on commit ``22b434c``.
Commit ``7bc0983`` adds the 1.5 record written from that run's build
(``runs/release_1_5.sha256`` and both GDS digests), equal to the one
written from the working build, with its check and fault target, and
corrects two cells of run 025's table; it changes no stage input. Its
check passed in the same clone, and its fault target failed as it should.
The commits after ``7bc0983`` change documents and run records.

The recovered revisions
-----------------------

Each side of the table names the netlist that its layout carries: 1.1's
layouts carry the 1.0 netlist with the spare-cell fix, the recovered ones
1.1's fixed-RTL netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (target)
     - base 1.1
     - recovered base
     - final 1.1
     - recovered final
   * - netlist in the layout
     - 1.0 with the spare-cell fix, 56,893 cells
     - fixed-RTL, 57,014 cells
     - 1.0 with the spare-cell fix, 58,537 cells
     - fixed-RTL, 58,366 cells
   * - hold cells (at most 0.35 H)
     - 6,542 (H)
     - 1,441 (2,289)
     - 6,649 (H)
     - 1,299 (2,327)
   * - placed cells (1.1 less 0.4 H)
     - 69,750
     - 64,633 (67,133)
     - 71,633
     - 65,932 (68,973)
   * - workload power, an estimate (goal)
     - 68.00 mW
     - 66.99 mW (67.0)
     - 68.69 mW
     - 67.78 mW (67.7), missed
   * - setup at SS, func (+25 ps or more)
     - +26.7 ps
     - +29.2 ps
     - +26.2 ps
     - +29.6 ps
   * - hold at FF / TT / SS (0 ps or more)
     - +8.3 / +13.7 / +23.0 ps
     - +5.4 / +10.6 / +17.4 ps
     - +8.2 / +13.7 / +24.2 ps
     - +5.4 / +10.2 / +17.3 ps
   * - SLVT share (at most 32%)
     - 6.3%
     - 7.1%
     - 6.8%
     - 7.2%
   * - static drop, worst rail (at most 3%)
     - 2.75%
     - 2.75%
     - 2.76%
     - 2.76%
   * - mean clock arrival at the port registers, SS / TT / FF
     - 261.2 / 196.1 / 159.3 ps
     - 256.7 / 187.8 / 149.1 ps
     - 264.3 / 198.7 / 161.8 ps
     - 253.5 / 187.6 / 150.2 ps
   * - port registers, final less base (within 5 ps)
     - 
     - 
     - +3.1 / +2.6 / +2.5 ps
     - -3.2 / -0.2 / +1.1 ps
   * - throughput on 32x32 TUs (at least 0.9)
     - 1.000
     - 1.000
     - 1.000
     - 1.000

The 1.1 figures are run 013's and run 024's, the recovered figures those
of the whole sign-off runs of ``runs/025_recovered_revisions.rst``, which
the release run equals (the same netlists, DEFs and GDS shapes); the
clock arrivals are the release run's ``make revisions-balance``. Shift,
port budgets per bus, M2 to M7 routing, the die and the pins pass in both.
Hold is repaired once after routing, on extraction read for each corner,
to the flow's 3 ps plus each revision's measured flow-to-sign-off
difference (4.5 ps at FF), with the kit's HB delay cells.

The recovered final's power goal
--------------------------------

The final's workload power is 67.777 mW against its goal of 67.7 mW,
after three attempts recorded with their worst paths in run 025. What
limits it: the 98 spare flops now on the ungated clock (0.06 mW more than
gated) and about 70 flops that setup repair sizes up. The goal is listed
in ``tb/pending`` with that figure, under the lock's row ``*``; the
final's whole run with it gives SIGNOFF OPEN (29 passed, open: goals), so
``make signoff`` runs the final without ``--release``
(``FINAL_RECOVERED_SIGNOFF_FLAGS``). Every other check of the final passes.

What changed in the project
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - area
     - change
   * - locked files
     - The bench stays locked; ``tb/pending`` holds the row ``*`` and the
       recovered final's power goal.
   * - configuration
     - ``brocket_rdoq-recovered`` and ``brocket_rdoq-final-recovered``,
       each with the locked limits of level ``brocket_rdoq``, a ``[frozen]``
       table against 1.1's layout, goals on placed cells and power (the
       final's also on synthesized cells), and record rows of its own.
   * - flow
     - ``recovered/revisions.mk``: the frame read from each 1.1 layout,
       1.1's grid, the spare groups placed before the tree, chains
       stitched again in 1.1's scan pin order, and the recovered
       derivative's tree and route scripts wrapped with each revision's
       settings. The other configurations' stage inputs are unchanged.
   * - checks
     - ``make base-recovered-checks`` and ``final-recovered-checks`` (the
       own checks and the frame compare against 1.1, with faults),
       ``make revisions-balance`` (the pair's clock balance, with a fault),
       ``make released-revisions-check`` (both synthesized netlists, both
       routed netlists and both DEFs against ``runs/release_1_5.sha256``,
       with a fault) and both GDS digests in ``make released-gds-check``.
   * - reports
     - ``make released-measure`` (1.1's layouts measured first, run 024)
       and the clock report's mean arrival per corner.
   * - views and hand-off
     - ``make base-recovered-views``, ``final-recovered-views``, their
       ``-views-fault`` and ``-handoff`` targets, built by the rules of the
       released views.
   * - sign-off
     - ``make signoff`` builds and judges all seven configurations as units
       of a parallel make, the sign-off runs in one lane
       (``scripts/schedule.mk``); ``make ci`` runs in four groups side by
       side and adds the new configurations' locks and the schedule
       report's fault.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - ``make released-measure`` on 1.1's routed layouts
       (``runs/024_released_layouts_measured.rst``)
     - ``0b4c570``; goals ``1724429``
     - H = 6,542 and 6,649 hold cells; SRAMs clocked 11 to 36 ps after
       their port registers; the flow reads hold better than sign-off by
       at most 4.5 ps at FF; goals committed before any new layout
   * - whole sign-off of both recovered revisions with ``--record``, own
       checks, compares, balance, views (``runs/025_recovered_revisions.rst``)
     - ``6aeff79``
     - base SIGNOFF PASS, goals met; final SIGNOFF OPEN on its power goal
       alone; every own check and compare passed and their faults failed
   * - ``make ci`` in a fresh clone (``runs/026_ci_and_signoff_schedule.rst``,
       ``runs/027_release_1_5.rst``)
     - ``492e2f2``, ``2bd71a3``
     - every step passed in 474 s and 445 s on an idle machine
   * - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, then the
       views, view faults and hand-offs of all seven configurations and the
       faults of the release compares (``runs/027_release_1_5.rst``)
     - ``22b434c``, record ``7bc0983``
     - ``make signoff`` exit 0 in 209 minutes: SIGNOFF PASS under the
       release bars on six configurations, the record check passing on 16
       of 16 figures of each; SIGNOFF OPEN on the recovered final, run
       without ``--release``, on its power goal alone, its record check
       also 16 of 16; every released netlist, DEF and GDS of 1.1 to 1.4
       rebuilt as recorded, then the 1.5 record at ``7bc0983``; every own
       check, compare and the pair's balance passed; views checked and
       hand-offs gathered for all seven; every fault target failed as it
       should

Open items
----------

``tb/pending`` holds the lock's row ``*`` and the recovered final's power
goal (67.78 mW against 67.7 mW). These limits stand:

- The SRAM views are typical only, so every figure on a macro path, the
  SRAM clock taps, the power and the static drop are estimates.
- The recovered revisions' thinnest margin is hold at FF, +5.4 ps on both.
  Their trees have 46.6 and 50.0 ps of skew at sign-off, and their port
  registers lie up to 29.4 and 30.3 ps off the mean, within sign-off's
  55.6 ps (``doc/design_review.rst``, BR-01, HR-F4).
- The recovered base meets its power goal by 0.006 mW.
- The release bars count only the design's own bench, which catches 28 of
  30 mutants at three lanes and 29 of 30 at four. The clock-gate bench
  catches the rest.
- ``rst_n`` has no hold check in any view; the integration notes say why.
- The 1.1 layouts keep their gated spare flops as released; the recovered
  revisions have none.
