# Capuchin-SE

Capuchin-SE is the stream buffer beside one VLIW DSP core of a 5G baseband SoC. The core opens four prefetching load streams and one store stream with 128-bit descriptors, and reads each load stream as a register through two 512-bit operand ports, with a fixed latency of 7 cycles. The block prefetches every stream from L2 into a line FIFO of its own, checks every store against the prefetched lines, and carries the load-store unit's 576-bit L2-to-L1D fill bus. It is built in ASAP7 at 850 MHz as four hardened partitions `se_channel`, one per stream, around a spine in the top level `capuchin_se`.

![Placed top level (left) and partition (right)](doc/images/layout.png)

The picture shows the routed top level (left), with the four partitions as blocks around the spine, and the routed partition (right) with its twelve register files along the north and south edges, from runs `top-grant` and `part-credits`. Green is cell density, fill left out.

On the current layout (runs `part-grant` and `top-grant`, runs records "Credit loops" and "L2 credit grant") `signoff` gives SIGNOFF PASS at both levels, and every check of the project's own passes: clock check, flat timing, scan shift, IR drop across the levels, floorplan and scan rules, cell mix, gate-level latency, the four-state reset and the mutant proofs. The partition's layout is that of run `part-credits`: it was built to GDS by `make finish-se_channel` from a clean clone of commit 760c86a, and `make -j4 signoff` in the same clone at commit 404f87f redid it from its tree stage. For the L2 credit grant, a clone of cc2a118 with the RTL change of f2c274a took a copy of that build. `make all` redid the synthesis of both levels, found the partition's netlist unchanged and kept its layout, and rebuilt the top. `make -j4 signoff` then judged both levels in the same clone at f2c274a (`part-grant` is the new judgment of the `part-credits` layout). A clean clone of f2c274a with an empty build then ran `make -j4 signoff` from synthesis (runs `part-clean` and `top-clean`) and also gave SIGNOFF PASS at both levels, with every own check passing. Its placement did not repeat that of `part-credits` exactly, so its figures differ by a few picoseconds (runs record "L2 credit grant"). `signoff/pending` is empty. Figures that rest on the register files' typical-only model are estimates.

## Targets and results

