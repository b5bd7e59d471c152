Capuchin-SE specification
=========================

Capuchin-SE is the stream buffer beside one VLIW DSP core of the 5G baseband SoC. The core opens up to four load streams with descriptors and reads each stream as a register through two 512-bit operand ports. It also runs one store stream, whose addresses we generate. We prefetch each load stream from L2 into a line FIFO of its own, and we carry the load-store unit's 576-bit fill bus from L2 to L1D. The block runs at 850 MHz (1.176 ns) on one clock, ``clk``, in ASAP7, with 48 register-file macros.

What the neighbours see is specified in the interface document. This document gives the structure behind it: units, pipelines, ordering, reset, floorplan and clocking.

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Own cells, estimate
   * - partition
     - ``se_channel``
     - ``u_ch0`` NW (stream 0), ``u_ch1`` NE (1), ``u_ch2`` SW (2), ``u_ch3`` SE (3)
     - 24,000
   * - top
     - ``capuchin_se``, the spine and the four partitions
     - 1
     - 16,000

- ``func``: ``clk`` at 1.176 ns, ``scan_en`` = 0. Scan capture runs at the functional clock and is timed as ``func``.
- ``shift``: ``clk`` at 10 ns, ``scan_en`` = 1.
- Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF. TT gives power and IR drop. Uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV on cells and nets and 10% on the register-file macros, which have a typical view only.

Units
-----

Each partition ``se_channel`` holds one load stream:

- ``se_agen``, the address generator. It walks one descriptor (base, four dimensions, element size, ``pack``, modulo region) and gives per step the operand's byte address, its length, its first line, whether it needs a second line, and whether its first line is new. One module serves four roles: in each partition the fetch, assembly and serve generators, and in the spine the store generator.
- ``se_issue``, the request issuer. For each new line of the fetch generator it reserves the tail slot of the FIFO, writes that slot's tag, and sends the request to the arbiter over a credit link of five credits.
- ``se_linebuf``, the line FIFO. It holds ``FIFO_LINES`` = 32 lines of 512 bits in twelve ``fakeregfile_32x46`` macros (32 words of 46 bits, one read and one write port), each behind the wrapper ``se_regfile``. Macro k holds bits 46k to 46k + 45 of every line, so a line is written or read in one cycle across all twelve. The top 40 bits of the last macro are written with zero and never read.
- ``se_rotate``, the element rotator. It takes an operand's first and second lines, rotates the 128 bytes right by a[5:0] and zeroes the bytes from n on.
- ``se_tags``, the 32 partial line tags (line-address bits 19 to 0), compared with both lines of every store.
- ``se_chctl``, the stream control. It holds the descriptor registers, the state (closed, running, draining, waiting for a store), the slot ring, the operand queue and the operand credits.

The spine holds:

- ``se_decode``, the packet decoder. It checks descriptors and writes a load descriptor to its partition over a 32-bit configuration bus (``cfg_``). The store generator and the arbiter take the store descriptor and the weights straight from the decoder's packet registers.
- ``se_arbiter``, a weighted round-robin arbiter onto L2, with an eight-entry queue per stream, the L2 credit count and the 35-bit request register (a 28-bit line and a 7-bit tag, {stream, slot}).
- ``se_retfan``, the return fan-out. It registers each L2 return and drives one shared return bus with a valid bit per partition.
- ``se_store``, the store generator and the queue of 16 unacknowledged stores.
- ``se_xbar``, the operand crossbar, with the command registers and the delayed command of each port.
- ``se_pass``, the pass-through pipeline.
- ``se_reset_sync``, the reset synchronizer, and ``se_clock_gate``, the clock-gate wrapper, which are used at both levels.

Address generation
------------------

A generator keeps the address of the current operand and the start address of the current iteration at each outer level. A step adds one stride to one of them, chosen by which counters are at their end: ``stride0`` (or 64 with ``pack``) to the current address, or ``stride1``, ``stride2`` or ``stride3`` to the start of that level, which then also becomes the start of every inner level. The sum is wrapped into the modulo region with one correction, adding or subtracting the region's size. This is exact because the decoder rejects a stride longer than the region. Without a region the sum wraps at 2^34. With ``pack`` a counter of the row's remaining bytes gives the length, min(64, rest).

