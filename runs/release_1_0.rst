Release 1.0
===========

Release 1.0 is built by one ``make -j4 signoff`` from a clean clone, with the flow's threads fixed per level (8 for the partition, 10 for the top). This record gives the causes found after ``top-eco-2`` and ``part-eco-2``, what changed, how the release run went, and its figures.

Views without wires
-------------------

The abstract stage extracted parasitics and then wrote its Liberty views, but OpenROAD reads extracted parasitics into timing only from a SPEF. The partition's views were therefore written with no wire delay at all, and so were the finish stage's timing report and ``make report-NAME`` on routed stages. On the routed partition of ``part-eco-2``, at SS::

    view's clock tree path      before 182.8 to 236.2 ps   with wires 258.0 to 328.7 ps
    register clock arrival      before 222.0 ps (mean)     with wires 313.2 ps (mean, late)

The top's tree, its ECO and its sign-off all read those views, so every boundary path and the target of the spine's tree rested on them. The top's tree had been brought in line by an offset of 105 ps measured flat (``partition_leaf_offset``). The stages now write the extraction to a SPEF and read it back, and the abstract also writes the partition's register arrival, over all registers and behind each port (1,160 ports), which the top's tree and ECO read.

Top DRC of the grid change
--------------------------

``capuchin_se_5`` broke two rules that the 2 um M8 grid and the register-file straps brought in.

- M4.W.3: each bar via from a 0.216 um register-file strap onto a register file's M4 supply stripe leaves an M4 pad 0.216 x 0.096 um, and the deck forbids an M4 shape narrower than 0.481 um whose height is an even multiple of 24 nm. The partition holds 264 such pads. Its own sign-off passed only because the deck ran on 36 of its 150 windows, none of which held one. An M4 bar now spans each strap pair (0.504 um) on every stripe, inside the stripe and on its net.
- M6.S.2: the top's stacked vias onto the partitions' M5 pins split V5 and V6 into single cuts at a 0.086 um pitch, and a 0.216 um strap takes two columns of them, whose M6 pads then stand 32 nm apart against 40. The pitch is now 0.096 um.

A geometry probe of our own on the floorplans found 528 M4 edges of that height in the partition and 14,304 M6 spacings under 40 nm at the top before the change, and none after. It is a development probe, not a sign-off check: the release run's DRC judges the layouts.

The top's floorplan now also stops unless every partition supply pin piece sits within 0.1 um of the centre of an M8 strap of its net (design review, G6). All 2,392 pieces do. With the north row moved up 2.16 um the stage stopped on 1,196 of them.

Slew after the ECO
------------------

The 147 pins over the slew limit in ``capuchin_se_5`` sat on repeater chains of the pass-through bus. The SPEF shows why: the net into ``wire21545/A`` carries 33.8 fF, of which 27.9 fF is coupling to two neighbours over a long parallel run. The ECO had estimated its new nets from placement, which leaves such coupling out. The ECO now estimates the nets that slew and setup repair build with their wire capacitance doubled (``eco_wire_cap_scale``), repairs hold on the kit's own estimate, and then makes one round on global routes that repairs slew, setup and hold again before the final route (design review, B3 and B4).

Spine clock after routing
-------------------------

Routed, the spine's registers spread from 624 to 708 ps (late arrival at SS), against 676 to 707 ps estimated at the tree stage, and 1,552 register pairs across the partition ports were more than 30 ps apart. The top's tree now aims 25 ps early, at the partition pins' estimated arrival plus the partition's register arrival, and the ECO pads each spine leaf on extracted wires towards the partition registers that its own registers meet (specification, Clocking, and design review, B1 to B10).

Trial on the previous layout
----------------------------

Before the release run, the new ECO ran on the routed top of ``top-route-4`` with the views of ``part-eco-2`` and the partition's new register figures. Those views still had no wires, so the trial shows the stage working and not the release's figures::

    ECO leaf balance: 569 leaf drivers, 247 at partition ports with targets 671.9 to 721.9 ps
    ECO cells: 4201 added, 3254 resized or moved, 0 removed
    ECO round 2: 1275 cells added, at global route:
    ECO: 0 slew misses, setup 21.3 ps, hold 15.1 ps at SS and 8.0 ps at FF, at global route after the last round
    routing violations left: 0

After its route and extraction (``make report-capuchin_se`` on the trial, OpenRCX as in the flow) the trial read +20.2 ps of setup and +5.9 ps of hold over both corners, against -22.7 and +5.3 ps for ``top-eco-2``. It still had 73 pins over the 320 ps slew limit at SS (worst 432.0 ps), on repeaters that the ECO added to the pass-through bus. The net into the worst of them runs 4.5 kOhm in one piece, with 29.8 fF of coupling beside 4.1 fF to ground, so doubling the estimated capacitance did not reach it. Such a span crosses a partition, where no repeater can stand, and is limited by its wire rather than its driver.
