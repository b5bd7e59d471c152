run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
depth-64,before 01b4c1f,se_channel,synth,,,,,,7490,38427,first synthesis at FIFO_LINES = 64 (eight fakeregfile_64x64)
depth-32,before 01b4c1f,se_channel,synth,,,,,,6880,34311,same RTL at FIFO_LINES = 32 (scratch; macros counted as 64x64)
spine-first,before 01b4c1f,capuchin_se,synth,,,,,,3970,28469,first synthesis of the spine (partitions as black boxes)
place-1,01b4c1f,se_channel,place,-87.2,-45605,,,,,,repair_design only
place-2,before ecf035e,se_channel,place,-93.3,-30780,,,,,,32 lines; serve generator adder into serve_state
place-2,before ecf035e,capuchin_se,place,,,,,,,,stopped: 54 unconstrained endpoints on constant slot bit 5
place-3,before ecf035e,se_channel,place,-1.7,-4.1,,,,,,repair_timing -setup added to placement
place-3,before ecf035e,capuchin_se,place,-1.9,-1.9,,,,,,5-bit slots and 7-bit tag
place-4,ecf035e,se_channel,place,-2.95,-11.9,,,,6784,31958,8 scan chains of 1095 flops; 1690 tap cells besides
place-4,ecf035e,capuchin_se,place,0.0,0.0,,,,58621,28639,32 scan chains of 1293 to 1295 flops; die 293.8 x 330.5 um
part-route-1,9d6c9ba,se_channel,finish,0.0,0.0,-64.6,0,0,,,tree 180 to 363 ps inside; scan_en unbuffered; views used by the top runs below
top-groute-1,9d6c9ba,capuchin_se,groute,-259.9,-24701,3.0,0,,,,scan_en unbuffered; spine registers 692 to 876 ps; 4835 hold buffers
top-groute-2,before this record,capuchin_se,groute,-181.3,-406,-13.5,0,,,,scan_en and ports buffered; leaf balancing; rst_n bound still from the mean
top-groute-3,before this record,capuchin_se,groute,-110.1,-430,9.8,0,,,,rst_n from the source edge; gates split in 64-bit groups
top-groute-4,before this record,capuchin_se,groute,0.0,0.0,6.5,0,,59891,39334,gates balanced ahead of their clock pins; 5205 hold buffers
eco-1,1b03750,se_channel,eco,,,,,,,,stopped: detailed route of the patch reported 673290 violations in its first iteration
part-route-2,16c51bf,se_channel,finish,-0.3,-0.3,-2.7,0,0,6514,40779,own tree per gated net; clock skew 54 ps; port skew 27 ps; sign-off se_channel_2
top-route-1,0b91236,capuchin_se,finish,0.0,0.0,-131.5,0,0,,,routed on 8 threads in 88 min against part-route-1 views; hold from the flow's one-corner report
part-route-3,c4685b5,se_channel,finish,-14.8,-14.8,8.3,0,0,6242,,gate clones as leaves and halving tree; insertion 283 to 337 ps at SS; 2486+123 hold buffers; IR 2.09%; sign-off se_channel_4
top-groute-5,c4685b5,capuchin_se,groute,-4.0,-4.0,-7.1,0,,59396,,scratch run against part-route-2 views; trunk and per-stop spine trees; 287+501 hold buffers
part-route-4,c4685b5,se_channel,droute,,,,0,,7535,,stopped in detailed route: margins 25/16 and scan-enable slew margin; superseded by the grid change of part-route-5
top-groute-6,c4685b5,capuchin_se,groute,0.0,0.0,9.1,0,,59385,,against part-route-3 views; partition pins 384 to 391 ps, spine target 596 ps; 1474+481 hold buffers (5205 in top-groute-4)
part-route-5,327aab4,se_channel,groute,,,,,,,,stopped: M5 straps of 0.216 um every 1.8 um for IR drop; global route stayed in its incremental pass for 40 min
top-route-2,327aab4,capuchin_se,finish,-29.0,-51.5,-8.9,0,0,,34756,against part-route-3 views; droute 29 min on 12 threads; flat setup -97.1 ps and hold -9.3 ps at FF with the spine 105 ps ahead of the partitions; sign-off capuchin_se_2
top-route-3,this record,capuchin_se,finish,-30.8,-53.9,-9.5,0,,59413,35153,spine target +105 ps (partition_leaf_offset) and margins 20/15; flat setup -30.8 ps (3 arbiter endpoints) and hold -6.8 ps at SS; sign-off capuchin_se_3
gate-top-3,f851440,capuchin_se,gatesim,,,,,,,,gate-level latency on top-route-3 with part-route-3 netlists: read 7 and pass-through 3 cycles (tests/cases/gate_latency.sh)
part-eco-1,after f851440 (first ECO script),se_channel,finish,8.1,0.0,10.6,0,0,6250,37298,ECO on part-route-3: 38 cells added; slew 19 pins over (worst 329 ps); sign-off se_channel_5
top-eco-1,after f851440 (first ECO script),capuchin_se,finish,-1.5,-1.5,-2.4,0,0,,35706,ECO on top-route-3 against part-eco-1 views: 553 cells added; hold -2.4 ps at FF; slew 89 pins over (worst 426 ps); flat setup -4.7 ps; sign-off capuchin_se_4
gate-eco-1,after f851440 (first ECO script),capuchin_se,gatesim,,,,,,,,gate-level latency on top-eco-1 with part-eco-1 netlists: read 7 and pass-through 3 cycles
part-route-6,this record,se_channel,droute,-2.0,-3.4,11.3,0,0,,,strap pair over every register-file column and supply pins in pieces under the top's M8; droute 33 min on 5 threads
part-eco-2,this record,se_channel,finish,4.0,0.0,7.5,0,0,6291,37603,ECO on part-route-6 (full global route after legalization): 331 cells added; IR 0.24% VDD and 0.35% VSS; slew 3 pins over; sign-off se_channel_7 (SIGNOFF OPEN on slew alone)
top-route-4,this record,capuchin_se,droute,-50.5,-90.1,-29.4,0,0,,,2.0 um M8 and M9 against part-eco-2 views; droute 20 min on 12 threads
top-eco-2,this record,capuchin_se,finish,-22.7,-22.7,5.3,0,2050,,36312,ECO on top-route-4: 1151 cells added; IR 2.29% VDD and 1.69% VSS; slew 147 pins over; DRC M6.S.2 and M4.W.3 in sampled windows; flat setup -22.7 ps; sign-off capuchin_se_5
gate-eco-2,this record,capuchin_se,gatesim,,,,,,,,gate-level latency on top-eco-2 with part-eco-2 netlists: read 7 and pass-through 3 cycles over 400 reads and 250 beats
part-release,7d5a653,se_channel,finish,-3.1,-3.1,4.5,0,0,6348,38112,release run (make -j4 signoff; 8 threads): ECO 733 + 107 cells; IR 0.23% VDD and 0.35% VSS; slew 4 pins over; hold buffers 118; sign-off SIGNOFF OPEN on setup and slew
top-release,7d5a653,capuchin_se,finish,5.2,0.0,3.5,0,0,6105,40571,release run (10 threads) against part-release views with wires: ECO 3871 + 1180 cells with 798 clock pads; IR 1.57% VDD and 1.78% VSS; DRC pass; slew 63 pins over; hold buffers 1164; sign-off SIGNOFF OPEN on slew and levels
part-vt,58bad26,se_channel,finish,14.0,0.0,4.5,0,0,6348,38112,vt stage on the release ECO database (8 threads): 47 swaps (43 RVT to LVT and 4 LVT to SLVT); slew 0 pins over; IR 0.23% VDD and 0.35% VSS; SLVT 3.8%; sign-off SIGNOFF PASS
top-strips,58bad26,capuchin_se,finish,22.2,0.0,-2.1,0,0,6057,40301,edge strips closed to M2-M5 against part-vt views (10 threads): slew 1 pin over (327.4 ps; 63 in the release); hold -2.1 ps at FF on one input path; IR 1.54% VDD and 1.60% VSS; hold buffers 1225; flat hold +2.3 ps at FF; clock check 524/29/11 pairs over 30 ps at SS/TT/FF; sign-off SIGNOFF FAIL on hold
top-branch,f7e42ae,capuchin_se,finish,10.1,0.0,6.2,0,0,6271,42049,branch-fed partition pins and per-leaf targets against part-vt views (10 threads; partition ECO not rerun; vt script of 58bad26): 1379 tree pads and 717 ECO pads; hold buffers 3111; vt 33 swaps took setup from -13.2 ps; slew 0 pins over; IR 1.58% VDD and 1.60% VSS; SLVT 3.1%; flat +10.1 ps setup and +4.5 ps hold at FF; clock check 2/483/2247 pairs over 30 ps at SS/TT/FF; sign-off SIGNOFF PASS
top-shared,before 4ccb4a5,capuchin_se,finish,16.0,0.0,7.6,0,0,6243,41911,spine trees on the partition branch and ECO at SS and FF against part-vt views (10 threads; partition ECO not rerun): 1140 tree pads and 1081 ECO pads; hold buffers 2843; vt 951 clock and 3 data swaps; slew 2 pins over (324.8 ps); clock slew 62.4 ps at one spine tree pin; IR 1.61%; SLVT 3.2%; clock check 2/0/0 pairs over 30 ps at SS/TT/FF; ir-levels 9.26% VDD and 9.00% VSS; sign-off SIGNOFF FAIL on slew
top-rows,4ccb4a5,capuchin_se,finish,20.4,0.0,8.0,0,0,6241,41898,ECO from the detailed route of top-shared with the partition pins evened out by Vt swaps (10 threads): 1090 ECO pads; hold buffers 2799; vt 833 clock and 9 data swaps; slew 1 pin over (323.6 ps); IR 1.60% VDD and 1.61% VSS; SLVT 3.1%; clock check 0/0/0 pairs over 30 ps at SS/TT/FF (worst 21.5/15.1/19.9 ps); ir-levels 9.26% VDD and 9.00% VSS; sign-off SIGNOFF FAIL on slew
top-hops,a5037c8,capuchin_se,finish,10.8,0.0,8.1,0,0,6245,41906,ECO of top-rows with drivers of nets that cross a partition taken twice as strong (78 buffers) from the detailed route of top-shared (10 threads): vt 1055 clock and 5 data swaps took setup from -21.5 ps; slew 0 pins over (worst 304.0 ps); IR 1.59% VDD and 1.60% VSS; SLVT 3.1%; flat +10.8 ps setup and +19.9/+4.5 ps hold; clock check 0/0/0 pairs over 30 ps at SS/TT/FF (worst 27.5/15.2/19.3 ps); scan 32/32; gate latency 7/3; ir-levels 9.26% VDD and 9.00% VSS; sign-off SIGNOFF PASS
part-mesh,8bf3a33,se_channel,finish,11.2,0.0,4.5,0,0,6354,38166,make -j4 signoff from a clean clone (8 threads) with the 5.4 um pin pieces and 0.312 um register-file straps: vt 43 swaps; slew 0 pins over (worst 230.8 ps); IR 0.26% VDD and 0.34% VSS; SLVT 3.6%; hold buffers 2666 in the netlist; insertion 285 to 339 ps at SS (mean 308; skew 54.3 ps); scan 8/8; sign-off SIGNOFF PASS
top-mesh,8bf3a33,capuchin_se,finish,14.9,0.0,8.0,0,0,6282,42240,same clean run (10 threads) on the 5.4/6.0 um mesh and centred bumps against part-mesh views: slew 0 pins over (worst 304.3 ps); IR 0.90% VDD and 0.72% VSS; ir-levels 2.75% VDD and 2.87% VSS; flat +11.2 ps setup and +17.5/+4.5 ps hold; clock check 1/0/0 pairs over 30 ps at SS/TT/FF (32.5 ps at u_ch0/scan_in[0]); scan 32/32; gate latency 7/3; sign-off SIGNOFF PASS
top-trim,e632c94,capuchin_se,finish,27.6,0.0,8.4,0,0,6282,42240,vt stage of top-mesh again with partial clock trims (same clone; 10 threads; every other stage unchanged): 725 leaves trimmed (78 in part) and 1981 clock swaps; latest leaf 12.6 ps late at SS; slew 0 pins over (worst 304.3 ps); IR 0.90% VDD and 0.72% VSS; ir-levels 2.75% VDD and 2.87% VSS; SLVT 3.6%; flat +11.2 ps setup and +20.3/+4.5 ps hold; clock check 0/0/0 pairs over 30 ps at SS/TT/FF (worst 25.5/14.8/18.7 ps); scan 32/32; gate latency 7/3; sign-off SIGNOFF PASS
part-credits,760c86a to 404f87f,se_channel,finish,10.6,0.0,3.1,0,0,6583,38621,make finish-se_channel from a clean clone of 760c86a; then make -j4 signoff at 404f87f in the same clone; which redid the partition from its tree stage (8 threads): five link credits and the nine-entry operand queue in the outline of the freeze; first pass at 760c86a passed sign-off (setup +12.9 ps; hold +13.2/+6.2 ps) but the clock check read 78.8 ps at SS behind a BUFx12 split of the root net and 61.9 ps at operand-queue registers; with BUFx24 splits and the vt stage's clock slew swap (34 leaf gates to LVT): worst clock slew 54.9 ps at SS; insertion 270 to 318 ps at SS (mean 294; skew 48.2 ps); slew 0 pins over (worst 316.7 ps); IR 0.26% VDD and 0.27% VSS; SLVT 3.3%; hold buffers 2871 in the netlist; scan 8/8; sign-off SIGNOFF PASS
top-credits,404f87f,capuchin_se,finish,12.7,0.0,5.0,0,0,6510,42597,make -j4 signoff in the clone of part-credits at 404f87f (10 threads) against part-credits views: vt 2 clock slew swaps and 354 leaves trimmed; slew 0 pins over (worst 318.7 ps); IR 0.85% VDD and 0.77% VSS; ir-levels 2.75% VDD and 2.87% VSS; SLVT 2.9%; hold buffers 2897 in the netlist; flat +10.6 ps setup and +23.5/+3.1 ps hold; clock check 0/0/0 pairs over 30 ps at SS/TT/FF (worst 23.3/21.7/26.3 ps); scan 32/32; gate latency 7/3; sign-off SIGNOFF PASS
part-grant,f2c274a,se_channel,finish,10.6,0.0,3.1,0,0,6583,38621,layout of part-credits judged again by make -j4 signoff at f2c274a (partition netlist unchanged; no stage redone) with the bench's L2 grant of 66 and the stall run's round trips of 62 and 63 cycles (1.000 and 1.000); scan 8/8; clock check and cell mix as part-credits; sign-off SIGNOFF PASS
top-grant,f2c274a,capuchin_se,finish,12.4,0.0,10.1,0,0,6517,42635,make all in a clone of cc2a118 with the L2_CREDITS change on a copy of the part-credits build (top rebuilt from synthesis; 10 threads); then make -j4 signoff at f2c274a; vt 722 leaves trimmed with 1711 swaps and 0 clock slew swaps; slew 0 pins over (worst 304.9 ps); IR 0.88% VDD and 0.75% VSS; ir-levels 2.75% VDD and 2.87% VSS; SLVT 3.2%; hold buffers 2806 in the netlist; flat +10.6 ps setup and +18.5/+3.1 ps hold; clock check 0/0/0 pairs over 30 ps at SS/TT/FF (worst 16.0/15.5/22.8 ps); scan 32/32; gate latency 7/3; sign-off SIGNOFF PASS
part-clean,f2c274a,se_channel,finish,11.3,0.0,2.6,0,0,6586,38637,make -j4 signoff from a clean clone of f2c274a with an empty build (8 threads): synthesis and floorplan identical to part-credits; placement not (HPWL 274178.8 against 274178.7 um); hold +24.3 ps at SS; IR 0.26% VDD and 0.28% VSS; SLVT 3.3%; hold buffers 2871; insertion 276 to 325 ps at SS (skew 48.8 ps); scan 8/8; sign-off SIGNOFF PASS
top-clean,f2c274a,capuchin_se,finish,17.9,0.0,9.1,0,0,6540,42992,same make against part-clean (10 threads): slew 0 pins over (worst 319.0 ps); IR 0.84% VDD and 0.77% VSS; ir-levels 2.75% VDD and 2.87% VSS; SLVT 2.9%; hold buffers 2824; flat +11.4 ps setup and +20.6/+2.6 ps hold; clock check 0/0/0 pairs over 30 ps (worst 17.1/17.4/22.7 ps); port skew 30.5 ps; scan 32/32; gate latency 7/3; mutant proofs stopped for memory and run again alone (pass); sign-off SIGNOFF PASS