From the current operand the generator gives its first line L0 = a[33:6], the flag two (a[5:0] + n > 64), and the second line L1, which is L0 + 1 wrapped into the region. It also keeps the last line of the previous operand, P. The first line is new when there is no P or L0 differs from P, and the operand then needs new0 + two new lines. P is cleared at the start of a descriptor and at every restart. All roles of one stream run the same rule on the same descriptor, so they agree on which lines are new and on the slots that hold them.

Line FIFO and slots
-------------------

The 32 slots form a ring. The issuer reserves slots at the tail in line order, one per new line, and the assembler reads them in the same order. Each slot has three bits:

- pending, from reservation until its return has been written,
- filled, from the return until the slot is freed,
- live, from reservation until the slot is freed.

The head of the ring is the slot of the last line of the last operand that the core has consumed. Slots behind the head are free. The head slot stays live because the next operand can share its line, so a line stays in the tag check until no unread operand needs it.

A return is written into the macros in the cycle after it reaches the partition, whatever order the returns come in. A return always has a place, because its slot was reserved before the request left, so L2 returns need no back-pressure.

Operand queue and credits
-------------------------

The assembler reads the new lines of each operand from the macros, one line per cycle, keeps the last line of the previous operand, and passes the operand's one or two lines through the rotator into an operand queue of 9 entries. Each queue entry holds the rotated 512-bit operand and the slot of its last line. The partition sends ``hd_credit`` once for every operand that enters the queue, and the spine forwards it to ``op_credit``.

Credits are counted from operands in the queue, not from filled lines, because an operand that needs two new lines takes two macro reads. The queue covers the credit loop. A credit that the core spends on a read in cycle t can be spent again in cycle t + 9. The read pops the queue at edge t + 3, and the freed entry takes the next operand, read from the macros at edge t + 4 and rotated at edge t + 5. Its credit leaves the partition at edge t + 6 and passes two south-bar registers, so it is on ``op_credit`` in cycle t + 8 and the core counts it for reads from cycle t + 9. With 9 entries, and so 9 credits, a stream of one-line operands whose lines are filled can be read on every cycle. An operand that needs two new lines takes two macro reads, so its credit comes one cycle later.

The operand queue costs 4,608 flops in each partition. It replaces the plan's scheme of credits per filled line, which let two back-to-back reads need two macro reads in one cycle.

Read pipeline
-------------

A read takes exactly 7 cycles for every stream. The core launches it in cycle 0 and captures the operand at edge 7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 1
     - south bar
     - command of each port (valid, stream, advance)
   * - 2
     - partition edge
     - ``rd_valid``, ``rd_advance``
   * - 3
     - partition
     - operand register, from the head of the operand queue. An advancing read pops the queue and moves the ring head.
   * - 4
     - partition edge
     - ``hd_data``
   * - 5
     - south bar
     - crossbar, which selects one stream head per port by the command delayed from edge 1
   * - 6
     - south edge
     - ``op0_data``, ``op1_data``

When both ports read one stream in a cycle the command register merges them, so the partition sees one read whose advance is the OR of both.

Credit and revoke pipeline
--------------------------

``hd_credit`` and ``hd_revoke`` leave the partition from registers at its edge and pass two registers in the south bar, the second of which drives ``op_credit`` and ``op_revoke``.

Store pipeline and the distance D
---------------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - p + 1
     - south bar
     - push
   * - p + 2
     - spine
     - ``st_valid`` and ``st_addr``, the store queue entry, and the ``sa_`` broadcast to the partitions
   * - p + 3
     - partition edge
     - ``sa_`` inputs
   * - p + 4
     - partition
     - tag compare, one hit bit for each group of eight slots
   * - p + 5
     - partition
     - hit, the OR of the groups
   * - p + 6
     - partition edge
     - ``hd_revoke``
   * - p + 7
     - south bar
     - revoke
   * - p + 8
     - south edge
     - ``op_revoke``

So D = 8. A credit loaded at edge p + 5, together with the hit register, is still sent, because it reaches the core one cycle ahead of ``op_revoke``. From edge p + 6 on, the partition sends no credit for an operand of the old lines.

The core samples ``op_revoke`` at edge p + 9, so it can still issue a read on an old credit in cycle p + 8, and that read loads ``rd_`` at edge p + 10. The partition therefore serves reads from its queue while their ``rd_`` register is loaded no later than four edges after ``hd_revoke``, and drops the rest of the queue after that. The pipeline model showed that a window of three edges loses such a read.

