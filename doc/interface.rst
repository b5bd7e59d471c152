Capuchin-SE interface
=====================

Capuchin-SE is seen by four neighbours: the DSP core (descriptors, operand reads and store addresses), L2 (line requests and returns), the load-store unit (store acknowledgements) and the load-store unit's fill bus, which passes through. Every port is synchronous to ``clk`` and sampled on its rising edge. A value driven by the block in cycle t is launched at edge t and sampled by the neighbour at edge t + 1. Inputs reach a register after at most a few gates, and every output comes straight from a register.

In this document cycle t is the clock period that begins at rising edge t. A transfer "in cycle t" means that the signals were high in that cycle and were sampled at edge t + 1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - the only clock, 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous assertion
   * - ``dsc_valid``
     - in
     - 1
     - south
     - a descriptor packet is offered
   * - ``dsc_data``
     - in
     - 128
     - south
     - the packet
   * - ``dsc_ready``
     - out
     - 1
     - south
     - a packet offered in this cycle is taken
   * - ``dsc_error``
     - out
     - 5
     - south
     - bit s for load stream s, bit 4 for the store stream: last descriptor rejected
   * - ``op0_req_valid``, ``op1_req_valid``
     - in
     - 1
     - south
     - read request on operand port 0 or 1
   * - ``op0_req_stream``, ``op1_req_stream``
     - in
     - 2
     - south
     - stream read by the port
   * - ``op0_req_advance``, ``op1_req_advance``
     - in
     - 1
     - south
     - the read consumes the operand
   * - ``op0_data``, ``op1_data``
     - out
     - 512
     - south
     - operand, 7 cycles after its request
   * - ``op_credit``
     - out
     - 4
     - south
     - one pulse per operand made readable on stream s
   * - ``op_revoke``
     - out
     - 4
     - south
     - clears every credit of stream s held by the core
   * - ``st_push``
     - in
     - 1
     - south
     - the core executes the next store of the store stream
   * - ``st_ready``
     - out
     - 1
     - south
     - a push in this cycle is taken
   * - ``st_valid``
     - out
     - 1
     - south
     - a store address is presented to the load-store unit
   * - ``st_addr``
     - out
     - 34
     - south
     - byte address of the store
   * - ``st_ack``
     - in
     - 1
     - south
     - the oldest unacknowledged store is visible to L2 reads
   * - ``l2_req_valid``
     - out
     - 1
     - north
     - line request
   * - ``l2_req_line``
     - out
     - 28
     - north
     - line address (byte address bits 33 to 6)
   * - ``l2_req_tag``
     - out
     - 7
     - north
     - request tag, {stream, slot}, with the stream in bits 6 to 5 and the slot in bits 4 to 0
   * - ``l2_req_credit``
     - in
     - 1
     - north
     - L2 returns one request credit
   * - ``l2_ret_valid``
     - in
     - 1
     - north
     - line return
   * - ``l2_ret_tag``
     - in
     - 7
     - north
     - tag of the request answered
   * - ``l2_ret_data``
     - in
     - 512
     - north
     - the line, byte k at bits 8k + 7 to 8k
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 576
     - north
     - fill bus from L2
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 576
     - south
     - fill bus toward L1D
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - south
     - scan chains

Reset
-----

``rst_n`` is the reset of the core cluster. It is asserted asynchronously and released through a two-flop synchronizer, and then a pipelined synchronous reset reaches the spine and the four partitions.

- ``rst_n`` must stay low for at least 80 cycles. It must also stay low until L2 has returned the data and the credit of every request that the block issued up to the 3rd cycle after ``rst_n`` fell, since requests stop only at the 4th rising edge. The 80 cycles cover L2 replies up to 64 cycles after the request, the synchronizer and the distribution stages. If L2 cannot bound its replies, the SoC's reset sequencer must wait for L2 to report that nothing of this block is outstanding.
- From the 4th rising edge after ``rst_n`` falls, and until the block leaves reset, ``dsc_ready``, ``st_ready``, ``st_valid``, ``op_credit``, ``op_revoke``, ``l2_req_valid``, ``pt_out_valid`` and ``dsc_error`` are low.
- While in reset the block ignores ``l2_ret_valid``, ``l2_req_credit``, ``st_ack``, ``pt_in_valid``, ``dsc_valid``, ``st_push`` and the operand requests. No port accepts a transfer.
- For ``rst_n`` rising in cycle t, ``dsc_ready`` rises in cycle t + 5, as long as the release meets the input budget of 470 ps like any other core-side input. A release that misses the budget may take one cycle more, because the synchronizer then resolves it one edge later. After reset every stream and the store stream are closed, every arbiter weight is 1 and the L2 credit count is 66.
- ``op0_data``, ``op1_data``, ``pt_out_data`` and ``st_addr`` are not reset. They are defined only where this document says so.

