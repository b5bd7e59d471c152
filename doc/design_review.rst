Design review
=============

The plan was reviewed twice before the RTL, by engineers who had no part in it and were given only the requirements and the plan. Each fault below was shown with a failing case. The table keeps the case, its severity, what we changed, and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) unless the entry says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-bit head-ready signal reaches the spine three cycles after a pop and cannot tell one ready line from sixty, so each stream gets one read per 7 cycles and four streams fill at 0.57 lines per cycle.
     - serious
     - Operand credits. The partition counts operands ready to read and the core keeps the count (see S2 for the final form).
     - ``workload`` (fill rate), ``drain`` (one stream read on every cycle until empty)
   * - R2
     - With 12-bit partial tags, a store stream 256 KB plus 10 lines from a load stream hits on every store and the stream replays on every store.
     - serious
     - Tags hold line-address bits 19 to 0 (aliasing at 64 MB), and each store compares both lines it covers.
     - ``alias`` (no revoke at 256 KB, revoke and correct data at 64 MB)
   * - R3
     - A line promised to a read was never dropped, so a read 40 cycles after an overlapping store still returned old data and no ordering distance existed.
     - serious
     - A hit revokes the stream's credits, reads in flight are served, the rest is dropped and refetched after the store is acknowledged. D = 8 cycles from push to ``op_revoke``.
     - ``order`` (reads at D - 1, D and D + 40), Murphi pipeline model
   * - R4
     - A line held for the next operand of an unaligned row, or shared by eight strided operands, was freed from the tag check and returned old bytes after a store.
     - serious
     - A slot stays live until no unread operand needs its line, and the replay restarts at the first unread operand, first line included.
     - ``held`` (store into the held line of an offset-16 row and of a strided row), Murphi messages model
   * - R5
     - The spine was sized at mid height, but above the south bar four stream heads and 200 control wires need about 2,250 tracks against 2,000 in an 80 um spine.
     - serious
     - The spine is 100 um wide, the crossbar is sliced along the south bar, and the pass-through, the southern half of the return and half of each south head run on M7 over the partition columns.
     - first top-level global route, usage at the three cuts of the bus plan (not yet run)
   * - R6
     - A modulo region of 96 bytes puts the wrap inside a line, an unaligned wrapped base needs three lines, and an element at offset 62 spans two lines in either order, which the two-line rotator cannot serve.
     - serious
     - Elements are naturally aligned, the region is line-aligned, and a packing innermost dimension is ascending. The decoder rejects any other descriptor and sets ``dsc_error``.
     - ``descriptor`` (wrap mid-row, negative outer strides, each rejected descriptor)
   * - R7
     - A reset in mid-traffic let an L2 reply from before the reset fill a slot that was reserved again after it.
     - serious
     - The reset is at least 80 cycles and lasts until L2 has answered, L2 inputs are ignored in reset, and the credit count resets to the full grant (see S3).
     - ``reset`` (minimum length in mid-traffic, access in the first cycle after reset, random start state)
   * - R8
     - A stream idle through reset kept the old value of its clock-gated state, so ``req_valid`` could come out unknown.
     - serious
     - A gated register with a reset branch has reset in its gate's enable. Other gated registers hold data that a reset valid bit qualifies.
     - four-state Icarus reset simulation (``make xreset``), no control output unknown after reset
   * - R9
     - One feed point per bump gives about 4% top-level IR drop at 2.4 W/mm2.
     - serious
     - The 3% is shared as 2.5% for the top and 0.5% for the partition, and sign-off feeds the grid at points along the M9 straps under each pad.
     - IR drop at both levels in the first full pass (not yet run)
   * - R10
     - A BUFx12 leaf with one macro's two clock pins gives 78 ps of slew at SS against a 60 ps limit.
     - serious
     - The SDC limits clock-path transition to 60 ps, met at SS, with at most about 40 fF per leaf and a leaf for each macro clock pin.
     - own clock-slew script on the first routed layout (not yet run)
   * - R11
     - At 32 lines the twelve ``fakeregfile_32x46`` macros would count only their Liberty power.
     - minor
     - If the depth moves to 32, the partition limits name that macro at 2 mW.
     - the depth stays at 64 lines (see the synthesis record in runs/)
   * - R12
     - Flops, port buffers, crossbar and repeaters already give about 12,900 spine cells, so 16,000 leaves no room.
     - minor
     - None. The first synthesis gives the count and the planned size is corrected, never padded or cut.
     - first synthesis record in runs/
   * - R13
     - The locked cell ceiling is twice the estimate and does not guard the outline.
     - minor
     - None. The ceiling only stops a runaway synthesis. Utilization is held by the project's floorplan check.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Rows of 4-byte elements starting at byte 36 with an outer stride of 256 bytes need two new lines per operand. After eight credits the core reads on eight cycles in a row, but the macros give one line per cycle, so the operand register lacks a line from the second read on.
     - serious
     - Credits are sent only for operands already rotated into the operand queue (9 entries), whose lines stay in the tag check until the operand is read.
     - ``held`` (back-to-back reads of two-line operands on a full queue)
   * - S2
     - With a registered one-bit ready, the core's second read of the last credit is launched before the ready can fall, and pops an operand that is not there.
     - serious
     - ``op_ready`` is replaced by ``op_credit`` and ``op_revoke`` per stream. The core keeps the count and subtracts each advancing read as it issues it.
     - every run checks that the core reads only on credits and that every read is served, ``drain`` (nine reads on nine credits, then none)
   * - S3
     - The 80-cycle reset assumed an L2 reply bound that the requirements give only as a condition for throughput. A reply after 150 cycles fills a slot reserved again after the reset.
     - serious
     - The interface makes it an integration rule: reset lasts at least 80 cycles and until L2 has answered every request of this block. The block cannot check this itself.
     - ``latency`` (L2 answering in 120 to 150 cycles, reset held until L2 has answered)
   * - S4
     - A descriptor for a running stream was undefined. Old credits could admit reads of the new descriptor before it was filled, or the new one waited forever.
     - serious
     - The head packet aborts the stream at once. ``op_revoke`` follows 7 cycles after the head's transfer, reads on older credits return old operands, and the new descriptor starts after every old return has arrived.
     - ``descriptor`` (head on a running stream, close with returns in flight)
   * - S5
     - ``st_ack`` was not defined as visibility in L2, so a refetch after an acknowledgement from a write-back L1D could return stale data.
     - serious
     - The interface defines ``st_ack``: one per store, in push order, sent only when an L2 read from this block returns the store's data.
     - the testbench's load-store model acknowledges only after memory is written, and every operand is checked
   * - S6
     - The error status of a rejected descriptor had no output, so the core waited forever for its first operand.
     - serious
     - ``dsc_error[4:0]``, one bit per stream and one for the store stream, set on rejection and cleared by the next legal descriptor for the stream or by reset.
     - ``descriptor``

