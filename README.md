# Capuchin-SE

Capuchin-SE is the stream buffer beside one VLIW DSP core of a 5G baseband SoC. The core opens four prefetching load streams and one store stream with 128-bit descriptors, and reads each load stream as a register through two 512-bit operand ports, with a fixed latency of 7 cycles. The block prefetches every stream from L2 into a line FIFO of its own, checks every store against the prefetched lines, and carries the load-store unit's 576-bit L2-to-L1D fill bus. It is built in ASAP7 at 850 MHz as four hardened partitions `se_channel`, one per stream, around a spine in the top level `capuchin_se`.

![Placed top level (left) and partition (right)](doc/images/layout.png)

The picture shows the routed top level (left), with the four partitions as blocks around the spine, and the routed partition (right) with its twelve register files along the north and south edges (runs top-eco-2 and part-eco-2). Green is cell density, fill left out.

The design is **not signed off**. Both levels are routed, repaired by the ECO stage and streamed to GDS at full size, and `signoff` has been run on both: se_channel_7 passes 27 checks and is open only on 3 pins over the slew limit, and capuchin_se_5 passes 24, IR drop and LVS among them, and misses setup by 22.7 ps on one arbiter endpoint, 147 pins of slew and two DRC rules that the wider top grid brought in. Every item that still fails stands in `signoff/pending` with its figure. The runs are recorded in runs/eco_stage.rst and runs/ir_grid.rst. Figures that rest on the register files' typical-only model are estimates.

## Targets and results

The partition's figures come from part-eco-2 (sign-off se_channel_7), the top's from top-eco-2 (sign-off capuchin_se_5), both made with commit b3ab42e of the flow; flat timing and the clock check read those two runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at SS | 1.176 ns, 35 ps uncertainty, 5% OCV | partition +4.0 ps; top -22.7 ps (one arbiter endpoint); flat -22.7 ps on the same endpoint, every boundary bus met (worst `cfg_data` +23.7 ps) | se_channel_7, capuchin_se_5, make flat-timing |
| Hold at SS and FF | 8 ps uncertainty | partition +25.1 ps at SS, +7.5 ps at FF; top +13.5 ps at SS, +5.3 ps at FF; flat +15.5 ps at SS, +5.3 ps at FF | se_channel_7, capuchin_se_5, make flat-timing |
| Clock tree | 60 ps clock-path slew at SS, 30 ps across partition ports | partition slew met at every corner; partition insertion 282 to 337 ps at SS (skew 56 ps); top spine registers 594 to 674 ps flat at SS, one spine buffer at 67.2 ps of slew; 1,552 of 7,128 register pairs across the partition ports over 30 ps at SS (worst 74.7 ps) | make clock-check |
| Modes | `func`, `shift` at 100 MHz | both SDCs pass sign-off's `sdc`, `constrained` and `exceptions` | se_channel_7, capuchin_se_5 |
| Port budgets | L2 590 ps, pass-through 530 ps, core side 470 ps | in the SDC, counted from the mean clock arrival | |
| Partition utilization and shape | 52%, 1.5:1, long edge on the spine | 52.0% at floorplan, 57.9% routed, 94.6 x 142.6 um | part-eco-2, make cell-mix |
| Plain channels | at most 12 um | 11.88 um between facing register files | place-4 |
| Layers | partition M1 to M5, top to M7, M8 and M9 power | sign-off's routing check passes at both levels | se_channel_7, capuchin_se_5 |
| SLVT share | at most 32% per level | 3.6% partition, 3.5% top | make cell-mix |
| Static IR drop | 2.5% top, 0.5% partition | partition 0.24% VDD, 0.35% VSS; top 2.29% VDD, 1.69% VSS with the partitions at 88.6 mW each; the sum across the levels is not shown (runs/ir_grid.rst) | se_channel_7, capuchin_se_5 |
| Slew, capacitance, fanout | Liberty's limits | partition 3 pins over the 320 ps slew limit at SS (worst 362.6 ps); top 147 pins over at SS (worst 434.9 ps) | se_channel_7, capuchin_se_5 |
| DRC and LVS | no class of error beyond a stock block's | partition passes both; top passes LVS and misses DRC on M6.S.2 (1,946 markers) and M4.W.3 (104) in its sampled windows, which the previous grid (capuchin_se_4) passed | se_channel_7, capuchin_se_5 |
| Sustained fill | at least 0.95 lines per cycle | 1.0 (`FIGURE fill_rate`, workload run) | se_channel_7 |
| Single-stream drain | at least 0.25 lines per cycle (interface, Throughput) | 0.595, and 0.404 with L2 answering in 56 to 63 cycles | se_channel_7 |
| Stream read latency | at most 7 cycles | 7 on the RTL bench and on the routed netlists of both levels | se_channel_7, make gate-latency (gate-eco-2) |
| Pass-through latency | at most 4 cycles | 3 on the RTL bench and on the routed netlists | se_channel_7, make gate-latency (gate-eco-2) |
| Coverage | 90% of lines and branches | sign-off's coverage check passes at both levels | se_channel_7, capuchin_se_5 |
| Mutants | 85% of 30, 70% of 20 in control logic | sign-off's check passes at both levels (26 of 30, 20 of 20 in control at the top); two survivors stay listed (tests/README.rst) | se_channel_7, capuchin_se_5 |
| Scan chains | at most 1,600 flops | 1,096 partition, 1,295 top; every chain of both routed netlists shifts in simulation | make scan-sim |
| Sign-off | `signoff` gives SIGNOFF PASS at every level | not passed: the partition is SIGNOFF OPEN on 3 slew pins, the top fails on setup, slew and DRC; see `signoff/pending` | se_channel_7, capuchin_se_5 |