Every line that can be read after the store is either live in the tag check at edge p + 4 or requested after the store entered the store queue at edge p + 2. A slot reserved at edge p + 4 or later sends its request at that edge, the request enters the arbiter queue one edge later and is compared there with every unacknowledged store. A slot freed before edge p + 4 was freed by a read issued no later than cycle p, which may return the old data.

Replay and abort
----------------

A store that hits a live tag starts a replay:

1. ``hd_revoke`` pulses and credits stop.
2. Reads that arrive within the window above are served from the operand queue. The serve generator advances with them and ends at the first operand not yet read.
3. The queue is emptied, fetching stops, and the partition waits until no slot is pending. Then every slot is freed.
4. Once the hitting store is acknowledged and the window has closed, the fetch and assembly generators are loaded from the serve generator, P is cleared in all three, and fetching restarts from the first unread operand, first line included. No restart is taken at an edge where the hit register is set.

``sa_acked`` is the count of ``st_ack`` pulses modulo 32, and ``sa_seq`` counts pushes from 0 after reset, modulo 32. A store is acknowledged when ``sa_acked`` - ``sa_seq``, modulo 32, is 1 to 16. The partition compares the two in every cycle from the hit on and keeps the result until the restart, because more than 16 acknowledgements can arrive during a long drain and carry the count past the store again. A later hit during the wait replaces the store to wait for and is compared at once.

A head packet or ``CLOSE`` aborts a stream the same way, without step 4. The partition sends ``hd_revoke`` for every abort, even when the stream is idle, so the core always sees the revoke 7 cycles after the packet. An open that arrives while the stream drains is kept and acted on when the drain ends.

The arbiter holds a queued request whose line equals either line of an unacknowledged store, with the full 28-bit line compared. The partition compares only 20 bits, which is enough for a replay that is rarely taken in vain and costs a quarter of the tag flops.

Configuration bus
-----------------

The decoder writes a partition with one 32-bit word per cycle.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Content
   * - 0 to 3
     - head packet, bits 31:0, 63:32, 95:64 and 127:96
   * - 4 to 7
     - tail packet, same order
   * - 8
     - command: bit 0 opens the stream with words 0 to 7, bit 1 aborts it
   * - 9 to 15
     - not used

For a head transferred in cycle t, command 8 with bit 1 is on ``cfg_`` in cycle t + 2. For a legal tail transferred in cycle t, words 0 to 7 are on ``cfg_`` in cycles t + 3 to t + 10 and command 8 with bit 0 in cycle t + 11. The decoder takes no packet while it writes.

L2 requests and returns
-----------------------

Each partition sends at most one request per cycle over ``req_``, with five credits, and the arbiter returns a ``req_credit`` for every request that leaves its queue. A credit spent on a reservation in cycle c can be spent again in cycle c + 5. The request register loads at edge c + 1 and the arbiter queue at c + 2, and the head compare register at c + 3. The pop loads the L2 request register and the arbiter's credit register at edge c + 4, and the partition's input register at c + 5, from which the issuer spends the credit in the same cycle. Five credits therefore let a stream with lines to fetch be granted in every cycle, and the queue of eight entries holds all five. The arbiter picks one stream per cycle among those with an eligible queue head, in round robin, and stays with a stream for up to its weight of requests in a row. It issues whenever it holds an L2 credit, so L2 sees a request in every cycle in which one is waiting. An L2 credit spent in cycle c is back for a grant in cycle c + k + 3 when L2 returns it k cycles after the request, since the request leaves from a register and the credit passes the input register of ``l2_req_credit`` and then the L2 credit count, which the grant reads. L2 grants 66 credits, one for each cycle of that loop at k = 63, so one request a cycle is kept going while the L2 round trip stays under 64 cycles. A slot is held from its reservation until its operand has been read, about k + 16 cycles, so one stream fetches at most about 31/(k + 16) lines per cycle (0.39 at k = 63). A share that the weights set above that cap is cut to it, and the other streams take the surplus.

An L2 return is registered in the north bar (edge 1), where its tag is decoded into one valid bit per partition, then at the partition (edge 2), and is written into the macros at edge 3.

Pass-through
------------

