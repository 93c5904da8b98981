Brocket-RDOQ specification
==========================

Brocket-RDOQ is a run-level rate-distortion-optimized quantization (RDOQ)
engine for AVS2 and AVS3 encoders. It takes transform coefficients from the
transform block, chooses the level of every coefficient with a four-state
trellis over run contexts, and sends the levels to the entropy coder and the
RD cost of each transform unit (TU) to mode decision. It is one flat hard
block in ASAP7, clocked at 900 MHz. The encoder chip carries four copies, one
per encoding core.

This document is the plan of record. The ports, packets and tables that you
see from outside are listed in :doc:`interface`; this document defines what
the block computes, how it is built, and how it is laid out.

.. contents::
   :local:
   :depth: 1

Overview
--------

A TU of 4x4, 8x8, 16x16 or 32x32 coefficients arrives on the coefficient bus,
four signed 16-bit values a beat. ``coef_ingress`` registers the pins and
parses packets. ``tu_distributor`` hands each TU to the next of ``LANES``
lanes in round-robin order. Each lane stores the TU in one half of its
256x128 buffer macro, runs the trellis over it coefficient group (CG) by
CG, each in reverse scan order, writes the chosen levels back over the
coefficients, and decides the last CG of the TU. ``level_merge`` then
streams the levels and the TU cost out in arrival order.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 10 68

   * - module
     - count
     - job
   * - ``coef_ingress``
     - 1
     - pin registers, skid buffer, packet parsing, padding and discard of
       malformed TUs, configuration drain
   * - ``cfg_regs``
     - 1
     - lambda table, quantizer scales, configuration broadcast to the lanes,
       status word
   * - ``tu_distributor``
     - 1
     - round-robin lane choice and beat forwarding to the lane columns
   * - ``lane``
     - ``LANES``
     - one TU at a time through the trellis; holds the six units below
   * - ``lane_buffer_ctrl``
     - per lane
     - buffer halves, port schedule, CG staging, level write-back, level
       read-out with zeroing
   * - ``quantizer``
     - per lane
     - levels Lf and Lc, distortions, escape rates, choice of L*
   * - ``rate_ctx``
     - per lane
     - one rate-table read per coefficient, ahead of the trellis
   * - ``rdoq_trellis``
     - per lane
     - branch costs, add-compare-select (ACS), survivors, traceback, CG records
   * - ``group_decision``
     - per lane
     - last CG, zero mask, last position and TU cost from the CG records
   * - ``level_merge``
     - 1
     - serves the lanes in TU order on the level and cost buses, status words
   * - ``rst_sync``, ``clk_gate``
     - wrappers
     - reset synchronizer and integrated clock gate (ICG) cell
   * - ``sram_coef_buf``, ``sram_rate_table``, ``sram_cost_rec``
     - wrappers
     - the three macros of a lane

Sizing
~~~~~~

The lane count is the parameter ``LANES`` of ``brocket_rdoq``, 3 or 4. A lane
takes one coefficient a cycle. At four lanes and 0.9 coefficients per cycle
per lane, both buses run at 90% of their beat rate. The count chosen at the
first synthesis, with the cell and flop counts behind it, is recorded in
``runs/``.

Arithmetic
----------

All quantities are unsigned integers unless stated. ``>>`` is a right shift
that discards bits (floor division by a power of two). ``sat16(x)`` is
``min(x, 65535)``. Each TU carries two values that ``coef_ingress`` looks up
when the TU starts: ``scale``, the quantizer scale of its QP, and
``lambda``, the entry ``coef_lambda_idx`` of the lambda table. Both are 16
bits. A QP above 63 is out of range; the TU is processed with QP 63 and is
counted as malformed.

Quantizer
~~~~~~~~~

For a coefficient ``c`` (signed 16 bits):

.. code-block:: text

   a    = min(|c|, 32767)                 15 bits
   p    = a * scale                       31 bits
   Lf   = min(p >> 16, 4095)              rounded down
   Lc   = min((p + 32768) >> 16, 4095)    rounded
   sq(e)  = 65535 if e >= 256, else e * e
   D(L)   = sq(|p - L * 65536| >> 10)     distortion of level L
   E(L)   = 0 if L = 1, else 8 * (2 * floor(log2(L - 1)) + 1)   escape rate
   J(L)   = D(L) + ((lambda * E(L)) >> 8)

Distortion is in units of (1/64 level)^2 and rates are in 1/8 bit, so
``lambda`` carries 8 fractional bits. ``D(0) = sq(p >> 10)``.

The nonzero candidates are ``Lf`` when ``Lf >= 1``, and ``Lc`` when
``Lc >= 1`` and ``Lc != Lf``. ``L*`` is the candidate with the least
``J(L)``; on a tie the smaller level wins. When ``Lc = 0`` there is no
candidate, ``L* = 0``, and the coefficient's flag ``nz`` is 0. The class of
a coefficient is ``min(L*, 3)``. The sign of a level is the sign of ``c``.

The final RTL drop adds a third candidate, ``Lf - 1`` when ``Lf >= 2``. It
enters the choice of ``L*`` with the same rule, and nothing after ``L*``
changes. Note that with this scaling ``D(Lf - 1) - D(Lf)`` is at least 4,096,
while the escape rate that ``Lf - 1`` saves is at most 16, worth at most
``lambda / 16``. The third candidate therefore wins only with ``lambda``
near 65,535 or where ``Lf`` is clamped at 4,095.

Scan orders
~~~~~~~~~~~

A TU of width ``W`` holds ``N = (W/4)^2`` CGs (1, 4, 16 or 64). CG ``g`` is
numbered in raster order, ``g = cg_row * W/4 + cg_col``. Inside a CG,
coefficient ``(r, c)`` has raster index ``4r + c``, and the scan is the 4x4
zig-zag order:

.. code-block:: text

   scan position i :  0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
   raster index    :  0  1  4  8  5  2  3  6  9 12 13 10  7 11 14 15