Changes found after the review
------------------------------

These cases were found by the protocol models, the first synthesis and the first top-level route, not by the reviewers. They changed the architecture, so they are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A core that samples ``op_revoke`` at the edge after it is driven can still read on an old credit in cycle p + 8. That read reaches ``rd_`` four edges after ``hd_revoke``, one edge after the queue was emptied.
     - serious
     - The read window is four edges after ``hd_revoke``. Reads issued up to cycle p + 8 may return either data, and new data is promised on credits received after ``op_revoke``.
     - Murphi pipeline model (``broken-window`` fails at three edges), ``order`` (a registered core reads in cycle p + 8 on an old credit)
   * - M2
     - More than 16 acknowledgements during a long drain carry ``sa_acked`` past the awaited store modulo 32, and the stream never restarts.
     - serious
     - The partition compares in every cycle from the hit and keeps the result until the restart.
     - Murphi messages model (``ack-wrap`` fails without the latch), ``held`` (20 stores acknowledged during a replay, then the store stream ends)
   * - M3
     - At 32 lines a 6-bit slot pin and an 8-bit L2 tag carry a constant bit, which the partition cannot time and the top cannot use.
     - minor
     - Slot pins are 5 bits and the L2 tag is 7 bits.
     - top-level placement with no unconstrained endpoint
   * - M4
     - 8,763 scan flops per partition in 4 chains give about 2,200 flops a chain, against the limit of 1,600.
     - minor
     - 8 chains per partition and 32 at the top.
     - floorplan and scan rule check in CI
   * - M5
     - One clock gate for the 577-bit north pass-through register (and for the 519-bit return register) takes its enable straight from ``pt_in_valid`` (``l2_ret_valid``). Its tree puts the gate about 260 ps ahead of its registers, and the enable path from the port misses by 52 ps at the top's first global route.
     - serious
     - Each 64-bit group has a gate of its own beside its registers, and the top's clock script delays a gate ahead of its clock pin when all its registers are early.
     - ``top-groute-4`` (WNS 0 ps), ``workload`` and ``latency`` (pass-through in 3 cycles, every operand checked against the reference model)

Review of the clock structure
-----------------------------

