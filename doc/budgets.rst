Partition budgets
=================

Every port of ``se_channel`` is registered right at the partition's spine edge, and every spine net that meets a partition port starts or ends at a register in the spine or in one of the bars. A boundary path is therefore one repeated spine wire between two registers. We split its period into the outside delay, which the partition's constraints give for the port, and the partition share, which is the rest of the period. The outside delay covers the spine register, the wire and a margin. The partition share covers the short path from the pin to the port register and the clock uncertainty.

The split is an estimate from the floorplan. The first top-level global route and, at the end, the flat timing of both levels with extracted parasitics are what prove it.

Figures
-------

We time a chain of repeaters at SS on the kit's own wire resistance and capacitance for M6 and M7, with RVT cells. The chains start and end on ``SDFHx1``, the scan flop that every port register becomes, and carry one ``BUFx6f`` every 100 um, which is the repeater we plan for the spine buses. A 400 um and an 800 um chain are differenced, so the delay per micron leaves out the flops and the end segments. ``openroad -exit constraints/repeated_wire.tcl`` prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Condition
   * - Repeated wire on M7
     - 0.596 ps/um
     - SS, ``BUFx6f`` every 100 um
   * - Repeated wire on M6
     - 0.657 ps/um
     - SS, ``BUFx6f`` every 100 um
   * - ``SDFHx1`` clock to QN, slowest
     - 97.9 ps
     - SS, clock slew 60 ps
   * - ``SDFHx1`` clock to QN, fastest
     - 35.0 ps
     - FF, sharp clock
   * - ``SDFHx1`` setup
     - 48.9 ps
     - SS, sharp clock (33.1 ps at a clock slew of 60 ps)

Method
------

The outside delay of an input is the spine register's clock to output plus the wire. That of an output is the wire plus the setup of the spine register. We build it up as follows:

- The M6 figure is used for the whole route, since the horizontal legs run on M6 and it is the slower layer.
- Clock to output and wire carry the 5% late derate of sign-off.
- The wire gets 20% more for detours, the via stacks down to the pins and coupling.
- 30 ps are added for the skew between the registers on the two sides of a boundary, which the clock plan holds within 30 ps.
- The sum is rounded up to the next 10 ps.

With w = 0.657 ps/um this gives 1.05 x 1.2 x w = 0.83 ps per micron of route. An input at distance L gets 1.05 x 97.9 + 0.83 L + 30 ps, and an output gets 0.83 L + 48.9 + 30 ps.

Distances
---------

We put the origin at the south-west corner of the first floorplan (260 x 278 um). The south bar spans y = 0 to 20 um, the south partitions 20 to 140, the mid channel 140 to 148, the north partitions 148 to 268 and the north bar 268 to 278. The west partitions span x = 0 to 80, the spine 80 to 180 and the east partitions 180 to 260. Partition pins lie along the spine edge (x = 80 or 180) over the partition's full height, in the same order for both orientations.

Each length is the Manhattan length of the planned route for the worst bit:

.. list-table::
   :header-rows: 1

   * - Route
     - One end
     - Other end
     - Vertical (um)
     - Horizontal (um)
     - Length (um)
   * - L2 return
     - return register in the north bar, anywhere over the spine
     - lowest pin of a south partition
     - 253
     - 260
     - 513
   * - Stream heads
     - highest pin of a north partition
     - crossbar slice in the south bar, anywhere along the die
     - 258
     - 180
     - 438
   * - Commands, configuration, store tags, partition reset
     - register in the south bar or the spine, anywhere over the spine
     - highest pin of a north partition
     - 258
     - 100
     - 358
   * - Requests and request credits
     - lowest pin of a south partition
     - arbiter in the north bar, anywhere over the spine
     - 253
     - 100
     - 353
   * - Scan input
     - last flop of a spine scan segment, anywhere in the bars
     - farthest partition pin
     - 258
     - 180
     - 438
   * - Scan output and scan enable
     - top port on the south edge, anywhere along it
     - farthest partition pin
     - 268
     - 180
     - 448

The return's horizontal length is the worst case of its route over a column: 100 um across the spine, 80 um out to the far side of the column and 80 um back to the pin.

Budgets
-------

