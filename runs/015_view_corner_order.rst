Corner order of the delivered timing models
===========================================

A fast timing model written in a session with several corners loaded takes
the slow corner's clock-to-output, and a top that reads it finds hold
slack that the block does not have. The views are written one corner a
session (``flow/views_model.tcl``, ``doc/integration.rst``), but until this
run no check would have failed on such a model. The pin check compares pins
only. The wrapper timing compares each raw model with flat timing at its own
corner, and the margin step (``scripts/liberty_margin.py``) moves every port
arc that reads more slack than flat timing, by however much that takes: it
would have pulled the early clock-to-output arcs of a slow FF model down to
flat timing and passed, leaving its late arcs and clock tree paths slow.

``make check-views`` (``scripts/check_views.py``, commit ``68031f6``) now
reads every delay arc of the three Liberty models of each revision: the
clock-to-output arcs (late, and early with their ``sdf_cond``) and the
clock tree paths, with their output transitions. For each arc and table it
interpolates both corners at every index point that lies inside both
tables, and fails unless the FF value is below the TT value and the TT
value below the SS value at every point. Setup, hold, pulse-width and
period tables are read but not compared across corners, and the output
says so.

What was run
------------

The check ran on the delivered views of release 1.1, in the fresh clone of
``f5f4d4f`` of run 014, with ``scripts/check_views.py`` and
``flow/views.mk`` of ``68031f6`` copied in and taken back afterwards. Make
rebuilt no view there: ``make check-views check-views-fault`` ran the
checks only, in 29 s.

.. code-block:: text

   check-views: base: corner order SS > TT > FF checked on 1896 delay tables at 37319 points; 812 constraint tables (setup, hold, pulse width, period) were not compared across corners
   check-views: base: least SS over TT: 1.74 ps, scan_out[9] from clk rising_edge early rise_transition
   check-views: base: least TT over FF: 0.74 ps, scan_out[9] from clk rising_edge rise_transition
   check-views: final: corner order SS > TT > FF checked on 1896 delay tables at 37175 points; 812 constraint tables (setup, hold, pulse width, period) were not compared across corners
   check-views: final: least SS over TT: 1.76 ps, scan_out[12] from clk rising_edge early rise_transition
   check-views: final: least TT over FF: 0.76 ps, scan_out[6] from clk rising_edge rise_transition
   check-views: base and final: 222 LEF pins identical, 0 differ
   check-views: PASS, base final

The closest pairs are output transitions of scan outputs at their smallest
load, where the port driver's edge differs little between corners. Every
clock-to-output delay stands further apart: on ``coef_ready`` of the base,
for example, the late arc at the smallest slew and load reads 568.68 ps at
SS, 411.60 ps at TT and 322.55 ps at FF.

The fault
---------

``make check-views-fault-corners`` delivers the base's SS model in place
of its FF model, as a session with several corners loaded would write it,
and expects the check to fail. It failed on all 948 delay tables of the
TT-over-FF pair, and the SS-over-TT pair still passed:

.. code-block:: text

   check-views: base: least TT over FF: -206.70 ps, coef_ready from clk rising_edge cell_rise
   check-views:   base liberty: cost_data[0] from clk rising_edge cell_rise reads 156.75 ps more at FF than at TT at (319.484, 92.16)
   check-views: FAIL, 948 problems in base
   check-views-fault-corners: the fast model with slow delays was found
   check-views-fault: the moved pin and the slow fast model were found

``make check-views-fault`` runs this fault and the moved pin of run 008.

What this check does not show
-----------------------------

It shows that the models are ordered by corner, not that each model's
delays are right; that is the wrapper timing's compare with flat timing
at each corner (run 014). The flow's three SPEF files come from one
extraction (``doc/integration.rst``), so the corner order comes from the
cells, not the wires.
