Brocket-RDOQ integration
========================

Brocket-RDOQ is one flat hard block in ASAP7 with three lanes, clocked at
900 MHz. You place one copy per encoding core, with its west edge abutted to
the transform block and the entropy coder, whose pins already face it. The
block comes in two revisions. The base is the frozen RTL. The final revision
adds a third candidate level to the quantizer and is built in the base's
outline, with the same pins in the same places, so you can change from one
to the other without touching the chip floorplan.

A four-lane derivative, released as 1.3 for cores that send a coefficient
beat every cycle, has an outline of its own with the base's pin order
spread over its longer west edge (`Four-lane derivative`_).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - base
     - final
   * - RTL
     - ``rtl/`` as frozen
     - ``rtl/`` with ``eco/third_candidate.patch``
   * - layout, stage ``6_final``
     - ``build/base_recovered/flow``
     - ``build/final_recovered/flow``
   * - sign-off configuration
     - ``signoff/brocket_rdoq.toml``
     - ``signoff/brocket_rdoq_final.toml``
   * - synthesized cells (run 028)
     - 57,223
     - 58,658
   * - scan flops (run 028)
     - 17,477
     - 17,636

Views
-----

You build the hand-off views of each revision with make from its routed
database (stage ``6_final``). The views of the base are written to
``build/base_recovered/views/base_recovered`` and those of the final
revision to ``build/final_recovered/views/final_recovered``.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - view
     - file
     - content
   * - layout
     - ``brocket_rdoq.gds``
     - the merged GDS of the routed layout
   * - abstract
     - ``brocket_rdoq.lef``
     - the DEF's pin shapes, with every layer from M1 to M9 blocked over the
       whole die
   * - netlist
     - ``brocket_rdoq.v``
     - the routed netlist, 220 ports
   * - timing models
     - ``brocket_rdoq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one model per corner, holding the arcs of both modes, margined
       against flat timing of the layout
   * - parasitics
     - ``brocket_rdoq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the routed wires, one file per corner
   * - constraints
     - ``brocket_rdoq_func.sdc``, ``brocket_rdoq_shift.sdc``
     - the constraints of each mode, with the port budgets tied to the
       register that the routed tree clocks nearest the mean arrival