The clock structure of the specification replaced the tree builder's trees after the first full pass, so it was reviewed in the same way, against the requirements and the Clocking section only. Delays are hand calculations from the kit's Liberty tables at the corner named, not figures from a timing run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition's constraints drive every input from a ``BUFx2``, ``clk`` included. If the timing views carried that stage, the top would see every partition arc 36.5 ps late at SS (16.0 ps at FF) and place the spine registers that much too late.
     - serious
     - None needed for the views, which are written without ``set_driving_cell``, so the top counts the partition's insertion from its pin. The partition's own sign-off keeps the driver on ``clk``, which only makes its own port timing pessimistic.
     - The flat clock check (register pairs across the partition ports) and flat timing of both levels with the final views
   * - C2
     - A ``BUFx2`` pad adds 37.4 ps at SS ahead of an ``ICGx5`` leaf, and pads are counted so that no leaf passes the target. A padded leaf can therefore end up to 37 ps early while far leaves stay up to 15 ps late, which puts a pair across a boundary 52 ps apart against 30 ps.
     - serious
     - Not taken in this pass. The first pad is counted at 30 ps and later rounds at the measured figure, which keeps the error under one pad, and the routed layout is measured.
     - The own clock check on both levels' final layouts (leaf spread, port registers, boundary pairs)
   * - C3
     - The spine's ``BUFx4`` chains and the southern taps' pads stand in for trunk wire. Cells scale from SS to FF by about 0.45 and the wire by about 0.58, so a layout balanced at SS leaves south-bar registers about 22 ps ahead of the northern partitions' registers at FF.
     - serious
     - Not taken in this pass. Mirrored feeds of equal cells and wire for the four taps would remove it.
     - The own clock check and flat timing at TT and FF as well as SS
   * - C4
     - The partition budgets hold 30 ps for nominal skew across a boundary but nothing for the 5% derate on the top's clock paths below their last common buffer, about 0.1 x 158 ps = 16 ps between a south-bar register and a northern partition.
     - serious
     - Not taken in the budgets yet. The derate is in every flat timing run, which judges the boundary paths.
     - Flat timing of both levels at SS with extracted parasitics and 5% derates
   * - C5
     - Sixteen registers spread evenly over a 24 um square load a leaf with about 26 fF, and an ``ICGx5`` then gives 81 ps of slew at SS against 60 ps.
     - serious
     - Not taken. Tree nets over 50 ps at SS are split and leaf nets over it are reported by the clock script, and the routed layout is measured.
     - The own clock-slew check on every clock-tree pin of both levels at SS, TT and FF
   * - C6
     - The specification gave the reset synchronizer two flops with asynchronous reset and made every flop but its first stage an ``SDFH``, which has no reset pin.
     - minor
     - The Scan section now says that a flop with an asynchronous reset keeps it and takes scan data through a mux on D.
     - The scan rule check in CI and the scan shift simulation of both levels


Review of the power grid change
-------------------------------

The grid of both levels changed after the closing pass (runs record "IR drop at both levels"). A reviewer who had no part in it checked the grid scripts, the integration notes and the run record against the requirements, by hand calculation from the scripts, the technology LEF and sign-off's current and voltage maps. No layout tool was run for the review.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The partition's supply pins are 10.8 um pieces, and its own analysis holds each whole piece at the supply, while the top feeds a piece only under its 2 um M8 crossing. The M5 run from a crossing to a register file carries 92% of the register file's current and is counted at neither level, about 10 mV on VDD and 13 mV on VSS in a one-dimensional estimate, so the 3% of each rail is not shown across the levels.
     - serious
     - Fixed. ``make ir-levels`` feeds each partition only where the top's stacks land and adds the levels' drops. It read 9.26% VDD and 9.00% VSS in ``top-rows``, most of it at the top under the register-file rows, far from the assumed bumps. The assumed bump array is now centred on the die, M8 straps are 1.7 um every 5.4 um and M9 straps 2.0 um every 6.0 um per net, the partition's supply pins are cut into 5.4 um pieces and its register-file straps are 0.312 um wide (runs record "Mesh for the drop across the levels"). Across the levels the drop is 2.75% VDD and 2.87% VSS in ``top-mesh``.
     - ``make ir-levels`` on ``top-mesh``
   * - G2
     - The top was first described with estimates only.
     - minor
     - The top was routed on the new grid (top-route-4, top-eco-2) and its figures come from ``capuchin_se_5``.
     - ``capuchin_se_5``
   * - G3
     - The grid script called 2 um the maximum width of M8 and M9, but only M8 has a maximum width in the technology LEF.
     - minor
     - Comment and run record corrected. The finding was itself wrong: the kit's DRC deck gives M9 a maximum width of 2 um too (``M9.W.5``), which the LEF leaves out, so M9 stays at 2 um.
     - Sign-off's DRC
   * - G4
     - M9 straps over 1.805 um wide fall under the kit's minimum-cut rule for vias from above, which the SoC's vias onto the block's M9 must meet.
     - minor
     - Stated in the integration notes (Power).
     - None needed
   * - G5
     - The register-file pair is centred 0.108 um off the register file, with 0.186 and 0.402 um to the 5.4 um straps on its two sides, because the script takes the strap offset as the pair's lower edge while pdngen places the first strap's centre there. Spacing is met.
     - minor
     - Taken with the grid change for the IR drop across the levels: the offset is now the macro's centre less half the pair's width and gap, so every 0.312 um pair stands at least 0.198 um from the 5.4 um straps. The gap differs from column to column, because the register files repeat every 20.196 um and the straps every 5.4 um.
     - Sign-off's DRC of the partition
   * - G6
     - The pin pieces rest on the top's M8 phase at both partition rows, which holds only because the rows sit a whole number of 10.8 um pitches apart. A partition 6.48 um taller would leave the north rows' VSS crossings in the gaps between pieces.
     - minor
     - Taken. The top's floorplan stops unless every partition supply pin piece lies within 0.1 um of the centre of an M8 strap of its net. With the 5.4 um mesh both rows still sit a whole number of pitches apart.
     - The top's floorplan stage
   * - G7
     - The integration notes mixed figures of the new and the previous grid.
     - minor
     - Intro, clock, power and open items renewed from ``capuchin_se_5`` and ``se_channel_7``; the port timing table is still from ``capuchin_se_1`` and says so.
     - None needed