The CGs of a TU are scanned in the same zig-zag order over the
``W/4 x W/4`` grid of CGs, as AVS2 codes them ("AVS2—Making Video Coding
Smarter", IEEE Signal Processing Magazine, March 2015, Standards in a
Nutshell, section on entropy coding). CGs go by diagonal
(``cg_row + cg_col``), by rising ``cg_row`` inside an odd diagonal and by
rising ``cg_col`` inside an even one. ``n(g)`` is the position of CG ``g``
in that order, and ``g(n)`` the CG at position ``n``. The order starts
(0,0), (0,1), (1,0), (2,0), (1,1), (0,2), as (``cg_row``, ``cg_col``). For
4x4 and 8x8 TUs ``n(g) = g``, and for 16x16 TUs the table above maps ``n``
to ``g`` as it maps ``i`` to the raster index.

The trellis processes CGs from ``g = N - 1`` down to 0, and inside a CG the
reverse index ``k = 0 .. 15`` steps through scan positions ``i = 15 - k``.
The buffer is filled and read out in ascending ``g``. Only the group
decision and the zeroing of the levels follow the zig-zag CG order.

Rates
~~~~~

The rate table of a lane holds 64 words of 64 bits. The word for coefficient
``k`` is at address ``{k[3:0], cls[1:0]}``, where ``cls`` is the class of
``L*`` of coefficient ``k - 1`` of the same CG, and 0 for ``k = 0``. A word
holds eight 8-bit rates:

.. code-block:: text

   R0(s) = word[8s+7 : 8s]          s = 0..3, rate of a zero in context s
   R1(s) = word[32+8s+7 : 32+8s]    rate of a nonzero in context s

``Rlast[i]`` (16 entries of 8 bits) is the rate of last position ``i`` of a
CG. ``Rflag0`` and ``Rflag1`` are the rates of the CG flag for a zero CG and
for a coded one. With ``lr(R) = (lambda * R) >> 8``, the branch costs of
coefficient ``k`` are:

.. code-block:: text

   B0(s) = sat16(D(0)  + lr(R0(s)))                 zero, started path
   B1(s) = sat16(D(L*) + lr(R1(s) + E(L*)))         nonzero, started path
   BS    = sat16(D(L*) + lr(Rlast[15-k] + E(L*)))   first nonzero of a CG

``B1`` and ``BS`` are invalid when ``nz = 0``. Because ``lr`` is taken of
the whole sum, hardware may add ``lambda * R1(s)`` and ``lambda * E(L*)``
at full width before the shift.

Trellis
~~~~~~~

The state of a started path is its run context ``s = 2 sig(n-1) + sig(n)``,
the significance of the two most recently decided coefficients. A path is
started once it holds a nonzero coefficient. The all-zero prefix of a CG is
held apart from the four states as the unstarted cost ``U``, because its
zeros lie beyond the CG's last position and pay no rate.

At the start of every CG, ``U = 0`` and all four path costs ``P[s]`` are
invalid. For each ``k`` from 0 to 15:

.. code-block:: text

   U'    = U + D(0)
   P'[0] = best(P[0] + B0(0), P[2] + B0(2))
   P'[1] = best(P[0] + B1(0), P[2] + B1(2), U + BS)
   P'[2] = best(P[1] + B0(1), P[3] + B0(3))
   P'[3] = best(P[1] + B1(1), P[3] + B1(3))

A sum is valid when both of its terms are. ``best`` returns the valid sum
with the least value, the earliest listed on a tie, and records the index of
its choice as the decision of that state (1 bit for states 0, 2 and 3, 2
bits for state 1). It is invalid when no input is valid. An invalid input
loses every comparison. Every term is below ``2^16`` and a CG has 16
coefficients, so ``U`` and every ``P`` stay below ``2^20`` and are plain
20-bit sums that cannot wrap.

Only ``P'[1]`` compares three inputs. ``U + BS`` does not depend on any path
cost, so its sum is formed a cycle early and the loop holds one 20-bit add
and one compare level per state, with the three pairwise compares of state 1
in parallel.

After ``k = 15``:

- The coded cost ``C`` is the least valid ``P[s]`` (lowest ``s`` on a tie).
  ``C`` is invalid when no path ever started.
- The zero cost is ``Z = U``.
- The traceback starts at the state that gave ``C`` and follows the
  decisions back from ``k = 15``. The level of coefficient ``k`` is
  ``sign * L*(k)`` when the state at ``k`` is odd, else 0. It stops at the
  ``k`` whose state-1 decision was the start input; every coefficient with a
  smaller ``k`` is 0. The last position of the CG is ``15 - k`` of the start.
- With ``C`` invalid, every level of the CG is 0 and the last position is 0.

CG record
~~~~~~~~~

