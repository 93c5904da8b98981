Run 026: CI time traced, CI and make signoff scheduled side by side
=============================================================

CI took 926 s in a fresh clone of ``65348e5`` and 1,349 s in one of
``da915e1``, and the growth had not been traced. Seven configurations in
one serial ``make signoff`` would also take about 300 minutes. This run
traces the CI time step by step and moves both targets to schedules whose
independent steps run side by side.

CI, step by step
----------------

``make ci`` ran in fresh clones of ``65348e5`` and ``da915e1``, one after
the other, with every output line timestamped and the load sampled every
60 s. The machine was not idle in either run: the 1-minute load averaged
8.1 (3.1 to 15.4) in the old run and 24.9 (18.6 to 40.6) in the new one,
where a whole sign-off run and view builds ran beside it. The old run took
1,129 s and the new one 1,349 s.

.. list-table:: CI steps, seconds
   :header-rows: 1
   :widths: 52 16 16 16

   * - step
     - ``65348e5``
     - ``da915e1``
     - difference
   * - design and bench sign-off (lock, design, bench, coverage, mutants)
     - 204
     - 308
     - +104
   * - final revision's design and bench
     - 40
     - 38
     - -2
   * - base: RTL copy, synthesis, floorplan, grid, placement
     - 59
     - 78
     - +19
   * - equivalence of the synthesized and placed netlists
     - 51
     - 58
     - +7
   * - early sign-off of the base placement
     - 291
     - 257
     - -34
   * - floorplan check
     - 2
     - 3
     - +1
   * - 1 GHz grade: design, bench, synthesis, spare-clock self-test
     - 62
     - 64
     - +2
   * - four-lane derivative: design, bench, synthesis, placement
     - 108
     - 131
     - +23
   * - early sign-off of the derivative's placement, floorplan check
     - 312
     - 326
     - +14
   * - recovered layout: lock, clock tree
     - 0
     - 85
     - +85
   * - total
     - 1,128
     - 1,347
     - +219

Only the recovered layout's lock and clock tree (85 s) is new work. Every
other step built the same files in both runs: the base and four-lane
netlists, placed DEFs and netlists, the grade's netlist, the stamps of the
synthesis, flow and equivalence stages and every item of both early
sign-off runs are byte for byte equal, and each stamp changed once in each
run. The sign-off of the design and the bench ran the same 30 mutants and
15 bench items in both. Its 104 s of growth fell while the new run shared
the machine at a load of 34 to 41, and the mutant proofs, about 15
processes at once, are the step that load slows most. An idle run of
``da915e1`` should so take about 926 + 85 s. The two early sign-off runs
are the largest steps, about 45% of the time.

CI side by side
---------------

No check was duplicated and no stage was built twice, so the time is cut by
running independent steps side by side. ``make ci`` now runs four groups
at once (``CI_JOBS``, default 4): the design and bench checks of every
configuration with the recovered revisions' locks, the base placement with
its proofs and early sign-off, the four-lane derivative, and the recovered
derivative's clock tree, which starts once the derivative is placed and
leaves the placement's stamps to the derivative's group. Every make below a
group runs its targets one at a time (``CI_SERIAL``). Stamps are written
through a temporary file of each make's own, so two makes that stamp the
same inputs at once no longer race.

``.ci/run`` passed in a fresh clone of ``c39eb39`` (the commit that moved
CI to groups) in 962 s, with ``make ci`` 960 s, while a whole sign-off run,
own checks and views ran beside it (load 19 to 38). Later, ``.ci/run`` passed in a fresh clone of ``492e2f2`` on an otherwise
idle machine (load 0.1 at the start) in 476 s, with ``make ci`` 474 s. Both
are within the 20 minutes asked.

Sign-off schedule
-----------------

``make signoff`` first builds the RTL copies and then every netlist, three
syntheses at a time. The layouts, sign-off runs and own checks of the seven
configurations then run as units of one parallel make
(``scripts/schedule.mk``), each unit after
the units it reads: the final revision, the 1 GHz grade and the recovered
base after the base layout, the recovered final after the final layout, the
recovered derivative after the derivative. Every layout stage keeps the
thread count in its stamp, so the released layouts rebuild as released in
any order, and every make in a unit runs its targets one at a time.

A whole sign-off run of the recovered base on all 15 cores peaked at
30.6 GB over its process tree (13.3 GB in its largest process), sampled
every 10 s. Two runs at 7 cores each were then started side by side, on
the recovered base and the recovered final: after 13 minutes the machine's
used memory reached 48.3 GB, the kernel killed the recovered final's run,
and the recovered base's run went on alone. The sign-off runs therefore go
in one lane, each after the one before it, on every core: base, four-lane
derivative, recovered base, recovered derivative, final, 1 GHz grade and
recovered final, the order in which their layouts are ready. Layouts, own
checks and the release checks run beside the lane, three units at a time
in all (``SIGNOFF_UNITS``). ``build/signoff/schedule/times.txt`` records
each unit's start, end and status, and ``make signoff`` prints them
(``scripts/schedule_times.py``, which ``make schedule-times-fault`` shows
failing on a short line) and lists every unit that failed or did not
finish.

With about 33 minutes a run, the lane alone takes close to four hours, and
the first run waits for the base layout. The release run's record gives
the whole time.

Not checked
-----------

- The trace's two runs (1,129 and 1,349 s) were not on an idle machine.
- The whole schedule has not run yet. Its first run is the release run of
  1.5, whose record gives the units' times and the peak memory of a
  sign-off run with layouts and own checks beside it.
- The 31 GB peak comes from one run of one configuration. The four-lane
  configurations, with 30% more cells, were not sampled.
