Release 1.3
===========

Release 1.3 of Brocket-RDOQ is commit ``1f2ba95``. It adds the four-lane
derivative to the configurations of releases 1.1 and 1.2, which it keeps
as released.

- The four-lane derivative is the base revision with the level-bus pause
  fixed (``rtl/``) built with ``LANES = 4`` and twelve macros, for cores
  that send a coefficient beat every cycle
  (``signoff/brocket_rdoq_4lane.toml``). Its outline, 176.256 x 246.240 um,
  is its own, with the base's pin order spread over the longer west edge
  and the clock in the middle of the east edge, so it does not drop into
  the base's slot.
- The 1.1 revisions and the 1.2 grade rebuild as released, netlist for
  netlist, DEF for DEF and GDS shape for shape, and keep their views and
  limits.

The commits after ``1f2ba95`` add the hold-buffer report (``make
four-lane-hold-buffers``), take the trial report's bus labels from the
constraints, let the released GDS fault target move a shape in any
released GDS, and change documents and run records. None of them changes a
netlist, layout, view or sign-off input.

The derivative
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - base 1.1
     - four-lane derivative
   * - lanes, macros
     - 3, 9
     - 4, 12
   * - outline
     - 152.496 x 213.840 um
     - 176.256 x 246.240 um, at most 43,402 um2 by a locked goal
   * - setup slack, SS, func
     - +26.7 ps
     - +29.8 ps
   * - hold slack, FF
     - +8.31 ps
     - +7.52 ps
   * - SLVT share
     - 6.3%
     - 5.6%
   * - synthesized and placed cells
     - 57,014 and 69,750
     - 74,277 and 90,404
   * - workload power
     - 68.00 mW
     - 89.29 mW
   * - static drop, worst rail
     - 2.75% (VSS)
     - 2.23% (VSS), at lane 3's rate table
   * - mean clock arrival at the registers, SS
     - 264.1 ps
     - 327.0 ps
   * - throughput on 32x32 TUs
     - 1.000
     - 0.920

The derivative met timing at its first pass from unchanged RTL and the
base's column plan (``runs/018_four_lane_first_pass.rst``), and its layout
did not change for the release. Its grid follows the 1 GHz grade's below
M8, its spare groups are placed before the clock tree, and its supply
bumps are generated from its own M9 straps
(``signoff/bump_sources_4lane.toml``). Its views are margined over
``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF. Its
RTL is a generated copy of ``rtl/`` whose top defaults to four lanes, and
every file of that copy is in the release's hashes
(``runs/release_1_3.sha256``), so a rebuild is checked against the exact
sources.

What changed in the project
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - area
     - change
   * - locked files
     - The derivative's limits carry the frozen outline as a goal on die
       area; nothing else in the lock changed.
   * - checks
     - ``make released-four-lane-check`` (the RTL copy, both netlists and
       the DEF against the release hashes, and no file in the copy that
       they do not name) and the derivative's GDS digest in ``make
       released-gds-check``; ``make check-views`` also fails on an abstract
       that leaves a layer from M1 to M7 open or lacks a supply pin. Each
       has a fault target that fails.
   * - views and hand-off
     - ``make four-lane-views``, ``make four-lane-views-fault`` and ``make
       four-lane-handoff``.
   * - reports
     - ``make four-lane-hold-buffers``: 8,209 hold buffers, 5,043 of them
       on SRAM inputs, and hold at FF of -42.5 ps without them on a
       placement estimate. The trial report takes each bus's share from
       the constraints.
   * - sign-off
     - ``make signoff`` judges the derivative with ``SIGNOFF_FLAGS``, as the
       other configurations, and runs the derivative's compare.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - whole sign-off of the derivative with ``--release``, own checks,
       views and hold-buffer report (``runs/020_four_lane_release.rst``)
     - ``3778cea``
     - SIGNOFF PASS, 30 passed, goals 2 of 2, record 16 of 16; every own
       check passed; views checked over their range
   * - ``make ci`` in a fresh clone
     - ``3a56857``
     - every step passed in 1,082 s, beside the release run
   * - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, then the
       views, hand-offs and view faults of all four configurations and the
       faults of the release compares (``runs/021_release_1_3.rst``)
     - ``1f2ba95``
     - SIGNOFF PASS under the release bars on all four configurations,
       the record check passing on 16 of 16 figures of each; the 1.1, 1.2
       and 1.3 netlists, DEFs and GDS and the derivative's RTL copy
       rebuilt as released; every own check and both frame compares
       passed; views checked and gathered; every fault target failed as it
       should

Open items
----------

Nothing is pending in ``tb/pending``. These limits stand:

- The SRAM views are typical only, so every figure on a macro path, the
  power and the static drop are estimates.
- The derivative's thinnest margins are hold at FF (+7.5 ps, set by the
  flow's hold margin), setup at SS (+29.8 ps on a trellis rate product) and
  throughput (0.920 against 0.9, set by the fill's lost cycles). None was
  changed for the release (``doc/design_review.rst``, R3-3 to R3-5).
- The release bars count only the design's own bench, which catches 29 of
  30 mutants at four lanes and 28 of 30 at three. The clock-gate bench
  catches the rest.
- The derivative's views read up to 9.0 ps optimistic on input setup with
  ``INVxp33_ASAP7_75t_R`` drivers, outside their range, and were timed only
  at the corners of their range. ``rst_n`` hold has no check in any view.
- The sign-off's own compare of the routed netlist with the RTL leaves
  1,434 of 68,614 compare points to random cycles on the derivative; the
  project's proofs of its routed netlist have no such gap.
- The 1.1 layouts keep their gated spare flops as released.