The trellis writes one 64-bit record per CG to the cost-record macro at
address ``{half, g[5:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 19:0
     - ``C``, or ``0xFFFFF`` when invalid (a valid ``C`` is at most
       16 x 65535 = 1,048,560)
   * - 39:20
     - ``Z``
   * - 59:40
     - spare, written as 0
   * - 63:60
     - last position of the CG in scan order, 0 when ``C`` is invalid

Group decision
~~~~~~~~~~~~~~

``group_decision`` reads the ``N`` records of a TU in the zig-zag CG order
and chooses the last coded CG ``G``, or no CG at all (``G = -1``). ``G``
is a raster number. With ``F0 = lr(Rflag0)``, ``F1 = lr(Rflag1)`` and the
last-CG rate ``LCG(n) = lr(8 * (2 * floor(log2(n + 1)) + 1))``:

.. code-block:: text

   A = 0, Zsum = 0, G = -1, K = 0
   for n = 0 .. N-1:
       g = g(n)
       Zsum = Zsum + Z[g]
       if C[g] valid and C[g] - Z[g] + LCG(n) + A < K:
           G = g,  K = C[g] - Z[g] + LCG(n) + A
       coded[g] = C[g] valid and C[g] + F1 < Z[g] + F0
       A = A + (coded[g] ? C[g] + F1 - Z[g] : F0)
   TU cost = Zsum + K

``A`` and ``K`` are signed; 28 bits hold them. The TU cost is the cost of
the levels sent: the zero cost of every CG after ``G`` in the zig-zag CG
order, the coded cost and last-CG rate of ``G``, and for every CG before
``G`` the cheaper of coding it with a flag or zeroing it with a flag. It is
below ``2^26`` and leaves as a 32-bit value.

``lvl_last_pos`` is ``16 G + lastpos[G]``, or 0 when ``G = -1``. The output
writer sends level 0 for every coefficient of a CG ``g`` with
``n(g) > n(G)``, or with ``n(g) < n(G)`` and ``coded[g] = 0``. A TU with
``G = -1`` is all zero, which the entropy coder reads from
``lvl_last_pos = 0`` with a zero level at position 0.

Ordering and configuration
--------------------------

TUs and configuration packets take effect strictly in arrival order. Levels
leave on the level bus, and TU costs and status words on the cost bus, in
that same order. The distributor gives TU ``t`` to lane ``t mod LANES``,
waiting for that lane if its buffer has no free half, so the order of both
buses is the lane order and needs no tags. Status words are the one
exception: each is queued with the count of TUs that arrived before it, and
``level_merge`` sends it once that many TU costs have left.

Configuration drain
~~~~~~~~~~~~~~~~~~~

A configuration packet is held at the skid buffer's output until every
earlier TU has finished group decision in its lane and the distributor holds
no beat. The header and at most two beats behind it enter the three-entry
skid buffer before ``coef_ready`` falls, because ``coef_ready`` comes from a
flop. Only then is its header taken
and its payload written. A TU is therefore processed with exactly one set of
tables, including the lambda weighting of its group decision. Lambda and the
scale travel with each TU from ``coef_ingress``, and the rate tables,
last-position rates and CG-flag rates are read only between a TU's first
trellis step and the end of its group decision. Levels and costs already
decided wait in the lanes and in ``level_merge`` and are not affected.

On a stream of 32x32 TUs, one configuration packet delays the TUs behind it
by up to about 1,200 cycles at three lanes and 1,180 at four.
``coef_ready`` stays low behind the header for up to about 1,490 cycles at
three lanes and 1,140 at four. At three lanes this is longer than the delay,
because three lanes take fewer coefficients than the bus brings and the
source would have been held back for part of that time anyway. These are the
largest figures over every packet kind and placement that ``make drain``
measures. Configuration is loaded between pictures, so this is not a
throughput case.

Malformed packets
~~~~~~~~~~~~~~~~~

A malformed TU never stalls the bus for longer than its own padding. A
malformed configuration packet, an unknown command included, waits for the
drain like any other. No malformed packet shifts the TU order, and each
increments the malformed count of the status word exactly once.
``coef_ingress`` turns every TU into exactly the beat count of its
``coef_tu_size`` (4, 16, 64 or 256 beats):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - action
   * - ``coef_last`` before the count
     - the rest is padded with zero beats made inside the block
   * - a beat with ``coef_first`` before the count
     - the TU is padded, then that beat starts the next packet
   * - the count reached without ``coef_last``
     - the TU is complete; later beats are discarded up to and including the
       one with ``coef_last``, or up to the next beat with ``coef_first``
   * - ``coef_qp`` above 63
     - the TU is processed with QP 63
   * - a beat with no packet open and ``coef_first`` low
     - discarded; a run of such beats counts once
   * - an unknown configuration command
     - consumed up to ``coef_last``, or up to the next beat with
       ``coef_first``, which starts the next packet
   * - a configuration packet with too few or too many payload beats
     - entries are written as they arrive; missing ones keep their value and
       surplus beats are discarded up to ``coef_last``, or up to the next
       beat with ``coef_first``, which starts the next packet
   * - a status packet with payload beats
     - the status word is queued, and the payload beats are discarded up to
       ``coef_last``, or up to the next beat with ``coef_first``, which
       starts the next packet

Padding beats are generated one a cycle while ``coef_ready`` is low, so a
TU cut short at beat 200 of 256 holds the bus for 56 cycles.

Reset
-----

``rst_n`` is asynchronous at its pin. ``rst_sync`` samples it with two
flops that have no reset of their own, and its output feeds one reset
register per unit (``coef_ingress``, ``cfg_regs``, ``tu_distributor``,
``level_merge`` and each lane). Every other flop takes its unit's reset
synchronously, so every flop can be a mux-D scan flop and the reset nets are
timed like any other path. The two flops of the synchronizer are the only flops
kept out of the scan chains.

``coef_ready``, ``lvl_valid`` and ``cost_valid`` are ANDed with the inverse
of the reset register of ``coef_ingress`` and ``level_merge`` respectively,
so they are low in every cycle in which that register is set. Every clock
gate is enabled while its unit's reset register is set, so gated flops see
the reset edges.

.. list-table:: Reset timing, counted in rising edges of ``clk``
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - ``rst_n`` low, meeting setup before edge ``e0``
     - ``e0``: first synchronizer flop
   * - unit reset registers set
     - ``e2``
   * - ``coef_ready``, ``lvl_valid``, ``cost_valid`` low
     - from ``e2`` on (``e3`` if ``rst_n`` fell inside the setup window of ``e0``)
   * - every other flop reset
     - ``e3``
   * - ``rst_n`` high, meeting setup before edge ``f0``
     - ``f0``
   * - unit reset registers clear
     - ``f2``
   * - ``coef_ready`` high, first transfer
     - ``coef_ready`` rises after ``f2``; a beat offered in the cycle after
       ``f2`` is taken at ``f3``

The minimum reset length is four rising edges of ``clk`` with ``rst_n``
low. Two edges cover the synchronizer, and the reset register must then be
set for at least one full cycle so that each ICG latch opens and its flops
see the reset at the next edge. Every pipeline, FIFO, counter and handshake
is cleared by that single reset edge, because every control flop has a
synchronous reset. The SRAM contents and the datapath registers behind valid
bits are not reset. After a reset the
configuration tables hold zero (lambda, scales, last-position and flag
rates) and the rate table holds whatever it held before. A TU processed
before the rate table is loaded gets the right beat count but undefined
levels and cost.

A reset in mid-packet discards every beat, TU, level and cost in flight,
including a beat taken at ``e2``. The buses start again idle, and the
transform block must restart its packet with ``coef_first``.

Microarchitecture
-----------------

Lane pipeline
~~~~~~~~~~~~~

A lane runs one coefficient a cycle. The stages are:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - stage
     - unit
     - work
   * - B
     - ``lane_buffer_ctrl``
     - two buffer reads per CG into a 256-bit CG register, which the
       quantizer copies when it takes the CG
   * - Q1
     - ``quantizer``
     - select coefficient ``k`` in reverse scan, ``|c|``
   * - Q2, Q3
     - ``quantizer``
     - 15 x 16 multiply ``p``
   * - Q4, Q5
     - ``quantizer``
     - ``Lf``, ``Lc``, residuals, squares, ``E(L)``, ``lambda * E``
   * - Q6
     - ``quantizer``
     - ``J`` compare, ``L*``, ``nz``, class
   * - R1, R2
     - ``rate_ctx``
     - rate-table address from the class of ``k - 1``, macro read, output
       register
   * - T1, T2
     - ``rdoq_trellis``
     - ``lambda * R`` for the nine rates, branch sums and saturation
   * - T3
     - ``rdoq_trellis``
     - ACS: the loop
   * - T4
     - ``rdoq_trellis``
     - decisions registered into the survivor store
   * - T5
     - ``rdoq_trellis``
     - traceback of CG ``g`` (16 cycles) while CG ``g - 1`` runs; levels
       written back; record written

The rate address of coefficient ``k`` needs only the class of ``k - 1``, which
Q6 gives one cycle earlier, so the read is pipelined ahead of the trellis and
the loop holds the ACS alone. The ACS loop has at most 900 ps of data path,
clock-to-output and setup included, at placement. Against the full period,
synthesis builds the path-cost adds as ripple chains and the loop places at
983 ps. The synthesis script therefore bounds the loop registers to 760 ps,
a bound that synthesis alone sees, and the loop places at 879 ps in the base
and 868 ps in the final revision (``runs/009_acs_loop_and_port_buffers.rst``).

The trellis takes one coefficient a cycle with no bubble between CGs, and
none between TUs when the next TU is already in the other half. A 32x32 TU
occupies the trellis for 1,024 cycles plus the pipeline fill, and the
last record leaves 44 cycles after the last CG is taken. The group decision
of one TU overlaps the trellis of the next.

Buffer port
~~~~~~~~~~~

The buffer macro has one read/write port. A word is eight coefficients, two
rows of one CG: bits 63:0 hold row ``2w`` and bits 127:64 row ``2w + 1``,
coefficient column ``c`` in bits ``16c + 15 .. 16c`` of its row. The address
is ``{half, g[5:0], w}``. Levels are written back into the same places as
13-bit values sign-extended to 16 bits.

.. list-table:: Port load at four lanes, 32x32 TUs
   :header-rows: 1
   :widths: 40 20 40

   * - client
     - words a cycle
     - priority
   * - trellis read
     - 0.125
     - 1 (highest)
   * - trellis write-back
     - 0.125
     - 1
   * - output read
     - 0.5
     - 2
   * - fill write
     - 0.5
     - 3

Fill and output of one half never overlap. The fill of TU ``t + 1`` runs
during the trellis of TU ``t``, and the output of TU ``t`` during the
trellis of TU ``t + 1``, so the port is at most 75% busy in steady state.
Two-word staging on the fill and output sides absorbs the cycles lost to
higher priorities, as long as the coefficient bus has slack. At four lanes
it has none, and a 32x32 fill loses about 22 cycles to the trellis's port
accesses, so the fill takes about 278 cycles and a lane runs at 0.92
coefficients a cycle (``runs/018_four_lane_first_pass.rst``). The output side holds five words, because a read takes
about six cycles from request to staging and the trellis can hold the port
for four cycles per CG. The cost-record macro is shared the same way: the trellis
writes one record per 16 cycles and has priority over the group decision's
reads.

Lane interfaces
~~~~~~~~~~~~~~~

These interfaces are internal, and are stated so that the units can be built
and tested apart. All are valid/ready with the same transfer rule as the
ports.

``tu_distributor`` to ``lane``: ``in_free`` (the lane has a free half),
``in_valid``/``in_ready``, ``in_first``, ``in_last``, ``in_data[63:0]``, and
with ``in_first``: ``in_tu_size[1:0]``, ``in_scale[15:0]``,
``in_lambda[15:0]``. The distributor starts a TU on a lane only when
``in_free`` is high, and sends exactly the TU's beat count.

``cfg_regs`` to every lane: ``cfg_rate_we``, ``cfg_rate_addr[5:0]``,
``cfg_rate_data[63:0]``; ``cfg_last_we``, ``cfg_last_beat[1:0]``,
``cfg_last_data[63:0]``. The lane returns ``busy``, high from the first beat
of a TU until its group decision has finished.

``lane`` to ``level_merge``: ``lvl_valid``/``lvl_ready``, ``lvl_first``,
``lvl_last``, ``lvl_data[51:0]`` (zeroing applied), and with every beat
``lvl_tu_size[1:0]`` and ``lvl_last_pos[9:0]``; ``cost_valid``/
``cost_ready``, ``cost_data[31:0]``.

Inside a lane, ``lane_buffer_ctrl`` hands the CG engine (``quantizer``,
``rate_ctx``, ``rdoq_trellis``) one CG at a time: ``cg_valid``/``cg_ready``,
``cg_coef[255:0]`` (raster index ``j`` in bits ``16j + 15 .. 16j``),
``cg_index[5:0]``, ``cg_half``, ``cg_first`` and ``cg_last`` (first and last
CG of the TU in processing order), ``cg_lambda[15:0]``, ``cg_scale[15:0]``.
The engine returns the write-back ``wb_valid``, ``wb_level[207:0]``
(raster index ``j`` in bits ``13j + 12 .. 13j``), ``wb_index``,
``wb_half``, and the record ``rec_valid``, ``rec_data[63:0]``,
``rec_index``, ``rec_half``, ``rec_last`` (the TU's last record). Both are
single-cycle pulses with no ready, at most one of each per 16 cycles, since
the trellis has the highest priority on both macro ports. They leave 44
cycles after their CG was taken. ``group_decision`` starts on ``rec_last``.

Flop count
~~~~~~~~~~

.. list-table:: Cells and flops per unit at the first synthesis (``LANES = 3``)
   :header-rows: 1
   :widths: 40 20 20 40

   * - unit
     - cells
     - flops
     - main contents
   * - ``coef_ingress``
     - 1,470
     - 459
     - pins, three-entry skid buffer, parser
   * - ``cfg_regs``
     - 1,895
     - 1,524
     - lambda (256), scales (1,024), counters, broadcast
   * - ``tu_distributor``
     - 766
     - 311
     - skid buffer and one lane stage
   * - ``level_merge``
     - 932
     - 359
     - lane select, output skid buffers, status queue
   * - ``lane`` (each)
     - 16,000
     - 4,923
     - the six units below
   * - ``rdoq_trellis``
     - 6,080
     - 1,274
     - nine products, ACS, survivors and levels (576 flops)
   * - ``quantizer``
     - 2,740
     - 703
     - CG copy (256 flops), multiply, squares, ``L*``
   * - ``lane_buffer_ctrl``
     - 2,640
     - 1,408
     - CG register, fill and output staging, half descriptors
   * - ``group_decision``
     - 2,610
     - 701
     - record pipeline, coded mask, per-half results
   * - ``rate_ctx``
     - 590
     - 310
     - rate address, rate output register
   * - macro slots
     - 1,130
     - 383
     - port and read-data registers of the buffer and record macros
   * - whole block
     - 53,749
     - 17,431
     - 

The plan had 3,700 flops a lane. The first synthesis found 4,923, so the
outline and the lane count were set from it (``runs/``).

Clocks, reset and test
----------------------

The block has one clock, ``clk``, at 1.111 ns in the functional mode
``func`` and 10 ns in the scan shift mode ``shift``. Its pin is at the middle
of the east edge. One tree drives every register and every SRAM clock pin.
The SRAM clock pins are taken off the net before the tree is built and hung
on the register tree afterwards, so the macros are clocked with their
neighbouring flops rather than on a separate early tree. Clock wires are
estimated on M5, and the trunk nets get a double-spacing rule at minimum
width. A double-width rule is not possible, because the width table of M4 to
M7 steps from the minimum width straight to five times it.

Clock gates are ICG cells behind ``clk_gate``: one per lane, closed while
the lane is idle, and the wide register banks that synthesis gates by their
load enables. The test enable of every gate is ``scan_en``.

Scan is full: every flop except the two synchronizer flops and the spare
flops is a mux-D scan flop in a chain. Synthesis maps to plain flops, the
flow swaps them for ``SDFH`` scan flops after the floorplan, and stitches 16
chains by location after the first global placement, balanced in length,
spread over the lane columns and the west strip. ``SDFH`` has only an
inverting output, so the chains invert at each flop. ``scan_in[15:0]`` and
``scan_out[15:0]`` are RTL ports, with ``scan_out`` tied low until the
chains are stitched.

Floorplan
---------

The outline is a rectangle 1.4 times as high as it is wide, with the long
edge west. Its size gives 51% utilization (cells, taps and macros over the
core) at RTL freeze. The RTL was frozen at commit ``755d3d3``, and the
outline with it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - die and core
     - 152.496 um x 213.840 um, 32,610 um2 (ratio 1.402)
   * - standard cells of the scan netlist
     - 10,437.2 um2
   * - tap cells
     - 207.8 um2
   * - macros (nine)
     - 5,999.1 um2
   * - utilization at freeze
     - 51.04%

The floorplan counts every flop at the size of its scan flop, since the flow
swaps them before placement. Clock tree, hold buffers and repair then add
about four points by the routed layout. Later RTL changes need a reason from
a report, a review or a failing test.

The synthesis bound on the ACS loop, added after the freeze, grew the base
netlist from 53,778 to 56,893 cells. The base netlist now has 57,223 cells,
and the same outline holds 53.1% at placement (run 028).

Final revision
~~~~~~~~~~~~~~

The final revision is the frozen RTL with ``eco/third_candidate.patch``
applied to a copy, synthesized by the base's script and settings. Both
revisions are laid out in release 1.1's frame, which ``flow/frame/`` holds
as files generated from release 1.1's base layout. The floorplan
(``eco/final_floorplan.tcl``) rebuilds the outline, the rows, the macros'
places and orientations, the taps and the pins from the frame, fails unless
rows and taps come out equal to the frame's, and copies every pin shape.
The other stages then run to GDS under ``build/base_recovered/flow`` and
``build/final_recovered/flow``. ``make base-recovered-compare`` and
``final-recovered-compare`` compare each routed layout with the frame:
outline, rows, macros, taps, pin shapes, the order of
``flow/pin_order.txt`` and the power grid must all be identical.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - base
     - final
   * - synthesized cells (run 028)
     - 57,223
     - 58,658
   * - utilization at placement (floorplan check, run 028)
     - 53.12%
     - 53.93%

The requirements expect about 54,000 cells and 55% at the start. The third
candidate needs only one more residual, squarer, escape product and compare
per lane, 2.5% more cells rather than 8%, so the final places at 53.9%. No
logic is added to reach a size.

.. code-block:: text

        +--+----------------+----------------+----------------+----------------+
        |  | slot | buffer  | slot | buffer  | slot | buffer  | slot | buffer  |
        |W |      | 256x128 |      | 256x128 |      | 256x128 |      | 256x128 |
        |e |      +---------+      +---------+      +---------+      +---------+
        |s |  staging, quantizer    ...                                        |
        |t |  trellis, room for the third candidate                            | clk
        |  |                                                                   |
        |s |  group   | rate  |                                                |
        |t |  decision| 64x64 |                                                |
        |r |          +-------+                                                |
        |p |          | cost 128x64    ...                                     |
        +--+--------lane 0---------+-----lane 1-----+--lane 2--+----lane 3-----+

- A west strip, about 14 um wide and free of macros, holds the pin
  registers, ``coef_ingress``, ``tu_distributor``, ``cfg_regs`` and
  ``level_merge``.
- The lane columns lie east of the strip, lane 0 nearest it, each the rest
  of the width divided by ``LANES``. Global placement starts with a fence
  around the strip and each column, and the fences are lifted before
  timing-driven placement and repair, so that buffers can go anywhere.
- The buffer macro stands at the north edge of its column, R0, pins facing
  west into a slot that holds only its port registers and their hold
  buffers. Write assembly, read staging and the port schedule sit at the
  north end of the middle band, about 600 flops a lane at most.
- The cost macro sits at the south edge with the rate macro on top of it,
  both R0 with pins west. ``group_decision`` sits beside the rate macro.
- The middle band holds the datapath: buffer staging and quantizer toward
  the buffer, the trellis in the middle, with room beside the ACS for the
  final drop's third candidate.
- Macros keep a 2 um halo and sit flush with the die edge, since rows under
  14 um beside a macro get no taps.

Pin order
~~~~~~~~~

The three buses use the west edge, north to south: the coefficient bus, the
level bus, then the cost bus. Within each bus the handshake and sideband
pins come first, then every bit of position 0, position 1, position 2 and
position 3 (the cost bus has no positions and lists ``cost_data`` from bit
0). ``clk`` and ``rst_n`` are on the east edge, ``scan_en``, ``scan_in`` and
``scan_out`` on the south edge. The order is kept in ``flow/pin_order.txt``,
which the floorplan script reads; neither the base nor the final revision
may change it.

Spare cells
-----------

Every layout carries groups of spare cells, so that a late logic change can
be made in metal alone. The placement stage adds them after scan stitching
and ahead of the clock tree (``grade/place.tcl``, which runs
``grade/spare_groups.tcl`` after the flow's placement, settings ``SPARE_*``
in ``flow/flow.mk``). The spares take free sites of the legal placement,
and no design cell is moved. A change of spare cells is made later on the
routed database by a script that may only reconnect cells. No layout of the
build carries such a change.

Mix
~~~

Each group holds 17 spares and a tie cell, all LVT:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - master
     - per group
     - in the block
     - use in a change
   * - ``NAND2x1``
     - 3
     - 147
     - any function together with the inverters, gating a signal
   * - ``NOR2x1``
     - 3
     - 147
     - the AND of two registers taken from their inverted outputs
   * - ``INVx1``
     - 3
     - 147
     - polarity, and the select of a 2:1 mux
   * - ``AND2x2``
     - 1
     - 49
     - an enable or qualifier in one cell
   * - ``AO21x1``
     - 1
     - 49
     - one more term ORed into a condition
   * - ``OA21x2``
     - 1
     - 49
     - one more term ANDed into a condition, such as a hold
   * - ``AO22x1``
     - 1
     - 49
     - a 2:1 mux, with an inverter of the group for the select
   * - ``BUFx2``
     - 2
     - 98
     - driving a changed net to or from the group
   * - ``SDFHx1``
     - 2
     - 98
     - a register or a pipeline stage
   * - ``TIELOx1``
     - 1
     - 49
     - the group's tie cell, not a spare

The 833 spares are 1.46% of the 57,223 cells of the synthesized base netlist
(run 028), within the plan's aim of 1 to 2%. The kit has no MUX2 cell, so a
2:1 mux is built from ``AO22x1`` and one inverter of the group.

The mix follows the block's own logic, counted by function in release 1.0's
synthesized base netlist:

.. list-table:: Cells of release 1.0's synthesized base netlist by function
   :header-rows: 1
   :widths: 50 25 25

   * - function
     - cells
     - share
   * - flops (``DFFHQN``, scan flops after the swap)
     - 17,431
     - 30.6%
   * - inverters
     - 12,553
     - 22.1%
   * - AO gates
     - 5,807
     - 10.2%
   * - OA gates
     - 5,505
     - 9.7%
   * - full adders and majority gates
     - 5,279
     - 9.3%
   * - AND gates
     - 3,340
     - 5.9%
   * - OR gates
     - 2,684
     - 4.7%
   * - ``NOR2``
     - 801
     - 1.4%
   * - ``NAND2``
     - 632
     - 1.1%
   * - buffers
     - 54
     - 0.1%
   * - AOI and OAI gates, XOR and XNOR, clock gates, ties
     - 2,807
     - 4.9%

Synthesis folds simple logic into AO and OA gates, which make up a fifth of
the netlist, while ``NAND2`` and ``NOR2`` are only 2.5% of it. A change by
hand is small, must be built from the few cells of one group, and mostly
reads registers through their inverted outputs, because ``SDFH`` has only
``QN``. ``NAND2``, ``NOR2`` and ``INV`` can build any function, so they make
up 9 of the 17 spares, and three inverters match the inverters' large share.
A typical late change adds one term to an existing condition, which is one
``AO21`` or ``OA21``, so the AO and OA share is kept by one ``AO21``, one
``OA21`` and one ``AO22``. The level-bus change of LF-3, made in spare cells
in release 1.1, took three ``NOR2``, one ``NAND2``, two ``INV``, one
``AO21`` and one ``OA21`` in each lane. One ``AND2`` stands for the 5.9% of
AND gates, and an OR is made of ``NOR2`` and ``INV``.

A third of the block is flops, so every group holds two. They are
``SDFHx1``, the flop as the design uses it. Of the 17,429 scan flops of
release 1.0's routed base, 17,002 were LVT ``SDFHx1`` and the others larger
or SLVT. No flop has an asynchronous reset, because every unit resets
synchronously. Buffers are 0.1% of the synthesized netlist, but release
1.0's routed base held 10,005 after the clock tree, repair and hold fixing,
and a changed net may have to reach a group up to 30 um away, so every group
holds two ``BUFx2``. Adders and XOR gates are left out, because a change to
the arithmetic needs more cells than a group holds.

Grid
~~~~

The 49 groups stand on a grid of 7 columns and 7 rows. One column runs down
the middle of the west strip. Each lane column, from the strip or the
previous lane's macros to the east edge of the lane's own macros, holds two,
at a quarter and at three quarters of its width. The row pitch of 30 um
(``SPARE_PITCH_Y``) gives 7 rows over the core, 30.55 um apart. At four
lanes the same rule gives 9 columns and 8 rows, 72 groups. Each cell of a
group takes the free site nearest the group's grid point, in the rows up to
15 um above and below it (``SPARE_MAX_DISTANCE``). Beside the macros a
group's centre can therefore lie several um from its grid point (up to
8.1 um in the base and final layouts of run 028). The placement writes the
grid point and the centre of every group to
``reports/3_place_spare_groups.txt`` of each layout.

Every design cell must lie within 30 um of the nearest group centre
(``SPARE_MAX_DISTANCE_CELL``). The placement fails otherwise, and the own
check ``spare-distance`` holds the routed layout to the same limit.

.. list-table:: Spare groups and the farthest design cell from a group centre (run 028)
   :header-rows: 1
   :widths: 40 15 20 25

   * - layout
     - groups
     - cells with ties
     - farthest design cell
   * - base
     - 49
     - 882
     - 19.2 um
   * - final
     - 49
     - 882
     - 19.8 um
   * - 1 GHz grade
     - 49
     - 882
     - 19.4 um
   * - four-lane derivative
     - 72
     - 1,296
     - 18.5 um
   * - recovered derivative
     - 72
     - 1,296
     - 18.5 um

Connections
~~~~~~~~~~~

Every data input of a group is tied low through the group's own
``TIELOx1``, and every output is left open. The ``D``, ``SI`` and ``SE``
pins of a spare flop are tied the same way, and its ``CLK`` is joined to the
net of the ``clk`` port before the clock tree is built. The tree therefore
clocks every spare flop from an ungated leaf, like the design's registers,
and a change can use them without new clock wiring and without an open
clock gate. The own check ``spare-clocks`` traces each spare flop to an
ungated leaf (98 in a three-lane layout, 144 at four lanes).

Every spare, tie cell and tie net is held dont_touch, and the spares are
placed FIRM, so that no later repair resizes, moves or removes them. The
groups are placed after scan stitching, so the spare flops are in no scan
chain. They and the two synchronizer flops are the only flops outside the
chains.

The cells of group ``N`` are named ``spare_gN_<master>_<i>`` (for example
``spare_g22_NOR2x1_0``), its tie cell ``spare_gN_tie`` and its tie net
``spare_gN_tie_lo``. The groups are numbered row by row from the south-west
corner, so in a three-lane layout group ``N`` stands in column ``N mod 7``
and row ``floor(N / 7)``.

A change that the spares cannot express is made by placing new cells into
free sites, with no existing cell moved. The function that was lacking then
joins the mix (``SPARE_MIX``).

Power
-----

M1 and M2 rails follow the rows. M5 (vertical) and M6 (horizontal) straps
cover the core and the macros, whose M4 pins join M5. Narrow, sparse M7
straps join M6 to M8. M8 and M9 form the top mesh, and M9 carries the
block's power pins. The static drop is judged with the chip's bumps as
sources, one bump per rail every 50 um, each modelled as feed points on the
M9 straps under a 16 um pad. The limit is 3% of the typical corner's 0.7 V,
21 mV on each rail. The macros count 3.0 mW (256x128), 0.8 mW (128x64) and
0.6 mW (64x64) each, 17.6 mW at four lanes, on top of the logic's power from
the workload run.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - period, ``func``
     - 1,111 ps at SS, 0.63 V, 100 C
   * - period, ``shift``
     - 10,000 ps
   * - setup and hold uncertainty
     - 33 ps and 8 ps
   * - derates
     - 5% early and late on cells and nets, 10% on the SRAM views, which are
       typical only
   * - ``coef_`` inputs and ``coef_ready``
     - 440 ps outside the block, from the mean clock arrival
   * - ``lvl_`` outputs and ``lvl_ready``
     - 440 ps
   * - ``cost_`` outputs and ``cost_ready``
     - 610 ps
   * - driver and load of every port
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ACS loop
     - 900 ps of data path at placement

Every port is registered with no logic between the pin and the first flop,
apart from the ready path of a skid buffer and the reset AND of the three
handshake outputs. SRAM clock-to-output is 218 ps at the typical corner, so
every macro output is registered before any logic and every macro input
comes from a flop in its slot.

In ``shift`` only the scan chains and ``scan_en`` move. The shift budgets
give the tester 40% of the 10 ns period on each side: ``scan_in`` and
``scan_en`` arrive 4,000 ps after the clock, ``scan_out`` is taken 4,000 ps
before the next edge. The functional ports are held in ``shift`` with the
same 40% budgets, so that no path is left unconstrained.

``rst_n`` is asynchronous at its pin. Its path to the first synchronizer
flop is bounded by a maximum delay of one ``func`` period, with no hold
check.

1 GHz grade
-----------

A faster product bin takes the base revision with the level-bus fix at
1.000 ns in ``func``, as a drop-in for the base's slot. Everything above
holds for the grade but these items.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - period, ``func``
     - 1,000 ps at SS, 0.63 V, 100 C
   * - port budgets outside the block
     - unchanged in absolute terms (440, 440 and 610 ps), since the
       neighbours' delays do not shrink with the clock, so the block keeps
       560 ps on the coefficient and level buses and 390 ps on the cost bus
   * - macro powers counted for the static drop
     - 3.333, 0.889 and 0.667 mW (``fakeram_256x128``,
       ``fakeram7_128x64``, ``fakeregfile_64x64``), the 900 MHz figures
       scaled by 1.111
   * - outline, pins, pin order, M8, M9 and supply pins
     - those of the base revision; the grid below M8 may differ
   * - function
     - the base's with three lanes; the final revision's third candidate
       is not part of the grade

The grade's RTL is ``rtl/`` with a patch of its own where the timing needs
one, on a copy, so the base and final revisions keep their inputs. An RTL
change keeps the ACS at one cycle per coefficient and is proved equal to
``rtl/`` where the latency is unchanged. The grade met 1.000 ns without one.

Four-lane derivative
--------------------

Encoder cores that must take a coefficient beat every cycle use a
derivative with four lanes: three lanes take 2.7 coefficients a cycle from
buses that carry four a beat, four lanes take the buses at their full
rate. The derivative is the base revision with the level-bus fix at
``LANES = 4``, level ``brocket_rdoq_4lane``. Everything above holds for it
but these items.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - lanes and macros
     - four lanes, 12 macros (per lane a 256x128 buffer, a 64x64 rate
       table and a 128x64 cost record)
   * - RTL
     - ``rtl/`` with the top's ``LANES`` default set to 4, on a copy,
       since sign-off reads the top with its defaults
   * - cells at the first synthesis
     - 74,277, of which 22,360 flops; the planned size is 150,000
   * - outline
     - 176.256 x 246.240 um, 43,401 um2 (ratio 1.397), 51.15% planned on
       the first synthesis, frozen, and held by a goal of at most
       43,402 um2 in the derivative's locked limits
   * - floorplan
     - the base's column plan in four columns of 40.608 um east of a
       13.824 um west strip, lane 0 nearest it
   * - pins
     - ``flow/pin_order.txt`` unchanged, spread over the west edge by the
       base's rule; ``clk`` at the middle of the east edge
   * - grid
     - M8 and M9 by the base's rule on the new outline, bump feed points
       generated from the derivative's own M9 straps
       (``signoff/bump_sources_4lane.toml``); below M8 the 1 GHz grade's
       denser M7 and M5 straps
   * - throughput on 32x32 TUs
     - at least 0.9 coefficients per cycle per lane, with the source
       always valid and the sink always ready
   * - function
     - the base's; the final revision's third candidate is not part of it

At four lanes both buses run one beat a cycle when every lane takes one
coefficient a cycle. The distributor and the level merge change lanes with
a TU's last beat and lose no beat, so every idle bus cycle is lost to the
lanes. A 32x32 TU is 256 beats, and the buses at 90% of their beat rate
leave 28 idle cycles a TU, so the bench's floor at four lanes is
256 / (256 + 28) = 0.90. At three lanes the buses run at 75% and the
floor stays 0.99.

The distributor's feeds and the level merge's four level streams cross
every column to the west strip, and lane 3 sits about 130 um from it. The
placement showed no reason to change the column plan: the distributor's
paths into lane 3 have more than 300 ps to spare at placement, and the
macro channels and slot mouths read within a few points of the base's at
global route. At this width the ground bumps leave the east 36 um, lane
3's macros, without a feed column of their own, and the drop map is read
there.

Recovered layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The recovered layout takes the derivative's netlist and placement and
builds the clock tree, the repairs and the routing again, as a
configuration of its own (``signoff/brocket_rdoq_4lane_recovered.toml``).
Its plan answers release 1.3's derivative, which carried 8,209 hold buffers
and a tree of BUFx12f at every level. Two causes accounted for most of
them. The SRAMs were the last clock pins the tree reached, so their 50 ps
hold time fell on every address, write-data and enable input, and hold was
repaired three times, twice on estimates, with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - plan
   * - start
     - the derivative's placement database before the clock tree, so
       netlist, outline, pins, macros, grid, bumps, spares and chains are
       the derivative's
   * - clock tree
     - BUFx12f at the root; the levels between sized by load from BUFx4f
       to BUFx12f; BUFx8 driving the register clusters at a 50 ps slew aim
   * - SRAM clocks
     - below the lane's gate, from the latest tree net that leaves at most
       four inputs under a 10 ps hold aim, with setup in and out above
       150 ps and hold out above 40 ps
   * - setup repair
     - at the tree and on global routes, to 25 ps, so that sign-off's
       setup at SS stays at +25 ps or more
   * - hold repair
     - once, after detailed routing, on the extraction read for each
       corner, to the flow's 3 ps plus the 5 ps by which the flow read
       hold better than sign-off on release 1.3's layout, only at ends
       below that; the kit's HB delay cells allowed
   * - own goals
     - at most 3,000 hold cells, at most 86,000 placed cells and at most
       88.3 mW on run 020's workload; every target of the derivative still
       met, hold at 0 ps or more at every corner and mode

The 88.3 mW rests on the removed cells' own power in release 1.3's layout
(run 020): 0.51 mW for the hold buffers and 9.51 mW for the tree's buffers,
of which sizing by level recovers more than the 1 mW asked.

Layouts of the base and final revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions are laid out from their RTL in release 1.1's frame by the
recipe of the recovered derivative, as the configurations
``signoff/brocket_rdoq.toml`` and ``signoff/brocket_rdoq_final.toml``. The
recipe answers release 1.1's layouts, which carried 6,542 and 6,649 hold
cells (``runs/024_released_layouts_measured.rst``), more than half of them
on SRAM inputs, because every SRAM was clocked 11 to 36 ps after its port
registers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - plan
   * - frame
     - outline, rows, macros, taps, pins and pin order from
       ``flow/frame/``, written from release 1.1's base layout; the grid on
       M1 to M9 and the bump feed points are 1.1's
   * - new
     - placement, spare groups before the tree with every spare flop on
       the clock port's net, 16 chains in 1.1's scan pin order, tree,
       repairs and routing
   * - clock tree
     - the recovered derivative's, chosen again by trial on the base and
       taken by the final; both revisions' mean arrival at their port
       registers within 5 ps of each other at SS, TT and FF
   * - SRAM clocks
     - below the lane's gate through a BUFx4f, by the derivative's rule
   * - setup repair
     - at the tree and on global routes, so that sign-off's setup at SS
       stays at +25 ps or more
   * - hold repair
     - once, after detailed routing, on the extraction read for each
       corner, to the flow's 3 ps plus the 4.5 ps by which the flow read
       hold better than sign-off on each revision's release 1.1 layout,
       with the constraints read again first
   * - own goals
     - placed cells at most release 1.1's count less 0.4 of its hold cells
       (67,133 and 68,973), workload power at most 67.0 and 67.7 mW, and
       for the final at most 61,400 synthesized cells; every target of the
       specification still met
