Release 1.0
===========

Release 1.0 of Brocket-RDOQ is commit ``f53cca7``. It holds two
revisions of the block, both with three lanes (``LANES = 3``) in the same
outline of 152.496 x 213.840 um with the same pins and pin order, and both
signed off:

- The base revision, built from the RTL frozen at ``755d3d3``.
- The final revision, the same RTL with ``eco/third_candidate.patch``,
  which adds the third candidate level ``Lf - 1`` in every lane's
  quantizer. It ships only if the picture-quality review accepts the third
  candidate, and otherwise the base ships.

Runs behind the release
-----------------------

Both runs were made in fresh clones with an empty ``build/`` folder.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - run
     - commit
     - result
   * - ``make signoff`` with ``--record``
       (``runs/010_final_signoff.rst``)
     - ``0d4e573``
     - SIGNOFF PASS on both configurations, every own check and the
       compare of both layouts passed, figures recorded
   * - ``make signoff`` with ``--release``, then ``make views check-views
       wrapper-timing handoff`` (``runs/011_release.rst``)
     - ``f53cca7``
     - SIGNOFF PASS under the release bars on both configurations, every
       own check and the compare passed, views checked and gathered

The commits between ``0d4e573`` and ``f53cca7`` change documents and run
records only.

What you get
------------

Run ``make signoff`` and then ``make views handoff`` in a clean checkout of
the release commit. ``build/handoff/`` then holds each revision's routed
database and views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
SPEF of each corner, SDC of each mode), its sign-off configuration and the
report of its whole sign-off run, ``flow/pin_order.txt`` and a manifest with
the lane count, the outline and the commit. ``doc/integration.rst`` tells
you how to use them.

Open items
----------

Nothing is pending in ``signoff/pending``. These limits of the release
stand:

- The SRAM views are typical only. Every figure on a macro path, the power
  (67.9 mW base, 68.6 mW final) and the static drop (2.75% and 2.76%) are
  estimates.
- A 4x4 TU can leave one idle cycle before its beat 2 on the level bus.
  ``doc/interface.rst`` states it, and the frozen RTL keeps it.
- The release bars count only the design's own bench, which catches 28 of
  30 mutants in each revision. The two it misses hold a lane's clock enable
  high and change only clock power; the clock-gate bench catches them.
- The Liberty views read input hold up to 27 ps more optimistically than
  the flat layout, and the ``rst_n`` bound must be checked flat
  (``doc/integration.rst``).
- The third candidate of the final revision wins only with lambda near
  65,535 or where ``Lf`` is clamped at 4,095, which the picture-quality
  review should know.