Descriptors
-----------

The core sends 128-bit packets on ``dsc_``. A packet is transferred in a cycle in which ``dsc_valid`` and ``dsc_ready`` are both high. ``dsc_valid`` may rise at any time and must then hold with the same data until the transfer. The block takes at most one packet every three cycles and is slower while it writes a descriptor to its stream. After a transfer, ``dsc_ready`` is low for 2 cycles, for 3 after a tail that follows its head, and for 11 after a legal ``LOAD_TAIL``.

Bits 127 to 124 give the kind of packet.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Action
   * - 1
     - ``LOAD_HEAD``
     - first half of a load descriptor for stream ``dsc_data[123:122]``. Aborts that stream at once.
   * - 2
     - ``LOAD_TAIL``
     - second half. If it follows a ``LOAD_HEAD`` of the same stream directly and the descriptor is legal, the stream opens.
   * - 3
     - ``STORE_HEAD``
     - first half of the store descriptor. Closes the store stream.
   * - 4
     - ``STORE_TAIL``
     - second half. Opens the store stream if legal.
   * - 5
     - ``CLOSE``
     - closes load stream ``dsc_data[123:122]``, or the store stream when bit 121 is set
   * - 6
     - ``WEIGHTS``
     - arbiter weights. Stream s gets weight ``dsc_data[4s+3:4s]`` + 1.
   * - 0, 7 to 15
     - none
     - taken and discarded

The head packet of a descriptor holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 123:122
     - ``stream``
     - load stream (ignored in ``STORE_HEAD``)
   * - 121:88
     - ``base``
     - byte address of the first element
   * - 87:60
     - ``wrap_line``
     - first line of the modulo region
   * - 59:44
     - ``wrap_lines``
     - size of the modulo region in lines, 0 for none
   * - 43:41
     - ``size_log2``
     - element size, 1 to 64 bytes (0 to 6)
   * - 40
     - ``pack``
     - the innermost dimension packs elements into operands
   * - 39:16
     - ``stride0``
     - innermost stride in bytes, two's complement
   * - 15:0
     - ``count0``
     - innermost count

The tail packet holds ``stream`` at bits 123 to 122 (ignored in ``STORE_TAIL``), zero at bits 121 and 120, and three dimensions from the inside out: ``stride1`` at 119:96, ``count1`` at 95:80, ``stride2`` at 79:56, ``count2`` at 55:40, ``stride3`` at 39:16 and ``count3`` at 15:0. Strides are signed byte distances.

A descriptor is rejected, and the bit of its stream in ``dsc_error`` set, when any of these hold:

- ``size_log2`` is 7, or any count is 0.
- An element is not naturally aligned: ``base`` or any stride is not a multiple of the element size.
- ``pack`` is set and ``stride0`` is not equal to the element size.
- The region is on and ``base`` lies outside it, a stride is longer than the region (larger than ``wrap_lines`` x 64 in magnitude), or the region runs past the end of the address space.
- A tail packet does not directly follow the head packet of the same stream. A head followed by any other packet leaves its stream closed with the error bit set, and the other packet is then handled normally. A tail that does not follow its head sets its stream's error bit and changes nothing else.

The error bit of a stream stays set until a legal descriptor for that stream is taken, or until reset. It is set or cleared no later than 12 cycles after the tail's transfer. A rejected descriptor whose head was taken leaves its stream closed, so it sends no credits.

Operand sequence
----------------

A load stream delivers the operands of its descriptor in this order. For i3 from 0 to ``count3`` - 1, i2 from 0 to ``count2`` - 1 and i1 from 0 to ``count1`` - 1, the row starts at r = ``base`` + i1 ``stride1`` + i2 ``stride2`` + i3 ``stride3``.

