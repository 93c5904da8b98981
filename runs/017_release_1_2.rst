Release run of 1.2
==================

A fresh clone of commit ``1ec6d63``, with ``build/`` empty, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make views check-views
wrapper-timing wrapper-range handoff grade-handoff``. Both ended with
status 0. ``make signoff`` took 114 minutes (6,831 s), about 15 of them to
build all three configurations to GDS, and the views and hand-off 15
minutes.

.. code-block:: text

   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-final: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   grade-checks: every own check passed on the grade's layout
   signoff: the command passed on all three configurations and every own check ran without a failure

Released revisions
------------------

``make released-check`` found all eight 1.1 files equal to
``runs/release_1_1.sha256``: the synthesized netlists of the 1.0 and the
fixed RTL of both revisions, and the routed netlist and DEF of stage
``8_eco`` of both. The GDS files carry dates and were not compared. The
record check passed on 16 of 16 figures of each 1.1 configuration, with
setup +26.7 and +26.2 ps and hold +8.31 and +8.20 ps, as in
``runs/013_level_pause_eco.rst``. Every own check and the compare of both
layouts passed as in ``runs/014_release_1_1.rst``.

The grade
---------

The grade's synthesized netlist and its routed netlist, DEF and SPEF
equal those of ``runs/016_speed_grade_1ghz.rst`` byte for byte, and the
record check passed on 16 of 16 figures (setup +23.8 ps, hold +7.4 ps,
75.90 mW). The lock check passed on all three configurations, with the
grade's locked limits. Every own check of the grade and its frame compare
against the rebuilt base passed.

Views
-----

``check-views`` passed on the base, the final and the grade. The wrapper
timing passed on all three. ``wrapper-range`` passed on the 1.1 views from
``BUFx2_ASAP7_75t_R`` to ``BUFx8_ASAP7_75t_L`` into 1 to 64 fF and on the
grade's from ``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` into 1 to
64 fF. The hand-off gathered 36 files for the two revisions and 19 for the
grade.

Not run
-------

The fault targets of the own checks ran in the working build, not in this
run (``runs/016_speed_grade_1ghz.rst``). ``make ci`` ran in its own fresh
clone of ``07a1b0d``.
