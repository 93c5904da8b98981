First whole sign-off, three lanes
=================================

The first layout at three lanes (outline 152.496 x 213.840 um, 51.03% planned)
went through the flow in about eight minutes with setup +30.7 ps and hold
+10.4 ps in the flow's own final report, and router DRC 0. The whole
sign-off run on it ended in SIGNOFF FAIL with four checks failing:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad
                      between: coef_ready, cost_valid, lvl_valid, rst_n
   FAIL  clocks       fail slew/func/TT: 103.34 ps (at most 60),
                      gen_lane[2].u_lane.u_cost_rec.addr_q[6]$_DFF_P_/CLK; 58 of 17431 pins over
   FAIL  ir           fail drop/VDD: 8.4931 % (at most 3), 59.5 mV at
                      gen_lane[2].u_lane.u_rate_ctx.u_rate_table.u_macro
   ERROR record       runs/signoff.csv has no row for brocket_rdoq

Every other check passed, including slack in both modes at every corner
(setup +41 ps, hold +10 ps), equivalence, the RTL proof, gate-level runs,
mutants (3 survivors, below), coverage, DRC and LVS.

Causes and fixes
----------------

- The three handshake outputs leave an AND with the reset register, and
  ``rst_n`` enters the synchronizer flop directly. The flow now buffers every
  port after the first global placement.
- The SRAM clock pins were hung straight on a register leaf. A macro clock pin
  loads 25 fF, which slowed the whole leaf to 103 ps of slew at the typical
  corner. Each SRAM clock pin now gets a buffer of its own, fed from the net
  above the leaf, so it keeps the leaf's arrival.
- This run had no bump sites, so the drop was judged from the M9 pin shapes at
  the die edge, and the south of the die was fed from 200 um away. The bump
  sites were added for the next run (``runs/004_bumps_and_fences.rst``).
- The scan shift simulation found that synthesis ties the test enable of the
  1,031 clock gates that it infers to 0, so in shift those flops got no clock.
  The flow now connects every gate's test enable to ``scan_en`` when it swaps
  the flops.
- The hold margin of 8 ps on top of the 8 ps uncertainty cost 8,478 hold
  buffers, 16% of the cells. It is now 3 ps.

Mutant survivors
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - answer
   * - ``lane.sv:97``, the lane's clock enable stuck at 1
     - The enable only saves power. No port can tell a lane clocked while
       idle, so no test can catch it; listed as a weakness.
   * - ``rdoq_trellis.sv:453``, ``tb_active`` stuck at 1 in ``busy``
     - The trellis's busy only feeds the lane's clock enable, so the same
       holds.
   * - ``quantizer.sv:88``, ``issue_last`` stuck at 0 in ``cg_ready``
     - Adds a one-cycle bubble between CGs. The workload run now fails when
       a lane runs below 0.99 coefficients per cycle, since at three lanes
       the buses never hold a lane back and the plan allows no bubble.
