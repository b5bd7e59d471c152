Spine trees on the branch and clock trim
========================================

The top's own clock check of ``top-branch`` found 2, 483 and 2,247 register pairs across the partition ports more than 30 ps apart at SS, TT and FF. The spine's leaves had been balanced to the partition registers at SS only, and the two sides of a pair scaled differently with the corner: the partition's clock path held the trunk's and the branch's wire, whose delay hardly changes from SS to FF, while the spine's path held BUFx4 chains and BUFx2 pads, which lose about half their delay. This record covers the changes that took the check to zero pairs at every corner, in three runs that share one tree stage, on the views of ``part-vt``.

Tree and ECO
------------

The spine's trees now hang from BUFx16f taps on the partition branch, one per row of partition pins, so that both sides of a pair share the trunk and the branch (specification, Clocking). A tree already late at its tap moves up the branch towards the trunk. The partition's abstract writes the register arrival at SS, TT and FF, and the top's ECO pads each leaf towards its targets at SS and FF together, aiming 8 ps late. The review of the change (design review T1 to T10) predicted that this alone would still miss at SS and TT, because the ECO's route draws every clock wire again, and found that a moved tree left the repeaters of its old feed driving nothing. The tree stage now removes clock buffers that drive nothing and repairs long clock wires again after the moves::

    Clock buffer wire17239 drives nothing and is removed
    Clock buffer wire17240 drives nothing and is removed
    Clock buffer clock_tap_spine_2 drives nothing and is removed
    Clock buffer clock_tap_spine_3 drives nothing and is removed
    [INFO RSZ-0048] Inserted 1 buffers in 1 nets.

Rows come apart when routed
---------------------------

At the tree stage the four partition pins came within 4.5 ps of each other at SS. Routed, the northern pins came 18 ps before the southern ones::

    Partition clock pins at SS: 351.9, 351.3, 368.9, 371.4 ps
    Partition clock pins at FF: 212.6, 212.1, 224.0, 226.2 ps

The southern row's clock nets carried more wire (8.9 and 17.0 fF against 3.1 and 12.3 fF on the same spans in the north) and two more spine taps, and its two BUFx24s and the taps were about 12 ps slower in cell delay alone. No pad is fine enough for this, but a Vt swap is, and it needs no new wire. The ECO now takes the cells that feed only the late pins one flavour faster, one at a time, while that narrows the spread at the worse corner, before it pads the leaves::

    Partition clock pins: clock_row_0_2 to BUFx24_ASAP7_75t_L, spread 10.1 ps
    Partition clock pins: clock_row_0_1 to BUFx24_ASAP7_75t_L, spread 6.8 ps

Clock trim after the ECO's route
--------------------------------

The vt stage repeats the pin balance on the final wires and then trims the leaves: a leaf still late against its targets at SS and FF takes its own pads and its driver one flavour faster, as far as brings the worse of its two errors nearest zero, unless hold at its registers falls under 8 ps. A clock net over 55 ps of slew at SS gets a faster driver first. In ``top-rows``::

    clock trim: max_length17245 drives net17209 at 61.4 ps, to BUFx4f_ASAP7_75t_SL
    Partition clock pins: spread 7.8 ps
    clock trim round 0: 783 leaves, up to 10.1 ps early and 41.1 ps late at SS, 14.8 and 9.2 at FF, gain 5.0 and 2.5 ps a swap, 378 leaves trimmed, 50 taken back for hold
    clock trim round 4: 783 leaves, up to 12.1 ps early and 36.3 ps late at SS, 14.8 and 9.2 at FF, gain 9.0 and 2.9 ps a swap, 0 leaves trimmed, 21 taken back for hold
    clock trim: 408 leaves trimmed, 833 cells swapped

The 21 leaves left late are those whose registers launch paths with under 8 ps of hold to spare. The pin balance found no swap that narrowed the spread at both corners here, since the latest pin at SS was a northern one and at FF a southern one.

Partition hops
--------------

The last slew pin of ``top-rows`` sat on a net whose BUFx3 driver stands in the north bar at (36, 319) and whose load stands in the spine at (98, 239), so the net crosses the partition ``u_ch0``, where no repeater can stand. Such a net is routed on M6 and M7 with a via stack at each end and came out slower than the ECO's estimate::

    wire26500/A                           320.00  335.93  -15.93 (VIOLATED)

The vt stage took its driver to SLVT, which left 323.6 ps in sign-off. A stronger driver placed and routed on the final database was tried in a scratch build: its legalization moved nothing, but the incremental detailed route stopped on an untouched flop's pin elsewhere (``DRT-1231``, no access point), so that step was left out. The ECO now instead gives every buffer under BUFx6f that drives across a partition, by at least 20 um each way, one twice as strong, right after its slew repair and before the setup and hold repair::

    partition hops: 78 drivers taken twice as strong

