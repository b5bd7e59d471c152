Capuchin-SE integration notes
=============================

Capuchin-SE is delivered to the SoC as one hard block, ``capuchin_se``, placed between L2 and its DSP core. L2 and the incoming fill bus meet it on the north edge. The core, the load-store unit and the outgoing fill bus meet it on the south edge. Inside, four hardened partitions ``se_channel`` sit around a spine of top-level logic, and the SoC sees none of that structure. The ports and their behaviour are specified in the interface document, and the rules below are the ones that the SoC, L2 and the load-store unit must keep.

Every figure names the run that gave it. The current layout is that of runs ``part-credits`` and ``top-grant`` (runs records "Credit loops" and "L2 credit grant"). The partition was built by ``make finish-se_channel`` and ``make signoff`` in one clone, and ``make signoff`` in a copy of that clone's build rebuilt the top and judged both levels again (``part-grant`` is that judgment of the ``part-credits`` layout). Sign-off gives SIGNOFF PASS at both levels, and the project's own checks pass at both levels, the IR drop across the levels (``make ir-levels``) included. Where a figure is older, the section names its run.

Outline and pins
----------------

The die is 293.760 x 330.480 um (97,082 um2), with the core inset by 2.16 um on every side. The outline was fixed at RTL freeze (specification, RTL freeze) and the top was routed at that size in top-route-1. The block is built to be placed R0, with the north edge facing L2 and the south edge facing the core.

Every signal pin lies on the north or the south edge and is 0.24 um deep. M7 pins are 32 nm wide and M5 pins 24 nm wide. The exact positions are in the block's LEF. The positions below are from the layout of ``capuchin_se_1``, with x measured from the die's west edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position (x, um)
   * - ``l2_req_*``, ``l2_ret_*``
     - 557
     - north
     - M7
     - 96.8 to 196.9, over the spine
   * - ``pt_in_valid``, ``pt_in_data``
     - 577
     - north
     - M7
     - 289 pins from 2.3 to 96.6 and 288 from 197.1 to 291.4, over the two partition columns
   * - ``pt_out_valid``, ``pt_out_data``
     - 577
     - south
     - M7
     - each bit directly below its ``pt_in`` bit
   * - ``op0_data``, ``op1_data``
     - 1,024
     - south
     - M5
     - 2.3 to 291.5, bits of the two ports alternating
   * - ``clk``, ``rst_n``, ``dsc_*``, ``opN_req_*``, ``op_credit``, ``op_revoke``, ``st_*``, ``scan_*``
     - 256
     - south
     - M7
     - 114.4 to 179.7 on a 0.256 um pitch, with ``clk`` at 146.896, the middle of the edge
   * - ``VDD``, ``VSS``
     - 2
     - top
     - M9
     - straps over the whole die (see Power)

That is 2,991 signal pins. The operand bits are spread over the full width so that each bit leaves next to its crossbar slice. The SoC's operand wiring should keep that order rather than gather the buses at one point.

The top routes signals on M2 to M7, and the partitions use M1 to M5. M8 and M9 carry only the block's power mesh, which covers the whole die.

Clock
-----

``clk`` is the only clock, at 850 MHz (1.176 ns) in functional operation and 100 MHz (10 ns) in scan shift. It enters on M7 at the middle of the south edge. The top's tree drives the registers of the spine and bars and each partition's clock pin at the middle of its spine edge, and each partition builds its own tree from that pin. The top places the partition pins early by the partition's insertion delay, and after routing it evens out the partition pins and pads and trims its own leaves towards the partition registers that they meet, at SS and FF, so that the registers on both sides of every partition boundary come within 30 ps (specification, Clocking). The clock-path transition limit is 60 ps at SS.

Port timing is counted from the mean clock arrival at the top's own registers, which hold every functional port. This mean is the block's insertion delay as the SoC sees it. The SoC's tree must clock the registers on the other side of every port at the same time, so it must reach ``clk`` early by that insertion delay at every corner. A difference between the two arrivals comes straight out of the port budgets below.

