Design review
=============

A review of the plan against the requirements, made before design work
started, found the faults below, and a second review of the plan added three
cases (SR-1 to SR-3). Every finding below is fixed in
:doc:`specification` and has a bench run or a layout run that covers it.
Bench runs are named by their plusargs (``test=levels``); layout runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Modular 24-bit path costs with "largest cost" for unreachable states
       wrap at the first coefficient of a CG, so a path that does not exist
       wins; lambda times rate overflows the compare window; a coefficient
       that rounds to 0 has no nonzero branch to mark.
     - high
     - A valid bit per state, invalid nonzero branches when there is no
       candidate, branch costs saturated at 16 bits, plain 20-bit path costs.
     - ``test=extremes`` (maximum lambda and rates, flat and extreme rate
       tables, CGs that round to 0); the trellis assertion that a chosen
       predecessor is valid.
   * - DR-02
     - Three 24-bit costs and a position need 76 bits in a 64-bit record;
       a saturated CG cost wraps and the TU cost is short by ``2^24``.
     - high
     - Three 20-bit fields and a 4-bit position; CG costs below ``2^20``;
       TU cost below ``2^26``.
     - ``test=extremes`` (a 32x32 TU with saturated branches everywhere),
       cost checked bit for bit against the model.
   * - DR-03
     - Rate reads addressed by the rounded level of the previous coefficient
       price a different context than the level sent.
     - medium
     - Address by the class of ``L*`` of the previous coefficient; zero
       contexts of every word hold the class-0 rates.
     - ``test=levels`` (``Lc`` and ``L*`` in different classes), TU cost
       checked against the model.
   * - DR-04
     - State 0 mixed "before the last position" with "inside a run", so
       uncoded zeros paid rate and the last position could not be read from
       the survivors.
     - medium
     - The all-zero prefix is held apart as the unstarted cost ``U``; the
       first nonzero pays the last-position rate (SR-1 replaced the started
       bit of the plan).
     - ``test=levels`` (one nonzero coefficient at each reverse index); the
       ACS path at placement and after routing, in ``runs/``.
   * - DR-05
     - A level kept by its CG's trellis after the TU's last CG was sent
       after ``lvl_last_pos``, contradicting it and the TU cost.
     - high
     - The group decision hands the writer the last CG and a mask of CGs
       coded as zero; the writer zeroes them and every later CG.
     - Bench assertion that no nonzero level follows ``lvl_last_pos``;
       ``test=levels`` (an isolated small level in a late CG).
   * - DR-06
     - An asynchronously asserted reset reached synchronous-reset flops over
       an untimed path, and a handshake completed into a resetting skid
       buffer.
     - high
     - Synchronous assertion and release through ``rst_sync``, timed unit
       reset registers, and the three handshake outputs ANDed with the
       reset register of the logic behind them.
     - ``test=reset`` (``rst_n`` at several offsets in a cycle, with traffic,
       and an access in the first cycle after reset); the four-state
       simulation of the control outputs after reset.
   * - DR-07
     - A lane whose clock gate was closed at reset kept stale state in its
       gated flops.
     - high
     - Every clock gate is enabled while its unit's reset register is set;
       the minimum reset length counts the gate's latch.
     - Every bench run starts with a reset of exactly the minimum length,
       and the gate-level runs start from random and all-ones states.
       ``make reset-tables`` reads the lambda table, whose gate opens for
       reset, in TUs after a reset that follows a lambda load, with no new
       load; the design's bench loads every table after a reset before any
       TU with a nonzero scale, so it does not see a lambda table kept
       through reset.
   * - DR-08
     - A TU that ended early or ran long made the lane read another TU's
       groups, or shifted the TU order.
     - high
     - ``coef_ingress`` pads short TUs and discards surplus beats, so every
       TU has exactly its beat count; the packet is counted in the status
       word.
     - ``test=malformed`` (short, long and unterminated TUs and unknown
       commands while every lane is busy and both sinks stall).
   * - DR-09
     - The buffer port slot between halos has 864 um2 of rows for about
       590 um2 of cells before growth.
     - high
     - Only the macro's port registers and hold buffers go in the slot;
       staging moves to the north end of the middle band.
     - Placement density map of the slots and global-route overflow at the
       slot mouths, in ``runs/``.
   * - DR-10
     - The named registers alone exceed the flop count assumed for the
       outline and cell count.
     - medium
     - A per-unit flop table; the outline and ``LANES`` come from the first
       synthesis.
     - First synthesis, in ``runs/``.
   * - DR-11
     - The final netlist at 55% in the base outline packs the lane columns
       to 59 to 68% and can cost the ACS loop its margin in legalization.
     - medium
     - Room beside each ACS; the final netlist is trial-placed in the base
       outline before the outline is frozen.
     - Trial placement of the final netlist in the base outline, in
       ``runs/``.
   * - DR-12
     - M6 and M8 are both horizontal, so the grid joined them only under
       M9; with one feed point per bump the drop nearly reached 3%.
     - medium
     - Narrow M7 straps join M6 and M8; each bump is modelled as feed
       points under a 16 um pad; power from the workload run.
     - The sign-off drop check with bump-site sources, in ``runs/``.
   * - SR-1
     - A CG whose best choice is all zero: a started path overwrites the
       unstarted one in state 0 (230 against 210 at reverse index 2), and
       the all-zero cost of the record no longer exists, so an isolated
       coefficient that should be dropped is coded.
     - high
     - The unstarted cost ``U`` is accumulated outside the four states and
       recorded as ``Z``; state 1 compares the start branch ``U + BS`` as a
       third input; state 0 holds started paths only.
     - ``test=levels`` (TUs with one small coefficient at reverse index 0
       and zeros after it, some with a later coefficient), checked against
       the model, which keeps the unstarted cost apart as the RTL does.
   * - SR-2
     - A TU with ``coef_qp`` above the supported range was consumed and
       dropped, so the next TU's levels and cost were taken as its own and
       every later TU was off by one.
     - high
     - The TU is processed with QP 63 and counted as malformed; only
       configuration packets are ever discarded.
     - ``test=malformed`` (QP 64 and 127 among TUs, order checked on both
       buses).
   * - SR-3
     - A lambda reload taking effect when the last TU had left the trellis
       changed the lambda of that TU's group decision.
     - medium
     - A configuration packet waits until every earlier TU has finished
       its group decision; lambda and scale travel with each TU.
     - ``test=config`` (a lambda load directly after a 32x32 TU).

