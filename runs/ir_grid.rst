IR drop at both levels
======================

The closing pass left static IR drop far over its shares at both levels: 2.09% on VDD and 2.21% on VSS in the partition (limit 0.5%, ``se_channel_5``) and 11.0% and 16.8% at the top (limit 2.5%, ``capuchin_se_4``). We read sign-off's voltage and current maps of both runs, rebuilt the grids of the routed databases in scratch sessions with our own analysis scripts (same resistances, per-instance power and feed points as sign-off, which they reproduced exactly), and changed the grids of both levels. These scratch figures are estimates; the routed figures below are sign-off's.

Partition
---------

Standard cells dropped at most 5 mV. The worst nodes were the register files. Sign-off counts each at 6.7 mW (the 2 mW of the limits added to its Liberty view's power) and takes its current in at the middle of its eleven M4 supply stripes, which are 0.096 um high. A register file is 6.08 um wide and met one strap of each net of the 5.4 um grid, so the current ran up to 2 um along M4 (about 9 mV) and through two V4 cuts a stripe (about 5 mV)::

    fail drop/VDD: 2.0871 % (at most 0.5), 14.6 mV at u_linebuf.bank[5].u_regfile.narrow.u_macro (58.606, 9.648)

Straps over the register files alone, in a macro grid, are islands that the grid check rejects. The fix is a 0.216 um VDD and VSS pair over the middle of every register-file column, running the full height, with the 5.4 um straps moved to keep clear of them. It blocks 10.6% of the M5 tracks against 6.9% before. Global route took 53 s and found no overflow, and detailed routing converged as before.

Top
---

The worst nodes were the four partitions themselves. The analysis takes a hardened block's current in at the middle of each of its pin shapes, split equally. A partition's supply pins were its whole M5 straps, so about 7.4 mA of each strap entered at the partition's centre line and ran along 0.12 um of M5 to the nearest M8 crossing. With the current entering at the M8 crossings instead, on the same grid, the partition's node read 10.9 mV in place of 77 mV on VDD, and 13.2 mV in place of 117.6 mV on VSS, so about 86% and 89% of the figure came from where the analysis puts the current. The top's own cells dropped up to 18.7 mV on VDD and 24.6 mV on VSS (2.7% and 3.5%), worst in the north bar, the mid channel and at the die's edges.

Two changes follow. The partition's supply pins are cut into pieces of up to 10.8 um, each centred where the top's M8 strap of its net crosses, which is also where the top really feeds them, and the top's analysis then takes the current in there. The top's M8 and M9 straps go from 1.6 um to 2.0 um, M8's maximum width, with M8 on the same centre lines.

.. list-table::
   :header-rows: 1

   * - Variant (estimates on the routed layouts)
     - Partition VDD / VSS
     - Top VDD / VSS
   * - Grid of part-route-3 and top-route-3
     - 2.09% / 2.21%
     - 11.00% / 16.80%
   * - 0.12 um pairs over each register-file column
     - 0.55% / 0.56%
     -
   * - 0.216 um pairs over each register-file column
     - 0.25% / 0.29%
     -
   * - M8 and M9 at 2.0 um, partition pins whole
     -
     - 7.08% / 15.05%
   * - Partition pins in pieces, M8 and M9 at 1.6 um
     - 0.25% / 0.30%
     - 2.64% / 1.97%
   * - Partition pins in pieces, M8 and M9 at 2.0 um
     - 0.25% / 0.30%
     - 2.38% / 1.68%

Routed results
--------------

``part-route-6`` routed the partition from its floorplan with the new grid (5 threads, 33 minutes of detailed route, 0 violations), and ``part-eco-2`` is its ECO. Sign-off ``se_channel_6`` reads 0.24% on VDD and 0.35% on VSS::

    Percentage drop  : 0.24 %
    Percentage drop  : 0.35 %

``top-route-4`` routed the top from its floorplan with 2.0 um M8 and M9 against the views of ``part-eco-2`` (12 threads, 20 minutes of detailed route), and ``top-eco-2`` is its ECO. Sign-off ``capuchin_se_5`` reads 2.29% on VDD and 1.69% on VSS against 2.5%::

    Percentage drop  : 2.29 %
    Percentage drop  : 1.69 %

The grid change broke two DRC rules that no stock block breaks, both in sign-off's sampled windows of the top: M6.S.2 (1,946 markers) on the M6 pads of the single-cut M5-to-M8 stacks under the wider M8, and M4.W.3 (104 markers) inside the east partitions, where the 0.216 um straps meet the register files' M4 pins through bar vias. The partition's own run passed DRC on its own sampled windows. ``capuchin_se_4``, on the previous grid, passes DRC.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - part-eco-1, top-eco-1
     - part-eco-2, top-eco-2
   * - Partition IR drop, VDD / VSS (limit 0.5%)
     - 2.09% / 2.21%
     - 0.24% / 0.35%
   * - Top IR drop, VDD / VSS (limit 2.5%)
     - 11.0% / 16.8%
     - 2.29% / 1.69%
   * - Top DRC
     - pass
     - M6.S.2 and M4.W.3 fail

What is open
------------

- The partition's pin pieces are 10.8 um long, and its own analysis holds each whole piece at the supply, while the top feeds a piece only under its 2 um M8 crossing and takes the current in at the piece's middle. The M5 run between a crossing and a register file is therefore counted at neither level. A one-dimensional estimate of that run gives about 10 mV on VDD and 13 mV on VSS (1.4% and 1.9%), so the 3% of each rail is not shown across the levels. Pins cut to the M8 footprint would count it in the partition, which then needs wider register-file straps or more M8 crossings over the register-file rows.
- The two DRC rules above need the stack pads and the bar vias redrawn.
- The partition's pin pieces depend on the top's M8 pitch, offset and the partitions' rows, and no check holds the top's floorplan to that phase yet.

Not checked: whether the analysis counts every cut of a bar via as the kit's single-cut resistance, as we assumed.
