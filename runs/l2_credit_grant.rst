L2 credit grant
===============

With L2 answering 62 or 63 cycles after each request, the credit together with the data, four unit-stride streams filled at 0.985 and 0.970 lines per cycle, against the requirement of one line per cycle while the L2 round trip stays under 64 cycles. A credit spent on a request in cycle r returns in cycle r + k, passes the input register and the L2 credit count, and is spent on a request in cycle r + k + 3 at the earliest. 64 credits therefore covered k up to 61 and gave 64 requests in k + 3 cycles beyond it.

A block with registered ports cannot shorten the loop below k + 2, so 64 credits cannot cover k = 63 however the arbiter is built. The L2 port now grants 66 credits, one for each cycle of the loop at k = 63 (``8c230bb``, ``f2c274a``), and L2 must hold 66 requests whose credit it has not returned. The counter keeps its 7 bits and its logic.

Test
----

The ``stall`` run opens four streams of 64-byte operands at unit stride from a reset, reads the two streams with the most credits on the two ports in every cycle, and lets L2 return every line with its credit exactly k cycles after the request, for k = 62 and then 63 (``a44106d``). After 1,500 cycles it needs a return in each of the next 6,000 cycles.

.. list-table::
   :header-rows: 1

   * - Round trip k
     - 64 credits (``cc2a118``)
     - 66 credits (``f2c274a``)
   * - 62
     - 5,908 returns, 0.985
     - 6,000 returns, 1.000
   * - 63
     - 5,818 returns, 0.970
     - 6,000 returns, 1.000

The bench on 64 credits also fails the reset run, which finds 2 of the 66 credits unspent. With 66 credits all 12 runs pass, coverage is 100% of lines and branches, and the mutants are 26 of 30 with the same four survivors as before (9, 18, 20 and 21).

Runs
----

The partition's RTL is unchanged, so its layout is that of ``part-credits``. In a clone of ``cc2a118`` with the RTL change applied and a copy of that run's build, ``make all`` redid the synthesis of both levels. The partition's netlist came out byte for byte the same, so none of its later stages ran again. The top was rebuilt from synthesis (10 threads): global route had no overflow and met setup, and detailed routing left no violation. The vt stage trimmed 722 leaves with 1,711 swaps and swapped no clock driver for slew. ``make -j4 signoff SIGNOFF_JOBS=6 CHECK_THREADS=2 SIGNOFF_FLAGS=--record`` then ran in the same clone at ``f2c274a`` and judged both levels. Sign-off gave SIGNOFF PASS at both levels (27 and 28 checks), every own check passed, and every group exited 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-credits``
     - ``top-grant``
   * - Top setup at SS, hold at SS and FF (ps)
     - +12.7, +23.5, +5.0
     - +12.4, +18.5, +10.1
   * - Flat setup, hold at SS and FF (ps)
     - +10.6, +23.5, +3.1
     - +10.6, +18.5, +3.1
   * - Top cells, all levels
     - 42,597, 148,245
     - 42,635, 148,211
   * - Hold buffers at the top
     - 2,897
     - 2,806
   * - Pairs across partition ports over 30 ps (worst at SS, TT, FF)
     - 0 (23.3, 21.7, 26.3)
     - 0 (16.0, 15.5, 22.8)
   * - Port skew at SS (ps)
     - 24.1
     - 22.9
   * - IR in sign-off, top (VDD, VSS)
     - 0.85%, 0.77%
     - 0.88%, 0.75%
   * - IR across the levels (VDD, VSS)
     - 2.75%, 2.87%
     - 2.75%, 2.87%
   * - SLVT at the top
     - 2.9%
     - 3.2%
   * - Power at TT
     - 383.6 mW
     - 383.8 mW

The worst setup path is still the arbiter's head select, ``u_arbiter.g_stream[1].read_pointer[0]_reg`` to ``ok_reg``. The partition's figures are those of ``part-credits``, and flat timing still finds its worst hold inside the partition at FF (+3.1 ps).

In the same session the mutant proofs of a second, clean clone ran beside those of this run. Their two reset-return controls took 15.8 GB each on Yices, with 1 GB of memory left, so the clean clone's proofs were stopped. The proofs of this run passed.

Clean clone
-----------

A clean clone of ``f2c274a``, with an empty build folder, then ran ``make -j4 signoff SIGNOFF_JOBS=6 CHECK_THREADS=2 SIGNOFF_FLAGS=--record`` (runs ``part-clean`` and ``top-clean``). Every level was built from synthesis and judged. Sign-off gave SIGNOFF PASS at both levels (27 and 28 checks), and every own check passed. The mutant proofs are the one exception to a single make. They were the ones stopped for memory (above), and ``make -k xreset mutant-proofs`` ran them again alone in the same clone, where they passed.

The partition's synthesis and floorplan came out byte for byte as in ``part-credits``, but its placement did not. Detailed placement ended at an HPWL of 274,178.8 um against 274,178.7 um, from the same inputs and 8 threads, so a rebuild does not repeat the layout exactly. The figures of the two runs differ by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part-grant`` / ``top-grant``
     - ``part-clean`` / ``top-clean``
   * - Partition setup at SS, hold at SS and FF (ps)
     - +10.6, +24.8, +3.1
     - +11.3, +24.3, +2.6
   * - Top setup at SS, hold at SS and FF (ps)
     - +12.4, +18.5, +10.1
     - +17.9, +20.6, +9.1
   * - Flat setup, hold at SS and FF (ps)
     - +10.6, +18.5, +3.1
     - +11.4, +20.6, +2.6
   * - Cells, partition and top
     - 38,621, 42,635
     - 38,637, 42,992
   * - Pairs across partition ports over 30 ps (worst at SS, TT, FF)
     - 0 (16.0, 15.5, 22.8)
     - 0 (17.1, 17.4, 22.7)
   * - Port skew at SS (ps)
     - 22.9
     - 30.5
   * - Worst slew at the top (ps, limit 320)
     - 304.9
     - 319.0
   * - IR in sign-off, top (VDD, VSS)
     - 0.88%, 0.75%
     - 0.84%, 0.77%
   * - IR across the levels (VDD, VSS)
     - 2.75%, 2.87%
     - 2.75%, 2.87%
   * - SLVT, partition and top
     - 3.3%, 3.2%
     - 3.3%, 2.9%
   * - Power at TT
     - 383.8 mW
     - 384.1 mW

The clean clone's worst signal slew at the top is 1 ps inside the Liberty limit, and its FF hold inside the partition is 2.6 ps. Neither is a miss, but both are thin.
