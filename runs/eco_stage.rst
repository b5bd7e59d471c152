ECO stage on the routed databases
=================================

The flow now runs an ECO stage between detailed routing and finishing at both levels (``flow/lib/eco.tcl``, then ``flow/lib/droute.tcl`` again). It opens ``droute.odb``, extracts parasitics and reads them for SS and FF by name, repairs slew, setup and hold with the margins of the block's ``setup.tcl`` (``eco_slew_margin``, ``eco_setup_margin``, ``eco_hold_margin``), legalizes, and saves ``eco_groute.odb`` with every signal wire removed and the global-route guides kept. The detailed router then draws every wire again from the guides and writes ``eco.odb``, which ``finish`` reads.

Why every wire is drawn again
-----------------------------

The first attempt (runs/eco_attempt.rst) extracted parasitics in the session that later routed. Extraction rewrites the wires in memory and drops the router's patches, so the router met a database full of markers and started over (673,290 violations in its first iteration). A second attempt extracted in a session of its own, so that the routed database kept its patches, and rerouted only the nets whose pins had changed or moved (1,819 nets after 844 hold buffers on ``part-route-2``). That route stopped twice on pins without access points next to untouched nets (DRT-1231), and on its third start it held two markers from the 17th iteration on and did not end in 2.5 hours::

    [ERROR DRT-1231] Pin sa_tag0_q\[3\]_reg/SE does not have access point
    [INFO DRT-0199]   Number of violations = 2.

Its first iteration also took 19 minutes, as long as a whole route, because the changed nets reach every part of the die. Drawing every wire from the guides takes the same time as the first detailed route, converges as that route does, and cannot meet stale patches. Extraction in the repair session is then harmless.

First ECO on the final layouts
------------------------------

``part-eco-1`` ran on ``part-route-3`` (8 threads), and ``top-eco-1`` on ``top-route-3`` against the views of ``part-eco-1`` (10 threads). The repair used a slew margin of 20% and setup and hold margins of 10 and 8 ps, and the old cells were locked during legalization::

    part-eco-1: ECO cells: 38 added, 6 resized or moved, 0 removed
    top-eco-1:  ECO cells: 553 added, 389 resized or moved, 0 removed
    routing violations left: 0   (19 and 26 minutes)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - part-route-3 (se_channel_4)
     - part-eco-1 (se_channel_5)
     - top-route-3 (capuchin_se_3)
     - top-eco-1 (capuchin_se_4)
   * - Setup at SS
     - -14.8 ps
     - +8.1 ps
     - -30.8 ps (3 endpoints)
     - -1.5 ps (1 endpoint)
   * - Hold at SS / FF
     - +21.8 / +8.3 ps
     - +33.2 / +10.6 ps
     - -9.5 / -1.0 ps
     - +2.8 / -2.4 ps
   * - Slew over 320 ps at SS
     - 170 pins, worst 499 ps
     - 19 pins, worst 329 ps
     - 302 pins, worst 559 ps
     - 89 pins, worst 426 ps
   * - Placed cells
     - 37,260
     - 37,298
     - 35,153
     - 35,706
   * - DRC, LVS
     - pass
     - pass
     - pass
     - pass

Flat timing of ``top-eco-1`` with ``part-eco-1`` reads -4.7 ps of setup at SS on 2 endpoints (``l2_ret_tag[5]`` into ``ret_valid[2]_reg``), and meets hold at SS (+5.5 ps) and FF (+7.7 ps). The read latency of 7 cycles and the pass-through latency of 3 hold on both routed netlists (``tests/cases/gate_latency.sh``, run ``gate-eco-1``).

What the first ECO left
-----------------------

- The reroute cost the arbiter's paths 12 ps of setup at the top, and 2 ps inside the partition.
- Slews that the repair had brought to 80% of the limit came out up to 28% over it. At the partition these are test-enable pins of clock-gate clones on scan-enable nets of up to 70 loads across 50 um. At the top they are inputs of the ECO's own wire buffers: with the old cells locked, legalization pushed new buffers up to 69 um from where the repair put them.
- One input-port hold path at FF (``pt_in_data[290]`` into ``u_pass.north_data[290]_reg``) was left by the repair (RSZ-0064).
- The partition's LEF of ``part-eco-1`` differs from the one that ``top-route-3`` was made with in the implant layers' obstruction edge (142.457 against 142.385 um), so the top's ``macros`` check fails there. In a build from a clean checkout the partition's ECO runs before its views are written, and the top is made with the final LEF.

The stage was changed after these runs: legalization no longer locks the old cells, since every wire is drawn again anyway; endpoints that hold repair leaves get a delay cell (``HB1xp67``) in front of their pin; the slew margin is 40%, and the top's setup margin 20 ps.

The changed stage on the new grid
---------------------------------

The changed stage first ran on ``part-route-6`` with the old cells free and the incremental global route kept. Legalization moved 2,072 cells by up to 12 um, and their nets kept guides that missed the moved pins. The detailed route then crept down by about a tenth an iteration (26,658, 9,039, 7,604, ... 2,151 after ten iterations, against 109 after five in the first route of the same database), and we stopped it after 31 minutes. The stage now routes every net globally again after legalization (53 s at the partition, no overflow), and that route converged as a first route does (0 violations after 20 minutes). ``part-eco-2`` and ``top-eco-2`` ran so::

    part-eco-2: ECO cells: 331 added, 2072 resized or moved, 0 removed
    top-eco-2:  ECO cells: 1151 added, 1816 resized or moved, 0 removed
    routing violations left: 0   (20 and 16 minutes)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - part-route-6, before the ECO (stage report)
     - part-eco-2 (se_channel_7)
     - top-route-4, before the ECO (stage report)
     - top-eco-2 (capuchin_se_5)
   * - Setup at SS
     - -2.0 ps
     - +4.0 ps
     - -50.5 ps
     - -22.7 ps (1 endpoint)
   * - Hold at SS / FF
     - +11.3 ps at FF
     - +25.1 / +7.5 ps
     - -29.4 / -22.8 ps
     - +13.5 / +5.3 ps
   * - Slew over 320 ps at SS
     -
     - 3 pins, worst 362.6 ps
     -
     - 147 pins, worst 434.9 ps
   * - Placed cells
     -
     - 37,603
     -
     - 36,312

Two causes remain. At the top, legalization still moves some of the ECO's buffers up to 69 um: those that the repair puts on nets crossing a partition land over the partition, where there are no rows, and end in the spine, so their input wires stay long. The arbiter path that misses setup (``u_arbiter.g_stream[3].read_pointer[1]_reg`` to ``ok_reg``) is launched from a spine leaf 109 ps later than the capturing one, the two registers sitting under different trunk stops. The repair brought it to +28 ps on estimates, and the reroute, which redraws the clock nets too, took 50 ps of it. Both are clock-tree and placement work rather than ECO work.
