ACS loop and port buffers
=========================

The ACS loop of the signed-off base placed at 983 ps against the plan's
900 ps (``runs/005_design_review_runs.rst``). The 760 ps synthesis bound of
``runs/007_acs_loop_trial.rst`` met the budget, but timing repair removed
the buffer on ``rst_n`` in that layout and the sign-off's port buffer item
failed.

The first final layout, built in the base's frame from the unchanged
scripts, failed the same item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 440 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The net of ``rst_n`` still reached ``rebuffer220`` after placement, and
reached the synchronizer flop directly after the clock tree stage. The setup
repair there removed 290 buffers (``RSZ-0059``), the port buffer among them.
So the loss does not come from the ACS bound but from repair, which is free
to remove any buffer that it finds of no use. The base had kept its port
buffers only by chance.

Fix
---

Placement now holds every buffer that ``buffer_ports`` adds dont_touch
(219 in the base), and the synthesis bound of 760 ps on the path-cost
registers is back in the synthesis script. Both revisions were rebuilt from
synthesis and placed in the same outline. Both layouts were judged by the
sign-off command without the function group
(``--only logic,timing,layout,decks``), and every check passed on both. The
sign-off figures in the "after" columns come from those two runs.

.. list-table::
   :header-rows: 1

   * - figure
     - base before (run 006)
     - base after
     - final before
     - final after
   * - synthesized cells
     - 53,778
     - 56,893
     - 55,302
     - 58,537
   * - ACS loop at placement, worst lane
     - 983 ps
     - 879 ps
     - 972 ps
     - 868 ps
   * - setup WNS at placement
     - +30.3 ps
     - +17.6 ps
     - +28.8 ps
     - +42.6 ps
   * - port buffers in the routed layout
     - 219
     - 219
     - 218 (``rst_n`` lost)
     - 219
   * - sign-off setup slack, SS
     - +33.1 ps
     - +26.7 ps
     - +27.2 ps
     - +26.2 ps
   * - sign-off hold slack, FF
     - +7.0 ps
     - +8.4 ps
     - +8.3 ps
     - +8.4 ps
   * - routed cell area
     - 11,678 um2
     - 11,961 um2
     - 11,857 um2
     - 12,228 um2
   * - power on the workload
     - 67.2 mW
     - 67.9 mW
     - 67.7 mW
     - 68.6 mW

The loop figures come from ``eco/trial_report.tcl`` (``make base-report``
and ``make final-report``): the period less the setup uncertainty less the
loop's worst slack. The budget holds with about 20 ps to spare in both
revisions, so the row was removed from ``signoff/pending``.

The bound costs the base 3,115 cells (5.8%) and 2.1% of synthesized cell
area (15,014 to 15,326 um2), and the outline now holds 52.0% at the
floorplan instead of 51.04%. The floorplan check
(``scripts/check_floorplan.tcl``), run by hand on each floorplan DEF, reads
51.83% for the base and 52.57% for the final at the floorplan. At placement
it reads 52.64% and 53.52%.
The function group, the own checks and the whole runs of both revisions
were left to ``make signoff`` from a fresh clone
(``runs/010_final_signoff.rst``).
