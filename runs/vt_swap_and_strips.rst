Vt swap and edge strips
=======================

This run took the release databases on from their ECO. Two misses of release 1.0 had causes that a change of the routed database or of the top's floorplan could remove without touching the rest of the flow:

- the partition's one setup endpoint at -3.1 ps and its 4 slew pins, all lost in the ECO's reroute;
- the top's 63 slew pins, every one at the input of a repeater on a net that crosses a partition height in one piece.

Vt swap on the routed partition
-------------------------------

The ECO repairs on global routes and then draws every wire again, so a few picoseconds can always come back in its route. A Vt swap needs no wire at all: the ASAP7 flavours of a cell have the same outline, pins and obstructions and differ only in their implant layers (we compared the three LEF libraries cell by cell). The new ``vt`` stage therefore runs after the ECO's route. A first session extracts the routed database, times it at SS and FF with the SPEF read per corner, and takes every cell on the data path of each endpoint under 10 ps of setup one flavour faster (RVT to LVT, LVT to SLVT), registers and clock cells aside. A swap that takes the hold slack through the cell under 8 ps is taken back. The drivers of nets over the slew limit are then swapped the same way, registers included. A second session applies the list to a fresh copy of the routed database, because extraction redraws the wires in memory and drops the router's patches.

Two things in OpenROAD had to be worked around. A timing path read after a swap crashed the tool (an assertion in the vertex table), so each round reads all its paths before the first swap. The timer's running worst slack read -434 ps after a single swap of an AND2 on the failing path, while ``report_checks`` showed every path met and the worst at +2.9 ps, so the stage reports worst slack from a path search instead.

On the release partition::

    before swaps: setup -3.1 ps, hold 24.9 ps at SS and 4.5 ps at FF, 2 nets over the slew limit
    setup round 1: 11 endpoints under 10.0 ps, 45 cells swapped, setup now 14.0 ps
    slew round 1: 2 nets over the limit, 2 drivers swapped
    after 47 swaps: setup 14.0 ps, hold 24.9 ps at SS and 4.5 ps at FF, 0 nets over the slew limit

43 cells went from RVT to LVT and 4 from LVT to SLVT. One of the slew drivers is a scan flop, ``hd_data[464]_reg``, which went to LVT. Sign-off read the same figures: setup +13.975 ps, hold +4.51 ps at FF, and no pin over the slew limit. The stage's figures before the swaps equal sign-off's figures for the release (-3.12 ps, +4.51 ps), so its extraction and sign-off's agree on this layout.

Edge strips at the top
----------------------

All 63 slew pins of the release sat on the outermost bits of the pass-through bus, whose pins stand along the north and south edges above and below the partition columns. The router ran them down the strip between the die edge and the partition's blockage. That strip is 3.24 um wide (the top's 2.16 um core margin and the partition's own 1.08 um margin) and has free M2 to M5 tracks but no rows. A typical net::

    wire25195  BUFx4f_ASAP7_75t_L at (13.392, 22.140)  driver wire25196 at (13.392, 167.670)
               route M2 23.1 um, M3 145.4 um

145 um of M3 is about 4.5 kOhm, and its slew at SS reached 441 ps against the 320 ps limit. M7, which the bus plan gives the pass-through over the partition columns, has about a third of M3's resistance per micron. The top's floorplan now closes the four strips beside the partitions to M2 to M5 (16 routing obstructions), so these nets cross the partitions on M7. The global route shows the move, with no overflow in either run::

    layer   release usage   this run
    M3      574,115 (38.0%)   542,359 (37.4%)
    M7      274,861 (15.4%)   308,627 (17.3%)

Sign-off read the top of this run (``top-strips``) with 1 pin over the slew limit at SS (327.4 ps at ``wire25201/A``, against 63 pins and 441.3 ps), but with hold at FF 2.1 ps short on one input path, ``op1_req_stream[0]`` to ``u_xbar.stream_edge1[2]_reg``. The input's delay counts from the mean clock arrival, and the ECO's leaf pads had put that register 64 ps after it. Its data path is all RVT, so no swap could slow it.

Partition pins and spine leaves
-------------------------------

The release's own clock check found 445 register pairs across the partition ports more than 30 ps apart at SS. A study of the release layout on the sign-off SPEF reproduced the check (443 pairs) and gave three causes:

- the southern partition pins came 21.7 ps after the northern ones at SS, because their taps hung on trunk stops at their own heights and were evened by six BUFx2 pads on estimated wires, while the routed northern trunk came out 24 ps faster than estimated;
- one spine leaf could hold registers whose partition partners sat up to 42 ps apart inside the partition, and 24 of 244 port leaves had no time that met all of them;
- the ECO's pads stopped short of their targets, by a median of 15 ps, because they were counted rounding down and group by group, and later groups' pads moved earlier leaves through the shared nets.

