Mesh for the drop across the levels
===================================

``make ir-levels`` read 9.26% on VDD and 9.00% on VSS against 3% on ``part-vt`` and ``top-rows``. It feeds each partition only where the top's M5-to-M8 stacks land and adds both levels' drops. Most of the drop lay at the top, 30 to 62 mV at the stacks over the register-file rows. The register files draw 80.7 of a partition's 88.8 mW, and their rows lie at the die's corners and along the mid channel. The assumed bump lattice started 25 um from the south-west corner, so it left no VDD pad above 275 um on a die 330 um high and no VSS pad within 50 um of the south and west edges. With M8 and M9 every 10.8 um per net, each pad fed one or two M9 straps, and each register file met one or two stacks of a net.

Estimate
--------

We estimated candidates with the check's own scripts on scratch copies of the routed databases of ``part-vt`` and ``top-branch``, with the supply wiring rebuilt by each variant's grid script and the pins cut again where needed. Nothing was placed or routed again.

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD across the levels
     - VSS across the levels
   * - Grid of ``top-branch``
     - 9.27%
     - 9.00%
   * - Bump array centred, grid unchanged
     - 5.09%
     - 7.70%
   * - M8 1.7 um and M9 2.0 um every 5.4 and 6.0 um, pins at 5.4 um, old bumps
     - 4.70%
     - 4.63%
   * - Register-file straps 0.312 um alone, old bumps
     - 8.89%
     - 8.80%
   * - Bumps centred, denser mesh and pins at 5.4 um
     - 2.76%
     - 3.02%
   * - The same with 0.312 um register-file straps (chosen)
     - 2.74%
     - 2.86%

The bumps remove the long run to the corner rows. The denser M8 halves the mesh's spreading and gives every register file three stacks a net, which also halves the partition's M5 run. The wider straps add cuts to each stack. As sign-off feeds the levels (pins tied at the top, whole pins held in the partition), the chosen change read 0.97% and 0.77% at the top and 0.26% and 0.34% in the partition. Fed at the stacks, the top alone read 2.37% and 2.50%.

The margin is thin and depends on the bump plan (integration notes, Power). The other order of the register-file straps read 2.91% and 3.05%, the rails swapped 3.72% on VDD, and the array moved 3 um in x 4.76% on VSS. Moved in y, it read at most 2.73% and 2.97% within 1.3 um either way and at 3 um north, and 3.24% on VSS at 3 um south. The review of the change (design review, P1 to P7) asked for the figure on the rebuilt layout before the 3% counts.

Change
------

- Bumps: one array of 16 um pads on a 25 um grid centred on the die, VDD on the sites whose row and column are both even and VSS where both are odd (42 and 36 pads).
- Top: M8 1.7 um straps every 5.4 um and M9 2.0 um every 6.0 um for each net, both within the kit's 2 um maximum and at its 1 um spacing.
- Partition: supply pins cut into pieces of up to 5.4 um (VDD 4.7 um and VSS 2.0 um above the south edge), and register-file straps of 0.312 um, centred on each register file (design review G5).

Both levels changed from the floorplan, because the partition's pins and views changed.

Global route on the new grid
----------------------------

Before the rebuild, both levels were taken to global route in a scratch build. The top read the partition's views from its tree stage, with the register arrival of ``part-vt``, since the tree stage has no routed arrival to write. The top's floorplan reported ``partition supply pin pieces: 4784, each under an M8 strap of its net``, twice the count before.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Layer beside the stacks
     - Its resource
     - Its usage
     - Setup WNS
   * - Partition, ``part-vt``
     - 0
     - M5
     - 302,291
     - 27.6%
     - 0
   * - Partition, new grid
     - 0
     - M5
     - 299,112
     - 27.9%
     - 0
   * - Top, ``top-shared``
     - 0
     - M6
     - 1,248,445
     - 6.3%
     - -16.0 ps
   * - Top, new grid
     - 0
     - M6
     - 1,218,415
     - 5.7%
     - 0

The top's M6 carries little at global route, so the doubled stacks in the spine and bars cost 2.4% of its M6 resource and no overflow. The bus-plan cuts carried 1,244 nets across the south spine cut (19.3% of its tracks), as before.

Run from a clean checkout
-------------------------

