ACS loop held in synthesis
==========================

The ACS loop of the signed-off layout takes 983 ps of clock-to-output,
logic and setup at placement, against the plan's 900 ps
(``runs/005_design_review_runs.rst``). Synthesis built the path-cost adds as
ripple chains of full adders, since they met the full period.

A maximum delay on the loop registers, in the synthesis script alone, asked
for faster adds there. A first trial at 820 ps placed the loop at 916 ps; the
run at 760 ps went through the whole flow and the whole sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off layout
     - loop held to 760 ps
   * - synthesized cells, cell area
     - 53,778, 15,011 um2
     - 56,893, 15,326 um2
   * - utilization planned at the floorplan
     - 51.04%
     - 52.00%
   * - ACS loop at placement (lane 2)
     - 983 ps (959 + 24)
     - 899 ps (875 + 24)
   * - setup WNS at placement
     - +30.3 ps
     - +14.6 ps
   * - flow's final setup and hold
     - +27.6 ps, +7.1 ps
     - +18.5 ps, +8.6 ps
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, electrical

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   SIGNOFF FAIL brocket_rdoq (not signed off): 28 passed; failed: electrical

Every other check passed on that layout, mutants, drop and DRC included. In
the signed-off layout ``rst_n`` drives an inverter that timing repair had
put there; in this one repair removed the buffer that the placement stage
puts on every port, and the synchronizer flop hangs on the pin. The fix is
to keep the port buffers out of repair's reach (``set_dont_touch`` on them
once they are placed), which needs another flow run and sign-off. It did not
fit this session, so the constraint was taken back and the signed-off layout
stands; the ACS budget stays in ``signoff/pending`` with both figures.
