Release run of 1.1
==================

The release candidate ``f5f4d4f`` was cloned afresh, with ``build/`` an
empty folder and no ``HOME``, and ``make signoff SIGNOFF_FLAGS=--release``
ran there, followed by ``make views check-views wrapper-timing handoff``.
Both configurations gave SIGNOFF PASS under the release bars, every own
check on both ECO'd layouts and the compare of both layouts passed, the
views were checked, the wrapper timing found no port check of a delivered
model above flat timing, and the hand-off folder was gathered.
``make signoff`` took 88 minutes, about 9 of them to build both revisions
through the spare cells and the ECO to GDS; the views took 14 minutes more.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS brocket_rdoq-final: 30 passed; not applicable: lock, antenna, rebuilt, levels
   frame compare passed
   signoff: the command passed on both revisions and every own check ran without a failure
   wrapper-compare: PASS, base: every port check of block at or below the flat slack
   wrapper-compare: PASS, final: every port check of block at or below the flat slack
   base      SIGNOFF PASS, brocket_rdoq
   final     SIGNOFF PASS, brocket_rdoq-final
   handoff: 36 files in build/handoff

The netlists and DEFs of every stage (``6_final``, ``7_spares``,
``8_eco``) and of both fixed-RTL netlists came out byte for byte as in the
working build (the merged GDS files differ and were not compared
further), so the record check passed on all 16 figures of each
revision against ``runs/013_level_pause_eco.rst``. The lock check is not
applicable in a clone, which has no locked copy; in the working checkout
``signoff lock`` passes.

Own checks in the clone
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - four-state reset
     - 0 unknown control outputs
     - 0 unknown control outputs
   * - SLVT share
     - 6.3%
     - 6.8%
   * - scan shift
     - 16 chains, 1,089 to 1,090 flops
     - 16 chains, 1,099 to 1,100 flops
   * - clock report
     - PASS
     - PASS
   * - stage compare, ``7_spares`` against ``6_final``, ``8_eco`` against
       ``7_spares``
     - PASS, 59 nets changed
     - PASS, 57 nets changed
   * - routed netlist against the fixed RTL's netlist
     - equal, 39,098 points
     - equal, 39,452 points
   * - routed netlist against the fixed RTL
     - equal, 1,188 points
     - equal, 1,188 points
   * - routed netlist against the 1.0 netlist and RTL
     - both differ
     - both differ

Hand-off views
--------------

The Liberty models were written from the ECO'd layouts, one corner a
session, and margined by ``scripts/liberty_margin.py``. The wrapper timing
compared 435 to 437 port checks a case over SS, TT and FF in ``func``,
``shift`` and the flow mode. No check of a delivered model is above flat
timing; the closest port of each bus and check is 2.0 to 7.6 ps below it in
the base and 2.0 to 5.8 ps in the final. The raw models, before the margin,
read up to 223.6 ps (base) and 219.1 ps (final) above flat timing, on the
``rst_n`` bound.

Not covered
-----------

The release bars count only the design's own bench, which catches 28 of 30
mutants (93.3%) and 20 of 20 in control logic in each revision. The
models were not timed with a weaker driver or larger loads than the
constraints give; a trial on the 1.0 base models read up to 12.8 ps
optimistic there. ``rst_n`` hold has no check in either view.