Findings after the review
-------------------------

Later runs and tests found these faults. Each row gives the run or test that
found it and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - LF-1
     - Timing repair after the clock tree removed the buffer on ``rst_n``
       (the ACS trial and the first final layout), so the pin met the
       synchronizer flop and the sign-off's port buffer item failed.
     - medium
     - The port buffers are held dont_touch from placement on.
     - The sign-off's electrical check on both revisions
       (``runs/009_acs_loop_and_port_buffers.rst``).
   * - LF-2
     - The ACS loop placed at 983 ps against its 900 ps budget, because
       synthesis built the path-cost adds as ripple chains.
     - low
     - A 760 ps bound on the loop registers in synthesis alone.
     - The trial report of both placements (``make base-report``,
       ``make final-report``, at commit ``2efe8b1``).
   * - LF-3
     - A 4x4 TU can pause once before its beat 2 on the level bus, which
       the interface had ruled out. The bench saw it once in
       ``test=reset,seed=5``.
     - low
     - The RTL holds a TU's first beat while its last word is in the first
       tag stage (``eco/level_pause_fix.patch``), so every layout built
       from ``rtl/`` carries the fix. Release 1.1's layouts carried it as a
       metal-only change of spare cells (stage ``8_eco``, at commit
       ``2efe8b1``). Closed in release 1.1.
     - Every run fails on any idle cycle inside a TU with ``lvl_ready``
       high; ``test=short_phases,seed=11`` fails on the 1.0 RTL with five
       pauses in each lane and passes on the fix. The ECO'd netlists are
       proved equal to the fixed RTL and differ from the 1.0 RTL
       (``runs/013_level_pause_eco.rst``).
   * - LF-4
     - The runs table gave cell area as a cell count, and the integration
       notes gave the M9 straps a 21.6 um pitch against the 8.1 um of the
       grid script.
     - low
     - Separate columns for cells and area, and the grid pitch corrected.
     - ``runs/runs.rst``, ``doc/integration.rst``.
   * - LF-5
     - The group decision chose the last CG in raster CG order, while AVS2
       scans the CGs of a TU in zig-zag order ("AVS2—Making Video Coding
       Smarter", IEEE Signal Processing Magazine, March 2015, Standards in
       a Nutshell, section on entropy coding). A 16x16 TU with a strong
       level at position 0 of CG 2 and of CG 4 got ``lvl_last_pos`` in
       CG 4, which comes before CG 2 in the zig-zag order, so the entropy
       coder would not code the level of CG 2. The zeroing and the last-CG
       rate of 16x16 and 32x32 TUs followed the same raster order.
     - high
     - The group decision reads the records in the zig-zag CG order and
       takes the last-CG rate from the position in that order, and the
       output writer zeroes by that order. ``G`` keeps its raster number,
       and 4x4 and 8x8 TUs are unchanged.
     - ``test=levels``, with the directed 16x16 TU above and two 32x32
       TUs with levels in CG 7 and CG 8, and in CG 9 and CG 16, in which
       the model must pick the later CG in the zig-zag order; the bench's
       stream rule, which reads level positions in the zig-zag CG order; the
       layouts' sign-off on the changed RTL in run 028
       (``runs/028_zigzag_cg_order.rst``).
   * - R-3
     - The fault inputs that the project writes stood in ``tests/faults/``,
       where the requirements keep them in ``tests/cases/``.
     - low
     - Moved to ``tests/cases/``, with every reference.
     - The sign-off's ``faults`` check and the own fault targets, which read
       them from there (``runs/013_level_pause_eco.rst``).
   * - R-4
     - The 1.0 Liberty views read input hold up to 27 ps and the ``rst_n``
       bound 145 to 229 ps more optimistically than the flat layout.
     - medium
     - ``scripts/liberty_margin.py`` moves every arc that reads optimistic
       against flat timing to 2 ps on the pessimistic side. With a weaker
       driver and 16 fF loads the models still read up to 12.8 ps
       optimistic, and ``rst_n`` hold has no check in either view.
     - The wrapper timing of every configuration's views target, which
       fails on any optimistic port check, and its fault
       ``wrapper-timing-fault-margin`` on the raw models
       (``runs/014_release_1_1.rst``).
   * - R-5
     - The run records gave slack figures but no path.
     - low
     - ``scripts/path_excerpt.py`` prints the worst setup path at SS in
       ``func`` and the worst hold path at FF of a sign-off run folder.
     - The excerpts in ``runs/012_spare_cells.rst`` and
       ``runs/013_level_pause_eco.rst``; a truncated report
       (``tests/cases/setup_truncated.rpt``) makes the script fail.
   * - R-6
     - The routed netlist was proved only as far as the placed netlist, and
       the sign-off's own compare left 1,081 compare points of the base
       (1,142 of the final) to random cycles.
     - medium
     - ``make equiv-routed`` proves the routed netlist against the
       synthesized netlist of the fixed RTL with paired registers, and
       ``equiv-routed-rtl`` against the fixed RTL itself; both are in
       ``make signoff``, and an undecided point fails.
     - ``make equiv-routed-fault`` turns one NAND2 into an AND2 and the
       proof fails (``runs/013_level_pause_eco.rst``).
   * - G-1
     - With the spare groups placed before the clock tree, the floorplan
       check counted the 98 spare flops among the scan flops and failed
       with 17,429 of 17,527 chained.
     - low
     - The check counts spare flops apart and fails if one of them is on
       a chain.
     - ``make grade-check-flow-check`` (17,429 of 17,429 chained, 98 spare
       flops on none); ``make grade-check-flow-check-spare-fault`` gives a
       chained flop a spare's name and the check fails
       (``runs/016_speed_grade_1ghz.rst``).
   * - G-2
     - The drop of the base was highest on the M4 supply pins of the
       south-edge macros, fed through M5 macro straps into M6 and reaching
       M8 only at M7 straps 21.6 um apart. Scaled by the 11% of extra power
       at 1 GHz, the base's 2.75% on VSS would reach about 3.05%, an
       estimate that was not run.
     - medium
     - The grade adds an M7 strap between each pair of the base's and
       doubles the M5 macro straps, below M8 only.
     - ``make grade-grid-trial`` (worst drop -31% on VDD and -17% on VSS
       in the flow's analysis) and sign-off's ir check on the grade (2.46%
       on VDD, 1.65% on VSS).
   * - G-3
     - The integration notes quoted up to 12.8 ps of optimism of the views
       under a weak driver and 16 fF loads, a trial on the 1.0 base models.
       The 1.1 views stay at or below flat from ``BUFx2_ASAP7_75t_R`` to
       ``BUFx8_ASAP7_75t_L`` into 1 to 64 fF, but the base reads up to
       5.30 ps optimistic with ``HB1xp67_ASAP7_75t_R`` drivers and the
       final 0.16 ps on ``rst_n`` with ``BUFx12f_ASAP7_75t_L``.
     - medium
     - The views targets time the delivered models at the corners of
       a stated range; the integration notes give the 1.1 range, and the
       grade's margin step counts the corners of its own wider range.
     - The wrapper range of every configuration's views target (``make
       base-recovered-views``, ``make grade-views`` and the others); its
       fault ``wrapper-range-fault`` at ``HB1xp67_ASAP7_75t_R`` with 16 fF
       must fail.
   * - G-4
     - A make setting named with the ``FLOW_`` prefix entered every stage
       stamp, so both 1.1 layouts were rebuilt once in the working build.
     - low
     - The setting is named ``SDC_FLOW_SOURCE``; settings that must not
       touch the released stamps avoid the stage prefixes.
     - ``make released-check`` at commit ``2efe8b1``, which found the
       rebuilt netlists and DEFs equal to the release run's.

