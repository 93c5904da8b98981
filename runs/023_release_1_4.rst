Release run of 1.4
==================

A fresh clone of commit ``7b46cbf``, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS=--release``. Beside it, once every layout was built,
the same clone ran ``make -j2 views check-views wrapper-timing
wrapper-range``, then ``grade-views``, ``four-lane-views``,
``recovered-views``, ``four-lane-views-fault`` and
``recovered-views-fault``, and the fault targets of the release compares
and of the recovered layout's compare. After ``make signoff`` it ran
``handoff``, ``grade-handoff``, ``four-lane-handoff`` and
``recovered-handoff``. Every step ended with status 0. ``make signoff``
took 222 minutes (13,313 s) for all five configurations, the views and
faults 27 minutes beside it, and the hand-offs 2.4 minutes after it.
``make ci`` ran beside it in a fresh
clone of ``cea9306`` and passed in 1,353 s.

.. code-block:: text

   released-four-lane-check: the RTL copy, both netlists and the DEF equal release 1.3
   build/four_lane_recovered/flow/6_final.def: OK
   gds_digest: PASS: build/four_lane_recovered/flow/6_final.gds equals runs/release_1_4_recovered_gds.digest on 48 layers, 3 references and the dbu, 25.6 s
   released-gds-check: every rebuilt GDS equals its released digest
   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-final: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   grade-checks: every own check passed on the grade's layout
   SIGNOFF PASS brocket_rdoq_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   four-lane-checks: every own check passed on the derivative's layout
   SIGNOFF PASS brocket_rdoq_4lane-recovered: 31 passed; not applicable: antenna, rebuilt, levels
   recovered-checks: every own check passed on the recovered layout
   make signoff rc 0 in 13313 s

Every configuration was judged under the release bars, with the lock, the
goals and the record check passing, the last on 16 of 16 figures of each.
The recovered layout's goals read ``bench_lane_throughput 0.92 (at least
0.9)``, ``die_area_um2 43401 (at most 43402)``, ``placed_cells 84912 (at
most 86000)`` and ``power_mw 87.225 (at most 88.3)``, and its ``frozen``
item found 0 changes to the pins, pin order and outline of 1.3's
placement.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - figure
     - base 1.1
     - final 1.1
     - grade 1.2
     - derivative 1.3
     - recovered 1.4
   * - setup, SS, func
     - +26.7 ps
     - +26.2 ps
     - +23.8 ps
     - +29.8 ps
     - +48.7 ps
   * - hold, FF
     - +8.31 ps
     - +8.20 ps
     - +7.39 ps
     - +7.52 ps
     - +5.65 ps
   * - placed cells
     - 69,750
     - 71,633
     - 69,341
     - 90,404
     - 84,912
   * - workload power
     - 68.00 mW
     - 68.69 mW
     - 75.90 mW
     - 89.29 mW
     - 87.22 mW
   * - worst static drop
     - 2.75%
     - 2.76%
     - 2.46%
     - 2.23%
     - 2.22%
   * - throughput on 32x32 TUs
     - 1.000
     - 1.000
     - 1.000
     - 0.920
     - 0.920
   * - mutants caught, design bench
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 29 of 30
     - 29 of 30

Released layouts
----------------

``make released-check`` found the eight 1.1 netlists and DEFs equal to
``runs/release_1_1.sha256``, ``make released-grade-check`` the grade's
three files equal to ``runs/release_1_2.sha256``, and ``make
released-four-lane-check`` the derivative's RTL copy, netlists and DEF
equal to ``runs/release_1_3.sha256``. ``make released-recovered-check``
found the synthesized netlist and the recovered layout's routed netlist and
DEF equal to ``runs/release_1_4.sha256``, and ``make released-gds-check``
found all five GDS equal to their shape digests. The recovered layout's
netlist, DEF and views (Liberty, LEF, netlist and SPEF) are byte-identical
to the working build's of ``runs/022_recovered_layout.rst``, and so are
1.3's views to run 020's.

Each compare's fault target failed as it should: a changed DEF line for the
1.1 layouts, the grade and the recovered layout, the RTL copy's top at
three lanes for the derivative, one shape moved by 1 dbu in the base's GDS
and in the recovered layout's GDS (layer 20/0 alone failed in each), and a
moved macro and a shortened M9 strap for the recovered layout's compare
with 1.3's placement.

Views and hand-offs
-------------------

``check-views``, the wrapper timing and the range passed on the base, the
final, the grade, the derivative and the recovered layout, and
``four-lane-views-fault`` and ``recovered-views-fault`` each saw all six
faults. The views took 27 minutes beside the sign-off runs.
The hand-offs gathered 36 files for the two revisions, 19 for the grade,
21 for the derivative and 21 for the recovered layout, whose manifest
reads:

.. code-block:: text

   design    brocket_rdoq
   lanes     4
   outline   176.256 x 246.240 um
   commit    7b46cbfc919b79bfad0f2f1d7526a6df80e62fff
   layout    clock tree, repair and routing rebuilt on the placement of release 1.3
   recovered SIGNOFF PASS, brocket_rdoq_4lane-recovered

Not run
-------

The fault targets of the own checks, of the hold-difference, SRAM, power
and hold-cell reports, and ``make recovered-hold-buffers`` ran in the
working build (``runs/022_recovered_layout.rst``), not in this run.