Every figure below is from runs `part-grant` (partition) and `top-grant` (top), with the sign-off reports and own checks of the run described above.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Clock, setup at SS | 1.176 ns, 35 ps uncertainty, 5% OCV | partition +10.6 ps; top +12.4 ps; flat +10.6 ps, every boundary bus met (worst boundary path +92.0 ps, to `scan_out[5]`) | signoff slack, make flat-timing |
| Hold at SS and FF | 8 ps uncertainty | partition +24.8 ps at SS, +3.1 ps at FF; top +18.5 ps at SS, +10.1 ps at FF; flat +18.5 ps at SS, +3.1 ps at FF | signoff slack, make flat-timing |
| Hold buffers | | partition 2,871 and top 2,806 in the routed netlists | netlist, flow logs |
| Clock tree | 60 ps clock-path slew at SS, 30 ps across partition ports | slew met at every clock pin of both levels (partition worst 54.9 ps at SS); partition insertion 270 to 318 ps at SS (mean 294 ps, skew 48 ps); top registers 601 to 642 ps flat at SS (mean 619 ps); register pairs across the partition ports over 30 ps: none of 7,664 at SS, TT or FF (worst 16.0, 15.5 and 22.8 ps) | make clock-check |
| Modes | `func`, `shift` at 100 MHz | both SDCs pass sign-off's `sdc`, `constrained` and `exceptions` at both levels | signoff |
| Port budgets | L2 590 ps, pass-through 530 ps, core side 470 ps | in the SDC, counted from the mean clock arrival; worst port slack per interface in the integration notes | make port-timing |
| Partition utilization and shape | 52%, 1.5:1, long edge on the spine | 52.6% at floorplan in the outline of the freeze (52.0% before the nine-entry operand queue), 60.2% routed, 94.6 x 142.6 um | make cell-mix |
| Plain channels | at most 12 um | 8.01 um between the facing pin edges of every register-file pair, in both rows (read from the placed macros of `part-credits`) | make check-floorplan holds each at most 12 um |
| Layers | partition M1 to M5, top to M7, M8 and M9 power | sign-off's routing check passes at both levels | signoff routing |
| SLVT share | at most 32% per level | 3.3% partition, 3.2% top | make cell-mix |
| Static IR drop | 3% per rail, shared as 2.5% top and 0.5% partition | sign-off: partition 0.26% VDD, 0.27% VSS; top 0.88% VDD, 0.75% VSS with the partitions at 88.7 mW each. Across the levels, each partition fed only at the top's stacks: 2.75% VDD, 2.87% VSS | signoff ir, make ir-levels |
| Slew, capacitance, fanout | Liberty's limits | met at both levels (worst slew 304.9 ps at the top against 320 ps) | signoff electrical |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels (sign-off's deck on sampled windows) | signoff drc, lvs |
| Cells and area | about 112,000 placed cells | 38,621 a partition and 42,635 at the top (148,211 over all levels); dies 13,487 and 97,082 um2 | signoff |
| Power | | 383.8 mW at TT on the workload run, 88.7 mW of it in each partition | signoff power |
| Sustained fill | at least 0.95 lines per cycle | 0.999 (`FIGURE fill_rate`, workload run) | signoff bench |
| Four unit-stride streams | one line per cycle while the L2 round trip stays under 64 cycles | 1.000 with data and credit 62 and 63 cycles after each request (`FIGURE fill_rate_k62`, `fill_rate_k63`, stall run) | signoff bench |
| Single-stream drain | at least 0.25 lines per cycle (interface, Throughput) | 0.603, and 0.402 to 0.405 with L2 answering in 56 to 63 cycles | signoff bench |
| Stream read latency | at most 7 cycles | 7 on the RTL bench and on the routed netlists of both levels (391 reads) | signoff bench, make gate-latency |
| Pass-through latency | at most 4 cycles | 3 on the RTL bench and on the routed netlists (245 beats) | signoff bench, make gate-latency |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 100% and 100%; top 86.7% of 30 and 100% in control; the four survivors are proved equivalent (the test notes in `tests`) | signoff mutants, make mutant-proofs |
| Scan chains | at most 1,600 flops | 1,160 to 1,161 partition, 1,375 to 1,377 top; every chain of both routed netlists shifts in simulation | make scan-sim |
| Sign-off | `signoff` gives SIGNOFF PASS at every level | SIGNOFF PASS at both levels (27 and 28 checks), and every own check passes | signoff, make signoff |

The clock trees of both levels are built by our scripts (specification, Clocking): gate clones as leaves, halving trees, a trunk up the top's spine with a branch that feeds the four partition pins and the spine's trees alike, and spine leaves split and padded towards the partition registers they meet, at the tree and again after routing at SS and FF (runs records "Vt swap and edge strips" and "Spine trees on the branch and clock trim"). The ECO stage repairs each routed database on extracted parasitics, makes one more round on global routes and routes every wire again (runs record "ECO stage on the routed databases"). The vt stage then takes cells on paths short of setup, drivers of nets over the slew limit, clock drivers over 55 ps at SS and, at the top, the clock cells that even out the partition pins and bring late spine leaves in, one Vt flavour faster on the routed database, where hold keeps its margin, with no new wire. The top closes the strips between the die edge and the partitions to M2 to M5, so that no long net runs there without a repeater site. The partition's grid puts a strap pair over every register-file column and cuts its supply pins into 5.4 um pieces under the top's M8, and the top's mesh carries M8 straps of 1.7 um every 5.4 um and M9 straps of 2.0 um every 6.0 um for each net under a bump array centred on the die (runs records "IR drop at both levels" and "Mesh for the drop across the levels").

The RTL is frozen (specification, RTL freeze): from here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The request link's five credits and eight-entry arbiter queues (fa0ea0d) and the nine-entry operand queue (6c30b87) came in so, for the testbench's weights case and queue pace check, and the L2 port's grant of 66 credits (f2c274a) for the stall run's round trips of 62 and 63 cycles. The partition's core size is fixed to the outline of the freeze, since the derived size grew with the queue. The outline at freeze is 293.76 x 330.48 um for the top and 94.608 x 142.56 um for the partition.

