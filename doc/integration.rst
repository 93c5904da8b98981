Integration notes
=================

Brocket-RDOQ is delivered as one flat hard block. You place one copy per
encoding core, abutted on its west edge to the transform block and the
entropy coder, whose pins already face it.

Views
-----

``make`` builds every view from the committed sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - file
   * - layout
     - ``build/flow/6_final.gds``, ``build/flow/6_final.def``
   * - netlist
     - ``build/flow/6_final.v``
   * - parasitics
     - ``build/flow/6_final.spef``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - pin order
     - ``flow/pin_order.txt``

Outline and pins
----------------

The outline is frozen at 152.496 um by 213.840 um (32,609 um2), 1.40 times
as high as it is wide. The three buses leave the west edge in the order of
``flow/pin_order.txt``, north to south: the coefficient bus, the level bus
and the cost bus. Within each bus the handshake and sideband pins come
first, then the bits of coefficient position 0, 1, 2 and 3 in turn, so the
pins of one position of every bus lie together. ``clk`` is at the middle of
the east edge with ``rst_n`` beside it, and the scan ports are on the south
edge. The final revision keeps the outline, the pins and their order.

Clock and reset
---------------

Drive ``clk`` at 900 MHz (1.111 ns) in functional mode and 100 MHz in scan
shift. The insertion delay from the pin to the registers is 241 to 348 ps
at the slow corner, 175 to 257 ps at the typical one and 139 to 207 ps at
the fast one, as the clock report (``make clock-report``) read them on the
signed-off base layout of ``runs/006_signoff_pass.rst``. Port budgets count from the mean clock arrival at the
block's registers, so the chip's tree must deliver ``clk`` to the pin early
by that much for the neighbours to see the budgets below.

``rst_n`` is asynchronous and is synchronized inside the block. Hold it low
for at least four rising edges of ``clk``.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bus
     - time left to the neighbour
     - direction
   * - ``coef_``
     - 440 ps
     - inputs arrive, ``coef_ready`` leaves
   * - ``lvl_``
     - 440 ps
     - outputs leave, ``lvl_ready`` arrives
   * - ``cost_``
     - 610 ps
     - outputs leave, ``cost_ready`` arrives
   * - ``scan_`` (shift)
     - 4,000 ps
     - both

Every port is driven or loaded as by ``BUFx2_ASAP7_75t_L`` and 4 fF.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide.
M8 and M9 both repeat every 8.1 um (``flow/pdn.tcl``), so every 16 um bump
pad lands on straps of both rails. Static drop is judged with one bump per rail every 50 um, as
feed points on the M9 straps under a 16 um pad (``signoff/bump_sources.toml``).
The block's share of the 3% drop budget is the whole 3% (21 mV at the
typical corner's 0.7 V), so a chip grid above it must add its own drop on
top and stay within the chip's budget.