Review of the 1 GHz grade's plan
--------------------------------

The plan of the 1 GHz speed grade of the base revision was reviewed before
work on it started. The five findings below are fixed in the grade's build
(``grade/``) and each has the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - A faster adder or a pipeline stage edited into ``rtl/`` would change
       the input of both 1.1 layouts (the base is ``rtl/`` with the LF-3 fix
       taken out, the final is ``rtl/`` with the third-candidate patch), so
       they would no longer rebuild as released, and the 1,111 ps period of
       the constraints feeds the base's synthesis too.
     - high
     - ``rtl/``, the released constraints and the flow's stage scripts stay
       as they are. The grade builds a copy of ``rtl/`` with its own patch
       (``grade/speed_1ghz.patch``, none was needed), its own design file
       (``designs/grade_1ghz.json``, 1.000 ns) and its own constraints
       (``constraints/brocket_rdoq_1ghz.sdc``). Its stage scripts are named
       by settings outside the stamps, so no released stamp changed.
     - ``make released-check`` at commit ``2efe8b1`` compares the rebuilt
       1.1 netlists and DEFs with the hashes of the release run
       (``runs/release_1_1.sha256``); ``make released-check-fault`` changes
       one DEF line and fails. The grade's RTL copy equals ``rtl/``
       (``runs/016_speed_grade_1ghz.rst``).
   * - SG-02
     - A new strap pitch or width on M8 or M9 would break the drop-in: the
       chip's bump pads land on the base's M9 straps, the feed points lie on
       them, and the view check compares the supply pins.
     - high
     - The grade's grid (``grade/grid.tcl``) keeps M8, M9, their cuts, the
       M9 pins and the feed points, and adds an M7 strap between each pair
       of the base's and doubles the M5 straps over the macros.
     - ``make grade-compare``: die, core, rows, macros, taps, pins, pin
       order and every grid line on M8 and M9 with the cuts between them
       equal the released base's; M1 to M7 and the cuts from M7 to M8 may
       differ. ``make grade-compare-fault`` moves one M8 strap and fails.
   * - SG-03
     - The port-budget arithmetic quoted only the 440 ps buses. The cost bus
       keeps 610 ps outside, so 390 ps are left inside (357 ps after the
       uncertainty), and its worst port path had about +112 ps at 1.111 ns.
     - high
     - Budgets per bus: 560 ps on the coefficient and level buses, 390 ps
       on the cost bus, with ``cost_ready`` and ``cost_valid`` judged
       against 390 ps.
     - The port classes of the trial report (``grade/trial_report.tcl``):
       ``cost_ready`` has +36.7 ps and ``cost_valid`` +136.3 ps on the
       routed grade by the flow's timer; sign-off's port items.
   * - SG-04
     - The fallback listed a missed period as pending and still asked for
       ``--release`` on all three configurations, which a listed slack item
       fails.
     - high
     - If 1.000 ns were missed after three attempts, the grade would run
       without ``--release`` (SIGNOFF OPEN with its rows listed) and release
       1.2 would carry no 1 GHz grade. The grade met 1.000 ns at the first
       attempt, so the fallback was not used.
     - ``GRADE_SIGNOFF_FLAGS`` in ``make signoff``, and the verdicts of the
       release run.
   * - SG-05
     - The locked macro powers were the specification's at 900 MHz; at
       1 GHz access power rises by 11%, about 1.5 mW over 9 macros, on the
       hot spot at lane 2's rate table, so the drop was under-counted.
     - medium
     - The grade's locked limits count 3.333, 0.889 and 0.667 mW per macro,
       and the drop limit stays 3%.
     - Sign-off's ir check on the grade.

