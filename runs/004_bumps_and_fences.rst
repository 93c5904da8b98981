Bump sites, lane fences and a denser top grid
=============================================

The second whole sign-off ran on a layout with the fixes of
``runs/003_first_signoff.rst`` and with the bump sites of the integration
notes as the only feed points. Electrical and clock checks passed. The
drop failed far worse than before:

.. code-block:: text

   FAIL  ir   fail drop/VDD: 17.027 % (at most 3), 119 mV at
              gen_lane[2].u_lane.u_rate_ctx.u_rate_table.u_macro (148.316, 35.52)
              fail drop/VSS: 9.1613 % (at most 3), 64.1 mV at
              gen_lane[0].u_lane.u_cost_rec.u_macro (51.688, 10.416)

The voltage map rose steadily from west to east on VDD and from east to west
on VSS. M8 and M9 repeated every 21.6 um, so a 16 um pad could miss every
strap of its own rail: of the three VDD bump columns, the one at x = 112.5 um
had no VDD strap under it, and the east third of the die was fed from 40 um
away over the thin M9. M8 and M9 now repeat every 8.1 um, so every pad lands
on two straps of its rail, and M7 every 21.6 um in place of 43.2. The run
with the same cells and this grid read 2.75% (19.3 mV):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - M8/M9 at 21.6 um, M7 at 43.2 um
     - 17.03% (119 mV)
     - 9.16% (64.1 mV)
   * - M8/M9 at 8.1 um, M7 at 21.6 um
     - 2.75% (19.3 mV) on the worse rail
     - 2.75% at most

The same layout also brought fences. The placement picture of the previous
run showed the west-strip units spread over the middle of the die and the
lanes mixed, so global placement now starts inside a fence for the west
strip and one for each lane column, and the fences are lifted before
timing-driven placement and repair. Placed setup slack went from +16 ps to
+32 ps, and each lane now sits between its buffer macro in the north and its
record and rate macros in the south. The logic of the west strip spreads to
about 30 um from the west edge once the fences are lifted.

The drop figures rest on the SRAM power of the specification (3.0, 0.8 and
0.6 mW) on top of Liberty's, since the SRAM views are typical only, so they
are estimates.