The figures in this section are from ``make clock-check`` on both levels read flat in run ``top-grant``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - mean arrival at the top's 6,891 register clock pins (ps), the reference for port timing
     - 619.2
     - 459.3
     - 364.8
   * - spread of the top's registers (ps)
     - 600.9 to 642.2
     - 444.9 to 475.5
     - 347.1 to 378.9
   * - spread of the partitions' registers (ps)
     - 596.1 to 648.1
     - 447.3 to 489.8
     - 359.0 to 397.2
   * - slew at the ``clk`` pin (ps)
     - 23.5
     - 15.6
     - 11.7
   * - register pairs across the partition ports over 30 ps, of 7,664
     - 0 (worst 16.0)
     - 0 (worst 15.5)
     - 0 (worst 22.8)

The SoC sees the port registers' spread around the mean as skew at the ports. Sign-off allows 5% of the period (58.8 ps), and its clock check passes in run ``top-grant`` (22.9 ps at SS, 16.2 ps at TT, 16.1 ps at FF).

The SDC models the driver of ``clk`` as a ``BUFx2``. The pin drives one BUFx24 beside it, the root of the top's trunk, so its slew stays under 25 ps at SS. The SoC's clock driver must give 60 ps or less at ``clk``, into 2.40 fF at SS, the pin capacitance of the top's timing view (run ``top-branch``).


Port timing
-----------

Every functional port is registered in the spine or in one of the bars, with at most a port buffer and a few gates between the pin and its register. Each ``scan_out`` comes from the last flop of a partition chain. The SDC gives each interface an outside delay, which is the share of the period that the SoC takes outside the block. Both the outside delays and the minimum delays count from the mean arrival above. A minimum delay of 0 means that an input may change from the mean arrival on, and that an output does not change before it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Outside delay, ``func`` (ps)
     - Outside delay, ``shift`` (ps)
     - Minimum delay (ps)
   * - L2
     - ``l2_req_*`` out, ``l2_ret_*`` and ``l2_req_credit`` in
     - 590
     - 3,000
     - 0
   * - fill bus
     - ``pt_in_*`` in, ``pt_out_*`` out
     - 530
     - 3,000
     - 0
   * - descriptors
     - ``dsc_*``
     - 470
     - 3,000
     - 0
   * - operands
     - ``opN_req_*`` in, ``opN_data``, ``op_credit``, ``op_revoke`` out
     - 470
     - 3,000
     - 0
   * - stores
     - ``st_*``
     - 470
     - 3,000
     - 0
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 470
     - 3,000
     - 0
   * - reset
     - ``rst_n``
     - 470, from the clock's source edge
     - 3,000
     - 0, hold not checked

Every input is driven by a ``BUFx2`` and every output carries 5 fF in the analysis. A weaker driver or a heavier load in the SoC takes slack away.

The worst slack of each interface in run ``top-grant`` is below, from sign-off's slack for each endpoint (``make port-timing``, which prints this table). An input counts the endpoints whose worst path starts at one of its ports, and an output the ports themselves. Hold is the worse of SS and FF. These figures depend on the top's clock tree and will change with it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup in, SS (ps)
     - Setup out, SS (ps)
     - Hold in (ps)
     - Hold out (ps)
   * - L2
     - 32.3
     - 135.5
     - 33.9
     - 109.0
   * - fill bus
     - 28.3
     - 108.6
     - 32.2
     - 88.8
   * - descriptors
     - 239.3
     - 480.4
     - 20.6
     - 61.7
   * - operands
     - 62.4
     - 320.2
     - 16.3
     - 55.8
   * - stores
     - 51.2
     - 338.7
     - 13.4
     - 57.9
   * - scan, in ``func``
     - 197.0
     - 72.9
     - 11.1
     - 165.5

Inputs that start no endpoint's worst path, whose own slack is therefore not in the table: setup at SS ``l2_ret_tag[6]``, ``op0_req_advance``, ``op1_req_advance``; hold at SS ``l2_ret_tag[5]``, ``op1_req_advance``; hold at FF ``l2_ret_tag[5]``, ``op1_req_advance``.