Review of the four-lane derivative's plan
-----------------------------------------

The plan of the four-lane derivative was reviewed before work on it
started, against the requirements, the released project and the
derivative's job. The five findings below are fixed in the derivative's
build (``four_lane/``, the benches and ``make signoff``) and each has the
check or run that covers it. The layout figures come from
``runs/018_four_lane_first_pass.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - D4-01
     - The bench stayed locked while the derivative needs a lane-count
       setting in it, so its first edit would fail the lock check of every
       configuration, and a locked bench folder without a pending list
       counts as an empty one, so a missed target of the derivative could
       not be listed.
     - high
     - The bench and its pending list left the lock, and the model stays
       in it. ``tb/pending`` lost its only row (``*``), which was the
       lock's permission, and now holds only true rows.
     - ``signoff lock`` (4 locked files, all equal) and the lock item of
       each configuration's run; the pending list as committed.
   * - D4-02
     - Two bench runs relied on three lanes in their stimulus.
       short_phases sent four TUs a round so that the next round moved to
       the next lane, and with its cost-bus part and the staging run paired
       TU 5 with TU 8 in one lane. At four lanes every round would land in
       one lane and staging would pass without reaching its buffer-port
       case. The clock-gate bench fixed three lanes.
     - high
     - Both benches take the lane count from ``BENCH_LANES`` (default 3),
       which only ``designs/four_lane.json`` sets. short_phases sends
       ``LANES`` small TUs before the larger one. With the cost bus held,
       the merge's two output registers and one cost per lane make TU
       ``LANES + 2`` the first whose group decision waits (TU 5 at three
       lanes, TU 6 at four), so the pair is TU ``LANES + 2`` and TU
       ``2 * LANES + 2`` in rounds of ``3 * LANES + 1`` TUs. The pair TU 5
       and TU ``5 + LANES`` covered 0 of 16 phases at four lanes.
       Watchdogs scale with the lane count.
     - At three lanes the 36 logs of the base, final and grade runs and the
       clock-gate bench's log equal those of the earlier bench line for
       line, and coverage and mutants give what they gave. At four lanes
       short_phases covers 16 of 16 phases in every lane, the clock-gate
       bench opens lane 3's gate, and sign-off's mutants check runs on the
       derivative.
   * - D4-03
     - The make files took ``LANES`` from the default in ``rtl/`` (3), so a
       sub-make modelled on the grade's would have synthesized three lanes
       and nine macros and sized an outline of about 32,600 um2.
     - high
     - ``four_lane/four_lane.mk`` copies ``rtl/`` with the top's default
       set to 4 and gives ``LANES = 4`` to synthesis, the equivalence
       reference, the flow and every own check. The floorplan stops unless
       it finds 3 x ``LANES`` macros.
     - The first synthesis (74,277 cells, 22,360 flops, 12 macros), the
       floorplan and floorplan check (12 macros), and sign-off's size,
       equiv and rtl checks on the derivative.
   * - D4-04
     - The job read "cells at most 150,000", but the locked ``cells`` is
       the planned size, which the size check allows 1.5 times, and no
       locked limit held the derivative's outline.
     - medium
     - ``cells`` stays 150,000 and the size bar is read as sign-off
       applies it. The outline was sized on the first synthesis and frozen
       in ``four_lane/four_lane.mk``; it joins the derivative's locked
       limits as a goal on die area after this first full pass.
     - Sign-off's size check (74,252 of 150,000 planned); the outline in
       ``runs/018_four_lane_first_pass.rst``.
   * - D4-05
     - A compare of a rebuilt released GDS with the released one had no
       reference, since no GDS is committed and the release runs compared
       netlists and DEFs only.
     - medium
     - ``scripts/gds_digest.py`` gives a date-free digest of the shapes
       per layer; the digests of the 1.1 layouts and the grade were
       written from the release 1.2 run's build and committed in ``runs/``,
       beside the grade's netlist and DEF hashes
       (``runs/release_1_2.sha256``).
     - ``make released-gds-check`` and ``make released-grade-check`` at
       commit ``2efe8b1``; ``make released-gds-check-fault`` moves one shape
       by one database unit and fails on that layer alone.