Review of the clock balance after routing
-----------------------------------------

The tree stage's target, the views' wires and the ECO's leaf balance changed after ``top-eco-2`` (specification, Clocking). A reviewer who had no part in the change checked the scripts, the specification and the run records against the requirements, by reading and hand calculation from the logs of ``top-eco-2``, its sign-off and own checks, and from trial runs of the new tree stage and ECO on that layout. No flow or sign-off run was made for the review. The release run (runs record "Release 1.0") covers every entry below.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - One target for every spine leaf, the partitions' mean register arrival, leaves the return-data pairs apart by up to 49 ps, since each partition's ``ret_data_q`` registers sit 24 ps after its mean and the two partition rows differ by 17 ps at their clock pins.
     - serious
     - The partition's abstract writes the mean register arrival behind every port (1,160 ports). The ECO gives each spine leaf whose registers reach partition ports within eight cells the middle of the partition registers behind them, each at its own partition's pin arrival. The rows' pin difference is not padded out.
     - The own clock check of the release run
   * - B2
     - The balance is made on extracted clock wires that the ECO then removes and routes again, which moved pins and leaf ends by 8 to 19 ps in the trial.
     - serious
     - Not taken. Keeping the clock wires through the ECO's full route was not tried on this router. The specification states the variance, and the routed result is judged by the own clock check.
     - The own clock check of the release run
   * - B3
     - Hold repair ran on the doubled wire capacitance, which hides hold misses (FF hold -7.4 ps at global route in the trial), and no later round repaired hold.
     - serious
     - Hold repair reads the kit's own estimate. Every global-route round repairs slew, setup and hold and reports all three.
     - Sign-off's hold at SS and FF of the release run
   * - B4
     - The kit's estimate already matches the extracted average (0.173 fF/um over the top's SPEF), so doubling the capacitance of changed nets over-repairs (4,105 buffers against 1,113 in the trial).
     - minor
     - Kept at 2 for the nets that repair builds, because the misses were on long bus nets with several times the average coupling (one carried 28 fF of coupling beside 6 fF to ground). The release run's slew and cell counts judge it.
     - Sign-off's slew check of the release run
   * - B5
     - A leaf later than its target is never pulled in, and the tree sizes its chains to the 90th percentile leaf.
     - minor
     - Not taken. The tree aims 25 ps early so that fewer leaves end late.
     - The own clock check of the release run
   * - B6
     - Comments and the specification compared late arrivals at the tree stage with the own check's middle arrivals.
     - minor
     - Figures restated in one measure (late at SS) and the rule each run used named.
     - None needed
   * - B7
     - The SDC's port reference register is chosen when the SDC is read, before the pads move it.
     - minor
     - The ECO reads the SDC again after the leaf balance.
     - Sign-off's port timing of the release run
   * - B8
     - The ECO checks no clock-path slew after adding pads.
     - minor
     - Not taken. Pads sit beside their leaf driver and the own clock check measures every clock pin.
     - The own clock check of the release run
   * - B9
     - The abstract's register arrival is taken with an ideal clock edge, about 4 ps earlier than behind the top's tap, and had no guard against a missing arrival or an unrouted view.
     - minor
     - Guards added: a missing arrival stops the stage, and an unrouted view writes no figure, which the top's tree stage then rejects. The edge is not modelled.
     - None needed

   * - B10
     - Outside the change: ``repair_clock_nets`` put SLVT ``BUFx3`` repeaters on the top's clock trunk (``wire16872``, ``wire16873`` in ``top-eco-2``), where the plan builds the tree from RVT buffers.
     - minor
     - Not taken in this release. The SLVT share stays far under its limit.
     - The own cell-mix check of the release run