- With ``pack`` clear, every element of the row is one operand: for i0 from 0 to ``count0`` - 1, the operand starts at a = r + i0 ``stride0`` and has n = 2^``size_log2`` bytes.
- With ``pack`` set, the row holds B = ``count0`` x 2^``size_log2`` contiguous bytes, cut into operands of 64 bytes from its start: operand k starts at a = r + 64k and has n = min(64, B - 64k) bytes.

Every address is wrapped into the modulo region when one is set. With R = ``wrap_line`` x 64 and W = ``wrap_lines`` x 64, an address x becomes R + ((x - R) mod W), taken as a non-negative remainder. Without a region, addresses are taken modulo 2^34.

Operand byte j, at bits 8j + 7 to 8j, is the memory byte at wrap(a + j) for j < n, and zero for j from n to 63. An operand therefore covers one line, or two adjacent lines of the region, and a line shared by two operands in a row is fetched once.

The store stream has the same descriptor and the same sequence. Push k of the store stream is its operand k, and the store covers that operand's bytes.

Reading operands
----------------

The block grants credits, and the core keeps the count of each stream.

- ``op_credit[s]`` is a one-cycle pulse. Each pulse adds one operand of stream s that is held in the block and can be read. The core never holds more than 9 credits of a stream.
- ``op_revoke[s]`` is a one-cycle pulse that sets the core's count of stream s to zero. Credits that arrive after it count again from zero. ``op_credit[s]`` and ``op_revoke[s]`` never pulse in the same cycle.
- A read is issued on port N in cycle t by ``opN_req_valid`` with ``opN_req_stream`` = s. The core may issue it only while its count of s is above zero, after subtracting the advancing reads of s that it has already issued. A read with ``opN_req_advance`` set consumes the operand and subtracts one. A read without it returns the same operand again and leaves the count alone. Two advancing reads of one stream in one cycle consume one operand and subtract one.
- ``opN_data`` holds the operand in cycle t + 6 and is captured by the core at edge t + 7. This latency is fixed for every stream and every partition. ``opN_data`` is not defined in cycles without a read.
- When both ports read the same stream in the same cycle, both get the same operand, and the stream advances once if either port sets advance. Reads of different streams never interact.
- Reads issued in consecutive cycles return consecutive operands with no gap, so a stream can be read on every cycle while it holds credits.

Credits are sent only for operands that the block has already read from its line memories into its operand queue, so a credited operand is served whatever the core does next.

Store stream
------------

``st_ready`` is high in a cycle when the store stream is open, has operands left, and fewer than 16 stores are unacknowledged, counting a push in the cycle before. The core may push only when ``st_ready`` is high.

- A push in cycle p presents the store's byte address on ``st_addr`` with ``st_valid`` high in cycle p + 2, exactly once.
- The load-store unit acknowledges every store with one ``st_ack`` pulse, in push order. It must send the pulse only when an L2 read issued by this block after the pulse returns the store's data. A store written into a write-back L1D alone is not acknowledged.
- At most 16 stores are unacknowledged. ``st_ready`` falls in the cycle after the push that reaches 16, and after the push of the stream's last operand.
- While the other conditions hold, ``st_ready`` rises in the cycle after the ``st_ack`` that leaves 15 stores unacknowledged. A legal ``STORE_TAIL`` opens the stream from the 6th cycle after its transfer, so ``st_ready`` rises then if fewer than 16 stores are unacknowledged.
- ``st_ready`` is low from the 3rd cycle after a ``STORE_HEAD`` or store ``CLOSE`` is transferred. A push taken before then, in the transfer's cycle included, is a store of the old descriptor.

L2 port
-------

- ``l2_req_valid`` is high for one cycle per request, with the line and the tag {stream, slot}. The block keeps a count of request credits, starting at 66 after reset, and issues only while it is above zero. Each ``l2_req_credit`` pulse adds one.
- L2 returns every request exactly once, with its tag, in any order, and at most one return per cycle. Returns need no credit and are never refused.
- L2 must hold 66 requests whose credit it has not yet returned, and must answer every request before the reset rule above lets reset end. Up to 128 requests, 32 of each stream, can be unanswered at once when credits come back ahead of the data, and no two of them carry the same tag.
- For a request in cycle r whose credit returns in cycle r + k, the next request on that credit can be in cycle r + k + 3. The 66 credits therefore keep a request going in every cycle in which one waits while L2 returns each credit within 63 cycles of its request, which the L2 round trip of under 64 cycles gives.
- A request whose line is covered by a store pushed in cycle p is held inside the block from cycle p + 4 until that store is acknowledged.