The fill bus has a register in the north bar (edge 1) and one in the south bar (edge 2), so it takes 3 cycles, one under the limit of 4. Both registers are clock-gated by the valid bit.

Reset
-----

``rst_n`` is asserted asynchronously into ``se_reset_sync``, two flops with asynchronous reset. Their output drives a register in the spine, which resets the spine, and a further register that drives each partition's ``rst_n``, which the partition registers once more. ASAP7's scan flops have no asynchronous reset, so everything past the synchronizer is reset synchronously. A gated register with a reset branch has reset in its gate's enable. Other gated registers hold data that a reset valid bit qualifies.

The minimum length of 80 cycles covers L2 replies up to 64 cycles after the request (interface, Reset), the two synchronizer stages and the distribution stages, with margin. The input registers of ``l2_ret_valid``, ``l2_req_credit``, ``st_ack`` and ``pt_in_valid`` are held at zero in reset, so a late reply is dropped. The L2 credit count resets to ``L2_CREDITS`` = 66. The decoder raises ``dsc_ready`` only once the partitions have left reset.

FIFO depth
----------

``FIFO_LINES`` is the sizing parameter, allowed from 32 lines (twelve ``fakeregfile_32x46`` macros) to 64 (eight ``fakeregfile_64x64``). It was set after the first synthesis to bring the partition nearest the estimate of 24,000 cells. The first synthesis of the partition gave 38,427 cells at 64 lines and 34,311 at 32, so the depth is 32. The count stays well above the estimate at either depth, because the operand queue (4,096 flops at the time, 4,608 now), the rotator and three address generators were not in it, so the planned partition size is corrected to the synthesized count rather than cut. The synthesis record in runs/ has the figures.

At 32 lines a slot number has 5 bits, so the partition's ``ret_slot`` and ``req_slot`` pins are 5 bits wide and the L2 tag {stream, slot} is 7 bits. Wider pins would carry a constant bit, which the partition could not time or use.

Four unit-stride streams need about 0.25 lines per cycle each, so with a round trip under 64 cycles a stream keeps about 16 lines in flight. With the 9 operands of the queue and the held line that fits in 32 slots, and the workload run measures the fill rate at this depth.

Floorplan
---------

The top is an I-shaped spine with a partition in each pocket. West partitions are placed R0 and east ones MY, so that all four spine-facing edges meet the spine and the pin order stays the same.

.. list-table::
   :header-rows: 1

   * - Region
     - Size, first floorplan
     - Content
   * - partition
     - 80 x 120 um
     - macros in two rows of four along the north and south edges on the outer side, pin edges facing plain channels of 5 um, logic in the middle band and along the spine edge
   * - spine
     - 100 um wide, full height
     - return fan-out, arbiter queues, stream-head repeaters, decoder, store generator, reset and clock trunk
   * - north bar
     - 10 um high
     - ``l2_`` and ``pt_in`` registers, arbiter and request register
   * - south bar
     - 20 um high
     - command, crossbar and ``opN_data`` registers, ``pt_out`` registers, ``dsc_`` and ``st_`` logic
   * - mid channel
     - 8 um high
     - repeaters

Clocking
--------

``clk`` enters at the middle of the south edge. Both levels build their trees with their own scripts, from the data flow, rather than with the tree builder: it balanced gated branches coarsely, and with a tree under each of the wide gates a partition's registers sat 411 to 465 ps behind its clock pin. The clock-path transition is limited to 60 ps at SS.

