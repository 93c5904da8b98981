First layout, four lanes
========================

The first synthesized netlist (``LANES = 4``, 70,339 cells, 22,360 flops)
was taken through the whole flow before the lane count was decided, to try
the floorplan, grid, scan and clock scripts on the real design.

The outline came out at 174.528 x 244.080 um (ratio 1.3985, 51.06% planned).
The flow swapped 22,358 flops for scan flops and stitched 16 chains of 1,397
to 1,398 flops. The clock tree had 20.7 ps of skew and 299 to 320 ps of
insertion delay.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement
     - +28.8
     -
     - 51.84% utilization
   * - clock tree
     - +18.3
     - +8.0
     - skew 20.7 ps
   * - global route
     - +14.1
     - +8.2
     - no overflow
   * - final, extracted
     - +34.7
     - +9.66
     - 55% utilization, router DRC 0

Two faults were found and fixed in the flow during this run:

- The chains were first stitched by location alone, and hold repair then
  added 16,216 buffers, 7,794 of them on scan inputs. Stitching within the
  registers of one clock gate first cut this to 10,660 and 2,650.
- The extracted parasitics were not passed to the timer, and the first final
  report showed a hold miss that did not exist. The stages now write and read
  a SPEF.

The four-lane layout met timing, but the lane count was set to three on the
cell count (``runs/001_first_synthesis.rst``), so this layout was not kept.