In ``shift`` the worst setup slack at the ports is 6.35 ns (``st_ack``) and the worst hold slack is 47.3 ps (``pt_in_data[277]``), both at SS.

``rst_n`` meets its recovery check with 688.6 ps to spare at SS (2 endpoints, worst ``u_reset_sync.u_second/SETN``). No removal or hold check starts at ``rst_n``.

Reset
-----

``rst_n`` is the reset of the core cluster and is driven by the SoC's reset sequencer. It is asserted asynchronously and released through a two-flop synchronizer in the spine, after which a pipelined synchronous reset reaches the spine and the four partitions. The release is synchronized inside, so the SoC needs no timing relation between ``rst_n`` and ``clk``. The SDC gives ``rst_n`` the core-side budget from the clock's source edge and bounds its path to the synchronizer by one period, without clock latency.

The sequencer must keep these rules (interface, Reset):

- ``rst_n`` stays low for at least 80 cycles of ``clk``, and ``clk`` runs throughout, because everything past the synchronizer is reset synchronously.
- ``rst_n`` also stays low until L2 has returned the data and the credit of every request that the block issued up to the 3rd cycle after ``rst_n`` fell. The 80 cycles cover this only while L2 answers within 64 cycles. If L2 cannot bound its replies, the sequencer must wait for L2 to report that nothing of this block is outstanding.
- The core, its load-store unit and L1D are reset with the block, and L2 is not.

The block cannot check the second rule itself. A reply that arrives after reset would fill a slot that was reserved again after it (design review, R7 and S3). While in reset the block ignores ``l2_ret_valid``, ``l2_req_credit``, ``st_ack``, ``pt_in_valid`` and every request from the core, and its ready, valid, credit, revoke and error outputs are low from the 4th rising edge after ``rst_n`` falls. ``dsc_ready`` rises 5 cycles after the cycle in which ``rst_n`` rises within its 470 ps budget, and may take one cycle more for a later release.

The testbench's ``reset`` run holds reset for the minimum of 80 cycles in mid-traffic, and its ``latency`` run lets L2 answer in 120 to 150 cycles with reset held until L2 has answered (design review, R7 and S3).

Credits
-------

Two credit loops run through the SoC, and both set the block's rate (interface, L2 port and Reading operands).

- L2 grants 66 request credits, so it must hold 66 requests whose credit it has not returned. A credit can be spent again three cycles after it returns, so 66 credits keep one request a cycle going while L2 returns each credit within 63 cycles of its request.
- The core holds up to 9 operand credits of each stream, so its count of a stream must reach 9. With them one stream of one-line operands can be read on every cycle.

Store acknowledgement
---------------------

The block checks every store against the lines that it has prefetched, and it refetches a line only after the store is acknowledged on ``st_ack``. The load-store team must agree to this rule (interface, Store stream):

- ``st_ack`` is one pulse per store, in push order, for the stores presented on ``st_valid`` and ``st_addr``.
- The pulse is sent only when an L2 read that this block issues after the pulse returns the store's data. A store that is written only into a write-back L1D is not acknowledged.
- An acknowledgement is never sent after a reset for a store pushed before it, since the block counts acknowledgements from zero after reset.

An early acknowledgement lets a refetch return stale data, which the block cannot detect (design review, S5). A late one costs only time. A stream that a store has hit waits for its acknowledgement before it refetches, and a request for a line that an unacknowledged store covers is held in the arbiter. At most 16 stores are unacknowledged, which ``st_ready`` enforces.

Pass-through
------------

The fill bus from L2 to L1D passes through the block on two registers, one in the north bar and one in the south bar. A beat on ``pt_in`` in cycle t appears on ``pt_out`` in cycle t + 2 and is captured downstream at edge t + 3, so the bus takes 3 cycles against the load-store team's limit of 4. Beats keep their order and one can be taken on every cycle. ``pt_out_data`` is defined only while ``pt_out_valid`` is high. Both registers are clock-gated by the valid bit, the north one in groups of 64 bits.

