Brocket-RDOQ interface
======================

Brocket-RDOQ has three valid/ready buses on its west edge, a clock and a
reset on its east edge, and scan ports on its south edge. What the block
computes is defined in :doc:`specification`; this page gives what you see at
the ports, fully enough to verify the block from outside.

Ports
-----

A transfer happens on a rising edge of ``clk`` at which valid and ready are
both high. A source holds valid, data and sideband steady until the transfer.
The block never lowers ``lvl_valid`` or ``cost_valid`` before a transfer,
except through reset.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - port
     - dir
     - width
     - meaning
   * - ``coef_valid``
     - in
     - 1
     - a beat is offered
   * - ``coef_ready``
     - out
     - 1
     - the block takes the beat; does not depend on ``coef_valid``, and is
       high while the block is idle
   * - ``coef_data``
     - in
     - 64
     - four signed 16-bit values; position ``p`` in bits ``16p+15 .. 16p``
   * - ``coef_first``
     - in
     - 1
     - first beat of a packet
   * - ``coef_last``
     - in
     - 1
     - last beat of a packet
   * - ``coef_cfg``
     - in
     - 1
     - with ``coef_first``: a configuration packet
   * - ``coef_tu_size``
     - in
     - 2
     - with ``coef_first`` of a TU: 0 = 4x4, 1 = 8x8, 2 = 16x16, 3 = 32x32
   * - ``coef_qp``
     - in
     - 7
     - with ``coef_first`` of a TU: QP, 0 to 63
   * - ``coef_lambda_idx``
     - in
     - 4
     - with ``coef_first`` of a TU: entry of the lambda table
   * - ``lvl_valid``
     - out
     - 1
     - a level beat is offered
   * - ``lvl_ready``
     - in
     - 1
     - the entropy coder takes it
   * - ``lvl_data``
     - out
     - 52
     - four signed 13-bit levels; position ``p`` in bits ``13p+12 .. 13p``
   * - ``lvl_first``, ``lvl_last``
     - out
     - 1, 1
     - first and last beat of a TU
   * - ``lvl_tu_size``
     - out
     - 2
     - TU size, coded as ``coef_tu_size``; steady through the TU
   * - ``lvl_last_pos``
     - out
     - 10
     - last significant position ``16 G + i``, steady through the TU.
       ``G`` is the raster number of the last coded CG and ``i`` the scan
       position of its last level. Every level of a CG after ``G`` in the
       zig-zag CG order (:doc:`specification`, Scan orders) is 0.
   * - ``cost_valid``
     - out
     - 1
     - a cost or status word is offered
   * - ``cost_ready``
     - in
     - 1
     - mode decision takes it
   * - ``cost_data``
     - out
     - 32
     - RD cost of one TU, or a status word
   * - ``cost_status``
     - out
     - 1
     - ``cost_data`` is a status word
   * - ``clk``
     - in
     - 1
     - clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation. A scan shift leaves
       every register and SRAM, the rate table included, unknown. Reset the
       block and load every table before functional use.
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs; 0 in the RTL, where no chain exists

TU packets
----------

A TU packet is ``coef_first`` with ``coef_cfg`` low, then the rest of its
beats, ending with ``coef_last``. It carries the TU's coefficient groups
(CGs) in raster order, each CG as four beats, one per CG row from row 0 to
row 3; position ``p`` of a beat is column ``p`` of the CG. A TU has 4, 16,
64 or 256 beats for sizes 0 to 3. The sideband is read only with
``coef_first``.

Inside a TU, ``lvl_valid`` is low only in a cycle in which ``lvl_ready`` is
low. The levels of a TU leave on the level bus in the same order and beat
count, so position ``p`` of a level beat is column ``p`` of the coefficient
beat that it answers. The TU's RD cost leaves on the cost bus with
``cost_status`` low. A 32-bit cost is below ``2^26``.

When the cost of a TU has left the cost bus at least 32 cycles before the
last level beat of the TU ahead of it is taken, the first level beat of the
TU is offered in the next cycle, so ``lvl_valid`` does not fall between the
two TUs. A TU whose cost leaves later can follow after idle cycles, while
its lane reads its levels out of the buffer.

Configuration packets
---------------------

A configuration packet is a header beat with ``coef_first`` and ``coef_cfg``
high, then its payload beats, ending with ``coef_last``. The header's
``coef_data[7:0]`` is the command; the other header bits and the sideband
are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - command
     - name
     - payload beats
     - action
   * - 0x01
     - lambda
     - 4
     - beat ``b``, bits ``16j+15 .. 16j``: lambda entry ``4b + j``
   * - 0x02
     - quantizer scales
     - 16
     - beat ``b``, bits ``16j+15 .. 16j``: scale of QP ``4b + j``
   * - 0x03
     - rate table
     - 64
     - beat ``b``: rate word ``b``, written to every lane's table
   * - 0x04
     - last-position and flag rates
     - 3
     - beats 0 and 1, bits ``8j+7 .. 8j``: ``Rlast[8b + j]``; beat 2, bits
       7:0: ``Rflag0``, bits 15:8: ``Rflag1``; written to every lane
   * - 0x05
     - status
     - 0
     - queue a status word on the cost bus

