Sign-off of the base revision
=============================

The third whole sign-off ran on the fenced layout of
``runs/004_bumps_and_fences.rst``, with the RTL frozen at ``755d3d3``, and
gave SIGNOFF PASS. It was recorded with ``--record`` in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brocket_rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - first sign-off
     - this run
   * - setup slack, SS
     - +41.3 ps
     - +33.1 ps
   * - hold slack, FF
     - +10.4 ps
     - +7.0 ps
   * - clock slew at TT
     - 103.3 ps (58 pins over 60)
     - 22.9 ps
   * - ports without a buffer
     - 4
     - 0
   * - static drop
     - 8.49% (pins as sources)
     - 2.75%, 19.3 mV (bump sites)
   * - placed cells
     - 67,192
     - 65,875
   * - utilization of the routed layout
     - 55%
     - 54.7%
   * - power
     - 67.0 mW
     - 67.2 mW

The project's own checks passed on the same layout: the four-state reset
check, the SLVT share (5.8%), the floorplan check (outline ratio 1.4023,
51.71% at placement, every pin in order), the scan shift simulation (16
chains of 1,089 and 1,090 flops) and the clock report (worst clock slew
83.5 ps at SS, 55.7 ps at TT, 44.2 ps at FF; the constraints set no clock
slew limit).

Open after this run
-------------------

- The ACS loop takes 983 ps against the plan's 900 ps
  (``runs/005_design_review_runs.rst``), listed in ``signoff/pending``.
- Four mutants survive, above the bars: the lane clock enable and the
  trellis busy stuck at 1, which change only power, and two changes to the
  hold of the first level beat of a TU (``lane_buffer_ctrl.sv`` lines 530
  and 531), which no run shows because at three lanes the output staging
  never runs dry within a TU, even without the hold.
- The SRAM views are typical only, so every figure on a path through a
  macro, the power and the drop are estimates.
