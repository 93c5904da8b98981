Runs
====

One row per run that decided something, newest last. Slack is at the slow
corner in ``func``; hold at the fast corner. Figures marked with a run of the
sign-off command come from its report; the others come from the flow's own
timer.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 9 9 9 8 12 14

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 4 lanes
     - synthesis
     - -66 (ideal)
     -
     -
     -
     -
     - 19,680 cells
     - ``001_first_synthesis.rst``
   * - first layout, 4 lanes
     - GDS
     - +34.7
     - 0
     - +9.7
     - 0
     - 0
     - die 42,598
     - ``002_layout_four_lanes.rst``
   * - first sign-off, 3 lanes
     - whole sign-off
     - +41.3 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - die 32,610, cells 11,762
     - ``003_first_signoff.rst``
   * - second sign-off, bump sites
     - whole sign-off
     - +36.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - die 32,610, cells 11,605
     - ``004_bumps_and_fences.rst``
   * - fenced placement, M8/M9 at 8.1 um
     - GDS, power and drop
     - +27.6
     - 0
     - +7.1
     - 0
     - 0
     - die 32,610
     - ``004_bumps_and_fences.rst``
   * - final drop, trial placement
     - placement
     - +28.8
     - 0
     -
     -
     -
     - 52.38% utilization
     - ``005_design_review_runs.rst``
   * - third sign-off, fenced
     - whole sign-off, PASS
     - +33.1 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - die 32,610, cells 11,678
     - ``006_signoff_pass.rst``
   * - ACS loop held to 760 ps in synthesis
     - whole sign-off, FAIL (electrical)
     - +18.5
     - 0
     - +8.6
     - 0
     - 0
     - 52.00% planned
     - ``007_acs_loop_trial.rst``
