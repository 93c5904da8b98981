Release 1.4
===========

Release 1.4 of Brocket-RDOQ is commit ``7b46cbf``. It adds the recovered
layout of the four-lane derivative to the configurations of releases 1.1,
1.2 and 1.3, which it keeps as released.

- The recovered layout (``signoff/brocket_rdoq_4lane_recovered.toml``) is
  release 1.3's derivative netlist on 1.3's placement, with the clock tree,
  the repairs and the routing built again. Its outline, pins, pin order,
  macros, grid, bumps, spare cells and scan chains are 1.3's, so it drops
  into the same slot. It has 78% fewer hold cells, 6% fewer placed cells
  and 2.1 mW less workload power than 1.3's layout.
- The 1.1 revisions, the 1.2 grade and the 1.3 derivative rebuild as
  released, netlist for netlist, DEF for DEF and GDS shape for shape, and
  keep their views and limits.

The commits after ``7b46cbf`` change documents and run records, and one
(``3c13609``) adds the setup script and constraints to the recovered
layout's first stamp, after which that layout rebuilt byte for byte.

The recovered layout
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - derivative 1.3
     - recovered 1.4
     - target of 1.4
   * - hold cells
     - 8,209 buffers
     - 1,789, of them 1,758 delay cells
     - at most 3,000
   * - placed cells
     - 90,404
     - 84,912
     - at most 86,000
   * - workload power
     - 89.29 mW, clock 10.71 mW
     - 87.22 mW, clock 9.09 mW
     - at most 88.3 mW
   * - setup slack, SS, func
     - +29.8 ps
     - +48.7 ps
     - +25 ps or more
   * - hold slack, FF / TT / SS
     - +7.5 / +11.7 / +21.0 ps
     - +5.6 / +10.7 / +13.6 ps
     - 0 ps or more
   * - SLVT share
     - 5.6%
     - 8.3%
     - at most 32%
   * - static drop, worst rail
     - 2.23% (VSS)
     - 2.22% (VSS), at lane 3's rate table
     - at most 3%
   * - mean clock arrival at the registers, SS / TT / FF
     - 327.0 / 242.0 / 194.2 ps
     - 281.8 / 205.5 / 163.3 ps
     -
   * - skew at the registers; port registers off the mean
     - 22.3 ps; 10.0 ps
     - 49.4 ps; 22.4 ps
     - port registers at most 55.6 ps
   * - throughput on 32x32 TUs
     - 0.920
     - 0.920 (RTL unchanged)
     - at least 0.9

The figures are those of the whole sign-off run of
``runs/022_recovered_layout.rst``, which the release run equals. Each SRAM
is clocked from the first buffer below its lane's clock gate, 25 to 77 ps
before its port registers, so the SRAMs' 50 ps hold time no longer falls
on every write input. The tree's levels are sized by load, with BUFx8
driving the register clusters in place of BUFx12f throughout. Hold is
repaired once, on extracted wires, to the flow's 3 ps plus the 5 ps by
which the flow read hold better than sign-off on 1.3's layout, with the
kit's HB delay cells. Setup is repaired to 25 ps at the tree and on global
routes.

The pending list (``tb/pending``) holds the one row ``*``, the lock's
permission to list an item. It names no check, so the recovered layout
runs under the release bars with nothing open.

What changed in the project
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - area
     - change
   * - locked files
     - The bench is locked again, and its pending list holds the row
       ``*``; the three bench files are unchanged.
   * - configuration
     - ``brocket_rdoq_4lane-recovered``, with the derivative's locked
       limits, a ``[frozen]`` table against 1.3's placement, goals on placed
       cells and power, and record rows of its own.
   * - flow
     - A configuration can start from another one's placement
       (``START_PLACE``); the recovered layout's tree, SRAM taps, repair and
       extraction are in ``recovered/``. The other configurations' stage
       inputs are unchanged.
   * - checks
     - ``make recovered-compare`` (die, rows, macros, grid with M8 and M9,
       taps, spares and chains against 1.3's placement), ``make
       released-recovered-check`` (both netlists and the DEF against
       ``runs/release_1_4.sha256``) and the recovered GDS's digest in
       ``make released-gds-check``, each with a fault target.
   * - reports
     - ``make four-lane-hold-difference``, ``make recovered-sram-report``,
       ``make recovered-power-share`` and ``make recovered-hold-buffers``.
   * - views and hand-off
     - ``make recovered-views``, ``make recovered-views-fault`` and ``make
       recovered-handoff``. The views' margin step takes the constraints'
       early derate on moved early clock-to-output arcs
       (``--early-derate``), for the recovered views alone.
   * - sign-off
     - ``make signoff`` builds and judges all five configurations, and
       ``make ci`` runs the recovered layout's lock and clock tree.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - ``make four-lane-hold-difference`` on 1.3's routed layout
     - ``4368868``
     - the flow reads hold better than sign-off by at most 2.0 ps at SS
       and 5.0 ps at FF
   * - whole sign-off of the recovered layout with ``--record``, own
       checks, compare, views, reports (``runs/022_recovered_layout.rst``)
     - ``18151b5`` to ``81e7841``
     - SIGNOFF PASS, 30 passed, goals 4 of 4; every own check and the
       compare passed and their faults failed; views checked over their
       range
   * - ``make ci`` in a fresh clone
     - ``cea9306``
     - every step passed in 1,353 s, beside the release run
   * - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, then the
       views, hand-offs and view faults of all five configurations and the
       faults of the release compares (``runs/023_release_1_4.rst``)
     - ``7b46cbf``
     - SIGNOFF PASS under the release bars on all five configurations, the
       record check passing on 16 of 16 figures of each; the 1.1, 1.2 and
       1.3 netlists, DEFs and GDS and the recovered layout's netlists, DEF
       and GDS rebuilt as recorded; every own check and compare passed;
       views checked and gathered; every fault target failed as it should

Open items
----------

Nothing is open in ``tb/pending``. These limits stand:

- The SRAM views are typical only, so every figure on a macro path, the
  SRAM clock taps, the power and the static drop are estimates.
- The recovered layout's thinnest margin is hold at FF, +5.6 ps into lane
  0's rate table. Its tree has 49.4 ps of skew, and its port registers lie
  up to 22.4 ps off the mean, within sign-off's 55.6 ps
  (``doc/design_review.rst``, HR-F3 and HR-F4).
- The release bars count only the design's own bench, which catches 29 of
  30 mutants at four lanes and 28 of 30 at three. The clock-gate bench
  catches the rest.
- The derivative's views, 1.3's and the recovered layout's, read
  optimistic outside their range (up to 9.0 and 6.8 ps on input setup with
  ``INVxp33_ASAP7_75t_R`` drivers) and were timed only at the corners of
  their range. ``rst_n`` has no hold check in any view; the integration
  notes say why.
- The sign-off's own compare of the routed netlist with the RTL leaves
  about 1,430 of 68,614 compare points to random cycles on both layouts of
  the derivative; the project's proofs of the routed netlists have no such
  gap.
- The 1.1 layouts keep their gated spare flops as released.