Review of the vt stage, edge strips and partition branch
--------------------------------------------------------

The vt stage, the closed edge strips and the top's new tree (branch-fed partition pins, split spine leaves and per-leaf targets) were checked by a reviewer who had no part in them, against the requirements, the scripts and the records of ``part-vt``, ``top-strips`` and ``top-branch``.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Leaves are balanced at SS only. The spine's delay is built from BUFx4 and BUFx2 pads, which lose about 48% of their delay from SS to FF, while the partition's registers lose about 42%, so a pair matched at SS has the spine side about 21 ps early at FF. ``u_xbar.cross1[270]_reg`` and ``u_ch2/hd_data[270]_reg`` are 42.0 ps apart at FF, and 2,247 pairs are over 30 ps (56 in the release).
     - serious
     - The abstract writes the register arrival at every corner, the ECO aims each leaf at SS and FF together and the vt stage trims late leaves after routing (runs record "Spine trees on the branch and clock trim", review T1 to T10).
     - The own clock check of ``top-rows``: no pair over 30 ps at SS, TT or FF
   * - V2
     - The partition's abstract writes no register arrival behind ``scan_in``, so a chain-end spine flop aims at the common target. Both pairs over 30 ps at SS are at ``scan_in[3]`` (``op1_data[164]_reg`` against ``u_ch2/hd_data[277]_reg``, 35.6 ps), and so is the worst pair at FF.
     - serious
     - The abstract now writes the arrival behind the scan ports, and the top's partner search follows scan paths. The worst pair at SS in ``top-rows`` is still a ``scan_in`` pair, at 21.5 ps.
     - The own clock check of ``top-rows``
   * - V3
     - The vt stage of ``top-branch`` ran the script of ``58bad26``, whose printed worst slack came from the reset input's path group (686.8 ps), while the top's ECO route had left -13.2 ps of setup that the stage's swaps closed. The record named ``f7e42ae`` for the whole flow and did not say that the top's setup rests on the stage.
     - minor
     - Record corrected with the before and after figures. The printed worst slack is sorted across path groups since ``f7e42ae``.
     - Runs record "Vt swap and edge strips"
   * - V4
     - The slew round swaps registers too (``hd_data[464]_reg`` to LVT in ``part-vt``), which the record's wording excluded.
     - minor
     - Record corrected. A register's driver swap is kept, since the flavours share their layout and the flop's timing is re-read in every check.
     - Sign-off's slack of ``part-vt``
   * - V5
     - Routed, the branch-fed partition pins spread 14.1 ps (359.4 to 373.5 ps at SS), against 1.1 ps at the tree stage.
     - minor
     - The ECO and the vt stage even out the pins on the routed wires by Vt swaps of the cells that feed only the late pins (20.2 to 6.8 ps in the ECO of ``top-rows``).
     - The ECO's and the vt stage's logs of ``top-rows``
   * - V6
     - ``repair_design`` put SLVT ``BUFx3`` repeaters on the top's clock trunk again (``wire17239`` on the branch stop's net), where the tree is built from RVT buffers, and the trunk net then drives three loads where the comment says two.
     - minor
     - Not taken, as B10. The SLVT share stays far under its limit.
     - The own cell-mix check of ``top-branch``
   * - V7
     - The record counted hold buffers from the repair's log lines (1,164 to 3,111) and left out the clock's cost: 2,096 clock pads against 1,162, 196 leaf copies, and 6.2 mW of clock power against 4.5 mW at TT.
     - minor
     - Record completed with the layout's counts and the clock power.
     - Runs record "Vt swap and edge strips"
   * - V8
     - The leaf balance stops after four rounds, and the pads of the last round (4 at the tree, 3 in the ECO) are not measured again.
     - minor
     - Not taken. The vt stage measures every leaf again after the ECO's route and trims the late ones.
     - The own clock check of ``top-rows``


Review of the spine trees on the branch
---------------------------------------