The review's lesser notes are covered as follows.

- At 176 um of width the ground bumps leave the east 36 um, lane 3's
  macros, without a feed column. ``make four-lane-drop-map`` reports the
  drop in that box: the worst drop of the block, 2.23% on VSS at lane 3's
  rate table, lies there, within the 3% limit.
- The drop-map script took the base's die by default. It now reads the die
  from the layout's DEF and marks the feed points of a given source file.
- The derivative has its own configuration, so CI runs its lock, design and
  bench, its synthesis and placement, and the early sign-off and floorplan
  check on its placement (``make ci-four-lane``).

Findings of the derivative's first pass
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - D4-F1
     - At four lanes the bus, not the trellis, sets the rate, so the
       three-lane floor of 0.99 cannot hold and a bubble between CGs in
       one lane (a mutant of ``quantizer.sv`` line 88) went unseen.
     - medium
     - The floor at four lanes is 0.90, from the buses at 90% of their
       beat rate. The workload checks at four lanes that every TU of its
       window leaves its first level beat within 16 cycles of the same
       latency after its last coefficient beat.
     - ``test=workload`` at four lanes; sign-off's mutants check on the
       derivative.
   * - D4-F2
     - A lost reset of ``active_q`` in the group decision of lane 3
       survived at four lanes, since the random resets seldom meet the
       fourth lane's group decision.
     - low
     - At four lanes the reset run adds a reset 30 cycles before the cost
       of a 32x32 TU is due, in each lane in turn.
     - ``test=reset,seed=5`` at four lanes; sign-off's mutants check.
   * - D4-F3
     - The specification said two-word staging absorbs the cycles that
       the fill loses to the trellis's port accesses. At four lanes the
       bus has no slack, a 32x32 fill loses about 22 cycles, and a lane
       runs at 0.920 coefficients a cycle, 0.020 above the target.
     - low
     - The specification states the four-lane figure. The RTL is left as
       it is, since the target holds.
     - ``test=workload`` at four lanes (``FIGURE lane_throughput``).
   * - D4-F4
     - ``short_phases`` at four lanes used 68,151 of its 80,000-cycle
       watchdog.
     - low
     - Watchdogs scale with the lane count (106,666 cycles at four lanes),
       and stay as they were at three.
     - Every run at four lanes, 36% or more of headroom.