Leaf drivers
  Every register sits one cell below its tree. A clock gate is cloned once for every group of up to 16 of its registers within 24 um (halving the group's bounding box at the median), and each clone, an ICGx5, is placed at its group's centre. Clones share the enable and the test enable of the original gate. Free-running registers get a BUFx6f for each such group, and each register-file clock pin (25 fF) a BUFx12 of its own. A leaf net then carries about 15 fF, which an ICGx5 drives with 45 to 55 ps of slew at SS.

Partition tree
  A BUFx24 at the clock pin drives a tree that is built by halving as well: eight leaf drivers to a BUFx12, eight of those to a BUFx16f, and upwards four to a BUFx24, until the root drives four. Each net stays near 30 fF. About 800 leaf drivers give three levels below the root, so every register sees the port, the root, three tree buffers and its leaf driver. At SS a buffer stage costs 40 to 55 ps, which gives about 300 ps to the earliest register. A tree net over 50 ps of slew at SS is split by a BUFx24, which adds a stage to that branch. After routing, the vt stage takes every clock driver whose net is over 55 ps at SS one flavour faster, and once more where that is not enough, at both levels.

Balance
  Leaves differ by wire and load, by up to 70 ps at SS. Each leaf driver gets BUFx2 pads ahead of it towards a target at the 90th percentile of the leaves' mean arrivals, counted so that no leaf passes the target. A few far leaves therefore stay up to about 15 ps late instead of setting the insertion delay for all.

Top tree
  A BUFx24 inside the die at the clock pin starts a trunk of BUFx24s up the spine's centre line, at most 80 um apart, which ends at a stop midway between the two rows of partition clock pins. From that stop a branch of BUFx24s runs up and down the centre line, at most 60 um apart, to each row of partition pins, so the northern and southern pins see the same cells and, before routing, the same wire lengths. Each partition's clock pin has a BUFx16f tap beside it, fed from the branch at its row. Fed instead from stops at their own heights and evened by pads on estimated wires, the southern pins came 22 ps after the northern ones once routed, which alone took up most of the 30 ps across the boundary (release 1.0, SS).

  The spine's trees hang from the branch too. Each row of partition pins has a second BUFx16f tap on the branch for the spine, so that the spine registers and the partition registers share the trunk's and the branch's wires. Hung from trunk stops of their own (run ``top-branch``), the spine registers met the partition registers at SS but came up to 42 ps early at FF, because the partition's path holds that wire, whose delay hardly changes with the corner, and the spine's path held buffers and pads instead.

  The spine's leaf drivers are built as in the partition, and a driver whose registers meet partition registers more than 10 ps apart inside the partition (late arrival at SS from the partition's clock pin) is then split by that arrival, because one leaf time could not suit registers whose partners were up to 42 ps apart. The spine is cut into spans of at most 80 um, from the clock pin to the branch stop and from there to the north bar, and the leaves of each span get a tree of their own with spans of 40, 80 and 100 um per level, since a span's registers can spread over a bar or a channel across the die. Each tree is fed from the spine tap of the row nearest to it. A tree whose 90th percentile leaf is already later than the target at its tap is moved up the branch towards the trunk, one buffer at a time, with a BUFx16f of its own. The trees over the south bar, which spans the die's width, and at the branch stop, which is fed from a row 75 um away, are moved so. Repeaters left without loads by a move are removed, and clock wires over 60 um then get repeaters. Each tree is then fed through a chain of BUFx4s, which delays the spine registers to the arrival at the partition pins plus the partition's register arrival, less 25 ps. Each leaf is then padded towards a target of its own: midway between the earliest and the latest partition register that its registers meet within eight cells of logic, less 25 ps, or the common target for a leaf that meets none. Scan paths count as logic here, so the spine register that feeds a partition's scan input is aimed at the partition's first register on that chain too. The partitions' scan outputs go straight to top-level ports. The register arrival is the late arrival at the partition's register clock pins from its clock pin, which the partition's abstract measures on extracted wires at SS, TT and FF, over all registers and port by port.

Leaf balance after routing
  Estimated wires put the top's leaves within 31 ps of each other, while the routed spine registers spread from 624 to 708 ps (late arrivals at SS, run ``top-eco-2``): the early leaves came in up to 50 ps earlier than estimated, the late ones about as estimated. Routed, the northern partition pins also came 18 ps before the southern ones at SS (run ``top-shared``), because the southern row's clock nets carried more wire. The ECO therefore first takes the cells that feed only the later pins one Vt flavour faster, one at a time, while that narrows the pins' spread at the worse of SS and FF, and then pads the spine's leaf drivers once more on the extracted wires, with BUFx2 pads, towards the same per-leaf targets counted from the partition pins' routed arrival and without the early offset. The targets are taken at SS and at FF, and each leaf gets the whole number of pads that brings the worse of its two errors nearest to zero. TT gets no target of its own, since the TT delay of a clock stage lies within 2% of 0.39 times its SS delay plus 0.59 times its FF delay, for cells and wires alike (stages over 3 ps from the 1st to the 99th percentile, run ``top-branch``). A leaf's TT error therefore follows its SS and FF errors and is judged by the clock check. Every round measures all leaves again, because a pad also moves its siblings, and counts pads at the delay measured in the round before at each corner. The tree aims 25 ps early so that this step only has to add delay, and a leaf that is later than its target at both corners keeps its time. The ECO aims 8 ps late, because the vt stage can bring a late leaf in without new wires but cannot delay an early one. The clock nets are then routed again with every other net, so the routed figures differ from the ECO's by the variance of that route.

