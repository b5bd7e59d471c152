Bus plan
========

The spine carries every wide bus of the block between the north bar, the four partitions and the south bar. The partitions use M1 to M5 and are blocked to the top on those layers, so the top routes signals over them only on M6 and M7, and in the spine, bars and mid channel on M2 to M7. M8 and M9 carry power only.

Between the die edge and the outer edge of each partition's blockage lies a strip 3.24 um wide with free M2 to M5 tracks and no rows. The router ran the outermost pass-through bits down these strips on M3, 145 um without a repeater site, so the top's floorplan closes them to M2 to M5 and those bits cross the partitions on M7 as planned (runs record "Vt swap and edge strips").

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

``make cut-usage`` counts, on the top's route guides, the nets that cross each cut on a vertical layer (M3, M5, M7) and reach at least 5 um past it on both sides, against the tracks of that layer in the region. The north cut is the north partitions' north edge, the mid cut the middle of the mid channel and the south cut the south partitions' south edge. The tracks are the layer's full count; the global router takes 25% of them off as its layer adjustment. The figures are from the global route of the release run (runs record "Release 1.0"), with 0 overflow on every layer.

.. list-table::
   :header-rows: 1

   * - Cut
     - Spine, nets / tracks
     - Spine M3 / M5 / M7 (%)
     - West column (%)
     - East column (%)
   * - north
     - 608 / 6,438 (9.4%)
     - 20.0 / 2.3 / 0.1
     - 11.5
     - 11.1
   * - mid
     - 2,069 / 6,438 (32.1%)
     - 45.6 / 28.9 / 12.6
     - 0.2
     - 0.0
   * - south
     - 1,320 / 6,438 (20.5%)
     - 31.7 / 18.3 / 3.5
     - 4.7
     - 4.7

The router kept most buses in the spine. The plan put the pass-through and half of the south heads over the partition columns on M7. At the north cut each column now carries about 700 nets (11%), where ``top-groute-4`` had none; we have not traced which buses they belong to. At the mid cut the columns carry almost nothing. The worst cut is the mid channel, not the bottom cut that the plan expected, because the pass-through and the return cross it in the spine beside the north heads. It stands at 46% on M3, the most used layer, well inside the 75% that the router allows.

Repeaters
---------

The flow buffers long nets itself, so the repeaters are where the placer and the resizer put them. Run ``top-groute-4`` holds 1,638 long-wire repeaters (``wire*``), 4,314 buffers from the placement repair, 1,268 input and 1,719 output port buffers, and 5,205 hold buffers, which sit mostly at the input ports and on scan paths. A split of these by bus is not measured.

Proof
-----

Flat timing of both levels with extracted parasitics (``make flat-timing``) is the proof that the stations and routes meet the clock. The worst slack of the paths through each group of partition pins is below, from the release run (setup at SS, hold at SS and FF, mode ``func``). Every bus across the boundary meets both. The one setup miss of that run (-3.1 ps) lies inside each partition copy, not on a bus.

.. list-table::
   :header-rows: 1

   * - Bus (partition pins)
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - L2 return (``ret_data``, ``ret_slot``, ``ret_valid``)
     - 154.2 (``ret_data``)
     - 149.4 (``ret_valid``)
     - 52.9 (``ret_valid``)
   * - stream heads and reads (``hd_data``, ``hd_credit``, ``hd_revoke``, ``rd_valid``, ``rd_advance``)
     - 205.3 (``hd_data``)
     - 95.9 (``hd_data``)
     - 45.1 (``hd_data``)
   * - requests (``req_line``, ``req_slot``, ``req_valid``, ``req_credit``)
     - 449.9 (``req_valid``)
     - 127.7 (``req_valid``)
     - 65.9 (``req_valid``)
   * - store tags (``sa_tag0``, ``sa_tag1``, ``sa_two``, ``sa_valid``, ``sa_seq``, ``sa_acked``)
     - 205.8 (``sa_tag1``)
     - 165.6 (``sa_tag0``)
     - 75.3 (``sa_tag1``)
   * - configuration (``cfg_addr``, ``cfg_data``, ``cfg_valid``)
     - 229.6 (``cfg_addr``)
     - 251.0 (``cfg_data``)
     - 103.9 (``cfg_data``)
   * - scan (``scan_in``, ``scan_out``)
     - 119.4 (``scan_out``)
     - 205.1 (``scan_in``)
     - 75.6 (``scan_in``)
   * - reset (``rst_n``)
     - 456.9 (``rst_n``)
     - 202.8 (``rst_n``)
     - 78.6 (``rst_n``)

The repeater counts above are from ``top-groute-4`` and have not been counted again on the release layout. The use at the cuts is from the release run's global route.