Both levels were then built and judged by one ``make -j4 signoff SIGNOFF_JOBS=6 CHECK_THREADS=2 SIGNOFF_FLAGS=--record`` from a clean clone of ``8bf3a33``, with the flow's threads at 8 for the partition and 10 for the top (runs ``part-mesh`` and ``top-mesh``). It took 3 h 25 min to the last check. Sign-off gave SIGNOFF PASS at both levels, and every own check passed except the top's clock check at SS, where one register pair across a partition port stood 32.5 ps apart::

    FAIL u_ch0/scan_in[0]: u_pass.north_data[371]_reg/CLK at 665.6 ps and u_ch0/u_chctl.operand[51]_reg/CLK at 633.2 ps, 32.5 ps apart, limit 30.0 ps
    boundary: 4668 port pins with register pairs, 7128 pairs, 1 over 30.0 ps, worst 32.5 ps at u_ch0/scan_in[0]

The drop across the levels now meets 3%, close to the estimate::

    ir_levels: worst VDD 2.75% across the levels, limit 3.00%
    ir_levels: worst VSS 2.87% across the levels, limit 3.00%

The VSS figure has 0.9 mV of margin, and it depends on the bump plan as the integration notes give it.

Partial trim
------------

The late spine register sat on a leaf that the vt stage's clock trim had taken back whole, because its full trim took hold at the leaf's registers under the 8 ps margin. 117 leaves were taken back so in the first round, and the latest leaf stayed 37.2 ps late at SS. The trim now tries fewer swaps before it gives a leaf up, down to one. On the same routed top, read by the vt stage on extracted wires:

.. list-table::
   :header-rows: 1

   * - vt stage on ``top-mesh``'s ECO
     - Whole trims only
     - Partial trims
   * - Leaves trimmed (in part)
     - 684
     - 725 (78)
   * - Taken back for hold, first round
     - 117
     - 21
   * - Latest leaf at SS, ps late
     - 37.2
     - 12.6
   * - Latest leaf at FF, ps late
     - 14.2
     - 9.6
   * - Setup at SS, ps
     - 14.9
     - 19.6
   * - Hold at SS and FF, ps
     - 17.5 and 8.0
     - 20.3 and 8.4

The change is ``d76ce4b``. The same clone was brought to it and ``make -j4 signoff`` was run again with the same settings. The partition's vt stage ran again, because its script changed, and wrote a byte-identical database, so the partition's finish, views and the top's stages up to its ECO stood from the first start. The top's vt stage, finish and GDS ran again, and both levels and every own check were judged again (run ``top-trim``).

The first judgment of this second pass ran both levels' sign-off side by side, because the top's judgment did not wait for the partition's. The partition's run empties its folder first, so the top read no judged partition: its ``levels`` check failed on ``se_channel: no run of its own has judged this GDS`` and its power read 29.6 mW. ``make signoff`` now runs the top's judgment after the partition's (``e632c94``), and the third pass, in the same clone with ``SIGNOFF_JOBS=8``, judged both levels again and ran every own check. It ended with every group at exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part-mesh``
     - ``top-mesh``
     - ``top-trim``
   * - Sign-off
     - SIGNOFF PASS (27)
     - SIGNOFF PASS (28)
     - SIGNOFF PASS (28)
   * - Setup at SS (ps)
     - +11.2
     - +14.9
     - +27.6
   * - Hold at SS and FF (ps)
     - +30.0 and +4.5
     - +17.5 and +8.0
     - +20.3 and +8.4
   * - IR drop in sign-off, VDD and VSS
     - 0.26% and 0.34%
     - 0.90% and 0.72%
     - 0.90% and 0.72%
   * - IR drop across the levels, VDD and VSS
     - 
     - 2.75% and 2.87%
     - 2.75% and 2.87%
   * - Register pairs across the partition ports over 30 ps at SS, TT and FF
     - 
     - 1, 0 and 0 (worst 32.5 ps)
     - 0, 0 and 0 (worst 25.5, 14.8 and 18.7 ps)
   * - Flat timing: setup at SS, hold at SS and FF (ps)
     - 
     - +11.2; +17.5 and +4.5
     - +11.2; +20.3 and +4.5
   * - Worst slew (ps, limit 320)
     - 230.8
     - 304.3
     - 304.3
   * - Placed cells
     - 38,166
     - 42,240
     - 42,240
   * - SLVT share
     - 3.6%
     - 3.3%
     - 3.6%
   * - Power at TT (mW)
     - 88.8
     - 384.8
     - 384.8

Scan shift (8 and 32 chains), the floorplan and scan rules, gate-level latency (7 and 3 cycles), the four-state reset and the mutant proofs passed in both passes. The top's sign-off DRC ran on 204 of its 1,020 windows and the partition's on 36 of 150, as sign-off samples them. The hold buffers are 2,666 in the partition's netlist and 2,885 inserted by the top's repairs. Not run: a make signoff from a clean clone of ``e632c94`` itself. Its stages other than the top's vt stage and after are those of the first pass, which make reused because their inputs were unchanged in content.
