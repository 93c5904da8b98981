First synthesis and the lane count
==================================

The first synthesis of the complete RTL ran at ``LANES = 4`` on the slow
(SS) libraries, with LVT as the main flavour, ideal clocks and a 1,111 ps
period. It sets the lane count and the outline.

.. list-table:: Cells and flops per unit, four lanes
   :header-rows: 1
   :widths: 30 10 15 15

   * - unit
     - copies
     - cells
     - flops
   * - ``coef_ingress``
     - 1
     - 1,449
     - 459
   * - ``cfg_regs``
     - 1
     - 1,891
     - 1,524
   * - ``tu_distributor``
     - 1
     - 767
     - 314
   * - ``level_merge``
     - 1
     - 942
     - 361
   * - ``lane`` (each)
     - 4
     - 16,132
     - 4,923
   * - of which ``rdoq_trellis``
     -
     - 6,083
     - 1,274
   * - of which ``quantizer``
     -
     - 2,744
     - 703
   * - of which ``group_decision``
     -
     - 2,643
     - 701
   * - of which ``lane_buffer_ctrl``
     -
     - 2,596
     - 1,408
   * - of which ``rate_ctx``
     -
     - 589
     - 310
   * - of which macro wrappers and slots
     -
     - 1,135
     - 383
   * - whole block
     -
     - 70,323
     - 22,360

The lane is 16,132 cells against the plan's 3,700 flops and roughly 8,000
cells, because the trellis forms nine 16x8 products a cycle and the buffer
control holds five output words. The whole block at four lanes is 70,323
cells and 19,680 um2 of cell area. Synthesis reported a worst setup slack of
-66 ps with ideal clocks and fan-out wires (SLVT 5.7% of cells).

Decision
--------

At three lanes the block comes to about 54,200 cells, against 70,300 at
four, so ``LANES = 3`` is the count nearest the planned 50,000 cells and is
the default of ``brocket_rdoq``. Three lanes take 2.7 coefficients per cycle
from buses that carry four a beat, so the buses run at about 68%. The
workload run at three lanes measured 1.000 coefficients per cycle per lane
(16,384 cycles for TUs 8 to 56), above the 0.9 target.

The plan's per-unit flop table is replaced by the figures above.