A rate word holds ``R0(s)`` in bits ``8s+7 .. 8s`` and ``R1(s)`` in bits
``32+8s+7 .. 32+8s``, for ``s = 0 .. 3``. Word ``{k, cls}`` (``k`` in bits
5:2, ``cls`` in bits 1:0) gives the rates of reverse index ``k`` when the
previous coefficient's class is ``cls``.

After reset the lambda table, the scales, ``Rlast``, ``Rflag0`` and
``Rflag1`` are zero; the rate table is not reset.

Status word
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 15:0
     - malformed packets since reset, saturating at 0xFFFF
   * - 31:16
     - TU packets taken since reset, modulo 2^16

The word is sampled when its packet is taken, after the drain below, and
counts every packet that arrived before the status packet.

Malformed packets
-----------------

Each case below counts once in the status word, however many faults the
packet has. A malformed TU never stalls the bus beyond its own padding. A
malformed configuration packet, an unknown command included, waits for the
drain like any other configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a TU with ``coef_last`` before its beat count
     - the rest of the TU is zero beats; its levels and cost leave as for
       any TU
   * - a TU interrupted by ``coef_first``
     - padded as above; the interrupting beat starts the next packet
   * - a TU with no ``coef_last`` on its last beat
     - the TU ends at its count; surplus beats are discarded up to and
       including ``coef_last``, or up to the next ``coef_first``
   * - ``coef_qp`` above 63
     - processed with QP 63
   * - beats with no packet open and ``coef_first`` low
     - discarded; one count per run
   * - an unknown command
     - consumed up to ``coef_last``, or up to the next beat with
       ``coef_first``, which starts the next packet
   * - a configuration packet with too few payload beats
     - the beats received are written; the other entries keep their values
   * - a configuration packet with too many payload beats
     - surplus beats are discarded up to ``coef_last``, or up to the next
       beat with ``coef_first``, which starts the next packet
   * - a configuration packet cut short by ``coef_first``
     - the entries received are kept
   * - a status packet with payload beats
     - the status word is queued, and the payload beats are discarded up
       to ``coef_last``, or up to the next beat with ``coef_first``, which
       starts the next packet. The packet counts in later status words.

A TU or a configuration packet that reaches its beat count without
``coef_last`` is malformed even when the next beat carries ``coef_first``.
A run of stray beats ends only at a beat with ``coef_first``, not at
``coef_last``. The status word queued by a packet does not count that
packet itself.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - a configuration packet after TUs in flight
     - the header waits inside the block until every earlier TU has
       finished its group decision, and ``coef_ready`` falls once the header
       and at most two later beats are taken. Earlier TUs see only the old
       tables, later TUs only the new ones.
   * - a rate-table write against trellis reads
     - never meet: writes happen only during the drain
   * - a status packet among TUs
     - the status word leaves after the costs of every earlier TU and before
       the cost of every later TU. Its counts include every earlier packet.
   * - levels of TU ``t`` and ``t + 1`` in different lanes
     - the levels of TU ``t`` leave first, whatever lane finishes first
   * - level bus stalled by ``lvl_ready``
     - the cost bus goes on, and the block takes TUs until every lane's
       buffer is full; then ``coef_ready`` falls
   * - cost bus stalled by ``cost_ready``
     - each lane holds one decided TU cost and stops after its next
       trellis, and the coefficient bus stalls in turn. The levels of every
       decided TU still leave on the level bus. How many TUs are taken
       before ``coef_ready`` falls is free.
   * - status packets while the cost bus is stalled
     - at least four status words wait in the block. A status packet that
       finds the queue full is held like a configuration header, and
       ``coef_ready`` falls once it and at most two later beats are taken.
   * - the buffer macro's single port
     - trellis reads and write-backs, then output reads, then fill writes;
       internal only, with no effect on order or results
   * - the cost-record macro's single port
     - trellis record writes before group decision reads; internal only

Reset
-----

``rst_n`` low for at least four rising edges of ``clk`` resets the block.
From the second rising edge after ``rst_n`` is seen low (the third if it
fell inside a setup window), ``coef_ready``, ``lvl_valid`` and
``cost_valid`` are low until the reset ends. Every packet, level and cost in
flight is lost, and the next packet must start with ``coef_first``. A reset
in the middle of a rate-table packet leaves the table partly written, so
reload the rate table after any reset that can interrupt one. After
``rst_n`` rises, ``coef_ready`` rises after the third rising edge at which
``rst_n`` is seen high, and a beat offered from then on is taken at the
next edge. The control outputs ``coef_ready``, ``lvl_valid``,
``cost_valid``, ``lvl_first``, ``lvl_last`` and ``cost_status`` are known (0
or 1, never X) from the second edge after ``rst_n`` is seen low.