The spine's trees on the partition branch, the ECO's balance at SS and FF and the per-corner register arrival of the views (specification, Clocking) were checked by a reviewer who had no part in them, against the requirements, the scripts and the records of ``top-branch``, by reading and hand calculation. No flow or sign-off run was made for the review, and no routed result of the change existed then.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The change's own estimate, corrected by its error against ``top-branch``, puts the worst pair across the ports near 40, 31 and 26 ps at SS, TT and FF. Spine registers that meet all four partitions carry the north and south pin difference in their window, whole ``BUFx2`` pads leave up to 12 ps at SS, and the ECO's route, which draws every clock wire again, moved pairs by up to 23 ps.
     - serious
     - The ECO evens out the partition pins on the routed wires before it pads the leaves, and the vt stage trims pins and leaves again after the ECO's route, by Vt swaps that need no new wire. The ECO aims 8 ps late, since the trim can only bring leaves in.
     - The own clock check of ``top-shared``, ``top-rows`` and ``top-hops``
   * - T2
     - A spine tree moved up the branch leaves the repeaters of its old feed driving nothing, and its new feed of up to 90 um gets none.
     - serious
     - Clock buffers that drive nothing are removed after the moves, and the clock nets get repeaters again (two repeaters and two taps removed, one repeater added in ``top-shared``).
     - The tree stage's log of ``top-shared``
   * - T3
     - The moves hang taps on the southern row's nets only, which made the southern partition pins 3.5 ps later at the tree stage. Trees join the nearest row, not the nearest point of the branch.
     - minor
     - The pins are evened out on the routed wires in the ECO and in the vt stage (T1). The choice of feed is unchanged.
     - The ECO's and the vt stage's logs of ``top-rows``
   * - T4
     - Pads aimed at FF push SS late. Replayed on ``top-branch``, 32 pairs came over 30 ps at SS against 2, and the spine's partner window is about twice as wide at SS as at FF.
     - minor
     - The vt stage's trim brings late leaves in at both corners. The window's width is not weighted.
     - The own clock check at SS and FF
   * - T5
     - The ECO and the views aim with late arrivals, while the clock check judges the middle of early and late arrival, about 4 ps apart on the worst pairs.
     - minor
     - Not taken. Both sides of a pair carry the same derate, so the two measures order the pairs alike.
     - The own clock check
   * - T6
     - TT has no target, and the fit that excuses it covers stages from the 1st to the 99th percentile, not every stage.
     - minor
     - The specification states what the fit covers. TT is judged by the own clock check.
     - The own clock check at TT
   * - T7
     - The per-corner arrival file names no database, the TT and FF sessions write their views before checking the file, and the TT lines are read by nothing.
     - minor
     - Not taken. make writes all three corners in one rule from one database, and the guard stops a second FF session. The TT lines are kept for the record.
     - The abstract's logs
   * - T8
     - Aiming a spine register at its scan partner moves its whole leaf of port registers by up to 36 ps, within the 5% port rule but using most of it. The partitions' scan outputs go to top-level ports, so the text's "into and out of" was wrong.
     - minor
     - Text corrected. The port-register spread is checked by sign-off at every port.
     - Sign-off's port skew of the top
   * - T9
     - Several sentences of the Clocking section said more than the scripts do (equal wire lengths after routing, the tree that moves, repeaters on every long clock wire, leaves that keep their time).
     - minor
     - Text corrected.
     - This review
   * - T10
     - Comments cited a build folder and study trials that no run record holds.
     - minor
     - Comments now cite ``top-branch`` and ``top-shared``.
     - This review

Review of the mesh and bump plan for the drop across the levels
----------------------------------------------------------------

The denser mesh, the partition's shorter pin pieces and wider register-file straps, and the centred bump array (integration notes, Power) were checked by a reviewer who had no part in them, against the requirements, the grid scripts, the technology LEF and the kit's DRC deck, by reading and hand calculation from the estimate's logs. No flow or sign-off run was made for the review.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The drop across the levels meets 3% at one position of the bump array only. Moved 3 um in x, VSS reads 4.76%, the rails swapped give 3.72% on VDD and the other checkerboard 3.22%. The tolerance in y was never measured.
     - serious
     - The integration notes list every pad centre and the tolerance, so that the SoC's bump map can be checked against them. The y tolerance was then measured in the same way: 1.3 um either way and 3 um north pass (at most 2.73% and 2.97%), 3 um south gives 3.24% on VSS.
     - Integration notes, Power
   * - P2
     - The VSS margin of the estimate is 0.95 mV, less than its spread. About 5% more register-file power, or the other order of the register-file straps (2.91% and 3.05%), would use it up. Fed at the stacks, the top alone reads 2.501% on VSS, so "each level inside its share" holds only as sign-off feeds the levels.
     - serious
     - The 3% across the levels counts only as ``make ir-levels`` measures it on the rebuilt layout. The notes say which feed each share figure uses.
     - ``make ir-levels`` on ``top-mesh``
   * - P3
     - The top's own M5-to-M8 stacks double in the spine and bars as well, where the stream heads cross to the crossbar slices on M6, and the estimate counted the M6 use over the partitions only.
     - serious
     - Judged at global route before the rebuild (run record "Mesh for the drop across the levels").
     - Global route of ``top-mesh``
   * - P4
     - Comments of the top's grid said that M8 keeps its centre lines (the VDD centres moved), that the register-file straps take two columns of cuts (now three) and that the grid is as dense as the kit allows (the 5.4 um pitch comes from the pin phase).
     - minor
     - Comments corrected.
     - This review
   * - P5
     - The design review's G5 entry gave 0.2 um on both sides of each register-file pair. The gaps differ from column to column, down to 0.198 um.
     - minor
     - Text corrected.
     - Sign-off's DRC of the partition
   * - P6
     - The feed points count an M9 strap as fed when its centre lies within 8 um of the pad's, so up to 0.78 um of a strap's width can lie outside the pad.
     - minor
     - Stated in the integration notes. The pad covers most of each such strap, and the figures' sensitivity to position is given with them.
     - Integration notes, Power
   * - P7
     - The change changes the assumed bump plan, which is part of the plan, and needs a record and a review entry.
     - minor
     - This section and the run record.
     - This review

