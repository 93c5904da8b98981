Sign-off of both revisions from a fresh clone
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``0d4e573``, with ``build/`` an empty folder and no ``HOME``. It built both
revisions from the committed files to GDS, ran the whole sign-off of each
configuration and the project's own checks on each layout, then compared
the two routed layouts. Both revisions gave SIGNOFF PASS, and every own
check and the compare passed. The figures were written to
``runs/signoff.csv``.

The first attempt in that clone built both layouts (synthesis to GDS of both
revisions in 8 minutes) but the base's sign-off process was killed for lack
of memory, because two other sign-off runs were going on the machine at the
time. ``make signoff`` was then started again in the same clone, where every
stage was already built, and ran alone. The netlists and routed DEFs of the
clone are byte for byte those of the working build, so the runs of
``runs/009_acs_loop_and_port_buffers.rst`` judged the same layouts.

.. code-block:: text

   SIGNOFF PASS brocket_rdoq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS brocket_rdoq-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   frozen pins 0 changes
   frozen pin_order 0 changes
   frozen outline 0 changes
   goals synth_cells 58537 (at most 61400)
   PASS  macro places and orientations: 9 in the base, 9 in the final
   PASS  pin order of the final against flow/pin_order.txt: 220 pins
   PASS  power grid: 85994 lines of special wiring in the base, 85994 in the final
   signoff: the command passed on both revisions and every own check ran without a failure

The lock check is not applicable in a clone, which has no locked copy to
compare against. In the working checkout ``signoff lock`` passes.

.. list-table:: Figures of both revisions
   :header-rows: 1

   * - figure
     - base
     - final
   * - synthesized cells
     - 56,893
     - 58,537
   * - placed cells, routed cell area
     - 68,868, 11,961 um2
     - 70,751, 12,228 um2
   * - utilization at placement (floorplan check)
     - 52.64%
     - 53.52%
   * - setup slack, SS, func
     - +26.7 ps
     - +26.2 ps
   * - hold slack, FF
     - +8.4 ps
     - +8.4 ps
   * - setup slack, SS, shift
     - +1,059 ps
     - +1,034 ps
   * - workload power (estimate)
     - 67.9 mW
     - 68.6 mW
   * - static drop, worst rail (estimate)
     - 2.75% (19.3 mV)
     - 2.76% (19.3 mV)
   * - lane throughput, 32x32 TUs
     - 1.000
     - 1.000
   * - coverage, lines and branches
     - 99.9%, 99.8%
     - 99.9%, 99.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - SLVT share
     - 6.3%
     - 6.9%
   * - scan chains
     - 16, 1,089 to 1,090 flops
     - 16, 1,099 to 1,100 flops
   * - clock insertion at SS, TT, FF (clock report)
     - 230-323, 167-235, 131-186 ps
     - 228-322, 166-234, 130-186 ps
   * - worst clock slew at SS
     - 83.6 ps
     - 83.5 ps

Without the clock-gate bench, which the release bars do not count, the
design's own bench catches 28 of 30 mutants in both revisions: the two
survivors hold a lane's clock enable high and change only clock power.

The SRAM views are typical only, so macro paths, power and drop are
estimates.
