Run 027: release run of 1.5
===========================

A fresh clone of commit ``22b434c``, with ``build/`` a link to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` on the 15-core,
47 GB machine: the RTL copies and six netlists, then all seven
configurations' layouts, sign-off runs and own checks as units of a
parallel make at ``SIGNOFF_UNITS=3`` (``scripts/schedule.mk``), the
sign-off runs one after another on every core. Beside it, once its
layouts were built, the same clone ran the views, view checks and view
faults of all seven configurations, one target at a time, and the fault
targets of the release compares and of both recovered frame compares.
After ``make signoff`` it checked out ``7bc0983``, which adds the 1.5
record written from this build, and ran ``released-revisions-check``,
``released-gds-check`` and their faults, then the hand-offs of all seven.
Every step ended with status 0. ``make signoff`` took 209 minutes
(12,547 s) for all seven configurations, the views and view faults 54
minutes beside it, and the new release checks, their faults and the
hand-offs 5 minutes after it.

Schedule
--------

``scripts/schedule_times.py`` on ``build/signoff/schedule/times.txt``
(minutes from the start of the units; the sources took 1 minute before
them):

.. code-block:: text

   schedule: unit, start and length in minutes, exit status
   schedule: layout-four                          0.0     3.8  0
   schedule: layout-base                          0.0     4.2  0
   schedule: layout-recovered                     3.8     3.7  0
   schedule: four-lane-checks                     3.8    18.1  0
   schedule: signoff-base                         4.2    28.9  0
   schedule: xprop                                7.5     0.0  0
   schedule: vt-share                             7.5     0.1  0
   schedule: flow-check                           7.6     0.1  0
   schedule: scan-shift                           7.7     5.5  0
   schedule: clock-report                        13.2     6.7  0
   schedule: layout-compare                      19.9     0.5  0
   schedule: equiv-routed                        20.4     0.2  0
   schedule: equiv-routed-rtl                    20.6     1.1  0
   schedule: equiv-routed-unfixed                21.8     5.4  0
   schedule: layout-final                        21.9     7.5  0
   schedule: layout-base-recovered               27.1     3.9  0
   schedule: layout-grade                        29.4     3.5  0
   schedule: recovered-checks                    31.1    16.6  0
   schedule: base-recovered-checks               32.9    12.8  0
   schedule: layout-final-recovered              33.0     2.7  0
   schedule: signoff-four                        35.7    39.2  0
   schedule: final-xprop                         45.8     0.1  0
   schedule: final-vt-share                      45.8     0.1  0
   schedule: final-flow-check                    46.0     0.1  0
   schedule: final-scan-shift                    46.0     6.4  0
   schedule: grade-checks                        47.6    17.1  0
   schedule: final-clock-report                  52.4     9.8  0
   schedule: final-layout-compare                62.2     0.6  0
   schedule: final-equiv-routed                  62.8     0.2  0
   schedule: final-equiv-routed-rtl              63.0     1.2  0
   schedule: final-equiv-routed-unfixed          64.3     8.9  0
   schedule: final-recovered-checks              64.8    12.6  0
   schedule: final-compare                       73.2     0.1  0
   schedule: released-check                      73.4     0.1  0
   schedule: released-grade-check                73.4     0.1  0
   schedule: released-four-lane-check            73.5     0.0  0
   schedule: released-recovered-check            73.5     0.1  0
   schedule: released-gds-check                  73.6     2.2  0
   schedule: signoff-base-recovered              74.9    28.7  0
   schedule: revisions-balance                   77.3     0.0  0
   schedule: signoff-recovered                  103.6    35.8  0
   schedule: signoff-final                      139.3    25.1  0
   schedule: signoff-grade                      164.4    21.4  0
   schedule: signoff-final-recovered            185.8    22.6  0
   schedule: 44 units in 208.4 minutes

The sign-off lane is the critical path: it started at 4.2 minutes, once the
base's layout was built, and its seven runs took 28.9, 39.2, 28.7, 35.8,
25.1, 21.4 and 22.6 minutes, 201.7 minutes in all. It waited once, 2.6
minutes before the derivative's run, while the three unit slots were held
by two own-check units and the recovered final's layout; every other run
started as the one before it ended. The layouts took 2.7 to 7.5 minutes
each, and all seven were built by minute 36. The derivative's run (39.2
minutes) had the grade's and the final's own checks beside it, and the
recovered derivative's (35.8 minutes) the views.

Memory
------

A sampler read the machine's used memory (``free``) and its three largest
processes every 20 s through the whole run. Used memory peaked at 36.3 GiB
(37,156 MiB of 48,327) at minute 12 of the units, while the base's sign-off
run, the derivative's own checks and the base's own checks ran side by
side; the views, started later, never raised it above that. No process
was killed. The largest single process, 13.9 GiB (14,244 MiB), was a
python3 process; the sampler kept no command lines, so which one is not
recorded. The earlier peak of one whole sign-off run, 30.6 GB over its
process tree (run 026), fits with it: one sign-off lane and two other
units stayed about 11 GiB below the machine's memory.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS brocket_rdoq: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_4lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-recovered: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_4lane-recovered: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq-final: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS brocket_rdoq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 67.777 (at most 67.7) [open: 67.78 mW against 67.7 after three attempts (runs/025): the 98 spare flops on the ungated clock draw 0.06 mW more than 1.1's gated ones, and setup repair sizes about 70 flops up]
   SIGNOFF OPEN brocket_rdoq-final-recovered (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels

Every configuration but the recovered final was judged under the release
bars, with the lock, the goals and the record check passing. The recovered
final ran without ``--release`` (``FINAL_RECOVERED_SIGNOFF_FLAGS``), as
its power goal stands in ``tb/pending``; its run gave SIGNOFF OPEN with
that goal alone open, 67.777 mW against 67.7 mW, as in run 025.

Released layouts
----------------

Inside ``make signoff``, ``released-check``, ``released-grade-check``,
``released-four-lane-check``, ``released-recovered-check`` and
``released-gds-check`` (five GDS) passed: every netlist, DEF and GDS of
releases 1.1 to 1.4 rebuilt as released. The recovered revisions'
synthesized and routed netlists and DEFs equal the working build's of run
025 (layouts of ``6aeff79``), and their GDS equal its shape digests; the
1.5 record (``runs/release_1_5.sha256``, ``runs/release_1_5_base_gds.digest``,
``runs/release_1_5_final_gds.digest``) was then written from this build by
``make released-revisions-record`` and ``released-gds-record`` and came out
identical to the one written from the working build. At ``7bc0983`` in this
clone:

.. code-block:: text

   build/base_recovered/flow/6_final.def: OK
   build/final_recovered/flow/6_final.v: OK
   build/final_recovered/flow/6_final.def: OK
   gds_digest: PASS: build/base_recovered/flow/6_final.gds equals runs/release_1_5_base_gds.digest on 48 layers, 3 references and the dbu, 17.4 s
   gds_digest: PASS: build/final_recovered/flow/6_final.gds equals runs/release_1_5_final_gds.digest on 48 layers, 3 references and the dbu, 16.4 s
   released-gds-check: every rebuilt GDS equals its released digest
   build/released_gds/revisions_fault/6_final.v: FAILED
   released-revisions-check-fault: the changed netlist was found
   released-gds-check-fault: the moved shape was found on 20/0

The views of all seven configurations (Liberty, LEF, netlists, SPEF and
mode SDCs, 36 files for each recovered revision) are byte-identical to the
working build's.

Faults
------

Each release compare's fault target failed as it should:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - what was found
   * - ``released-check-fault``
     - a changed line in a copy of the base's ``8_eco`` DEF
   * - ``released-grade-check-fault``
     - a changed line in a copy of the grade's DEF
   * - ``released-four-lane-check-fault``
     - the copy's top at three lanes
   * - ``released-recovered-check-fault``
     - a changed line in a copy of the recovered derivative's DEF
   * - ``released-revisions-check-fault``
     - a changed line in a copy of the recovered final's routed netlist
   * - ``released-gds-check-fault`` on the base, the recovered derivative
       and the recovered final
     - one shape moved by 1 dbu; layer 20/0 alone failed in each
   * - ``base-recovered-compare-fault``, ``final-recovered-compare-fault``
     - the moved macro, the short M9 strap, the swapped pins, the cut chain
       and the missing spare
   * - ``revisions-balance-fault``
     - the pair's balance at a 0.01 ps limit, failing at all three corners
   * - ``four-lane-views-fault``, ``recovered-views-fault``,
       ``base-recovered-views-fault``, ``final-recovered-views-fault``
     - all six view faults on each

Views and hand-offs
-------------------

Beside the sign-off lane, one target at a time: ``make -j2 views
check-views wrapper-timing wrapper-range`` (the base and final of 1.1, 7
minutes), ``grade-views``, ``four-lane-views``, ``recovered-views``,
``base-recovered-views`` and ``final-recovered-views`` (5 to 10 minutes
each), then the four view-fault targets (2 to 3 minutes each). Every view
check, wrapper timing and range passed, and each fault target saw all six
faults. After the sign-off runs, ``handoff``, ``grade-handoff``,
``four-lane-handoff``, ``recovered-handoff``, ``base-recovered-handoff`` and
``final-recovered-handoff`` gathered 36, 19, 21, 21, 21 and 21 files. The
recovered final's manifest reads:

.. code-block:: text

   design    brocket_rdoq
   lanes     3
   outline   152.496 x 213.840 um
   commit    7bc0983fe3a15ae9ea2a2bfe126d022d606940b2
   layout    placement, clock tree, repair and routing rebuilt in the frame of release 1.1
   final_recovered SIGNOFF OPEN, brocket_rdoq-final-recovered

Not run
-------

- The fault targets of the own checks and of the measure and
  hold-difference reports ran in the working build (runs 024 and 025),
  not in this run.
- ``make ci`` did not run beside this run. After it, in a fresh clone of
  ``2bd71a3`` (the release note and this record) on the otherwise idle
  machine, every step passed in 445 s.