Pass-through
------------

A fill-bus beat in cycle t (``pt_in_valid`` high) appears on ``pt_out_valid`` and ``pt_out_data`` in cycle t + 2, and is captured downstream at edge t + 3. Beats keep their order, and one can be taken on every cycle. ``pt_out_data`` is defined only while ``pt_out_valid`` is high. During reset ``pt_in_valid`` is ignored. Beats offered from the cycle in which ``rst_n`` falls until 3 cycles after it rises may be lost. Every other beat is passed.

Ordering and outcomes
---------------------

The distance D is 8 cycles. A store pushed in cycle p that covers a line of a load stream makes ``op_revoke`` of that stream pulse in cycle p + 8, whether the line is prefetched, in flight, or held for an operand that was credited. For a load operand that shares a byte with that store:

- A read issued before cycle p returns the old byte.
- A read issued with a credit received after that ``op_revoke`` returns the store's byte.
- A read issued from cycle p to cycle p + 8 (with a credit received before the ``op_revoke``, which the core samples at edge p + 9) may return either.

A store to a line that the stream has not yet requested needs no revoke, because the request waits until the store is acknowledged. After a revoke the stream refetches from its first unread operand once the store is acknowledged, and sends credits again. Every ``op_revoke`` pulse caused by a store comes with a store that covers one of the stream's held lines. A store can revoke more often than needed because the block compares only bits 19 to 0 of line addresses, which alias at 64 MB.

The other places where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both operand ports read one stream in one cycle
     - both get the same operand, and the stream advances once if either port advances
   * - Descriptor for a running stream
     - the head packet aborts the stream. ``op_revoke`` of that stream pulses exactly 7 cycles after the head's transfer. Reads issued with credits received before that pulse return operands of the old descriptor. Credits received after it belong to the new descriptor, which starts once every return of the old one has arrived. Up to seven requests that the stream reserved up to the 3rd cycle after the transfer are still sent, in the stream's turns at the arbiter, and their returns are absorbed. With no other stream waiting and nothing holding them, they leave within 7 cycles of the transfer.
   * - ``CLOSE`` of a stream with returns in flight
     - ``op_revoke`` pulses 7 cycles after the transfer and the stream sends no further credit. Up to seven requests that the stream reserved up to the 3rd cycle after the transfer are still sent, in the stream's turns at the arbiter, and their returns are absorbed. With no other stream waiting and nothing holding them, they leave within 7 cycles of the transfer. A later descriptor for the stream starts after they have arrived.
   * - A stream reaches the end of its descriptor
     - the stream sends no further credit and stays open until closed or replaced
   * - Store covering a line of two streams
     - each stream revokes and refetches on its own
   * - Second store hit while a stream waits to refetch
     - the stream waits for the acknowledgement of the later store
   * - Two requests for one line from two streams
     - both are issued, and each stream gets its own copy
   * - L2 return or credit during reset
     - ignored. The reset rule makes sure that none arrives after reset.
   * - Read of a stream with no credit, or push with ``st_ready`` low
     - not allowed. The block's response is not defined.

Throughput
----------

Four streams of 64-byte operands, read back to back through both ports, fill their line memories at 0.95 lines per cycle or more while the L2 round trip stays under 64 cycles and L2 returns one credit per request.

Four unit-stride streams of 64-byte operands fill at one line per cycle in steady state when L2 returns every line together with its credit k cycles after the request, for every k from 1 to 63, and the core reads with advance in every cycle the two streams of which it holds the most credits, one on each port.

One stream alone, read on every cycle that holds a credit, drains at 0.25 lines per cycle or more for any L2 round trip up to 63 cycles. That is its share of the four-stream rate.

The round trip is counted from the cycle of the request to the cycle of its return, and L2 returns the request credit no later than the data.

Scan
----

``scan_en`` high shifts the 32 chains from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` must be low in functional operation. The chains are stitched in the layout, so their length and order are given by the implementation reports.