The clock trees of both levels are built by our scripts (specification, Clocking): gate clones as leaves, halving trees, a trunk up the top's spine (runs/clock_rebuild.rst). The ECO stage repairs each routed database on extracted parasitics and routes it again from the guides (runs/eco_stage.rst). The partition's grid puts a strap pair over every register-file column and cuts its supply pins into pieces under the top's M8, and the top's M8 and M9 straps are 2 um wide (runs/ir_grid.rst).

The RTL is frozen (specification, RTL freeze): from here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline at freeze is 293.76 x 330.48 um for the top and 94.608 x 142.56 um for the partition.

The FIFO holds 32 lines per stream on twelve `fakeregfile_32x46` macros, chosen by the sizing rule of the specification (runs/first_synthesis.rst), with 2 mW for each in the locked limits.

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
| `make finish-capuchin_se` | both levels to GDS through the ECO stage (`finish-se_channel` for the partition alone, `eco-NAME` to stop after the ECO) |
| `make check-floorplan` | floorplan and scan rules on the placed partition (`check-floorplan-capuchin_se` for the top) |
| `make early-se_channel`, `make early-capuchin_se` | `signoff run --early` on each level |
| `make -j4 signoff` | every level from a clean checkout to GDS with the flow's threads fixed per level (`PARTITION_THREADS=8`, `TOP_THREADS=10`), `signoff` on each level, and the project's own checks below, each group starting as soon as its inputs exist; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make scan-sim` | scan shift simulation through every chain of both final netlists (`scan-sim-selftest`) |
| `make clock-check` | clock-tree slew at every pin, corner and mode, insertion delay, skew and skew across the partition ports (`checks-selftest`) |
| `make flat-timing` | both levels flat in OpenSTA with extracted parasitics, setup at SS and hold at SS and FF |
| `make cell-mix` | SLVT share and utilization of each level's final layout |
| `make xreset` | four-state reset simulation in Icarus (`xreset-selftest`) |
| `make gate-latency` | the bench's pipeline run on the routed netlists of both levels, judging both latencies |
| `make mutant-proofs` | proofs for mutants that no legal stimulus can tell from the design |
| `make port-timing` | the worst slack of each interface of the top from its sign-off reports, as the integration notes table it (`port-timing-selftest`) |
| `make cut-usage` | nets against tracks at the bus plan's three cuts, from the top's global route |
| `make sources` | regenerates the top's supply feed points under the bump pads (`signoff/capuchin_se.sources.toml`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels into `build/handoff` |
| `make model` | the Murphi models (outside CI) |

The clock-tree slew limit of the SDC (`set_max_transition -clock_path`) is not enforced by OpenSTA, so `make clock-check` measures it. Sign-off does not trace scan chains or time the two levels flat, which `make scan-sim` and `make flat-timing` cover.

Results go to `build/`, which is not part of the repository.