The testbench measured a latency of exactly 3 cycles on every beat, on the RTL (``FIGURE pass_latency`` in the release run) and on the routed netlists of both levels (``make gate-latency`` in run ``top-grant``). Each side of the bus has an outside delay of 530 ps, and the worst slacks at its ports are in the port timing table. The route from the north bar to the south bar is inside the top's figures and is not reported on its own.

Scan
----

The block has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through spine segment k and then through chain k mod 8 of partition k / 8. Every flop but the first stage of the reset synchronizer is a scan flop, and every clock gate takes ``scan_en`` as its test enable. Shift runs at 100 MHz in mode ``shift`` with ``scan_en`` high. Capture runs at the functional clock and is timed as ``func``.

- The chains hold 1,375 to 1,377 flops at the top and 1,160 to 1,161 in each partition, against a limit of 1,600.
- The scan shift simulation passes on all 32 chains of the top's routed netlist with the partitions' routed netlist inside, and on the 8 chains of the partition (``make scan-sim`` in runs ``top-grant`` and ``part-grant``).
- In ``shift`` at the ports, setup has 6.35 ns of slack at SS and hold 47.3 ps (``pt_in_data[277]``), and inside the block sign-off's hold meets in ``shift`` at every corner (+10.1 ps at FF), all in run ``top-grant``.

``scan_en`` is held constant by case analysis in each mode (0 in ``func``, 1 in ``shift``), so sign-off times no change of ``scan_en``. The top fans it out through a buffer tree to the spine and the four partitions. ``make scan-enable-timing`` lifts the case and times the tree flat with both levels' parasitics at SS (run ``top-branch``). ``scan_en`` must change at least 2.64 ns before a ``clk`` edge at the pin and no sooner than 0.61 ns after one, over 45,038 scan-enable pins. A change of ``scan_en`` therefore needs at least 3.25 ns between the ``clk`` edges around it, which shift at 100 MHz gives. At 850 MHz that is more than two periods, so the switch between shift and capture needs a gap in the clock.

Power
-----

Each partition has M1 and M2 rails and M5 straps of 0.12 um on a 5.4 um pitch. A pair of 0.312 um M5 straps runs the full height over the middle of every register-file column, so that each register file meets its own straps and takes its current straight up from its M4 supply stripes. The partition's supply pins are pieces of its M5 straps, each up to 5.4 um long and centred where an M8 strap of the same net crosses in the top (VDD 4.7 um and VSS 2.0 um above the partition's south edge, then every 5.4 um). The partition's pins are therefore tied to the top's M8 pitch and phase, and a change of either needs new partition views. The M9 straps are wider than 1.805 um, so the kit's rules ask for at least two cuts in every via that lands on them from above.

The top adds M1 and M2 rails and M5 straps in the spine and bars (0.12 um wide on a 5.4 um pitch), and a mesh over the whole die of M8 horizontal straps, 1.7 um wide on a 5.4 um pitch for each net, and M9 vertical straps, 2.0 um wide on a 6.0 um pitch for each net. Both layers have a 2 um maximum width in the kit's rules. Stacked vias join M5 to M8 over the spine and over the partitions' supply pins, with single V5 and V6 cuts on their own M6 pads at a 0.096 um pitch. Inside the partition an M4 bar spans each register-file strap pair on every supply stripe of the register file. M6 and M7 carry no straps. The block's supply pins are its M9 straps.

We assume that the SoC feeds M9 from 16 um bump pads, 50 um apart for each rail, in one array on a 25 um grid centred on the die with as many rows and columns as hold a whole pad. Counted from the south-west site, VDD takes the sites whose row and column are both even and VSS those whose row and column are both odd, so each rail is a 50 um square lattice and the two are offset by 25 um in both directions. On this die the pad centres, in um from the die's south-west corner, are:

