Release 1.2
===========

Release 1.2 of Brocket-RDOQ is commit ``1ec6d63``. It adds a 1 GHz
speed grade of the base revision to the two revisions of release 1.1,
which it keeps as released.

- The 1 GHz grade is the base revision with the level-bus pause fixed
  (``rtl/``, three lanes), built for a 1.000 ns clock in the base's outline
  of 152.496 x 213.840 um with the same pins, pin order, M8 and M9 straps
  and supply pins, so it drops into the same slot
  (``signoff/brocket_rdoq_1ghz.toml``). The final revision's third
  candidate is not part of the grade.
- The 1.1 layouts of both revisions rebuild netlist for netlist and DEF
  for DEF as released, and keep their views and their limits.

The commits after ``1ec6d63`` change documents and run records only.

The grade
---------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - base 1.1
     - 1 GHz grade
   * - clock
     - 1.111 ns
     - 1.000 ns
   * - setup slack, SS, func
     - +26.7 ps
     - +23.8 ps
   * - hold slack, FF
     - +8.31 ps
     - +7.39 ps
   * - port budgets inside, coefficient and level, cost
     - 671 and 501 ps
     - 560 and 390 ps
   * - SLVT share
     - 6.3%
     - 7.3%
   * - placed cells, cell area
     - 69,750, 12,058 um2
     - 69,341, 12,097 um2
   * - workload power
     - 68.00 mW
     - 75.90 mW
   * - static drop, worst rail
     - 2.75% (VSS)
     - 2.46% (VDD), with the macro powers of 1 GHz
   * - spare flops on ungated clock leaves
     - 3 of 98
     - 98 of 98
   * - throughput on 32x32 TUs
     - 1.000
     - 1.000

The grade met 1.000 ns from unchanged RTL (``runs/016_speed_grade_1ghz.rst``),
so it has no RTL patch of its own. Its layout differs from the base's flow
in three places: the frame is read from the released base layout, the grid
below M8 has an M7 strap between each pair of the base's and twice the M5
straps over the macros, and the spare groups are placed before the clock
tree so that every spare flop is clocked from an ungated leaf. Its views
are margined over a drive and load range of ``HB1xp67_ASAP7_75t_R`` to
``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF.

What changed in the project
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - area
     - change
   * - locked files
     - The grade's limits (``signoff/brocket_rdoq_1ghz.limits.toml``), the
       bench and the reference model are locked; the list of open items
       moved to ``tb/pending``, which holds no row.
   * - flow
     - A configuration may name its own stage scripts and constraint
       sources; the released stamps keep their text.
   * - checks
     - ``make spare-clocks`` (no spare flop behind a clock gate; the 1.1
       base fails it by design), ``make spare-distance``, the frame compare
       with kept grid layers (``make grade-compare``), ``make
       released-check`` and ``make wrapper-range``, each with a fault
       target that fails.
   * - sign-off
     - ``make signoff`` builds and judges all three configurations, and
       ``make ci`` runs the grade's design, bench and placement report.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - whole sign-off of the grade, first and with ``--record``, own
       checks and views (``runs/016_speed_grade_1ghz.rst``)
     - ``834d186``
     - SIGNOFF PASS, every own check passed, views checked over their range
   * - ``make ci`` in a fresh clone
     - ``07a1b0d``
     - every step passed in 530 s
   * - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, then
       ``make views check-views wrapper-timing wrapper-range handoff
       grade-handoff`` (``runs/017_release_1_2.rst``)
     - ``1ec6d63``
     - SIGNOFF PASS under the release bars on all three configurations,
       the record check passing on 16 of 16 figures of each, the 1.1
       netlists and DEFs rebuilt byte for byte, every own check and both
       frame compares passed, views checked and gathered

Open items
----------

Nothing is pending in ``tb/pending``. These limits stand:

- The SRAM views are typical only, so every figure on a macro path, the
  power and the static drop are estimates.
- The release bars count only the design's own bench, which catches 28 of
  30 mutants in each configuration. The two it misses hold a lane's clock
  enable high and change only clock power; the clock-gate bench catches
  them.
- The 1.1 views stay at or below flat timing from ``BUFx2_ASAP7_75t_R`` to
  ``BUFx8_ASAP7_75t_L`` into 1 to 64 fF; with ``HB1xp67_ASAP7_75t_R``
  drivers the base reads up to 5.30 ps optimistic. The grade's views are
  pessimistic at the four corners of their range, whose inside was not
  timed. ``rst_n`` hold has no check in any view.
- In the 1.1 layouts most spare flops hang on gated clock leaves (64 of 66
  in the base), so a change that takes one may need to move its clock pin
  by metal. The grade has no such limit.
- The sign-off's own compare of the routed netlist with the RTL leaves
  about 1,100 compare points to random cycles; the project's proofs have no
  such gap.
- The grade's closest paths are adder paths, at +18 to +24 ps, with the
  released SLVT rule and 7.3% SLVT.