The partition share is the period less the outside delay. The partition's own analysis takes the 35 ps of setup uncertainty out of it.

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Spine register
     - Length (um)
     - Outside delay (ps)
     - Partition share (ps)
   * - ``ret_valid``, ``ret_slot``, ``ret_data``
     - in
     - return register of ``se_retfan``, north bar
     - 513
     - 560
     - 616
   * - ``rd_valid``, ``rd_advance``
     - in
     - command register of ``se_xbar``, south bar
     - 358
     - 430
     - 746
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - write register of ``se_decode``
     - 358
     - 430
     - 746
   * - ``sa_valid``, ``sa_tag0``, ``sa_tag1``, ``sa_two``, ``sa_seq``, ``sa_acked``
     - in
     - broadcast register of ``se_store``
     - 358
     - 430
     - 746
   * - ``rst_n``
     - in
     - partition reset register in the spine
     - 358
     - 430
     - 746
   * - ``req_credit``
     - in
     - credit register of ``se_arbiter``, north bar
     - 353
     - 430
     - 746
   * - ``req_valid``, ``req_line``, ``req_slot``
     - out
     - queue of ``se_arbiter``
     - 353
     - 380
     - 796
   * - ``hd_data``, ``hd_credit``, ``hd_revoke``
     - out
     - crossbar and credit registers, south bar
     - 438
     - 450
     - 726
   * - ``scan_in``
     - in
     - last flop of a spine scan segment
     - 438
     - 500
     - 676

The partition's ``rst_n`` is an ordinary registered input, because the spine synchronizes the reset before it reaches the partitions.

Scan ports
----------

``scan_out`` and ``scan_en`` are not spine registers at their far end but the top's own ports, so their outside delay starts from the top's port budget. That is 470 ps in ``func`` and 3,000 ps (30% of the period) in ``shift``.

- ``scan_out`` adds the 448 um route and the skew: 880 ps in ``func`` and 3,410 ps in ``shift``.
- ``scan_en`` adds the same and a further 200 ps for the top's buffer tree, which fans the enable out to the spine and all four partitions: 1,080 ps in ``func`` and 3,610 ps in ``shift``. The 200 ps is an allowance for about four buffer levels and was not measured.

In ``func`` the partition holds ``scan_en`` at 0 by case analysis, so only its ``shift`` figure is ever timed.

Shift mode
----------

The spine wires take as long at 10 ns as at 1.176 ns, so every other port keeps its ``func`` outside delay in ``shift`` and the partition gets the rest of the longer period.

Minimum delays
--------------

Every input has a minimum delay of 0. The spine's launching register alone takes at least 35.0 ps at FF, and each route has at least one repeater, so the real minimum lies above the 30 ps of boundary skew. Every output has a minimum delay of -30 ps, so the partition's own hold check covers the skew without credit for the spine's wire.

Electrical
----------

Partition inputs are driven by a ``BUFx2`` and outputs carry 5 fF, as at the top's ports. The spine places its first or last repeater within about 20 um of each pin, and 20 um of M4 (0.19 fF/um in the kit's wire model) with a repeater input comes to about 5 fF.

Top level
---------

The top's ports follow the specification's limits: 590 ps for ``l2_``, 530 ps for ``pt_`` and 470 ps for every other port in ``func``, and 30% of the period for every port in ``shift``. Minimum delays are 0. ``rst_n`` also gets the core-side budget, but it is asynchronous at the top pin. Its recovery check at the synchronizer is replaced by a bound of one period from the launching edge, without clock latency, and its removal check is dropped because the release is synchronized.

Against the release layout
--------------------------

Flat timing of the release run meets setup and hold on every partition bus, with at least 119 ps of setup at SS and 45 ps of hold at FF (the bus plan gives each bus's figure). The budgets therefore hold with room on every port. The budgets allow 200 ps for the ``scan_en`` tree, which was never measured when they were set. Timed flat at SS with the case lifted (``make scan-enable-timing``, release run), ``scan_en`` must change 2.60 ns before a ``clk`` edge at the top's pin to reach every scan-enable pin in time, so the tree takes far more than the allowance. Both modes hold ``scan_en`` by case analysis, so the allowance constrains no analysis, and the integration notes give the measured window instead.

