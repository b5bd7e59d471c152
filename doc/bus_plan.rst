Bus plan
========

The spine carries every wide bus of the block between the north bar, the four partitions and the south bar. The partitions use M1 to M5 and are blocked to the top on those layers, so the top routes signals over them only on M6 and M7, and in the spine, bars and mid channel on M2 to M7. M8 and M9 carry power only.

Buses and stations
------------------

Each bus is registered at both ends, so its wires have a whole cycle less the port budgets of the partition (the partition budgets document).

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Stations (registers)
     - Planned route
   * - pass-through
     - 577
     - north bar (``u_pass`` north, 9 gated groups of 64), south bar (``pt_out``)
     - M7 over the partition columns
   * - L2 return
     - 519
     - north bar (``u_retfan``, 8 gated groups of 64), partition (``ret_``)
     - M7 in the spine, M6 stubs into the pins
   * - stream heads
     - 4 x 513
     - partition (``hd_``), south bar (crossbar)
     - M5 and M7 in the spine, south heads partly over their partition
   * - operand buses
     - 2 x 512
     - south bar (crossbar, ``opN_data``)
     - M5 and M7 along the south bar
   * - requests, writes, store tags, commands
     - about 250
     - both ends
     - M5 in the spine

Use at the three cuts
---------------------

``make cut-usage`` counts, on the top's route guides, the nets that cross each cut on a vertical layer (M3, M5, M7) and reach at least 5 um past it on both sides, against the tracks of that layer in the region. The north cut is the north partitions' north edge, the mid cut the middle of the mid channel and the south cut the south partitions' south edge. The tracks are the layer's full count; the global router takes 25% of them off as its layer adjustment. The figures are from run ``top-groute-4`` (runs/top_clock.rst), with 0 overflow on every layer.

.. list-table::
   :header-rows: 1

   * - Cut
     - Spine, nets / tracks
     - Spine M3 / M5 / M7 (%)
     - West column (%)
     - East column (%)
   * - north
     - 704 / 6,438 (10.9%)
     - 20.0 / 6.8 / 0.3
     - 0.0
     - 0.0
   * - mid
     - 2,148 / 6,438 (33.4%)
     - 47.0 / 29.9 / 13.8
     - 0.3
     - 0.2
   * - south
     - 1,338 / 6,438 (20.8%)
     - 30.9 / 20.8 / 2.9
     - 3.6
     - 3.1

The router kept nearly every bus in the spine. The plan put the pass-through and half of the south heads over the partition columns on M7, but with the spine at a third of its tracks the router had no reason to leave it, so the columns carry almost nothing. The worst cut is the mid channel, not the bottom cut that the plan expected, because the pass-through and the return cross it in the spine beside the north heads. It stands at 47% on M3, the most used layer, well inside the 75% that the router allows.

Repeaters
---------

The flow buffers long nets itself, so the repeaters are where the placer and the resizer put them. Run ``top-groute-4`` holds 1,638 long-wire repeaters (``wire*``), 4,314 buffers from the placement repair, 1,268 input and 1,719 output port buffers, and 5,205 hold buffers, which sit mostly at the input ports and on scan paths. A split of these by bus is not measured.

Proof
-----

Flat timing of both levels with extracted parasitics (``make flat-timing``) is the proof that the stations and routes meet the clock. The worst slack of the paths through each group of partition pins is below, from the top of run top-eco-2 with the partition of part-eco-2 (setup at SS, hold at SS and FF, mode ``func``). Every bus across the boundary meets both. The one setup miss of that run lies inside the spine's arbiter, not on a bus.

.. list-table::
   :header-rows: 1

   * - Bus (partition pins)
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - L2 return (``ret_data``, ``ret_slot``, ``ret_valid``)
     - 56.3 (``ret_data``)
     - 124.4 (``ret_valid``)
     - 42.4 (``ret_valid``)
   * - stream heads and reads (``hd_data``, ``hd_credit``, ``hd_revoke``, ``rd_valid``, ``rd_advance``)
     - 252.7 (``hd_data``)
     - 155.7 (``hd_data``)
     - 59.5 (``rd_advance``)
   * - requests (``req_line``, ``req_slot``, ``req_valid``, ``req_credit``)
     - 447.4 (``req_valid``)
     - 181.6 (``req_valid``)
     - 95.8 (``req_credit``)
   * - store tags (``sa_tag0``, ``sa_tag1``, ``sa_two``, ``sa_valid``, ``sa_seq``, ``sa_acked``)
     - 174.4 (``sa_tag1``)
     - 213.6 (``sa_tag1``)
     - 99.0 (``sa_two``)
   * - configuration (``cfg_addr``, ``cfg_data``, ``cfg_valid``)
     - 23.7 (``cfg_data``)
     - 222.1 (``cfg_data``)
     - 104.8 (``cfg_data``)
   * - scan (``scan_in``, ``scan_out``)
     - 109.8 (``scan_out``)
     - 168.0 (``scan_in``)
     - 94.4 (``scan_in``)
   * - reset (``rst_n``)
     - 564.6 (``rst_n``)
     - 204.5 (``rst_n``)
     - 103.7 (``rst_n``)

The use at the cuts and the repeater counts above are from ``top-groute-4`` and have not been measured again on the latest layout.