Review of the ECO's partition hops
----------------------------------

The step of the top's ECO that takes drivers of nets across a partition twice as strong (runs record "Spine trees on the branch and clock trim", Partition hops) was checked by a reviewer who had no part in it, against the requirements and the ECO script, by reading, by hand calculation from the kit's Liberty and by scripts over the routed layout of ``top-hops`` and the netlists of ``top-rows`` and ``top-hops``. No flow, timing or sign-off run was made for the review. None of the fixes below is taken yet: the step and its comment are to be reworked together after the run from a clean checkout, so that the committed ECO stays the one that ran.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The step takes a net only when its pins' bounding box overlaps a partition by 20 um in both directions, so a net that runs straight over a partition is never taken. In ``top-hops``, 445 nets with a buffer of the sizes it takes run at least 20 um over a partition, and it misses 341 of them, 330 straight runs. The failing net's driver in ``top-rows`` (north bar to mid channel, 142.6 um over ``u_ch0``) is one of them.
     - serious
     - Select nets by the length of their global route over a partition, not by their pins.
     - The vt stage's slew round and sign-off's slew check, until then
   * - H2
     - The 78 upsized buffers of ``top-hops`` drive the crossbar's registers around the corners of ``u_ch2`` and ``u_ch3``, and 76 have under 5 um of wire over a partition. The run record credited the step with the slew result.
     - serious
     - Run record corrected: one pin read 321.0 ps after the ECO's route and the vt stage cleared it.
     - This review
   * - H3
     - The step reads cell positions before legalization, which moved cells by up to 72.8 um, and before the second repair round, whose 1,169 new buffers it never sees. Setup repair after it may undo its swaps.
     - serious
     - Run the selection in the round on global routes, or estimate nets over a partition with M6 and M7 resistance and capacitance so that slew repair sees them.
     - None yet
   * - H4
     - Inverters and other gates are never taken. The one pin left over the limit after the ECO's route in ``top-hops`` was on an INVx3 routed 142.6 um over ``u_ch3``.
     - minor
     - Map inverters as well, checked against the Liberty.
     - The vt stage's slew round, until then
   * - H5
     - Nets with several loads on the partitions' spine edges (such as the return bus's fan-out) span the spine, not a partition, and are not taken. 25 of the 26 such nets routed at least 20 um over a partition are missed.
     - minor
     - As H1.
     - None yet
   * - H6
     - 526 of the 642 nets that pass the test have under 5 um of wire over a partition. The cost is small: about 1 uW of leakage, 3.4 um2 and 34 fF of input load for the 78 in ``top-hops``.
     - minor
     - As H1.
     - None needed
   * - H7
     - The step logs only a count, does not check the result of each swap and bypasses the resizer's don't-use and don't-touch lists.
     - minor
     - Log each instance with both masters and its length over the partition, and stop on a failed swap.
     - None yet
   * - H8
     - The comment and commit text give 142 um as the wire over ``u_ch0`` (it is the driver-to-load distance) and say that such nets run on M6 and M7 (the upsized nets run on M3 to M5).
     - minor
     - With H1, so that the committed ECO stays the one that ran.
     - None yet

Review of the credit loops
--------------------------