- VDD at (9.38 + 50i, 15.24 + 50j) for i = 0 to 5 and j = 0 to 6, 42 pads,
- VSS at (34.38 + 50i, 40.24 + 50j) for i and j = 0 to 5, 36 pads.

Sign-off feeds the grid at points along the M9 straps under each pad, generated by ``make sources``. A strap counts as fed when its centre lies within 8 um of the pad's centre. If the SoC's bump plan differs, the IR figures below do not hold, and the drop across the levels is sensitive to it. In the estimate made before the rebuild (on the routed databases of ``part-vt`` and ``top-branch`` with only the grid replaced), the array tolerated a shift of 1.3 um either way in x and in y, and of 3 um north (VDD and VSS at most 2.75% and 2.97%). A shift of 3 um south gave 3.24% on VSS and one of 3 um in x 4.76% on VSS, the rails swapped gave 3.72% on VDD and the other checkerboard (VDD on even columns and odd rows) gave 3.22% on VDD.

The 3% static IR drop of each rail is shared as 2.5% for the top and 0.5% for the partition, because their drops add. Sign-off adds the 2 mW of each register file to the power that its Liberty view gives at the workload's activity, so each register file counts 6.7 mW, 80.7 mW of a partition's 88.7 mW. The drop figures are therefore higher than a flat 2 mW a register file would give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block power at TT, partitions included
     - 383.8 mW
     - ``top-grant``
   * - Partition power at TT, register files included
     - 88.7 mW
     - ``part-credits``
   * - Top's static IR drop in sign-off, limit 2.5%
     - VDD 0.88%, VSS 0.75%
     - ``top-grant``
   * - Partition's static IR drop in sign-off, limit 0.5%
     - VDD 0.26%, VSS 0.27%
     - ``part-credits``
   * - Static IR drop across the levels (``make ir-levels``), limit 3%
     - VDD 2.75% (``u_ch1``), VSS 2.87% (``u_ch0``)
     - ``top-grant``

The power comes from the activity of the testbench's workload run (seed 1, 4,344 cycles at 1.176 ns, with the four streams filling at 0.999 lines per cycle and 1,254 stores, run ``top-grant``). Sign-off's analysis of the top ties all supply pin shapes of a partition together, as if the partition's grid had no resistance, and the partition's own analysis holds each whole pin at the supply. ``make ir-levels`` feeds each partition only where the top's M5-to-M8 stacks land and adds the two levels' drops. The top drops 12 to 18 mV at the stacks over the partitions and the partition 2.6 mV (``top-grant``), so VSS has 0.9 mV of margin at ``u_ch0``. The figure holds only for the bump plan above.

Estimates
---------

The register files (``fakeregfile_32x46``) have a typical view only, which is used at every corner with a 10% derate in place of 5%. These figures rest on it and are estimates:

- every timing figure of a path into or out of a register file, which includes the partition's internal timing and the flat timing of both levels,
- the power that each register file counts for power and IR drop.

The top's port timing does not pass through a register file.

Views
-----

``make handoff`` writes the GDS, LEF, a Liberty view for each corner, the netlist, the SPEF and the SDC of each mode for both levels into ``build/handoff``. The kit has one set of extraction rules, so one SPEF serves every corner. The views of release 1.0 were written from the release run. The current layout's views, written in run ``top-branch`` but not released, have these sizes: ``capuchin_se`` GDS 153.1 MB, LEF 0.47 MB, Liberty 2.6 MB a corner, netlist 11.0 MB, SPEF 84.5 MB; ``se_channel`` GDS 63.8 MB, LEF 0.23 MB, Liberty 0.96 MB a corner, netlist 6.7 MB, SPEF 84.3 MB. Each level's Liberty views are written one corner a session, from the extracted wires, and without the SDC's driving cell.

Open items
----------

None of the targets is missed in runs ``part-grant`` and ``top-grant``. The drop across the levels has 0.9 mV of margin on VSS, so it rests on the bump plan that the Power section gives.