Clock trim
  After the ECO's route, every clock wire is drawn again, and leaves moved by up to 23 ps against their partners (run ``top-branch``). The vt stage therefore first gives a clock net over 55 ps of slew at SS a faster driver and evens out the partition pins again as the ECO does, and then measures every spine leaf on extracted wires at SS and FF against the same targets and takes a leaf that is still late one flavour faster, cell by cell along its own pads and its driver (RVT to LVT to SLVT), as far as brings the worse of its two errors nearest zero. The flavours share their layout, so no wire changes. Where those swaps take hold at the leaf's registers under the vt stage's margin, the leaf takes the largest smaller number of them that keeps the margin, or none.

The insertion delay that this structure reaches follows from its stages. In the partition, the port, the root, three tree levels and the leaf driver cost 40 to 55 ps each at SS, about 300 ps to the earliest register, and the pads to the target add about 30 ps. Routed (run ``part-route-3``), the partition's registers see 283 to 337 ps at SS (mean 307 ps, skew 55 ps), 203 to 245 ps at TT and 155 to 193 ps at FF, against 411 to 465 ps at SS for the first partition route. At the top, the root, the trunk to the middle stop, the branch and the tap bring the partition pins to 366 to 371 ps at SS on estimated wires and 360 to 365 ps routed (late arrival, run ``top-hops``), and the spine registers sit at that plus the partition's register arrival, 612 to 674 ps routed (the middle of early and late arrival, ``top-hops``), against 931 to 1,016 ps for the first top route. Half of the first figure would need two fewer stages in the partition and a shorter path from the top's clock pin to the partition pins, which are up to 300 um away.

Registers on both sides of every partition boundary must meet within 30 ps, and port registers must stay within 5% of the period of their level's mean arrival. A script of ours measures skew, insertion delay and the clock-tree slew on the final layout at each corner and mode.

Clock gates, all behind ``se_clock_gate``, sit on the pass-through and return registers (by valid), the operand, queue and crossbar registers (by read and write), the tags (by slot), the generator state (by step, and by outer level for the start addresses) and the configuration registers. The north pass-through register and the return register take their valid straight from a port, so each 64-bit group of them has a gate of its own beside its registers. With one gate for the whole bus, the gate was clocked far ahead of its 577 registers and the enable path from ``pt_in_valid`` missed by 52 ps at global route. The runs record on the top's clock tree has the figures.

Scan
----

Every flop but the first stage of the reset synchronizer is on a chain, and every clock gate takes ``scan_en`` as its test enable. A flop without an asynchronous reset is a scan flop (``SDFH``). ASAP7 has no scan flop with a reset pin, so a flop with an asynchronous reset keeps its reset and takes its scan data through a mux on D. The plan's 4 chains per partition and 16 at the top would give chains of about 2,200 flops in a partition of 8,763 flops, against the limit of 1,600. Each partition therefore has 8 chains (``scan_in[7:0]``, ``scan_out[7:0]``), and the top has 32. Top chain k runs through spine segment k and then through chain k mod 8 of partition k / 8, which keeps every chain near 1,300 flops. The chains are stitched by location in the layout, in a serpentine of 5 um bands cut into 10 um tiles. Inside a tile the flops of one clock net follow each other, so that most shift paths stay under one clock leaf and need no hold buffer.

RTL freeze
----------

The RTL is frozen from the first full pass on. Its last change split the clock gates of the port-enabled pass-through and return registers into 64-bit groups (design review M5), which the first top-level route called for. The partition's sign-off (run ``se_channel_2``) and the top's routing called for no further change. From here an RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

The outline at freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``se_channel``
     - 94.608 x 142.560
     - 13,487
     - 92.448 x 140.400
     - 12,980
   * - ``capuchin_se``
     - 293.760 x 330.480
     - 97,082
     - 289.440 x 326.160
     - 94,404
