Runs
====

One row per run that decided something, newest last. Slack is at the slow
corner in ``func``; hold at the fast corner. Figures marked with a run of the
sign-off command come from its report; the others come from the flow's own
timer. Cells and cell area are counted where the row says: in the
synthesized netlist, in the placed design, or in the routed layout (taps
and buffers included, fill left out). Macros are not in the cell area. A
blank cell was not recorded by that run.

.. list-table::
   :header-rows: 1
   :widths: 16 14 9 7 9 7 6 11 11 8 14

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - die (um2)
     - record
   * - first synthesis, 4 lanes
     - synthesis
     - -66 (ideal)
     -
     -
     -
     -
     - 70,323 (synthesis)
     - 19,680 (synthesis)
     -
     - ``001_first_synthesis.rst``
   * - first layout, 4 lanes
     - GDS
     - +34.7
     - 0
     - +9.7
     - 0
     - 0
     - 70,339 (synthesis)
     -
     - 42,598
     - ``002_layout_four_lanes.rst``
   * - first sign-off, 3 lanes
     - whole sign-off
     - +41.3 (sign-off)
     - 0
     - +10.4 (sign-off)
     - 0
     - 0
     - 67,192 (placed)
     - 11,762 (routed)
     - 32,610
     - ``003_first_signoff.rst``
   * - second sign-off, bump sites
     - whole sign-off
     - +36.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     -
     - 11,605 (routed)
     - 32,610
     - ``004_bumps_and_fences.rst``
   * - fenced placement, M8/M9 at 8.1 um
     - GDS, power and drop
     - +27.6
     - 0
     - +7.1
     - 0
     - 0
     -
     -
     - 32,610
     - ``004_bumps_and_fences.rst``
   * - final drop, trial placement
     - placement
     - +28.8
     - 0
     -
     -
     -
     - 59,300 (placed)
     -
     - 32,610
     - ``005_design_review_runs.rst``
   * - third sign-off, fenced
     - whole sign-off, PASS
     - +33.1 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 65,875 (placed)
     - 11,678 (routed)
     - 32,610
     - ``006_signoff_pass.rst``
   * - ACS loop held to 760 ps in synthesis
     - whole sign-off, FAIL (electrical)
     - +18.5
     - 0
     - +8.6
     - 0
     - 0
     - 56,893 (synthesis)
     - 15,326 (synthesis)
     - 32,610
     - ``007_acs_loop_trial.rst``
   * - ACS bound and port buffers, base
     - sign-off without the function group, PASS
     - +26.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 68,868 (placed)
     - 11,961 (routed)
     - 32,610
     - ``009_acs_loop_and_port_buffers.rst``
   * - final revision, first layout
     - sign-off without the function group, FAIL (electrical)
     - +27.2 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 66,921 (placed)
     - 11,857 (routed)
     - 32,610
     - ``009_acs_loop_and_port_buffers.rst``
   * - final revision, port buffers kept
     - sign-off without the function group, PASS
     - +26.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 70,751 (placed)
     - 12,228 (routed)
     - 32,610
     - ``009_acs_loop_and_port_buffers.rst``
   * - make signoff from a fresh clone, base
     - whole sign-off, PASS
     - +26.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 68,868 (placed)
     - 11,961 (routed)
     - 32,610
     - ``010_final_signoff.rst``
   * - make signoff from a fresh clone, final
     - whole sign-off, PASS
     - +26.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 70,751 (placed)
     - 12,228 (routed)
     - 32,610
     - ``010_final_signoff.rst``
   * - release run from a fresh clone, base
     - whole sign-off, release bars, PASS
     - +26.7 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 68,868 (placed)
     - 11,961 (routed)
     - 32,610
     - ``011_release.rst``
   * - release run from a fresh clone, final
     - whole sign-off, release bars, PASS
     - +26.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 70,751 (placed)
     - 12,228 (routed)
     - 32,610
     - ``011_release.rst``
   * - spare cells on the 1.0 layout, base
     - whole sign-off, PASS
     - +26.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 69,750 (placed)
     - 12,058 (routed)
     - 32,610
     - ``012_spare_cells.rst``
   * - spare cells on the 1.0 layout, final
     - whole sign-off, PASS
     - +26.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 71,633 (placed)
     - 12,325 (routed)
     - 32,610
     - ``012_spare_cells.rst``
   * - metal-only fix of the level-bus pause, base
     - whole sign-off with ``--record``, PASS
     - +26.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 69,750 (placed)
     - 12,058 (routed)
     - 32,610
     - ``013_level_pause_eco.rst``
   * - metal-only fix of the level-bus pause, final
     - whole sign-off with ``--record``, PASS
     - +26.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 71,633 (placed)
     - 12,325 (routed)
     - 32,610
     - ``013_level_pause_eco.rst``
   * - release run of 1.1 from a fresh clone, base
     - whole sign-off, release bars, PASS
     - +26.7 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 69,750 (placed)
     - 12,058 (routed)
     - 32,610
     - ``014_release_1_1.rst``
   * - release run of 1.1 from a fresh clone, final
     - whole sign-off, release bars, PASS
     - +26.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 71,633 (placed)
     - 12,325 (routed)
     - 32,610
     - ``014_release_1_1.rst``
   * - 1 GHz grade, trial at placement from unchanged RTL
     - placement
     - -21.8
     - -26.7
     -
     -
     -
     - 61,534 (placed)
     - 11,118 (placed)
     - 32,610
     - ``016_speed_grade_1ghz.rst``
   * - 1 GHz grade, whole sign-off with ``--record``
     - GDS, sign-off PASS
     - +23.8 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 69,341 (placed)
     - 12,097 (routed)
     - 32,610
     - ``016_speed_grade_1ghz.rst``
   * - release run of 1.2 from a fresh clone, grade
     - whole sign-off, release bars, PASS
     - +23.8 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 69,341 (placed)
     - 12,097 (routed)
     - 32,610
     - ``017_release_1_2.rst``
   * - four-lane derivative, synthesis and placement trial
     - placement
     - +26.3
     - 0
     -
     -
     -
     - 74,277 (synthesis)
     -
     - 43,401
     - ``018_four_lane_first_pass.rst``
   * - four-lane derivative, first whole sign-off
     - whole sign-off, FAIL on record only
     - +29.8 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 90,404 (placed)
     - 15,652 (routed)
     - 43,401
     - ``018_four_lane_first_pass.rst``
   * - four configurations from a fresh clone, derivative recorded
     - ``make signoff``, all four PASS
     - +29.8 (sign-off, derivative)
     - 0
     - +7.5 (sign-off, derivative)
     - 0
     - 0
     - 90,404 (placed, derivative)
     - 15,652 (routed, derivative)
     - 43,401
     - ``019_signoff_four_configurations.rst``
   * - four-lane derivative under the release bars, with die-area goal
     - whole sign-off ``--release``, PASS
     - +29.8 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 90,404 (placed)
     - 15,652 (routed)
     - 43,401
     - ``020_four_lane_release.rst``
   * - release 1.3 from a fresh clone, all four configurations
     - ``make signoff --release``, all four PASS
     - +29.8 (sign-off, derivative)
     - 0
     - +7.5 (sign-off, derivative)
     - 0
     - 0
     - 90,404 (placed, derivative)
     - 15,652 (routed, derivative)
     - 43,401
     - ``021_release_1_3.rst``
   * - recovered layout of the four-lane derivative on 1.3's placement
     - whole sign-off ``--record``, PASS, goals 4 of 4
     - +48.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 84,912 (placed)
     - 15,022 (routed)
     - 43,401
     - ``022_recovered_layout.rst``
   * - release 1.4 from a fresh clone, all five configurations
     - ``make signoff --release``, all five PASS
     - +48.7 (sign-off, recovered)
     - 0
     - +5.6 (sign-off, recovered)
     - 0
     - 0
     - 84,912 (placed, recovered)
     - 15,022 (routed, recovered)
     - 43,401
     - ``023_release_1_4.rst``
   * - release 1.1's base and final layouts measured before recovery
     - hold cells, SRAM clocks, power by group, hold difference
     - +26.7 (sign-off, base)
     - 0
     - +8.3 (sign-off, base)
     - 0
     - 0
     - 69,750 (placed, base)
     - 12,058 (routed, base)
     - 32,610
     - ``024_released_layouts_measured.rst``
   * - recovered base revision in 1.1's frame
     - whole sign-off ``--record``, PASS, goals 3 of 3
     - +29.2 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 64,633 (placed)
     - 11,544 (routed)
     - 32,610
     - ``025_recovered_revisions.rst``
   * - recovered final revision in 1.1's frame
     - whole sign-off ``--record``, power goal missed and pending
     - +29.6 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 65,932 (placed)
     - 11,775 (routed)
     - 32,610
     - ``025_recovered_revisions.rst``
   * - CI traced and run side by side; sign-off schedule
     - ``make ci`` in a fresh clone, 960 s
     -
     -
     -
     -
     -
     -
     -
     -
     - ``026_ci_and_signoff_schedule.rst``
   * - release 1.5 from a fresh clone, all seven configurations
     - ``make signoff --release`` in 209 min, six PASS, recovered final OPEN on its power goal
     - +29.2 (sign-off, recovered base)
     - 0
     - +5.4 (sign-off, recovered base)
     - 0
     - 0
     - 64,633 (placed, recovered base)
     - 11,544 (routed, recovered base)
     - 32,610
     - ``027_release_1_5.rst``
   * - last CG in AVS2's zig-zag CG order; all five layouts built again and signed off
     - whole sign-off of five with ``--record``, four PASS, final on its power goal
     - +28.9 (sign-off, base)
     - 0
     - +5.6 (sign-off, base)
     - 0
     - 0
     - 63,889 (placed, base)
     - 11,533 (routed, base)
     - 32,610
     - ``028_zigzag_cg_order.rst``
   * - fresh clone of ``4883924``, all five configurations
     - ``make signoff --release`` in 99.8 min, four PASS, final OPEN on its power goal
     - +28.9 (sign-off, base)
     - 0
     - +5.6 (sign-off, base)
     - 0
     - 0
     - 63,889 (placed, base)
     - 11,533 (routed, base)
     - 32,610
     - ``028_zigzag_cg_order.rst``
   * - lambda table after reset: own bench on the RTL and on the one-line fault
     - bench and CI; no layout
     -
     -
     -
     -
     -
     -
     -
     -
     - ``029_lambda_reset_bench.rst``
