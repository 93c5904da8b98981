Release run of 1.3
==================

A fresh clone of commit ``1f2ba95``, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS=--release``, then ``make -j4`` of ``views check-views
wrapper-timing wrapper-range handoff``, ``grade-handoff``,
``four-lane-handoff`` and ``four-lane-views-fault``, and the fault targets
of the four release compares. Every step ended with status 0. ``make
signoff`` took 188 minutes (11,267 s) for all four configurations, and the
views, hand-offs and faults 8 minutes. ``make ci`` ran beside it in a
fresh clone of ``3a56857`` and passed in 1,082 s.

.. code-block:: text

   released-four-lane-check: the RTL copy, both netlists and the DEF equal release 1.3
   released-gds-check: every rebuilt GDS equals its released digest
   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-final: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   grade-checks: every own check passed on the grade's layout
   SIGNOFF PASS brocket_rdoq_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   four-lane-checks: every own check passed on the derivative's layout
   make signoff rc=0 after 11267 s

Every configuration was judged under the release bars, with the lock, the
goals and the record check passing, the last on 16 of 16 figures of each.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - base 1.1
     - final 1.1
     - grade 1.2
     - derivative 1.3
   * - setup, SS, func
     - +26.7 ps
     - +26.2 ps
     - +23.8 ps
     - +29.8 ps
   * - hold, FF
     - +8.31 ps
     - +8.20 ps
     - +7.39 ps
     - +7.52 ps
   * - workload power
     - 68.00 mW
     - 68.69 mW
     - 75.90 mW
     - 89.29 mW
   * - worst static drop
     - 2.75%
     - 2.76%
     - 2.46%
     - 2.23%
   * - throughput on 32x32 TUs
     - 1.000
     - 1.000
     - 1.000
     - 0.920
   * - mutants caught, design bench
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 29 of 30

Released layouts
----------------

``make released-check`` found the eight 1.1 netlists and DEFs equal to
``runs/release_1_1.sha256``, and ``make released-grade-check`` the grade's
three files equal to ``runs/release_1_2.sha256``. ``make
released-four-lane-check`` found the 19 files of the derivative's RTL copy,
its synthesized and routed netlists and its DEF equal to
``runs/release_1_3.sha256``, with no other file in the copy. ``make
released-gds-check`` found all four GDS equal to their shape digests, the
derivative's on 48 layers, 3 macro references and the database unit. The
derivative's routed netlist, DEF and SPEF are byte-identical to those of
``runs/020_four_lane_release.rst``, and its views equal those of that run
but for the GDS, which carries dates.

Each compare's fault target failed as it should: a changed DEF line for
the 1.1 layouts and the grade, the RTL copy's top at three lanes for the
derivative (that file alone failed), and one shape moved by 1 dbu in the
base's GDS (layer 20/0 alone failed).

Views and hand-offs
-------------------

``check-views``, the wrapper timing and the range passed on the base, the
final, the grade and the derivative, and ``four-lane-views-fault`` saw all
six faults on the derivative's views. The hand-offs gathered 36 files for
the two revisions, 19 for the grade and 21 for the derivative, whose
manifest reads:

.. code-block:: text

   design    brocket_rdoq
   lanes     4
   outline   176.256 x 246.240 um
   commit    1f2ba958252b09453a435e20ba47a0c925685793
   four      SIGNOFF PASS, brocket_rdoq_4lane

Not run
-------

The fault targets of the own checks and ``make four-lane-hold-buffers``
ran in the working build (``runs/020_four_lane_release.rst``), not in
this run.
