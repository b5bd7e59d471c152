Credit loops
============

With weights 16, 8, 4 and 1 and every stream fetching, L2 took a request in every cycle, but the shares were 0.308, 0.308, 0.307 and 0.077 and no stream got more than 4 requests in a row. A request link credit spent in cycle c came back only in cycle c + 5 (request register, arbiter queue, head compare, the arbiter's credit register and the partition's), so four credits let a stream deliver 4 requests in 5 cycles. Its queue then ran empty after 4 grants and the arbiter moved on, whatever the weight. The operand credits had the same fault: the drain run read 24 filled operands in 26 cycles, at most 8 reads in 9 cycles, because eight credits served a loop of nine.

Change
------

- Request link: five credits in ``se_issue``, eight-entry queues in ``se_arbiter`` (``fa0ea0d``).
- Operand queue: nine entries in ``se_chctl``, so the core may hold nine credits of a stream (``6c30b87``). The head proof of the mutant proofs follows the depth.
- The partition's core size is the outline fixed at RTL freeze (``760c86a``). The size derived from utilization had grown to 95.904 x 144.72 um, past the die-area goal of 13,488 um2.
- Testbench: the weights case runs inside ``stall``, the queue pace check asks for 24 reads in 24 cycles, the core holds up to nine credits, and the reset release is checked at exactly t + 5 (``9f634c6``, ``db51462``).

The weights case fails on the RTL before ``fa0ea0d`` and passes after it:

.. list-table::
   :header-rows: 1

   * - Stream (weight)
     - 0 (16)
     - 1 (8)
     - 2 (4)
     - 3 (1)
   * - Share, four credits
     - 0.308
     - 0.308
     - 0.307
     - 0.077
   * - Share, five credits
     - 0.552
     - 0.276
     - 0.138
     - 0.034
   * - Longest run, five credits
     - 16
     - 8
     - 4
     - 1

The L2 credit loop is k + 3 cycles for a credit returned k cycles after its request. A trial workload run with data and credit both k cycles after the request filled at 1.000 lines per cycle at k = 61, 0.985 at 62 and 0.970 at 63 (design review, L1). The bench of that trial is not kept.

The new RTL drew one mutant more that no test killed: sign-off's mutant 15 removes the first stage of the reset synchronizer, which releases reset one cycle earlier, inside the interface's old range of 3 to 10 cycles for ``dsc_ready``. The interface now gives t + 5, and the bench kills the mutant (26 of 30 caught, the four survivors proved as before).

Runs
----

The partition was built by ``make finish-se_channel`` from a clean clone of ``760c86a`` (8 threads). At global route it had no overflow and met setup, at 60% utilization. Its first judgment passed sign-off (setup +12.9 ps, hold +13.2 ps at SS and +6.2 ps at FF), but the own clock check failed at SS::

    FAIL slew 78.8 ps at clock_tree_2_2/A (buffer), limit 60 ps
    FAIL slew 65.0 ps at clock_split_15784/Y (buffer), limit 60 ps
    FAIL slew 61.9 ps at u_chctl.entry_data[285]_reg/CLK (register), limit 60 ps

The root's net was the one tree net over 50 ps at the tree stage, and its split was a BUFx12 that drove the four BUFx24s of the next level over up to 45 um. The operand queue's gate clones, 16 registers each, read up to 61.9 ps once routed. On that routed layout a BUFx24 in place of the split read at most 62.5 ps, 57.7 ps in LVT, and an LVT clone 53.0 ps. The partition's splits are now BUFx24s, and the vt stage takes every clock driver over 55 ps at SS one flavour faster, at both levels, and once more where one step is not enough (``404f87f``).

``make -j4 signoff SIGNOFF_JOBS=6 CHECK_THREADS=2 SIGNOFF_FLAGS=--record`` then ran in the same clone at ``404f87f``. Make redid the partition from its tree stage, since its clock script changed, and built and judged the top (10 threads). The commits between the two change only the testbench, the documents and those two scripts. The vt stage swapped 34 partition gate clones to LVT, and none in its second pass.

Sign-off gave SIGNOFF PASS at both levels (27 and 28 checks), and every own check passed. The make reported every group at exit 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``part-mesh`` / ``top-trim``
     - ``part-credits`` / ``top-credits``
   * - Partition setup at SS, hold at SS and FF (ps)
     - +11.2, +30.0, +4.5
     - +10.6, +24.8, +3.1
   * - Top setup at SS, hold at SS and FF (ps)
     - +27.6, +20.3, +8.4
     - +12.7, +23.5, +5.0
   * - Flat setup, hold at SS and FF (ps)
     - +11.2, +20.3, +4.5
     - +10.6, +23.5, +3.1
   * - Partition cells, utilization routed
     - 38,166, 58.4%
     - 38,621, 60.2%
   * - Top cells, all levels
     - 42,240, 145,089
     - 42,597, 148,245
   * - Partition clock slew at SS, worst (ps)
     - under 60
     - 54.9
   * - Pairs across partition ports over 30 ps (worst at SS, TT, FF)
     - 0 (25.5, 14.8, 18.7)
     - 0 (23.3, 21.7, 26.3)
   * - IR in sign-off, partition and top (VDD, VSS)
     - 0.26/0.34%, 0.90/0.72%
     - 0.26/0.27%, 0.85/0.77%
   * - IR across the levels (VDD, VSS)
     - 2.75%, 2.87%
     - 2.75%, 2.87%
   * - Power at TT
     - 384.8 mW
     - 383.6 mW
   * - Scan chains, partition and top (flops)
     - 1,095 to 1,096, 1,293 to 1,295
     - 1,160 to 1,161, 1,375 to 1,377

The top's setup fell from +27.6 to +12.7 ps. Its worst path is the new one of the arbiter queue, from ``u_arbiter.g_stream[1].read_pointer[2]_reg`` through the eight-entry head select and the store compare to ``ok_reg``. The FF hold inside the partition is 3.1 ps, against 4.5 ps before, and flat timing reads the same figure.

Not done: the ECO partition hops review (design review, H1 to H8) is still open, and no clean clone of the final commit was built.
