Design-review runs on the fenced layout
=======================================

These runs answer the review findings that need a layout. All figures come
from the layout of ``runs/004_bumps_and_fences.rst`` (frozen outline
152.496 x 213.840 um, fenced placement, M8/M9 at 8.1 um).

Buffer port slots (DR-09)
-------------------------

``scripts/slot_density.py`` measures the cells placed in the strip of rows
west of each buffer macro, as wide as the macro and as tall as the macro and
its halo.

.. list-table::
   :header-rows: 1

   * - lane
     - slot (um)
     - placed
     - routed
   * - 0
     - 24.6 to 41.3 x 127.8 to 213.8
     - 49.9%
     - 50.5%
   * - 1
     - 70.8 to 87.6 x 127.8 to 213.8
     - 48.0%
     - 47.7%
   * - 2
     - 117.1 to 133.8 x 127.8 to 213.8
     - 43.8%
     - 44.4%

The slots hold the port registers and staging near 50%, well under the 68%
that the review feared. Global routing wrote no congestion report, and
detailed routing ended with no violation, so the slot mouths needed no soft
blockage.

ACS loop (DR-04)
----------------

The loop is timed from the path-cost registers back to themselves
(``eco/trial_report.tcl``) at the slow corner.

.. list-table::
   :header-rows: 1

   * - layout
     - worst ACS path
     - clock-to-output, logic and setup
     - slack
   * - base, placed, ideal clocks
     - lane 2
     - 983 ps (959 arrival, 24 setup)
     - +94.9 ps
   * - final drop, placed, ideal clocks
     - lane 1
     - 972 ps
     - +105.7 ps
   * - base, routed, propagated clocks
     - lane 0
     -
     - +55.6 ps

The loop meets the 1,111 ps period with the uncertainty and derates, but not
the plan's 900 ps budget. Synthesis built the 20-bit add as a ripple of 14
full adders (about 600 ps of the path), because its own estimate met the
period. This miss is listed in ``signoff/pending``.

Final netlist in the base outline (DR-11)
-----------------------------------------

``make final-place`` applies ``eco/third_candidate.patch`` to a copy of the
RTL, synthesizes it and places it in the frozen outline with the same pin
file; ``make final-compare`` finds the outline, all 222 pins and the nine
macros identical.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - synthesized cells and flops
     - 53,778 and 17,431
     - 55,302 and 17,590
   * - placed cells
     - 57,832
     - 59,300
   * - utilization at placement
     - 51.71%
     - 52.38%
   * - setup WNS and TNS at placement
     - +30.3 ps, 0
     - +28.8 ps, 0
   * - lane column density (lanes 0, 1, 2)
     - 50.2%, 44.0%, 43.8%
     - 50.0%, 45.4%, 44.4%
   * - peak density bin
     - 68.6%
     - 70.7%

The final drop adds 2.9% cells, not the 8% of the requirements, because the
third candidate needs one more squarer and escape product per lane and
nothing else. It places in the base outline with the same slack.

Static drop (DR-12)
-------------------

With the bump sites as feed points the drop is 2.75% (19.3 mV) on the worse
rail, from 67.2 mW of workload power (``runs/004_bumps_and_fences.rst``).
The SRAM views are typical only, so the figure is an estimate.