Each timing model is written in a session with one corner loaded, because
with several corners loaded the fast model takes the slow clock-to-output
and hides hold misses at the top. The view check fails on a model
whose delays are not ordered so (``runs/015_view_corner_order.rst``: on the
release views, every delay table of FF is below TT's by 0.74 ps or more, and
every one of TT below SS's by 1.74 ps or more). The models are written with ``scan_en``
free and with no driving cell, so a model holds the arcs of both modes and
no driver delay. Their clock-to-output arcs and clock tree paths carry no
derate, while their setup and hold arcs do. The kit has a single extraction
model, so the three SPEF files come from one extraction, and it gives vias
no resistance, unlike the extraction of the sign-off runs. The supply pins of
the abstract are the grid's edge shapes on M1, M2, M5, M6, M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``make base-recovered-views``, ``make final-recovered-views``
     - writes the views of one revision, then checks that its LEF, every
       Liberty model, the netlist and the DEF have the same pins,
       directions, shapes and layers and that every delay arc reads less at
       FF than at TT and less at TT than at SS, times each corner's model
       in a one-instance wrapper in both modes against the flat layout, and
       fails on a negative port slack or on a check that reads more slack
       than the flat layout, then times the models again over a drive and
       load range (`Estimates and timing caveats`_)
   * - ``make base-recovered-views-fault``,
       ``make final-recovered-views-fault``
     - checks that each view check fails on a faulty view
   * - ``make base-recovered-compare``, ``make final-recovered-compare``
     - compares one routed layout with release 1.1's frame: outline, rows,
       macros, taps, pin shapes, pin order and power grid must be identical
   * - ``make base-recovered-handoff``, ``make final-recovered-handoff``
     - gathers one revision's routed database (DEF and database), its
       synthesized netlist, the list of RTL files that synthesis read, its
       views, sign-off configuration and last sign-off report, the
       pin-order file, a manifest and ``SHA256SUMS`` into
       ``build/base_recovered/handoff`` or ``build/final_recovered/handoff``

A hand-off package holds 21 files. The target stops when the report is
missing or not of a whole sign-off run, when it judged another DEF than the
one handed over, or when the DEF handed over is release 1.1's. The
manifest gives the design, the lane count (3), the outline, the commit, the
sign-off verdict and the line ``layout    placement, clock tree, repair and
routing rebuilt in the frame of release 1.1``. Plain ``make views`` and
``make handoff`` name no revision, so they fail and list the view targets
of every configuration.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die and core
     - 152.496 um x 213.840 um (32,610 um2), 1.40 times as high as wide,
       long edge west
   * - rows
     - 1,814
   * - macros
     - 9, three per lane (buffer 256x128, cost record 128x64, rate table
       64x64), all R0 with pins west
   * - signal routing
     - M1 to M7 inside the block, with M8 and M9 carrying only the grid.
       The abstract blocks every layer over the whole die, so no chip wire
       crosses the block.
   * - pins
     - 220 signal pins and the supplies ``VDD`` and ``VSS``

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - edge
     - layer
     - pins
     - order
   * - west
     - M4
     - 185
     - north to south: coefficient bus (82), level bus (68), cost bus (35)
   * - east
     - M4
     - 2
     - ``clk`` at the middle of the edge, ``rst_n`` 2.16 um south of it
   * - south
     - M5
     - 33
     - west to east: ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` in
       pairs from chain 0 to chain 15

Within each bus the handshake and sideband pins come first, then every bit
of coefficient position 0, position 1, position 2 and position 3 in turn,
so the pins of one position of all three buses lie together. The cost bus
has no positions and lists ``cost_data`` from bit 0. The order is kept in
``flow/pin_order.txt``, which the floorplan reads and the hand-off copies.
It is identical in both revisions, as ``make base-recovered-compare`` and
``final-recovered-compare`` check against release 1.1's frame (220 pins of
each in that order, with identical shapes and layers).

Lanes and bus load
------------------

The block has three lanes. The distributor hands TU ``t`` to lane
``t mod 3``, and waits for that lane when both halves of its buffer hold a
TU. A lane takes at most one coefficient a cycle. The target of 0.9
coefficients per cycle per lane is for 32x32 TUs, on which the testbench's
workload run measured 1.000.

Smaller TUs give less. A TU holds its half of the buffer from its first
beat until its last level beat has left, and on 4x4 and 8x8 TUs that time
is longer than two passes of the trellis, so the two halves and not the
trellis set the rate. ``make throughput`` measured the rate of each TU size
on the RTL of commit ``91af70b``, with back-to-back TUs of one size, the
source always valid and both sinks always ready, over the middle three
quarters of each run:

.. list-table:: Coefficients per cycle per lane (``make throughput``)
   :header-rows: 1
   :widths: 30 35 35

   * - TU size
     - three lanes
     - four lanes (`Four-lane derivative`_)
   * - 4x4
     - 0.416
     - 0.416
   * - 8x8
     - 0.805
     - 0.815
   * - 16x16
     - 1.000
     - 0.931
   * - 32x32
     - 1.000
     - 0.920

At four lanes the fill of a 16x16 or 32x32 TU loses cycles to the
trellis's accesses to the buffer port (about 22 of a 32x32 fill): the fill
staging absorbs them only while the coefficient bus has slack, and at four
lanes it has none.

The coefficient bus brings four coefficients a beat, at most one beat a
cycle. Three lanes at full rate take three coefficients a cycle, so on a
sustained stream of 32x32 TUs the coefficient bus carries 0.75 beats a
cycle and the lanes, not the bus, set the rate. A 32x32 TU is 256 beats on
the bus and 1,024 cycles in its lane, so the bus fills a free buffer half in
a quarter of the lane's time, and ``coef_ready`` falls while the next lane
in turn has no free half. The level bus carries the same number of beats,
0.75 a cycle on average, and inside a TU ``lvl_valid`` is low only in a
cycle in which ``lvl_ready`` is low. The cost bus carries one word per TU
and the status words, about one word every 341 cycles on 32x32 TUs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - bus
     - load on 32x32 TUs
     - when the far side stalls
   * - coefficient
     - 0.75 beats a cycle
     - the lanes idle, and a lane runs below 1.000 coefficients a cycle
       once fewer than 0.75 beats a cycle arrive
   * - level
     - 0.75 beats a cycle, in bursts of 256
     - the cost bus goes on and TUs are taken until every buffer is full,
       then ``coef_ready`` falls
   * - cost
     - one word per TU
     - each lane holds one decided cost and stops after its next trellis,
       then ``coef_ready`` falls

Clock and port budgets
----------------------

Drive ``clk`` at 900 MHz (1.111 ns) in functional mode and at 100 MHz
(10 ns) in scan shift. There is no other clock. Every port budget counts
from the mean clock arrival at the block's registers, measured from the
``clk`` pin. To give the neighbours the budgets below, balance the chip's
tree so that ``clk`` reaches the block's pin earlier than the neighbours'
registers by that mean arrival at each corner.

The layout figures of both revisions in this guide come from their whole
sign-off runs and own checks in run 028.

.. list-table:: Clock at the registers, from the ``clk`` pin (run 028)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - final
   * - mean arrival, SS (sign-off)
     - 271.5 ps
     - 267.3 ps
   * - mean arrival, TT (sign-off)
     - 198.0 ps
     - 194.5 ps
   * - mean arrival, FF (sign-off)
     - 157.0 ps
     - 154.1 ps
   * - insertion range over the registers and SRAMs, SS (clock report)
     - 196 to 314 ps
     - 193 to 316 ps
   * - insertion range over the registers and SRAMs, TT (clock report)
     - 143 to 229 ps
     - 141 to 230 ps
   * - insertion range over the registers and SRAMs, FF (clock report)
     - 113 to 181 ps
     - 111 to 183 ps
   * - skew across the registers (sign-off)
     - 49.0 ps
     - 50.1 ps
   * - port registers off the mean, worst corner (sign-off)
     - 25.9 ps
     - 28.0 ps

The mean arrivals of the two revisions differ by 4.2 ps at most, far less
than the 55.6 ps that sign-off allows the port registers, so one balance of
the chip's tree serves both. The lower end of each insertion range is the
SRAM clock pins, which the tree reaches before their port registers.

.. list-table:: Port budgets outside the block, from the mean clock arrival
   :header-rows: 1
   :widths: 38 31 31

   * - ports
     - func
     - shift
   * - ``coef_*`` inputs and ``coef_ready``
     - 440 ps
     - 4,000 ps
   * - ``lvl_*`` outputs and ``lvl_ready``
     - 440 ps
     - 4,000 ps
   * - ``cost_*`` outputs and ``cost_ready``
     - 610 ps
     - 4,000 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 444 ps (40%)
     - 4,000 ps

A budget is the time outside the block. An input may arrive up to its
budget after the clock edge, and an output is valid at least its budget
before the next edge. For hold the outside counts as no delay, so an input
must not change before the mean clock arrival of the edge that launches
the change. Every port is driven as by ``BUFx2_ASAP7_75t_L`` and loaded with
4 fF. Every port meets a buffer at the pin, and every bus port is registered
behind it with no logic between, apart from the ready path of a skid buffer
and the reset AND of ``coef_ready``, ``lvl_valid`` and ``cost_valid``.

Reset
-----

``rst_n`` is active low and asynchronous at the pin. Two flops inside the
block synchronize it. Hold it low for at least four rising edges of
``clk``. Its wire from the pin to the first synchronizer flop is bounded by
one functional period (1,111 ps), with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - rising edge of ``clk``
   * - ``coef_ready``, ``lvl_valid`` and ``cost_valid`` low, and every
       control output known
     - the second after ``rst_n`` is seen low (the third if it fell inside
       a setup window)
   * - ``coef_ready`` high again
     - after the third edge at which ``rst_n`` is seen high
   * - first beat taken
     - the next edge after ``coef_ready`` rises

A reset clears every pipeline, FIFO, counter and handshake, and loses every
packet, level and cost in flight, so the transform block must restart with
``coef_first``. The lambda table, the quantizer scales, the last-position
rates and the flag rates are zero afterwards, and the status counts start
again. The SRAM contents are not reset. The rate table keeps what it held,
or is partly written if the reset cut a rate-table packet short, so load
every table again after a reset before you send TUs. A TU taken before the
rate table is loaded gets the right beat count, but its levels and cost are
undefined.

Scan
----

Every flop except the two reset synchronizer flops and the spare flops is a
mux-D scan flop, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` high shifts the chains, and it is also the test enable of every
clock gate, so every flop is clocked in shift. Hold ``scan_en`` low in
functional operation. Shift at 100 MHz at most, with ``scan_in`` and
``scan_en`` arriving up to 4,000 ps after the clock and ``scan_out`` sampled
up to 4,000 ps before the next edge. A scan shift leaves every register and
SRAM, the rate table included, unknown. Reset the block and load every
table before functional use.

The scan flop has only an inverting output, so a chain inverts at every
flop. A chain of odd length hands ``scan_out`` the complement of the bit that
entered ``scan_in``, and a chain of even length hands it the bit itself.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - revision
     - not inverting (even length)
     - inverting (odd length)
   * - base
     - every chain but 3, 6, 9, 12 and 15, 1,092 flops
     - chains 3, 6, 9, 12 and 15, 1,093 flops
   * - final
     - every chain but 3, 7, 11 and 15, 1,102 flops
     - chains 3, 7, 11 and 15, 1,103 flops

The flow cuts the scan flops into 16 bands of equal count from west to
east, so the lengths follow from the flop count. The scan shift simulation
of ``make signoff`` shifted every chain of both layouts with these lengths
and polarities (run 028).

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide. M8
and M9 both repeat every 8.1 um, so every 16 um bump pad lands on two straps
of its own rail. The static drop was judged with one bump per rail every
50 um, with feed points every 4 um along the M9 straps under each 16 um pad.
The ``VDD`` bumps are centred at (12.5 + 50i, 12.5 + 50j) um and the ``VSS``
bumps half a pitch away, at (37.5 + 50i, 37.5 + 50j) um, which gives 15
``VDD`` and 12 ``VSS`` bumps over the die (``signoff/bump_sources.toml``).
If your bumps lie elsewhere, the drop below no longer holds.

The block's limit is the whole 3% per rail, 21 mV of the typical corner's
0.7 V, measured from ideal supplies at those feed points. The drop of the
bumps, the package and any chip grid above M9 adds to the block's own, so
the chip must either hold its part to what the block leaves or allot the
block less.

.. list-table:: Power and static drop, workload run at TT, functional mode (run 028)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - final
   * - power
     - 66.9 mW
     - 67.8 mW
   * - of which the macros
     - 42.6 mW
     - 42.6 mW
   * - worst drop, ``VDD``
     - 2.52% (17.7 mV)
     - 2.53% (17.7 mV)
   * - worst drop, ``VSS``
     - 2.76% (19.3 mV)
     - 2.76% (19.3 mV)
   * - left of 3% for the chip above the bumps
     - 0.24% (1.7 mV)
     - 0.24% (1.7 mV)

The final's workload run has the third candidate enabled. In both revisions
the worst drop lies at lane 2's rate-table macro, at (148.3, 35.5) um.

Final revision
--------------

The final revision adds a third candidate level per coefficient to the
quantizer of every lane, ``Lf - 1``, one below the rounded-down level, when
``Lf`` is 2 or more. It enters the choice of the level with the same rule
as the other two, and nothing after that choice changes. The ports,
packets, ordering, reset, scan and port budgets are those of the base, so
the same chip wiring and constraints serve both. The levels and costs differ
from the base only where the third candidate wins, which needs ``lambda``
near 65,535 or a rounded-down level clamped at 4,095.

Both revisions are laid out in release 1.1's frame (``flow/frame/``), so
they share the outline, the rows, the macros' places and orientations, the
taps, the pin shapes and layers, the pin order and the power grid. ``make
base-recovered-compare`` and ``final-recovered-compare`` compare each
routed layout with that frame (1,814 rows, 9 macros, 5,245 taps, 220
pins).

Layouts of both revisions
-------------------------

Both revisions (configurations ``brocket_rdoq`` and ``brocket_rdoq-final``)
are laid out from their RTL in that frame by the recipe of
``recovered/revisions.mk``, with the recovered derivative's clock tree and
repairs. Their M9 power pins and bump feed points are 1.1's as well.

The chip balances one tree for whichever revision it carries, so both
revisions are built with the same tree settings and checked for the same
mean clock arrival at their port registers, the registers that the block's
data ports reach without another register between. ``make
revisions-balance`` compares the own clock reports of both layouts and
fails when they part by more than 5 ps at any corner.

.. list-table:: Mean clock arrival from the ``clk`` pin, func mode (clock report, run 028)
   :header-rows: 1
   :widths: 50 25 25

   * - registers
     - base
     - final
   * - port registers, SS
     - 256.8 ps
     - 252.0 ps
   * - port registers, TT
     - 189.4 ps
     - 185.8 ps
   * - port registers, FF
     - 151.2 ps
     - 148.8 ps
   * - all registers, SS
     - 270.1 ps
     - 267.2 ps

The port registers of the two revisions lie 4.75, 3.52 and 2.48 ps apart at
SS, TT and FF. Sign-off counts the port budgets from the mean over all
registers (`Clock and port budgets`_).

Every SRAM is clocked below its lane's gate through a BUFx4f of its own,
before its port registers: by 29 to 54 ps at SS and 21 to 36 ps at FF on
the base, and by 30 to 52 ps and 22 to 33 ps on the final (``make
base-recovered-measure`` and ``final-recovered-measure``, run 028).

.. list-table:: Power of both revisions, workload run at TT, functional mode (run 028)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - final
   * - power
     - 66.94 mW
     - 67.82 mW
   * - clock tree buffers
     - 5.87 mW
     - 6.22 mW
   * - hold cells
     - 1,490 cells, 0.04 mW
     - 1,467 cells, 0.04 mW
   * - flops, the 98 spare flops among them
     - 10.92 mW
     - 11.16 mW

The views of both revisions are built by ``make base-recovered-views`` and
``final-recovered-views``. The margin step takes the constraints' early
derate, as the recovered derivative's does, and counts the corners of a
drive and load range (`Estimates and timing caveats`_). ``rst_n`` has no
hold check in these views either, for the reason given under `Recovered
layout`_.

1 GHz grade
-----------

The 1 GHz grade is the base revision with the level-bus pause fixed
(``rtl/``), built for a 1.000 ns clock as the configuration
``signoff/brocket_rdoq_1ghz.toml``. It drops into the base's slot: the
outline, the rows, the macros, the taps, the pin shapes and layers and the
pin order are release 1.1's, and the M9 supply pins and every grid line on
M8 and M9 are the base revision's, as ``make grade-compare`` checks line
for line. Its function is the base's, with three lanes; the final revision's
third candidate is not part of the grade. What differs for you:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base
     - 1 GHz grade
   * - functional clock
     - 1.111 ns
     - 1.000 ns
   * - port budgets inside the block
     - 671 ps (coefficient and level), 501 ps (cost)
     - 560 ps (coefficient and level), 390 ps (cost); the outside keeps
       440 and 610 ps as before
   * - mean clock arrival at the registers, SS
     - 271.5 ps, skew 49.0 ps
     - 265.4 ps, skew 19.4 ps
   * - workload power at TT
     - 66.9 mW
     - 76.1 mW, of which 47.2 mW in the macros
   * - worst static drop
     - 2.76% (19.3 mV, ``VSS``)
     - 2.45% (17.2 mV, ``VDD``), ``VSS`` 1.65% (11.5 mV)
   * - grid below M8
     - M7 straps every 21.6 um, M5 every 2.7 um over the macros
     - M7 straps every 10.8 um, M5 every 1.35 um over the macros
   * - views
     - ``build/base_recovered/views/base_recovered``
     - ``build/grade/views/grade`` (``make grade-views``)

The drop is measured with the same bump feed points as the base's, and the
macro powers scaled to 1 GHz (3.333, 0.889 and 0.667 mW). The figures of
both columns come from the whole sign-off runs of run 028.

Four-lane derivative
--------------------

The four-lane derivative is the base revision with the level-bus fix
(``rtl/``) built with ``LANES = 4`` and twelve macros, as the configuration
``signoff/brocket_rdoq_4lane.toml``. Its ports, packets, ordering, reset,
scan and port budgets are those of the base, so the same constraints and
chip wiring serve it, but the outline and pin positions are its own and it
does not drop into the base's slot. The distributor hands TU ``t`` to lane
``t mod 4``. Its figures come from its whole sign-off run and own checks in
run 028.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - lanes
     - 4
   * - die and core
     - 176.256 x 246.240 um (43,401 um2), 1.40 times as high as wide, long
       edge west, frozen at 51% utilization on the first four-lane synthesis
       (74,277 cells) and held by the sign-off goal of at most 43,402 um2
   * - macros
     - 12, three per lane, in four lane columns of 40.608 um east of a
       13.824 um strip
   * - signal routing
     - M1 to M7, with M8 and M9 carrying only the grid. The abstract blocks
       M1 to M9 over the whole die.
   * - pins
     - 220 signal pins and the supplies ``VDD`` and ``VSS``
   * - synthesized and placed cells
     - 74,814 and 92,498, 22,424 flops
   * - throughput on 32x32 TUs
     - 0.920 coefficients per cycle per lane, against a floor of 0.90

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - edge
     - layer
     - pins
     - placement
   * - west
     - M4
     - 185
     - the order of ``flow/pin_order.txt``, north to south from
       ``coef_valid`` at y = 243.564 um to ``cost_data[31]`` at 2.652 um, on
       a pitch of 1.296 to 1.344 um
   * - east
     - M4
     - 2
     - ``clk`` at y = 123.132 um, the middle of the edge, and ``rst_n``
       2.16 um south of it
   * - south
     - M5
     - 33
     - ``scan_en`` at x = 3.420 um, then ``scan_in[i]`` and ``scan_out[i]``
       in pairs from chain 0 to chain 15, on a pitch of 2.832 um, up to
       ``scan_out[15]`` at 156.108 um

``make four-lane-check-pin-order`` checks the routed DEF against
``flow/pin_order.txt``. Reset behaves as in the base (`Reset`_). Every
flop except the two reset synchronizer flops and the 144 spare flops is a
scan flop, in 16 chains. Chains 2, 5, 7, 10, 13 and 15 hold 1,402 flops and
do not invert, and the other ten hold 1,401 flops and invert. The scan
shift simulation of ``make four-lane-checks`` shifted every chain with these
lengths and polarities.

Clock
~~~~~

The port budgets count from the mean clock arrival at the registers, as in
the base (`Clock and port budgets`_). The derivative has a tree of its own,
so balance the chip's tree for it separately.

.. list-table:: Clock at the registers, from the ``clk`` pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival (sign-off)
     - 273.0 ps
     - 200.1 ps
     - 159.6 ps
   * - insertion range over the registers and SRAMs (clock report)
     - 233 to 334 ps
     - 172 to 244 ps
     - 136 to 194 ps
   * - port registers off the mean (sign-off)
     - 11.0 ps
     - 7.5 ps
     - 10.1 ps

Sign-off gives 32.5 ps of skew across the registers and a worst clock slew
of 22.4 ps at TT. The upper end of each insertion range is the clock pins
of the macros, which the tree reaches last.

Power
~~~~~

The supply pins are the M9 straps of ``VDD`` and ``VSS``, as in the base.
The static drop was judged with the bump feed points of
``signoff/bump_sources_4lane.toml``, generated from the derivative's own M9
straps with one bump per rail every 50 um and points every 4 um under each
16 um pad. That gives 20 ``VDD`` bumps in four columns (centred near x =
10.8, 59.4, 116.1 and 164.7 um) and 15 ``VSS`` bumps in three columns (near
x = 39.2, 87.8 and 136.4 um), each column five bumps high. No ``VSS``
column reaches the east 36 um of the die, which holds lane 3's column, and
the worst drop of both rails lies there.

.. list-table:: Power and static drop, workload run at TT, functional mode (run 028)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power
     - 89.0 mW
   * - of which the macros
     - 56.3 mW, with 3.0, 0.8 and 0.6 mW added per 256x128, 128x64 and
       64x64 macro
   * - of which the clock network
     - 10.3 mW
   * - of which the other registers and the logic
     - 13.6 and 8.9 mW
   * - leakage, within the above
     - 1.8 mW
   * - worst drop, ``VDD``
     - 2.01% (14.1 mV) at lane 3's rate table, (172.1, 35.5) um
   * - worst drop, ``VSS``
     - 2.23% (15.6 mV) at the same macro
   * - left of 3% for the chip above the bumps
     - 0.77% (5.4 mV)

If your ``VSS`` bumps can reach the east edge, the drop there falls. If
they lie elsewhere than the file gives, the drop above no longer holds.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make four-lane-views`` writes the views of the derivative to
``build/four_lane/views/four`` with the same files and rules as the base's
(`Views`_), from the derivative's own constraints. Their margin step counts
the corners of the grade's drive and load range, ``HB1xp67_ASAP7_75t_R`` to
``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF, so every port check of the
delivered models lies at least 2.00 ps below flat at all four corners of
that range and at every corner of the process. Outside the range they can
read optimistic. If your drivers or loads lie outside the range, keep a
margin at the top or time the ports flat with the block's netlist and SPEF.
``make four-lane-views-fault`` checks that each view check fails on a bad
view of the derivative. ``make four-lane-handoff`` gathers the routed
database, DEF, GDS, synthesized and routed netlists, the views, the sign-off
configuration with its limits and bump file, the whole run's report, the
pin-order file, a manifest with the lane count and the hashes of the RTL
copy that synthesis read into ``build/four_lane/handoff``.

Rebuilding
~~~~~~~~~~

The derivative's RTL is a generated copy of ``rtl/`` under
``build/four_lane/rtl`` whose top has ``LANES = 4`` as default, since
sign-off reads the top with its defaults. ``make four-lane-layout`` builds
the copy, synthesis and the layout, and sign-off's frozen check holds the
outline, pins and pin order to release 1.3's
(``flow/frame/release_1_3_four_lane.def``). The flow runs at eight threads (``FOUR_THREADS``),
and the layout repeats exactly only at that count.

Recovered layout
~~~~~~~~~~~~~~~~

The recovered layout (configuration ``brocket_rdoq_4lane-recovered``) is
the derivative's netlist on the derivative's placement, with the clock
tree, the repairs and the routing built again by the scripts in
``recovered/``. Its outline, pins, pin order, scan chains, spare cells, grid
and bump feed points are the derivative's, so everything above holds for it
except the clock, the power and the views below. ``make recovered-compare``
shows the macros, grid, taps, spares and chains equal to the derivative's
placement (run 028). It carries 1,812 hold cells, 2.12% of its placed
cells, where the derivative carries 8,074 (8.73%).

Each SRAM is clocked through a buffer of its own from the first buffer
below its lane's clock gate, so it runs only while its lane runs and is
clocked before its port registers. The tree differs from the derivative's,
so balance the chip's tree for this layout separately.

.. list-table:: Clock of the recovered layout, from the ``clk`` pin (run 028)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival at the registers (sign-off)
     - 282.6 ps
     - 206.8 ps
     - 165.0 ps
   * - insertion range over the registers and SRAMs (clock report)
     - 198 to 333 ps
     - 146 to 245 ps
     - 117 to 196 ps
   * - spread over the registers and SRAMs (clock report; derivative:
       100.1, 71.5, 58.0 ps)
     - 134.7 ps
     - 98.7 ps
     - 79.2 ps
   * - port registers off the mean, worst corner (sign-off)
     - 27.3 ps
     -
     -

Sign-off gives 54.3 ps of skew across the registers and a worst clock slew
of 32.0 ps. The port registers lie within sign-off's bound of 55.6 ps,
though further from the mean than the derivative's (11.0 ps).

.. list-table:: Power of the recovered layout, workload run at TT, functional mode (run 028)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - power
     - 87.2 mW
   * - of which the macros
     - 56.3 mW
   * - of which the clock network
     - 9.0 mW
   * - of which the other registers and the logic
     - 13.6 and 8.3 mW
   * - worst drop, ``VSS``
     - 2.22% (15.6 mV) at lane 3's rate table

``make recovered-views`` writes the recovered layout's views to
``build/four_lane_recovered/views/recovered`` with the rules, constraints
and drive and load range of the derivative's views, and ``make
recovered-views-fault`` checks the same six faults on them. The tree moves
the layout's early clock-to-output arcs, which the constraints derate by
0.95 for hold, so the margin step moves those arcs 1/0.95 as far
(``--early-derate`` of ``scripts/liberty_margin.py``).

``make recovered-handoff`` gathers the same 21 files as the derivative's
package into ``build/four_lane_recovered/handoff``, under ``recovered/`` in
place of ``four/``, once the whole sign-off run's report exists. The
manifest adds the line ``layout    clock tree, repair and routing rebuilt on
the placement of the derivative``, and the target fails when the DEF handed off
is release 1.3's.

The recovered views carry the same ``rst_n`` constraints as the derivative's.

.. list-table:: ``rst_n`` in the recovered views
   :header-rows: 1
   :widths: 25 75

   * - view
     - content for ``rst_n``
   * - mode constraints
     - in both ``func`` and ``shift``, a zero input delay to ``clk``, a
       ``set_max_delay -ignore_clock_latency`` of 1,111 ps from the pin and
       a ``set_false_path -hold`` from the pin
   * - timing models
     - one ``setup_rising`` arc to ``clk``, and no hold, recovery or removal
       arc
   * - wrapper timing
     - setup timed against flat in every mode and corner, and no hold check

No hold check is given. ``rst_n`` reaches only the D pin of the first
synchronizer flop, through one input buffer, so a change inside its hold
window can at worst make that flop metastable, and the second flop takes
the metastability. A hold check would also need a minimum input delay,
which an asynchronous pin does not have. Hold ``rst_n`` low for four rising
edges of ``clk``, as `Reset`_ says.

Spare cells
-----------

Both layouts carry 49 groups of spare cells, placed after the design cells
and ahead of the clock tree, so that a later logic change can be made in
metal alone. The plan and the reason for the mix are in
:doc:`specification`.

Each group holds 17 spares, all LVT: three ``NAND2x1``, three ``NOR2x1``,
three ``INVx1``, one each of ``AND2x2``, ``AO21x1``, ``OA21x2`` and
``AO22x1``, two ``BUFx2`` and two ``SDFHx1``. The kit has no MUX2 cell, so a
2:1 mux is an ``AO22x1`` with one inverter of the group on the select. The
block holds 833 spares, 1.46% of the base's synthesized cells. The groups
stand on a grid of 7 columns and 7 rows, numbered row by row from the
south-west corner. Group ``N`` stands in column ``N mod 7`` and row
``floor(N / 7)``, so group 22 is at (25.51, 106.92) um.

.. list-table:: Grid points of the spare groups, in um
   :header-rows: 1
   :widths: 14 22 22 14 28

   * - column
     - x
     - in
     - row
     - y
   * - 0
     - 7.00
     - west strip
     - 0
     - 15.27
   * - 1
     - 25.51
     - lane 0
     - 1
     - 45.82
   * - 2
     - 48.54
     - lane 0
     - 2
     - 76.37
   * - 3
     - 71.60
     - lane 1
     - 3
     - 106.92
   * - 4
     - 94.72
     - lane 1
     - 4
     - 137.47
   * - 5
     - 117.83
     - lane 2
     - 5
     - 168.01
   * - 6
     - 140.94
     - lane 2
     - 6
     - 198.56

The cells of a group fill the free sites nearest its grid point, so beside
the macros a group's centre lies up to 8.1 um away from it (run 028). The
centre of every group is given in ``reports/3_place_spare_groups.txt`` of
each revision's layout folder. No design cell lies farther than 19.2 um
from a group centre (19.8 um in the final, run 028), against a limit of
30 um.

The cells of group ``N`` are named ``spare_gN_<master>_<i>``, for example
``spare_g22_NOR2x1_0``. Every data input of a group is tied low through the
group's own ``TIELOx1``, ``spare_gN_tie``, on the net ``spare_gN_tie_lo``,
and every output is open. The ``CLK`` pin of every spare flop is joined to
``clk`` before the clock tree is built, so the tree clocks it from the
ungated clock (``make base-recovered-check-spare-clocks`` traces it). Every
spare, tie cell and tie net is dont_touch, and every spare is placed FIRM.
The spare flops are in no scan chain.

Making a change
~~~~~~~~~~~~~~~

The layouts carry no metal-only change, and the build has no stage that
makes one. Release 1.1's change of the level-bus pause (design review LF-3),
stage ``8_eco`` on the spare-cell stage ``7_spares``, runs at commit
``2efe8b1``, and its files stay in the tree as the pattern for a change.

A change of spare cells takes two files. The finder reads the routed
netlist and DEF and writes the edits, which name the spare cells and the
nets of each place of change (``scripts/eco_level_pause.py``). It is called
with ``--netlist``, ``--def``, ``--lib-dir`` and ``--out``. The recipe
defines the procedure that the edits call and makes the connections
(``eco/level_pause_eco.tcl``). It uses the commands of
``flow/metal_eco.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - command
     - action
   * - ``eco_net name``
     - finds the net of a netlist name, escaped or not
   * - ``eco_new_net name``
     - creates a net, and fails if the name exists
   * - ``eco_disconnect iterm``
     - disconnects a pin
   * - ``eco_connect inst pin net``
     - connects a pin, and fails if the pin is connected already
   * - ``eco_move iterm net``
     - moves a connected pin to another net
   * - ``eco_input_loads net``, ``eco_driver net``
     - the input pins and the driving instance of a net

Take each spare you use off its group's tie net with ``eco_disconnect``
before you connect it, and clear its dont_touch while you do so, as the
level-pause recipe does. ``flow/metal_eco.tcl`` runs the recipe and the
edits named in ``ECO_RECIPE`` and ``ECO_EDITS``, routes again only the nets
that these commands touched, and lists them in
``reports/<ECO_STAGE>_nets.txt``. It records the master, place, orientation
and placement status of every instance, fill included, and fails if any of
them has changed. An equivalence proof against a netlist without spares
shows the 98 spare flops as unpaired registers.

A spare flop that you use runs on the ungated clock, not behind the clock
gate of the logic it joins, and it is not scanned.

Estimates and timing caveats
----------------------------

The SRAM views are typical only. The constraints derate them by 10% early
and late at every corner, twice the derate of the cells, and the static drop
counts 3.0 mW per 256x128, 0.8 mW per 128x64 and 0.6 mW per 64x64 macro on
top of what their Liberty gives. Every figure on a path through a macro, the
power and the static drop are therefore estimates.

The timing models are compared with the flat layout in a one-instance
wrapper. A timer that takes the model's clock tree path as balanced at each
extreme (the longest for late paths and the shortest for early ones) reads
19 to 69 ps more slack than the flat layout on every port check in func
(``runs/008_views.rst``). The wrapper therefore clocks the outside at the
mean of the model's clock tree paths, less 5% for setup and plus 5% for
hold, through a latency on the block's clock pin. Time the models the same
way at the chip.

Even timed this way, the model that the router writes reads more slack than
the flat layout on many port checks. It is kept as the raw view in
``raw/`` of the revision's views folder, and the delivered models are
margined. The views target times every port check of the raw model and of
the flat layout in the wrapper, at every corner in func, in shift and with
``scan_en`` free, and ``scripts/liberty_margin.py`` moves each arc that read
optimistic until its check lies 2 ps on the pessimistic side
(``VIEWS_LIBERTY_MARGIN``). The setup and hold arcs of inputs and the late
and early clock-to-output arcs of outputs are moved, each by the largest gap
over the modes, and the moved arcs are listed in
``wrapper/shifts_<corner>.txt`` of the same folder.

The views of the base and final revisions are margined at the driver and
load of the constraints (``BUFx2_ASAP7_75t_L`` and 4 fF) and at the four
corners of a drive and load range, ``BUFx2_ASAP7_75t_R`` to
``BUFx8_ASAP7_75t_L`` into 1 to 64 fF, with one driver on every input and
one load on every output. Outside that range they can read optimistic. If
your drivers or loads lie outside it, keep a margin at the top or time the
ports flat, with the block's netlist and SPEF.

The grade's margin step counts the corners of a wider range as well,
``HB1xp67_ASAP7_75t_R`` to ``BUFx12f_ASAP7_75t_L`` into 1 to 64 fF, so
every port check of its delivered models lies at least 2.00 ps below flat
at all four corners (``build/grade/views/grade/wrapper_range/summary.txt``).
Points inside the range are not timed, and the range's corners are checked
only by the wrapper.

``rst_n`` has no hold check in the models, and none in the flat timing
either, whose constraints declare hold from ``rst_n`` false because the
synchronizer takes the metastability. A hold or removal check that your
chip needs on ``rst_n`` must therefore be timed flat.

Checked and not checked
-----------------------

Run 028 judged the layouts of both revisions by whole sign-off runs, with
every own check, the frame compare of both layouts, the clock balance and
the measurement of hold cells, SRAM clocks and power. The base passed
(SIGNOFF PASS, 30 checks and 4 of 4 goals). The final passed 29 checks and
failed its power goal alone, 67.82 mW against 67.7 mW. The miss stands in
the pending list (``tb/pending``), so the final's sign-off runs give
SIGNOFF OPEN. Run 028 built the views of all five configurations: the view
check (222 of 222 pins with the DEF's shapes and layers, delays ordered SS
over TT over FF), the wrapper timing and the wrapper range passed on each,
every port check of the delivered models lying at least 2.00 ps below flat
at the four corners of its range, and each view fault target found its six
faults. Its hand-off packages hold 21 files (19 for the grade).

.. list-table:: Sign-off figures (run 028)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - final
   * - setup slack, func, SS
     - +28.9 ps
     - +31.0 ps
   * - hold slack, func, FF
     - +5.6 ps
     - +5.1 ps
   * - setup slack, shift, SS
     - +1,043 ps
     - +1,063 ps
   * - placed cells
     - 63,889
     - 66,467
   * - routed cell area
     - 11,533 um2
     - 11,837 um2
   * - utilization (sign-off)
     - 54.23%
     - 55.17%
   * - SLVT share of the cells (own check)
     - 5.8%
     - 7.3%
   * - hold cells (own measurement)
     - 1,490 (2.33% of placed cells)
     - 1,467 (2.21%)