The FIFO holds 32 lines per stream on twelve `fakeregfile_32x46` macros, chosen by the sizing rule of the specification (runs record "First synthesis and the FIFO depth"), with 2 mW for each in the locked limits.

## Release 1.0

Release 1.0 is commit 69b3345. Its figures come from one `make -j4 signoff` from a clean clone with the flow of commit 7d5a653 (runs record "Release 1.0"), and `make handoff` built every view of both levels from it. `signoff` gave SIGNOFF OPEN at both levels: the partition missed setup by 3.1 ps on one endpoint and had 4 pins over the slew limit, and the top had 63 repeater inputs over the slew limit on long nets across the partitions. The layout described above has replaced it in the flow but has not been released.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the plan: units, pipelines, ordering, reset, floorplan and clocking |
| `doc/interface.rst` | ports, packets, timing and the outcome of every collision, written to verify from |
| `doc/budgets.rst` | partition port budgets from the floorplan distances |
| `doc/bus_plan.rst` | the spine buses, their stations and their use of the tracks at three cuts |
| `doc/models.rst` | the Murphi protocol models and what they found |
| `doc/integration.rst` | outline, pins, clock, port timing, reset, store acknowledgement, pass-through, scan and power for chip integration |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | the table of implementation runs and a record of each run that decided something |

## Tools

The project needs the tools of this machine's image: Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and `signoff`, the sign-off command, whose verdict alone counts as sign-off. `make model` also needs Debian's `rumur`.

## Use

The test command is

    make test

It runs `signoff run signoff/capuchin_se.toml --only lock,design,bench,coverage,mutants`: the bench on the RTL, its coverage and the mutants. CI (`.ci/run`) runs it, then the partition flow through global placement, the floorplan and scan rule check and its self-test, the early sign-off of both levels and the four-state reset simulation with its self-test.

| Target | What it does |
|---|---|
| `make place` | both levels through placement |
| `make ci-flow` | `se_channel` through global placement |
| `make finish-capuchin_se` | both levels to GDS through the ECO and vt stages (`finish-se_channel` for the partition alone, `eco-NAME` or `vt-NAME` to stop after a stage) |
| `make check-floorplan` | floorplan and scan rules on the placed partition (`check-floorplan-capuchin_se` for the top) |
| `make early-se_channel`, `make early-capuchin_se` | `signoff run --early` on each level |
| `make -j4 signoff` | every level from a clean checkout to GDS with the flow's threads fixed per level (`PARTITION_THREADS=8`, `TOP_THREADS=10`), `signoff` on each level, and the project's own checks below, each group starting as soon as its inputs exist; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (`scan-sim-selftest`) |
| `make clock-check` | clock-tree slew at every pin, corner and mode, insertion delay, skew and skew across the partition ports (`checks-selftest`) |
| `make flat-timing` | both levels flat in OpenSTA with extracted parasitics, setup at SS and hold at SS and FF |
| `make cell-mix` | SLVT share and utilization of each level's final layout |
| `make ir-levels` | static IR drop across both levels, each partition fed only where the top's stacks land (`ir-levels-selftest`) |
| `make xreset` | four-state reset simulation in Icarus (`xreset-selftest`) |
| `make gate-latency` | the bench's pipeline run on the routed netlists of both levels, judging both latencies |
| `make mutant-proofs` | proofs for mutants that no legal stimulus can tell from the design |
| `make port-timing` | the worst slack of each interface of the top from its sign-off reports, as the integration notes table it (`port-timing-selftest`) |
| `make cut-usage` | nets against tracks at the bus plan's three cuts, from the top's global route |
| `make sources` | regenerates the top's supply feed points under the bump pads (`signoff/capuchin_se.sources.toml`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels into `build/handoff` |
| `make model` | the Murphi models (outside CI) |

The clock-tree slew limit of the SDC (`set_max_transition -clock_path`) is not enforced by OpenSTA, so `make clock-check` measures it. Sign-off does not trace scan chains or time the two levels flat, which `make scan-sim` and `make flat-timing` cover, and its analysis of the top ties each partition's supply pins together, so `make ir-levels` measures the drop across the levels.

Results go to `build/`, which is not part of the repository.