The request link's five credits, the arbiter's eight-entry queues and the operand queue of nine entries (specification, Operand queue and credits, and L2 requests and returns), with the interface's new timing statements, were checked by a reviewer who had no part in them, against the requirements, the specification and the interface only. The reviewer counted every credit loop edge by edge and ran a cycle model of the request link and the arbiter written from the specification. The link credits and the operand queue were found to cover their loops, and D = 8, the revoke window and the 80-cycle reset to hold.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The L2 credit loop was not derived. A request in cycle r whose credit returns in cycle r + k can be followed on that credit in cycle r + k + 3, so 64 credits cover k up to 61. With credit and data both 63 cycles after the request the four streams fill at 64/66 of a line per cycle, not one.
     - minor
     - The loop is derived in the specification. A block with registered ports cannot cover k = 63 with 64 credits, so L2 grants 66, one for each cycle of the loop at k = 63 (interface, L2 port).
     - ``stall`` (four streams with data and credit 62 and then 63 cycles after each request, a return in each of 6,000 cycles). It fails on the 64-credit RTL at 0.985 and 0.970.
   * - L2
     - The interface said that requests reserved before an abort leave within 7 cycles. With four busy streams at weight 1 they leave in the stream's turns, every fourth cycle, up to 22 cycles after the transfer, and later with larger weights elsewhere.
     - minor
     - The interface gives the number of such requests and says that they are sent in the stream's turns at the arbiter, and within 7 cycles only with no other stream waiting (Ordering and outcomes).
     - None yet. No run aborts a stream of weight 1 while the other streams are busy.
   * - L3
     - The new statement that ``st_ready`` rises after a legal ``STORE_TAIL`` read as unconditional, which would allow a 17th store when 16 stores are unacknowledged across a new store descriptor.
     - minor as text
     - The rise is stated under the general rule (fewer than 16 unacknowledged). A trial bench that opened a new store stream with 16 stores unacknowledged saw ``st_ready`` stay low.
     - every run checks ``st_ready`` against the count of unacknowledged stores
   * - L4
     - The specification said that the decoder writes the store generator and the arbiter over ``cfg_``, which would need 8 cycles for a store descriptor, against 3 cycles of ``dsc_ready`` low after a legal ``STORE_TAIL``.
     - minor
     - The specification says that the store generator and the arbiter take their descriptor and weights straight from the decoder's packet registers.
     - None needed (documents)
   * - L5
     - The weights hold only while a stream's 32 slots cover its share of the round trip. At a long round trip a weight of 16 of 29 is capped by the stream's slots.
     - minor
     - The limit is stated next to the weights.
     - ``stall`` checks the shares at a round trip of 6 cycles only
   * - L6
     - The loop derivations left out stages: the macro read and the rotator in the operand loop, the shared edge of the pop and the credit register in the request loop. The interface gave one packet every two cycles beside ``dsc_ready`` low for 2 cycles after each transfer.
     - minor
     - Every stage is named, and the packet rate is one every three cycles.
     - None needed (documents)

Review of the L2 credit grant
-----------------------------

The grant of 66 L2 credits (interface, L2 port) was checked by a reviewer who had no part in it, against the requirements, the plan, the specification and the interface only. The reviewer recounted the loop edge by edge and ran a cycle model written from the specification. The model gave 0.985 and 0.970 lines per cycle at k = 62 and 63 with 64 credits, and one line per cycle for every k up to 63 with 66, with the credit together with the data or ahead of it. A reset asserted with 66 requests outstanding was found to clear them inside the 80 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The specification gave one name, the arbiter's credit register, to the link credit register and to the register behind the L2 credit input. Read as an extra stage ahead of the count, the loop is k + 4 and 66 credits give 66/67 of a line per cycle at k = 63.
     - minor as text
     - The stage is named the L2 credit count, which the grant reads.
     - None needed (documents)
   * - G2
     - The interface said that L2 must accept 66 outstanding requests without saying what outstanding means. With credits returned one cycle after the request and data 300 cycles later, one request is without its credit and 128 are unanswered, each with its own tag, so an L2 return table sized at 66 overflows.
     - minor
     - L2 holds 66 requests whose credit it has not returned, and up to 128 requests with distinct tags can be unanswered at once.
     - every run checks that no tag is reused while its request is unanswered
   * - G3
     - The interface's reset rule spoke of the 64-cycle round trip for which the block is sized. The block is sized for a round trip under 64 cycles, and a fixed round trip of 64 gives 66/67 of a line per cycle.
     - minor as text
     - The 80 cycles are said to cover L2 replies up to 64 cycles after the request.
     - None needed (documents)
   * - G4
     - The specification said that the shares follow the weights while a stream's 32 slots cover its share of the round trip. With weights 5, 2, 2 and 2 at k = 63, stream 0 should take 5/11 of 63 cycles, 28.6 lines, under 32 slots, but the model gave 0.39, 0.20, 0.20 and 0.20, because a slot is held about k + 16 cycles.
     - minor
     - The cap of about 31/(k + 16) lines per cycle for one stream is stated next to the weights.
     - None yet. ``stall`` checks the shares at a round trip of 6 cycles only.