In ``top-hops`` no pin is over the slew limit at the end of the vt stage or in sign-off. A later review of the step (design review, H1 to H8) found that it did not cause that result. It selects a net by its pins' bounding box, which must overlap a partition by 20 um in both directions, so a net that runs straight over a partition is never taken. The 78 buffers it upsized drive the crossbar's registers from the spine to the south bar, around the corners of ``u_ch2`` and ``u_ch3``, and 76 of them have under 5 um of wire over a partition. The north bar's BUFx3 bank, to which the failing net of ``top-rows`` belonged, kept its masters. After the ECO's route one pin still read 321.0 ps (an INVx3 routed 142.6 um over ``u_ch3``), and the vt stage's slew round cleared it with one driver swap::

    before swaps: setup -21.5 ps, hold 21.6 ps at SS and 5.3 ps at FF, 1 nets over the slew limit
    slew round 1: 1 nets over the limit, 1 drivers swapped

``top-hops`` passes the slew limit because its ECO route came out differently from that of ``top-rows`` and because of that swap.

Runs
----

``top-shared`` ran the tree change, the ECO at SS and FF and the trim without the ECO's pin balance. It took the pairs to 2, 0 and 0, but one spine tree net read 62.4 ps of clock slew at SS against 60 ps, and sign-off read two pass-through pins over the slew limit. ``top-rows`` added the pin balance to the ECO and the clock slew step to the trim, and took the ECO on from the same detailed route. ``top-hops`` added the partition hops above to the ECO and took it on from the same detailed route again. All three ran at 10 threads. The tree stage of ``top-rows`` and ``top-hops`` is that of ``top-shared``, whose script differed from the final one in comments only. The partition's ECO was held back with ``make -o`` as in ``top-branch``; its code path is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-branch``
     - ``top-shared``
     - ``top-rows``
     - ``top-hops``
   * - pairs over 30 ps at SS, TT, FF
     - 2, 483, 2,247
     - 2, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - worst pair at SS, TT, FF (ps)
     - 35.6, 42.0, 44.0
     - 34.7, 23.8, 20.8
     - 21.5, 15.1, 19.9
     - 27.5, 15.2, 19.3
   * - worst clock-path slew at SS (ps)
     - under 60
     - 62.4
     - under 60
     - 58.2
   * - setup, hold at SS, hold at FF (ps)
     - +10.1, +19.9, +6.2
     - +16.0, +13.5, +7.6
     - +20.4, +19.8, +8.0
     - +10.8, +19.9, +8.1
   * - pins over the slew limit (sign-off)
     - 0
     - 2 (324.8 ps)
     - 1 (323.6 ps)
     - 0
   * - clock pads (tree and ECO)
     - 1,379 and 717
     - 1,140 and 1,081
     - 1,140 and 1,090
     - 1,140 and 1,090
   * - Vt swaps (clock, all)
     - 0, 33
     - 951, 954
     - 833, 842
     - 1,055, 1,060
   * - SLVT share
     - 3.1%
     - 3.2%
     - 3.1%
     - 3.1%
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (slew)
     - SIGNOFF FAIL (slew)
     - SIGNOFF PASS

In ``top-rows`` flat timing of both levels meets setup (+14.0 ps at SS) and hold (+19.8 ps at SS, +4.5 ps at FF), every boundary bus included, the scan shift simulation passes on all 32 chains, and the bench's pipeline run on the routed netlists of both levels reads latencies of 7 and 3 cycles (``make gate-latency``). After the runs, the lookup of the partitions' clock pins, which the ECO and the vt stage both made, moved into a procedure; the vt stage's session on the ECO database of ``top-rows`` chose the same 842 swaps with it.

What failed or is open
----------------------

``top-hops`` gives SIGNOFF PASS (28 checks) with the clock check passing at every corner and mode, and it is the current layout of the top. Flat timing meets setup (+10.8 ps at SS) and hold (+19.9 ps at SS, +4.5 ps at FF) on every boundary bus, the scan shift simulation passes on all 32 chains, and the gate-level run reads latencies of 7 and 3 cycles. Its vt stage started from -21.5 ps of setup after the ECO's route, and the trim, which speeds launching clocks too, took that to -35.2 ps before the setup round brought it to +10.8 ps with 4 swaps. The 20 leaves that hold kept from the trim stay up to 42.7 ps late against their targets at SS, but none of them meets a partition register across a port more than 30 ps away.

The runs are not one ``make signoff`` from a clean checkout: all three took the tree stage of ``top-shared``, and held back the partition's ECO with ``make -o``. The IR drop across the levels, measured for the first time by ``make ir-levels``, is 9.26% on VDD and 9.00% on VSS against 3% (pending list).