No register was beyond help: the widest spread of any one register's partners was 26.9 ps at SS. The top's tree now feeds the four taps through a branch of BUFx24s from a trunk stop midway between the pin rows, splits a spine leaf whose registers' partners spread more than 10 ps, and pads every leaf towards the middle of its own partners, at the tree and in the ECO, counting all leaves together to the nearest pad (specification, Clocking). At the tree stage the four pins came within 1.1 ps of each other (375.1 to 376.0 ps, against 384.4 to 391.0), the leaves grew from 586 to 782 and the tree's pads from 364 to 1,379. Routed, the pins spread again, to 359.4 and 360.9 ps in the north and 372.2 and 373.5 ps in the south (the ECO's reading, late at SS), against 359.5 to 385.2 ps in ``top-strips``.

This ran as ``top-branch`` from the top's tree stage, in a build folder of its own, on the views of ``part-vt``. The ECO's script and its procedure file changed as well, so make would have run the partition's ECO again too. It was held back with ``make -o build/se_channel/eco.odb``, since the partition's ECO does not balance leaves and its code path is unchanged. A clean build runs it again. We did so afterwards, in a build of its own from the detailed route of ``part-vt`` with the flow of ``87c6e6d`` at 8 threads: the partition's ECO and vt databases came out byte for byte the same as those of ``part-vt``, and so did the swap list. The flow is that of ``f7e42ae`` except the vt stage's script, which was that of ``58bad26``. That script took the worst slack that it prints from the first path group, which at the top is the reset input's recovery check, so its log reads "setup 686.8 ps". ``f7e42ae`` sorts by slack; the swaps it chooses are the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``part-vt``, ``top-strips``
     - ``top-branch``
   * - partition setup / hold at FF (ps)
     - -3.1 / +4.5
     - +14.0 / +4.5
     - same partition
   * - partition pins over the slew limit
     - 4
     - 0
     - 0
   * - top setup / hold at FF (ps)
     - +5.2 / +3.5
     - +22.2 / -2.1
     - +10.1 / +6.2
   * - top pins over the slew limit
     - 63
     - 1
     - 0
   * - flat setup / hold at FF (ps)
     - -3.1 / +3.5
     - +14.0 / +2.3
     - +10.1 / +4.5
   * - pairs over 30 ps at SS / TT / FF
     - 445 / 61 / 56
     - 524 / 29 / 11
     - 2 / 483 / 2,247
   * - worst pair at SS / TT / FF (ps)
     - 56.7 / 46.7 / 43.0
     - 54.2 / 42.1 / 38.3
     - 35.6 / 42.0 / 44.0
   * - top hold buffers inserted (flow logs)
     - 1,164
     - 1,225
     - 3,111
   * - top delay cells in the layout
     - 2,576
     - not counted
     - 3,174
   * - top clock pads / leaf copies in the layout
     - 1,162 / 0
     - not counted
     - 2,096 / 196
   * - top clock power at TT (mW)
     - 4.5
     - not counted
     - 6.2
   * - top cells / power at TT
     - 40,571 / 382.8 mW
     - 40,301 / 382.4 mW
     - 42,049 / 384.3 mW
   * - sign-off
     - OPEN / OPEN
     - PASS / FAIL
     - PASS / PASS

The top's setup now rests on the vt stage. The ECO's route left -13.2 ps at SS (``l2_ret_tag[6]`` to ``ret_valid[1]_reg``) and -5.7 ps on two more paths, and 33 swaps brought it to +10.1 ps with hold unchanged at +6.2 ps at FF. Twelve of them took HB4xp67 hold buffers on the L2 input paths from RVT to LVT.

With ``top-branch`` both levels give SIGNOFF PASS, with 27 and 28 checks passed. The partition's judgment is that of ``part-vt``, whose layout ``top-branch`` merges unchanged.

What is still open
------------------

The clock check now fails at the other corners. Every leaf is balanced at SS, and at TT and FF the spine registers come early against their partners, by up to 42 ps at FF (``u_xbar.cross1[270]_reg`` at 346.7 ps against ``u_ch2/hd_data[270]_reg`` at 388.7 ps). The spine's clock path and the partition's scale differently from SS to FF, and this run does not balance at more than one corner. The release balanced worse at SS, so its errors at TT and FF happened to be small.

The hold buffers that repair inserted grew from 1,164 to 3,111, most of them (2,259) at the tree stage after the leaf pads moved the spine's registers. In the layout the delay cells grew from 2,576 to 3,174, the clock pads from 1,162 to 2,096, and the top's clock power from 4.5 to 6.2 mW at TT. The top's own checks otherwise pass: scan shift through all 32 chains, the floorplan and scan rules, the gate-level latencies (read 7 and pass-through 3 cycles) and flat timing. The partition's own checks passed in ``part-vt``.