Release 1.3 of the four-lane derivative
---------------------------------------

Bringing the derivative under the release bars, with views and a hand-off,
found the points below. The figures come from
``runs/020_four_lane_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The derivative's RTL exists only as a generated copy of ``rtl/``
       with ``LANES = 4``, so a rebuild from a changed ``rtl/`` or a copy
       with another lane count would not be told apart from the released
       derivative, and the hand-off could not name its exact sources.
     - medium
     - Every file of the copy is hashed with the synthesized and routed
       netlists and the DEF in ``runs/release_1_3.sha256``, and the GDS in
       a shape digest. The check also fails on a file in the copy that the
       hashes do not name. The hand-off lists the RTL files that synthesis
       read with their sha256.
     - ``make released-four-lane-check`` at commit ``2efe8b1``; its fault
       (the copy's top at three lanes fails on that file alone);
       ``make four-lane-handoff``.
   * - R3-2
     - The hold-buffer count of the first pass (7,808) left out three
       repair passes. There are 8,209, 9.08% of the placed cells, and 61%
       of them serve SRAM inputs, whose hold time comes from typical-only
       views.
     - low
     - The count, their class and unit, and the hold slack without them
       (-42.5 ps at FF on a placement estimate, 1,271 endpoints below 0 ps)
       are reported. No buffer was removed.
     - ``make four-lane-hold-buffers`` and its fault target.
   * - R3-3
     - Hold at FF is +7.5 ps on a scan path with no cell between an SLVT
       launch flop and the next scan input, because the flow's hold repair
       stops 3 ps above the 8 ps uncertainty.
     - low
     - None for this release. A larger repair margin (about 8,500 buffers
       at 8 ps on the base) or keeping such launch flops out of SLVT would
       raise it.
     - Sign-off's hold items at every corner.
   * - R3-4
     - Setup at SS is +29.8 ps on a trellis rate product, 63% of its
       1,012 ps in a carry chain of full adders and majority gates; the
       quantizer's partial products and the group decision are as close.
     - low
     - None for this release. A shorter adder or a pipeline stage in the
       rate term would raise it, both RTL changes.
     - Sign-off's setup items; ``make four-lane-report
       FOUR_REPORT_STAGE=6_final``.
   * - R3-5
     - Throughput is 0.920 against 0.9, limited by the fill's lost cycles
       at the buffer's port (D4-F3).
     - low
     - None for this release. More fill staging or a fill port of its own
       would raise it, an RTL change.
     - ``test=workload`` at four lanes and sign-off's goal.
   * - R3-6
     - The trial report labelled every bus of the derivative with the
       1 GHz grade's share of the period (560 and 390 ps), while its slacks
       were against 671 and 501 ps.
     - low
     - The report takes each share from the period and the constraints'
       outside budgets, and stops if a budget is missing.
     - ``make four-lane-report`` and ``make grade-report`` on the routed
       layouts (671/501 and 560/390 ps).
   * - R3-7
     - The view check compared pins with the DEF but not the abstract's
       obstructions, so an abstract open on a signal layer would pass.
     - low
     - ``scripts/check_views.py`` fails unless M1 to M7 are all blocked
       and both supply pins have shapes.
     - The view check of every configuration's views target;
       ``check-views-fault-obstruction``.
   * - R3-8
     - Outside their drive and load range the derivative's models can read
       optimistic, by up to 9.0 ps on input setup with
       ``INVxp33_ASAP7_75t_R`` drivers.
     - low
     - The range is stated in the integration notes, with the advice to
       keep that margin or time flat outside it.
     - ``make four-lane-views`` (range) and ``four-lane-views-fault``.

Review of the derivative's hold and power recovery plan
-------------------------------------------------------

The plan to rebuild the derivative's clock tree and repair in release 1.3's
frame was reviewed before work on it started. Each finding below has the
run or check that covers it. The figures come from
``runs/022_recovered_layout.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - HR-01
     - Built as a setting of the derivative's own configuration, the new
       layout would no longer match release 1.3's hashes, digest and
       record, and new goals in the locked limits would fail 1.3.
     - high
     - A configuration of its own, ``brocket_rdoq_4lane-recovered``, in
       ``build/four_lane_recovered``, started from a copy of 1.3's
       placement, with a ``[frozen]`` table against it, its own goals,
       record rows, views, hand-off and 1.4 hashes. 1.3 stays in ``make
       signoff`` with its released checks, and the stamps of every released
       layout are unchanged.
     - ``make signoff`` with all five configurations; released-check,
       released-grade-check, released-four-lane-check and the GDS digests
       at commit ``2efe8b1``;
       the variant's ``frozen`` item and ``make recovered-compare`` with its
       fault target.
   * - HR-02
     - A single hold repair that stops at the flow's 3 ps leaves no room
       for the flow reading hold better than sign-off.
     - high
     - The difference was measured on 1.3's routed layout: at most 2.0 ps
       at SS and 5.0 ps at FF over the endpoints below 30 ps (SRAM inputs
       set it; flops at most 3.4 ps), and none at TT. The repair runs once
       after detailed routing, on extraction read for each corner, to
       8 ps, and a later pass would run only for an end below 5 ps.
     - ``make four-lane-hold-difference``; sign-off's hold items (+5.6 ps
       at FF, +10.7 ps at TT, +13.6 ps at SS).
   * - HR-03
     - Nothing held setup at +25 ps, since the flow repaired setup to 0 ps.
     - medium
     - The variant repairs setup to 25 ps at the tree and on global
       routes, with SLVT swaps allowed (8.3% SLVT).
     - Sign-off's setup at SS, +48.7 ps.
   * - HR-04
     - The macros were the last clock pins reached, so hold into them was
       worse at SS than at FF, and a tap above a lane's gate would change
       the netlist that the routed proofs cover.
     - medium
     - Each SRAM is hung below its lane's gate from the latest tree net
       that leaves at most four inputs under a 10 ps hold aim, with setup
       in and out and hold out above their floors, every candidate tried
       with both corners loaded. All twelve take the first buffer below
       the gate and are clocked 44 to 77 ps before their port registers at
       SS and 25 to 46 ps at FF.
     - ``make recovered-sram-report`` (per SRAM, SS, TT and FF, before and
       after); ``make recovered-checks`` (routed netlist proved against the
       netlist and RTL).
   * - HR-05
     - The 88.3 mW target had no basis.
     - medium
     - The basis is the removed cells' own power from run 020's
       per-instance power (hold buffers 0.51 mW, clock tree buffers
       9.51 mW) and the tree's sizes by level. The recovered layout draws
       87.22 mW: clock tree buffers 7.87 mW, hold cells 0.05 mW.
     - ``make recovered-power-share``; sign-off's power and its goal.

