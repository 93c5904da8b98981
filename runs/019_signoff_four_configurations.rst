Sign-off of all four configurations from a fresh clone
======================================================

``make signoff FOUR_SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit ``d819536`` with an empty build folder. It built all four
configurations to GDS, checked the released layouts, ran the whole
sign-off of each configuration and every own check, and ended with exit
code 0 after 9,989 s (166 minutes). The derivative's run carried
``--record``, which wrote its 14 figures to ``runs/signoff.csv``; the
other three runs compared their figures with the recorded ones.

.. code-block:: text

   released-gds-check: every rebuilt GDS equals its released digest
   SIGNOFF PASS brocket_rdoq: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-final: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   grade-checks: every own check passed on the grade's layout
   SIGNOFF PASS brocket_rdoq_4lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   four-lane-checks: every own check passed on the derivative's layout
   signoff: the command passed or stayed open on its pending rows on all four configurations, and every own check ran without a failure

The lock check reads ``not applicable`` in a clone outside the project's
own folder, where the locked files are not beside it. The lock was checked
in the working checkout with ``signoff lock`` (4 locked files, all equal),
and in the first whole run of the derivative (``runs/018_four_lane_first_pass.rst``).

Released layouts
----------------

The 1.1 netlists and DEFs (8 files) and the grade's synthesized and routed
netlists and DEF (3 files) equalled the hashes of the release runs, and the
three released GDS equalled their digests on every layer. The derivative's
synthesized netlist and routed DEF came out byte for byte equal to those of
the working build that run 018 judged.

Figures
-------

The three released configurations gave their recorded figures, with
coverage of 99.9% of lines and 99.8% of branches and 28 of 30 mutants by
the design's bench alone, as before. The derivative gave the figures of run
018 (setup +29.8 ps, hold +7.5 ps, 89.3 mW, 2.23% drop, throughput 0.920)
with the bench of ``d819536``: mutants 30 of 30 and 20 of 20, 29 of 30 by
the design's bench alone.

``make ci`` ran in another fresh clone of ``d819536`` beside this run and
passed in 938 s.
