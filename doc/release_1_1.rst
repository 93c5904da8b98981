Release 1.1
===========

Release 1.1 of Brocket-RDOQ is commit ``f5f4d4f``. It holds the
same two revisions as release 1.0, in the same outline of 152.496 x
213.840 um with the same pins and pin order, and keeps the placement of
each 1.0 layout. Two things changed:

- Each routed layout carries 833 spare cells in 49 groups and a tie cell in
  each group, so that a later logic change can be made in metal alone.
- The level-bus pause of a 4x4 TU (design review LF-3) is fixed. The RTL in
  ``rtl/`` holds the fix, and both layouts carry it as a change of spare
  cells made in metal alone.

The commits after ``f5f4d4f`` change documents and run records only.
Which revision ships still depends on the picture-quality review of the
third candidate, as in release 1.0.

What changed from 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - area
     - change
   * - RTL
     - ``rtl/lane_buffer_ctrl.sv`` holds a TU's first beat also while that
       TU's last word is in the first tag stage
       (``eco/level_pause_fix.patch``). Nothing else in ``rtl/`` changed.
       The final revision is that RTL with ``eco/third_candidate.patch``.
   * - interface
     - ``doc/interface.rst`` states the level-bus rule without exception:
       no idle cycle inside a TU's level stream unless ``lvl_ready`` is low.
   * - bench
     - Every run fails on an idle cycle inside a TU that ``lvl_ready`` did
       not cause. ``test=short_phases,seed=11`` starts 4x4 TUs at every
       phase on every lane; it fails on the 1.0 RTL and passes on the fix.
   * - layout
     - Stage ``7_spares`` adds the spare cells in free sites, with no cell
       of the 1.0 layout moved. Stage ``8_eco`` reconnects 8 spare cells in
       each lane (7 in lane 0 of the final) and reroutes only the nets
       whose pins change: 59 nets in the base and 57 in the final, listed
       in ``runs/013_level_pause_eco.rst``.
   * - proofs
     - ``make equiv-routed`` and ``make equiv-routed-rtl`` prove each
       routed netlist against the synthesized netlist and the RTL of the
       fix, and ``make equiv-routed-unfixed`` requires it to differ from
       the 1.0 netlist and RTL. All three run in ``make signoff``.
   * - views
     - The Liberty models are margined to 2 ps on the pessimistic side of
       flat timing (``scripts/liberty_margin.py``), and the wrapper timing
       fails on any optimistic port check.
   * - records
     - Each whole sign-off record gives the worst setup and hold paths
       (``scripts/path_excerpt.py``). The fault inputs moved to
       ``tests/cases/``.

Figures that moved
------------------

The spares and the change moved the sign-off figures as follows
(``runs/012_spare_cells.rst``, ``runs/013_level_pause_eco.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - final 1.0
     - final 1.1
   * - placed cells
     - 68,868
     - 69,750
     - 70,751
     - 71,633
   * - cell area
     - 11,961 um2
     - 12,058 um2
     - 12,228 um2
     - 12,325 um2
   * - setup slack, SS, func
     - +26.7 ps
     - +26.7 ps
     - +26.2 ps
     - +26.2 ps
   * - hold slack, FF
     - +8.44 ps
     - +8.31 ps
     - +8.37 ps
     - +8.20 ps
   * - workload power
     - 67.93 mW
     - 68.00 mW
     - 68.60 mW
     - 68.69 mW
   * - static drop, worst rail
     - 2.75%
     - 2.75%
     - 2.76%
     - 2.76%
   * - SLVT share
     - 6.3%
     - 6.3%
     - 6.9%
     - 6.8%

The spares add 882 cells and 97 um2, all LVT, which lowers the final's
SLVT share by 0.1 point. The spare flops are clocked from the nearest
leaf of the clock tree, which costs up to 0.17 ps of hold at FF and about
0.01 mW of clock power. The metal-only change moved no figure beyond that.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - whole sign-off of both spare-cell layouts with the 1.0 RTL
       (``runs/012_spare_cells.rst``)
     - ``d29f980`` (branch ``spares-on-1.0``)
     - SIGNOFF PASS on both configurations
   * - whole sign-off of both ECO'd layouts with ``--record``, own checks,
       proofs and compare (``runs/013_level_pause_eco.rst``)
     - ``11e82af``, ``889a477``
     - SIGNOFF PASS on both configurations, every own check passed
   * - ``make signoff`` with ``--release`` in a fresh clone, then ``make
       views check-views wrapper-timing handoff``
       (``runs/014_release_1_1.rst``)
     - ``f5f4d4f``
     - SIGNOFF PASS under the release bars on both configurations, every
       own check and the compare passed, views checked (every delivered
       port check 2.0 ps or more below flat) and gathered

Rebuilding 1.0
--------------

Release 1.0 stays buildable from its commit: check out ``f53cca7`` in a
clean clone and run ``make signoff``. At 1.1 the layouts are also built from
the 1.0 RTL, through a copy of ``rtl/`` with the fix taken out
(``flow/README.rst``), so stages 1 to 6 of this release are the 1.0
layouts byte for byte.

Open items
----------

Nothing is pending in ``signoff/pending``. These limits stand:

- The SRAM views are typical only, so every figure on a macro path, the
  power and the static drop are estimates.
- The release bars count only the design's own bench, which catches 28 of
  30 mutants in each revision. The two it misses hold a lane's clock enable
  high and change only clock power; the clock-gate bench catches them.
- With a weaker driver than the constraints give and 16 fF loads, the
  Liberty models read up to 12.8 ps optimistic, and ``rst_n`` hold has no
  check in either view (``doc/integration.rst``).
- Most spare flops hang on gated clock leaves (64 of 66 in the base), so a
  change that takes one may need to move its clock pin by metal.
- The sign-off's own compare of the routed netlist with the RTL leaves
  about 1,100 compare points to random cycles. The project's proofs have no
  such gap: register by register against the fixed RTL's netlist, and at
  the outputs against the fixed RTL.
- The third candidate of the final revision wins only with lambda near
  65,535 or where ``Lf`` is clamped at 4,095, which the picture-quality
  review should know.