Findings of the recovered layout
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - HR-F1
     - The router's hold repair also pads ends that already meet its
       margin. Padding every end at 8 ps added 4,096 cells on the first
       routed trial, for 1,716 ends below the margin.
     - medium
     - The repair pads only the ends that miss the margin (1,760 cells).
     - ``make recovered-hold-buffers``; run 022's trial table.
   * - HR-F2
     - The margin step of the views moved early clock-to-output arcs by
       the gap it measured, but the constraints derate those arcs by 0.95
       for hold, so the recovered views' output hold came out only 0.41 to
       1.18 ps below flat instead of 2.00 ps. 1.3's views moved no such
       arc.
     - low
     - ``scripts/liberty_margin.py --early-derate`` moves early arcs 1/0.95
       as far; the recovered views use it, and every other view is built
       as before.
     - ``make recovered-views`` (wrapper range) and a rebuild of 1.3's
       views with equal models.
   * - HR-F3
     - The tree below each lane's gate is shallow, so every SRAM takes the
       earliest tap that stays below the gate, and 148 hold cells still
       serve SRAM write inputs (the rate tables' most).
     - low
     - None. A deeper earliness would need a tap above the gate.
     - ``make recovered-sram-report``; ``make recovered-hold-buffers``.
   * - HR-F4
     - The tree built to a 50 ps slew aim has 49.4 ps of skew across the
       registers (22.3 ps on 1.3), and the port registers lie up to
       22.4 ps off the mean (10.0 ps).
     - low
     - None. Sign-off allows the port registers 55.6 ps, and the
       integration notes give the new figures.
     - Sign-off's clock items; ``make recovered-check-clock-report``.

Review of the base and final recovery plan
------------------------------------------

The plan to lay out the base and final revisions again by the recovered
recipe, in release 1.1's frame, was reviewed before work on it started.
Each finding below has the run or check that covers it. The figures come
from ``runs/024_released_layouts_measured.rst``,
``runs/025_recovered_revisions.rst`` and
``runs/026_ci_and_signoff_schedule.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - BR-01
     - Base and final each pick their own tree and are placed anew, so
       their mean register arrivals part, and a chip balanced for one
       revision would shift its hold at the neighbouring blocks when the
       other is swapped in.
     - high
     - The tree settings were chosen by trial on the base, and every
       candidate was also built on the final to 6_final and judged by the
       clock report's mean arrival at the port registers. Levels without
       BUFx12f and a 55 ps slew aim drew less clock power on the base but
       put the final's port registers 43 and 30 ps later, so the derivative's
       settings stand. The recovered pair lies 3.2, 0.2 and
       1.1 ps apart at SS, TT and FF (1.1: 3.1, 2.6 and 2.5 ps by the
       same report). The views take the early derate in the margin step.
     - ``make revisions-balance`` and its fault target; the clock report of
       each layout; the view checks and wrapper range; the integration
       notes.
   * - BR-02
     - The targets of 2,500 fewer placed cells and 30% of the hold cells
       fail at the plan's own low estimate.
     - medium
     - H was measured first (6,542 and 6,649 hold cells), and the goals
       were set from it and committed before any recovered layout was
       judged: at most 67,133 and 68,973 placed cells, and hold cells at
       most 2,289 and 2,327. The recovered layouts place 64,633 and
       65,932 cells, with 1,441 and 1,299 hold cells.
     - ``make released-measure`` on 1.1, ``make base-recovered-measure``
       and ``final-recovered-measure`` at commit ``2efe8b1``; the
       ``placed_cells`` goals.
   * - BR-03
     - A serial ``make signoff`` of seven configurations takes about 300
       minutes, and faster thread counts would break the released hashes.
     - medium
     - ``make signoff`` runs layouts, sign-off runs and own checks as units
       of a parallel make, after the sources. Released stages keep the
       thread counts in their stamps. One sign-off run peaked at 31 GB and
       two side by side ran the machine out of memory, so the sign-off runs
       go in one lane on every core, with layouts and checks beside them.
     - Run 026; the release run of 1.5 (run 027): all seven
       configurations in 209 minutes, the sign-off lane 201.7 minutes of
       it, used memory at most 36.3 GiB of 47, no process killed, and the
       released checks of 1.1 to 1.4 passing on the layouts rebuilt at
       their stamped thread counts.
   * - BR-04
     - CI had grown from 926 to 1,349 s, untraced.
     - medium
     - Traced step by step: only the recovered tree (85 s) was new work,
       and the rest followed the machine's load. CI now runs four groups
       side by side, with every configuration's lock and the schedule
       report's fault. Of the layouts it places the base revision and the
       derivative and builds the recovered derivative's clock tree, and
       the rest runs only in ``make signoff``.
     - CI in a fresh clone: 474 s on an idle machine, 960 s beside a
       whole sign-off run (run 026).

Findings of the recovered revisions
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - BR-F1
     - The flow chose each port budget's reference register when it read
       the constraints at the tree stage, and sign-off chooses it on the
       routed layout. With a 10 ps setup margin the base missed hold by
       1.25 ps at FF on ``coef_data[25]`` into the ingress register.
     - high
     - The recovered revisions read the constraints again before hold
       repair, so the port budgets count from the routed tree's mean
       arrival.
     - Sign-off's hold items of both revisions.
   * - BR-F2
     - Every spare flop now hangs on the ungated clock, as asked, so the
       98 spare flops draw 0.111 mW against 0.049 mW gated in 1.1, and
       setup repair sizes up about 70 flops. The base's power goal of
       67.0 mW leaves no room for either.
     - medium
     - A setup margin of 0 ps and BUFx4f SRAM clock buffers bring the base
       to 66.994 mW, within its goal by 0.006 mW. The final stays at
       67.777 mW against 67.7 mW after the same attempts and stands in
       ``tb/pending``, and runs without the release bars.
     - ``make base-recovered-measure`` (power by group) at commit
       ``2efe8b1``; sign-off's power and goal.
   * - BR-F3
     - The scan-shift check's tracer stopped at two clock inverters that
       setup repair put on a scan net of the final revision.
     - low
     - The tracer follows CKINV cells as inverters; the simulation had
       shifted the chain in full.
     - ``make final-recovered-check-scan-shift`` and the scan-shift fault.
   * - BR-F4
     - The hold-cell report counted 16 hold buffers of a global-route
       repair that the router took back.
     - low
     - A repair that the router takes back counts no hold buffers.
     - ``make base-recovered-measure`` at commit ``2efe8b1``; the
       hold-buffer fault targets.

1.4's findings on three lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HR-F3 (148 hold cells on SRAM write inputs): on three lanes with BUFx8 SRAM
clock buffers, every SRAM again took the first buffer below its lane's gate,
and on three lanes with BUFx4f buffers the rate tables take a later tap
than the coefficient buffers and cost records. 229 and 195 hold cells remain
on SRAM inputs of the recovered base and final (3,856 and 3,777 in 1.1,
148 on the derivative). The base's first layout, with BUFx8 buffers, had
about 160: the weaker buffer clocks the SRAMs later and costs some 70
SRAM-input hold cells, which draw about 0.002 mW against the 0.013 mW that
the buffers save.

HR-F4 (tree skew 49.4 ps): the recovered base's tree reads 46.6 ps of skew across the
registers and its port registers lie up to 29.4 ps off the mean at sign-off
(final 50.0 and 30.3 ps; 1.1: 24.6 and 11.8 ps), within sign-off's 55.6 ps.
On three lanes no trial found a setting with less skew and less clock power
that kept the pair balanced: a 45 ps slew aim reached 15.7 ps of skew at the
tree but drew 0.8 mW more. The recipe keeps the skew that the power goal
pays for.
