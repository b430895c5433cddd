run,commit,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,notes
placement-c2,aa5ddec,engine,global route check,0.0248,0.0,,10 edges,,9220,CANDIDATES 2; equal bands gave +0.0059 ns and 32 edges; bands sized by cell area
placement-c2,aa5ddec,cluster,global route check,0.0947,0.0,,0,,20662,engine abstract of the CANDIDATES 2 placement
placement-c1,a8b8828,engine,placement,0.0546,0.0,,,,9056,CANDIDATES 1; core 99.5 x 159.3 um at 57% utilization
route-first,faee57b,engine,detailed route,,,,0,1104,,M3 and M5 tracks through the window columns' pins; before f18dd95
route-check-reserve,faee57b,engine,global route check,0.0376,0.0,,9 edges,,,a quarter of M6 reserved over the register files; before f18dd95
route-check-fenced,faee57b,engine,global route check,-0.1116,-1.165,,44 edges,,,every unit fenced into its band during placement; rejected
route-clean,4b39c47,engine,finish,0.0437,0.0,0.0109,0,0,5820,register files 39.6 to 46.4 ps ahead of their flops at FF
signoff-timing,4b39c47,engine,sign-off timing groups,0.0576,0.0,0.0107,0,,5820,slack electrical clocks sdc constrained exceptions all pass
grt-design-repair,4062801,cluster,global route,0.1355,0.0,0.0107,19 edges,,,design repair buffered 7194 nets into or over the blocks; before 4062801
route-clean,4062801,cluster,finish,0.1103,0.0,0.0147,0,0,,engine views of faee57b; placed with the cmp_last check passed over
signoff-timing,4062801,cluster,sign-off timing groups,0.1194,0.0,0.0147,0,,,timing groups all pass
resynthesized,19c4e60,engine,finish,0.0416,0.0,0.0106,0,0,5817,netlist of 861c67e; least band 12 um
signoff-full,19c4e60,engine,sign-off,0.0559,0.0,0.0103,0,0,5817,FAIL: structure rtl gatesim mutants record; IR 0.32%; power 101.1 mW
resynthesized,31bb13a,cluster,finish,0.1313,0.0,0.0123,0,0,,netlist of 861c67e; placed with the cmp_last check passed over
signoff-full,31bb13a,cluster,sign-off,0.1525,0.0,0.0121,0,,5912,FAIL: ir 5.38% (VSS at the engines' centres) and a VDD feed point off its strap; drc and lvs: MY engines off their places in the GDS; gatesim structure crossings levels record
signoff-full,73362cc,engine,sign-off,0.0559,0.0,0.0103,0,0,5817,FAIL: mutants record; every layout check passes; IR 0.32%; power 101.6 mW
signoff-full,73362cc,cluster,sign-off,0.1525,0.0,0.0121,0,0,5912,FAIL: structure crossings levels; every layout check passes; IR 0.97%; power 503 mW; recorded
signoff-full,e3140fd,engine,sign-off,0.0559,0.0,0.0103,0,0,5817,SIGNOFF PASS; 27 passed; recorded
signoff-full,58e191a,cluster,sign-off,0.1525,0.0,0.0121,0,0,5912,FAIL on the stale pending row cluster:levels alone; 29 passed; IR 0.97%
signoff-final,f0320b0,cluster,sign-off,0.1525,0.0,0.0121,0,0,5912,SIGNOFF PASS; IR 0.97%; power 503 mW
signoff-full,39b05bb,engine,sign-off,0.0559,0.0,0.0103,0,0,5817,SIGNOFF PASS with --record; IR 0.32%; power 101.6 mW
boundary-clock,b256ffe,cluster,finish,0.0961,0.0,0.0124,0,0,,engine pins led by the first tree's skew at SS; boundary clocks -4.6 to +5.6 ps at SS and +8.1 to +16.9 ps at FF (+8.9 to +23.8 before); placement and engine views of the last full build
boundary-clock,b256ffe,cluster,own flat timing,0.0416,0.0,0.0106,,,,FAIL: hold path skew across the engine pins 40.2 to 44.5 ps at FF (40.5 to 50.7 before); boundary hold slack 36.8 ps at FF at the least
bench-clash,ca89225,cluster,bench,,,,,,,clash_bytes_per_cycle 12.371 (near-full 16.000; stored 16.000 with no idle cycle); 10 of 12 runs pass; workload and silence fail on the clash pages
bench-decomp-attempt1,a2f8098,cluster,bench,,,,,,,"first decompressor pace attempt: 5 of 12 runs pass (token-bound assertion); 0.99 to 1.0 copies a cycle in one bank and 0.9 across a pair in the unit bench; engine 36,730 cells; not taken"
token-bound,7b3304f,cluster,bench,,,,,,,assertions on the frozen RTL: token bound from the parser 34 to 39 cycles in every run (2 to 4 from the cut); queue stalls only on clash pages (workload 4032 cycles; stalls 268; silence 350); engine netlist byte-identical
boundary-clock,4384060,cluster,finish,0.1001,0.0,0.0129,0,0,,"engine insertion from the port registers of its clock view; lead balanced between SS and FF over six tree builds (goal of 20 ps not met); boundary clocks -6.2 to -1.0 ps at SS and +10.9 to +13.4 ps at FF, widest 23.1 ps; 36859 cells against 38168"
boundary-clock,4384060,cluster,own flat timing,0.0416,0.0,0.0106,,,,PASS: largest path skew across the engine pins 17.5 ps at SS and 21.4 ps at FF (30.1 and 13.3 before); boundary hold slack 34.7 ps at FF at the least
bench-decomp-attempt2,ad2028e,cluster,bench,,,,,,,"second decompressor pace attempt: clash_bytes_per_cycle 16.000; 12 of 12 runs pass; 1.00 copies a cycle in one bank and across a pair and 2 tokens a cycle dense in the unit bench; token bound 5; engine 33,678 cells (+0.28%); clock met by 4 ps by synthesis estimate; no layout"
gr-band13,b1a026b,engine,global route,0.0309,0.0,0.0106,0,,,least band 13 um; 12 um left 2 edges one track over in the clean run of d37d8dc
clean-d37d8dc,d37d8dc,engine,global route,,,,2 edges,,,make signoff from a clean checkout stopped: two vertical gcell edges one track over capacity in front of the compressor window column
clean-4fd20d1,4fd20d1,engine,sign-off,0.0419,0.0,0.0102,0,0,5827,make signoff from a clean checkout; FAIL on record alone (figures of the changed design not yet recorded); mutants open 25/30; IR 0.32%; power 101.5 mW
clean-4fd20d1,4fd20d1,cluster,sign-off,0.1122,0.0,0.0122,0,0,6660,"make signoff from a clean checkout; FAIL on record and levels (through the engine's record); mutants open 25/30; IR 0.97%; power 504.4 mW; own checks all pass (flat timing skew 10.2 ps SS, 9.9 ps FF)"
record-4fd20d1,4fd20d1,engine,sign-off,0.0419,0.0,0.0102,0,0,5827,signoff run with --record on the clean run's build: SIGNOFF OPEN (mutants 25/30 open); 17 figures written to runs/signoff.csv
record-4fd20d1,4fd20d1,cluster,sign-off,0.1122,0.0,0.0122,0,0,6660,signoff run with --record on the clean run's build: SIGNOFF OPEN (mutants 25/30 and levels open); 18 figures written to runs/signoff.csv
clean-e83b930,e83b930,engine,sign-off,0.0419,0.0,0.0102,0,0,5827,second make signoff from a clean checkout: SIGNOFF OPEN (mutants 25/30 open); make exit 0
clean-e83b930,e83b930,cluster,sign-off,0.1122,0.0,0.0122,0,0,6660,second make signoff from a clean checkout: SIGNOFF OPEN (mutants and levels open); own checks all pass; make exit 0
bench-word-queue,74045da,cluster,bench,,,,,,,word queue of 5 for the reference compare (review finding D1): 12 of 12 runs pass with the token bound at 5 counted every cycle (7 before); queue full in every run with no room wait; engine 33973 cells (+0.88%); clock met by 1.0 ps by synthesis estimate; no layout
hooks-96b5b36,96b5b36,both,finish,,,,0,0,,make handoff after the flow calls the router hooks: both final DEFs byte-equal to the clean run of e83b930; 6 minutes for both levels on 8 threads
layout-word-queue,f2c8022,engine,finish,0.0401,0.0,0.0106,0,0,,layout with the decompressor's word queue (review finding D1); flow figures at the final stage
layout-word-queue,f2c8022,cluster,finish,0.0540,0.0,0.0125,0,0,,layout with the decompressor's word queue; flow figures at the final stage
engine-d1,f2c8022,engine,sign-off,0.0549,0.0,0.0106,0,0,6006,full engine sign-off: SIGNOFF FAIL on mutants (pending row then still needed) and record (figures moved); every other check passes
clean-18d597f,18d597f,both,sign-off,,,,0,0,,make signoff with --release --record: SIGNOFF ERROR at both levels (a release run cannot record); own checks all pass
record-18d597f,18d597f,engine,sign-off,0.0549,0.0,0.0106,0,0,6006,"signoff run --record on the clean build of 18d597f: SIGNOFF PASS, mutants 26/30 and 17/20; 17 figures written"
record-18d597f,18d597f,cluster,sign-off,0.0708,0.0,0.0122,0,0,6674,"signoff run --record on the clean build of 18d597f: SIGNOFF PASS, mutants 26/30 and 20/20; 18 figures written"
ci-18d597f,18d597f,both,ci,,,,,,,CI 16 of 17: the engine unit test's gapped runs broke the token bound with gaps in the reference stream; split into passing runs and a listed miss
ci-907c695,907c695,both,ci,,,,,,,"CI 17 of 17 passed, empty HOME, fresh clone"
baseline-900,8744d1f,engine,sign-off slack,-0.0841,-32.76,0.0106,,,,release 1.0 layout timed at 1.111 ns: 728 of 15436 endpoints miss; worst u_decomp.slot_length to u_decomp.addr_root
baseline-900,8744d1f,cluster,sign-off slack,-0.0682,-0.4121,0.0122,,,,release 1.0 layout timed at 1.111 ns: 24 of 20026 endpoints miss (scan pins of engines 2 and 3); the engine view's min_period misses by 98.9 ps
e900-synth,c59b790,engine,global route,0.0217,0.0,0.0104,8 edges,,9589,synthesis against 1.111 ns (34933 cells); eight edges one track over at the decompressor token queue
e900-routability,c59b790,engine,global route,0.0217,0.0,0.0104,8 edges,,9589,uncommitted variant: routability-driven global placement gave a byte-equal placement; not kept
e900-pad1,c59b790,engine,global route,0.0054,0.0,,2 edges,,9678,uncommitted variant: token queue flops padded one site a side; not kept
e900-pad2,18c06c9,engine,global route,0.0281,0.0,0.0103,0,,9612,token queue flops padded two sites a side; kept
e900-final,18c06c9,engine,finish,0.0342,0.0,0.0102,0,0,9612,flow's final report at 1.111 ns; SLVT 16.71%; same DEF at 6 and 8 threads
c900-final,18c06c9,cluster,finish,0.0675,0.0,0.0124,0,0,88829,flow's final report at 1.111 ns with the 900 MHz engine views; SLVT 1.00%
own-900,7c2133f,both,own checks,0.0342,0.0,0.0102,,,,all own checks pass; flat timing 900 MHz func setup 34.2 ps at SS and hold 10.2 ps at FF; 800 MHz setup 173.2 ps; boundary skew 10.6 ps at SS and 15.5 ps at FF
record-7c2133f,7c2133f,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,signoff run --record: SIGNOFF PASS (28 passed); mutants 26/30 and 17/20; IR 0.31%; power 102.0 mW
record-7c2133f,7c2133f,cluster,sign-off,0.2042,0.0,0.0124,0,0,6355,signoff run --record: SIGNOFF PASS (29 passed); mutants 26/30 and 20/20; IR 0.98%; power 506.2 mW
record-7c2133f,7c2133f,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,signoff run --record: SIGNOFF FAIL on bench gatesim coverage and mutants alone (silence run page 20 at 2049 cycles against 2048); IR 0.34%; power 109.9 mW
record-7c2133f,7c2133f,cluster_900,sign-off,0.0652,0.0,0.0124,0,0,6355,signoff run --record: SIGNOFF OPEN (24 passed) with the silence run rows and levels open; IR 1.05%; power 542.0 mW
probe-silence,7c2133f,cluster,bench replay,,,,,,,silence run replayed at seven periods: page 20 at 2042 to 2072 cycles and over 2048 from 1.111 ns down
release-01f31dc,01f31dc,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
release-01f31dc,01f31dc,cluster,sign-off,0.2042,0.0,0.0124,0,0,6355,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); own checks all pass
release-01f31dc,01f31dc,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF FAIL on the pending rows alone (silence run page 20 at 2049 cycles); 25 passed
release-01f31dc,01f31dc,cluster_900,sign-off,0.0652,0.0,0.0124,0,0,6355,make signoff from a clean clone with the release bars: SIGNOFF FAIL on the pending rows alone and levels; 25 passed; 76 minutes in all
ci-a580f52,a580f52,both,ci,,,,,,,"CI 19 of 19 passed, empty HOME, fresh clone (13 minutes)"
input-hold-3c79f9f,3c79f9f,cluster,global route check,0.0438,0.0,,2 edges,,,first layout with the input hold: two edges one track over at the south buffer group's end
input-hold-3c79f9f,3c79f9f,cluster,global route check,0.0593,0.0,,0,,,buffer end halo 2 um (not kept)
input-hold-3c79f9f,3c79f9f,cluster,route,0.0868,0.0,0.0123,0,0,,page buffer controllers padded by a site a side (kept); flow's final report at 1.111 ns
input-hold-3c79f9f,3c79f9f,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,SIGNOFF PASS (29 passed); layout of release 1.1
input-hold-3c79f9f,3c79f9f,cluster,sign-off,0.2411,0.0,0.0122,0,0,6438,SIGNOFF PASS (29 passed) with --record; a first run failed levels on the 900 MHz engine run
input-hold-3c79f9f,3c79f9f,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,SIGNOFF PASS (29 passed); silence run page 20 at 1971 cycles
input-hold-3c79f9f,3c79f9f,cluster_900,sign-off,0.1021,0.0,0.0122,0,0,6438,SIGNOFF PASS (29 passed) with --record
release-3910d8a,3910d8a,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
release-3910d8a,3910d8a,cluster,sign-off,0.2411,0.0,0.0122,0,0,6438,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); own checks all pass
release-3910d8a,3910d8a,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
release-3910d8a,3910d8a,cluster_900,sign-off,0.1021,0.0,0.0122,0,0,6438,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); 74 minutes; make exit 2 from its last rule (fixed in 3384c1f)
ci-41fadee,41fadee,both,ci,,,,,,,"CI 21 of 21 passed, empty HOME, fresh clone"
padding-hold-02bff46,02bff46,cluster,global route,0.0517,0.0,0.0100,1 edge,,,"padding hold in the input slice; one centre-column edge a track over after 3,891 hold buffers at global route; stopped"
padding-hold-trial-pad,02bff46,cluster,global route,0.0621,0.0,0.0100,1 edge,,,"trial, not committed: staging write queues padded by a site a side; 2,986 hold buffers, the edge moved 0.5 um; stopped"
padding-hold-trial-rounds,02bff46,cluster,global route,0.0517,0.0,0.0100,1 edge,,,"trial, not committed: 50 rounds for the reroute after the repairs; same edge; stopped"
padding-hold-3124627,3124627,cluster,global route,0.0628,0.0,0.0101,2 edges,,,"ready term held apart (review P3); 3,141 hold buffers; two centre-column edges over; stopped"
chains-by-gate-a2f289f,a2f289f,cluster,final,0.0296,0.0,0.0122,0,0,,"scan chains keep each clock gate's flops together; global route +0.0830 ns with no overflow and 1,987 hold buffers; routed +0.0737 ns, +0.0296 ns after the ECO (flow's SS figures at 1.111 ns)"
signoff-cluster900-a2f289f,a2f289f,cluster_900,sign-off,0.0415,0.0,0.0122,0,0,6071,"SIGNOFF FAIL (27 passed): electrical port_buffers (s_axis_tvalid and s_axis_tlast meet logic, their buffers taken off by setup repair after the tree) and levels (the engine's 900 MHz report older than the cluster RTL)"
keep-port-buffers-trial,a2f289f,cluster,global route,0.0528,0.0,0.0101,3 edges,,,"trial, not committed: every port buffer kept from the tree on (1,026); the tree stage ended at -0.0369 ns and three edges under staging buffer 2 went over; stopped"
port-buffers-back,a2f289f,cluster,final,0.0309,0.0,0.0126,0,0,,"a buffer put back on each bare input at global route and kept (s_axis_tlast, s_axis_tvalid); global route +0.0824 ns with no overflow, routed +0.0739 ns (flow's SS figures at 1.111 ns)"
signoff-cluster900-f6f89c0,f6f89c0,cluster_900,sign-off,0.0429,0.0,0.0126,0,0,6069,"SIGNOFF FAIL (28 passed) with --record: levels only, since the engine's 900 MHz report was older than the cluster RTL; electrical passes with the input buffers put back"
signoff-cluster-f6f89c0,f6f89c0,cluster,sign-off,0.1819,0.0,0.0126,0,0,6069,"SIGNOFF FAIL (28 passed) with --record: levels only, as above; 505.95 mW at TT"
release-2ba73c8,2ba73c8,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
release-2ba73c8,2ba73c8,cluster,sign-off,0.1819,0.0,0.0126,0,0,6069,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); own checks all pass
release-2ba73c8,2ba73c8,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
release-2ba73c8,2ba73c8,cluster_900,sign-off,0.0429,0.0,0.0126,0,0,6069,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); 81 minutes; make exit 0
ci-2ba73c8,2ba73c8,both,ci,,,,,,,"CI 24 of 24 passed in 988 s, empty HOME, fresh clone"
tests-stage,73f8de9,cluster,unit bench,,,,,,,"staging ring unit bench: seeds 1 to 3 pass (1855951 checks at seed 1); capacities 0 to 256 capped exactly with one credit per dropped word; mutant-cap fails 40024 capacity checks; four assertion copies fail"
tests-csr,51dc648,cluster,unit bench,,,,,,,"register unit test: 140 checks pass; counter copies reading another's upper half killed 30 of 30 (10 before)"
tests-reset-900,73f8de9,cluster,bench,,,,,,,"testbench reset runs at 1.111 ns with a 37-cycle core reset on a copy of the bench: 5 of 5 BENCH PASS"
tests-four-state-900,85b9052,both,own check,,,,,,,"four-state reset of the routed netlists at 1.111 ns, core reset 41.11 ns: PASS, 38 outputs, 6612 samples"
literal-inject,1aeb892,cluster,bench,,,,,,,"listed miss: 64 pages of 2000-byte literal runs, second passes on pages 8 and 33; inject run at 1.25 and 1.111 ns: BENCH FAIL, 9 pages over 2048 cycles, worst 2185 (page 20)"
ci-87b7ae7,87b7ae7,both,ci,,,,,,,"CI 29 of 29 passed in 886 s, empty HOME, fresh clone (new unit bench, counter and reset checks)"
clean-18fe065,18fe065,engine,sign-off,0.1814,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed); same layout and figures as release 1.1.2
clean-18fe065,18fe065,cluster,sign-off,0.1819,0.0,0.0126,0,0,6069,make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed)
clean-18fe065,18fe065,engine_900,sign-off,0.0424,0.0,0.0096,0,0,6135,make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)
clean-18fe065,18fe065,cluster_900,sign-off,0.0429,0.0,0.0126,0,0,6069,"make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); own checks all pass with own-four-state-netlist-900; 85 minutes; make exit 0"
ci-997035f,997035f,both,ci,,,,,,,"CI 29 of 29 passed in 963 s, empty HOME, fresh clone"
spares-1,ac920fc,engine,finished layout,0.0202,0.0,0.0122,0,0,9803,"37 spare groups (740 cells, 22 for the reach and 15 for the 2% count); own layout report passes, farthest cell 22.19 um from an unused AO22; flow's final report at 1.111 ns"
spares-1,before ac920fc,cluster,finished layout,0.0890,0.0,0.0121,0,0,,"67 groups at 21 um reach; own layout report fails: input and hold buffers at the stream pins 34.2 um from a spare"
spares-2,before ac920fc,cluster,finished layout,0.0799,0.0,0.0125,0,0,,"68 groups, signal pins covered too; fails: a clock buffer in the open spine 27.1 um from a spare"
spares-3,before ac920fc,cluster,finished layout,0.0661,0.0,0.0121,0,0,,"85 groups at 18 um reach; fails: a strip cell 25.13 um from the far end of a wide group"
spares-4,ac920fc,cluster,finished layout,0.0703,0.0,0.0121,0,0,88710,"86 groups (1,806 cells), strips at 22 um, groups in rows of 4 um, redundant groups taken out; own layout report passes at 23.51 um"
dev-ce2c7f3,ce2c7f3,engine,sign-off,0.1667,0.0,0.0120,0,0,6325,"signoff run with --record on the spare layouts: SIGNOFF PASS (28 passed); first run failed only record (cell area 6325.5 against 6134.6 recorded)"
dev-ce2c7f3,ce2c7f3,cluster,sign-off,0.2124,0.0,0.0121,0,0,6236,"signoff run with --record: SIGNOFF PASS (29 passed)"
dev-ce2c7f3,ce2c7f3,engine_900,sign-off,0.0277,0.0,0.0120,0,0,6325,"signoff run with --record: SIGNOFF PASS (28 passed)"
dev-ce2c7f3,ce2c7f3,cluster_900,sign-off,0.0734,0.0,0.0121,0,0,6236,"signoff run with --record: SIGNOFF PASS (29 passed); own checks all pass, boundary skew 22.4 ps at SS"
dev-ce2c7f3,ce2c7f3,cluster_rev_b,sign-off (logic decks placement routing gatesim),,,,0,0,6236,"--only run on the revision B layout: 11 passed, frozen with cells added, removed, resized and moved 0 and 8 nets rerouted"
ci-17ab0a2,17ab0a2,both,ci,,,,,,,"CI 30 of 30 passed in 1126 s, empty HOME, fresh clone; engine placement with spares, spare report on it"
release-02230d7,02230d7,engine,sign-off,0.1667,0.0,0.0120,0,0,6325,"make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)"
release-02230d7,02230d7,cluster,sign-off,0.2124,0.0,0.0121,0,0,6236,"make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed)"
release-02230d7,02230d7,engine_900,sign-off,0.0277,0.0,0.0120,0,0,6325,"make signoff from a clean clone with the release bars: SIGNOFF PASS (29 passed)"
release-02230d7,02230d7,cluster_900,sign-off,0.0734,0.0,0.0121,0,0,6236,"make signoff from a clean clone with the release bars: SIGNOFF PASS (30 passed); own checks all pass; 80 minutes; make exit 0"
release-02230d7,02230d7,cluster_rev_b,sign-off,,,,,,,"make signoff-rev-b with the release bars refused: the configurations had no recorded figures (SIGNOFF ERROR); run again with --record"
ci-02230d7,02230d7,both,ci,,,,,,,"CI 30 of 30 passed in 1029 s, empty HOME, fresh clone"
rev-b-02230d7,02230d7,cluster_rev_b,sign-off,0.2124,0.0,0.0121,0,0,6236,"make signoff-rev-b with --record in the release clone after make signoff: SIGNOFF PASS (30 passed); cells added, removed, resized, moved 0; 8 nets rerouted"
rev-b-02230d7,02230d7,cluster_rev_b_900,sign-off,0.0734,0.0,0.0121,0,0,6236,"the same run: SIGNOFF PASS (30 passed); 44 minutes for both, make exit 0"
ci-ee7b5ea,ee7b5ea,both,ci,,,,,,,"CI 29 of 30 in 1165 s: signoff-cluster-bench ended in ERROR at mutants, the bench did not start (prlimit: Text file busy on the sign-off command's own run script), run beside a sign-off run at 14 cores; commits since 02230d7 change documents and run records only"
release-0323d16,0323d16,cluster_rev_b,sign-off,0.2124,0.0,0.0121,0,0,6236,"make signoff-rev-b with the release bars in the release clone: SIGNOFF PASS (31 passed); frozen: 0 cells added, removed, resized, moved; 8 nets rerouted"
release-0323d16,0323d16,cluster_rev_b_900,sign-off,0.0734,0.0,0.0121,0,0,6236,"the same run: SIGNOFF PASS (31 passed); 44 minutes; make exit 0"
ci-a755edd,a755edd,both,ci,,,,,,,"CI 30 of 30 passed in 938 s, empty HOME, fresh clone, no other run beside it"
trial-band8,1abfb21,cluster,global route,,,,2 edges,,,"working tree of 1abfb21 with 8 um bands and the release 1.2 tree and spares: die 106,944 um2, placement +26.5 ps at 1.111 ns, placement route check 0 edges, global route after the tree 2 edges over the adjusted capacity, stopped; a scratch copy routed on: 0 DRC, +65.7 / +12.2 ps, skew 17.6 ps"
trial-band10,1abfb21,cluster,finish,0.0667,0.0,0.0122,0,0,,"10 um bands, die 108,247 um2: global route 0, skew 19.7 ps at SS with the spare flops in the tree"
tree-1,01c8d2d,cluster,finish,0.0543,0.0,0.0123,0,0,,"spare flops hung after the tree on the nearest leaf without port registers: skew 16.2 ps at SS, 14.4 ps at FF"
tree-2,01c8d2d,cluster,global route,,,,1 edge,,,"loop goal 12 ps: six builds from 12.7 to 24.2 ps on the estimate, kept the sixth at 23.3 ps; global route 1 edge over, stopped"
tree-3,01c8d2d,cluster,finish,0.0458,0.0,0.0141,0,0,,"engine pin buffer sized for the least skew: 15.9 ps"
tree-4,01c8d2d,cluster,finish,0.0622,0.0,0.0120,0,0,,"no spare flop on an engine pin's own leaf: skew 16.0 ps; spares 28.77 um at three repair buffers in the west strip, failed"
spares-1,01c8d2d,cluster,clock tree,,,,,,,"whole strips covered at 22 um: the macros led the registers by 29.4 ps at FF (35 planned), stopped"
spares-2,01c8d2d,cluster,finish,,,,0,0,,"every build from the first netlist: spares 26.19 um, failed"
spares-3,01c8d2d,cluster,placement,,,,,,,"strip reach 19 um: the further-group rule placed the same group until the 120-group limit, stopped"
spares-4,01c8d2d,cluster,global route,,,,1 edge,,,"further strip groups short of the reach, spare flops hung in every build: global route 1 edge over, stopped"
spares-5,01c8d2d,cluster,finish,,,,0,0,,"spare flops hung once off the engines' branches: spares 27.09 um, failed"
spares-6,2d409ab,cluster,finish,0.0216,0.0,0.0123,0,0,6579,"band groups kept off the macros: every layout check passed, skew 19.4 ps at SS, spares 21.43 um, 67 groups"
tree-5,2d409ab,cluster,clock tree,,,,,,,"loop goal 14 ps with the best of six built again: the rebuilt tree read 41.6 ps, stopped (twice)"
final-1.3,2d409ab,cluster,finish,0.0216,0.0,0.0123,0,0,6579,"spares-6 without the rebuild code: same final DEF, netlist and SPEF (SHA-256)"
dev-cluster-1,5d07d3b,cluster,sign-off,0.1709,0.0,0.0123,0,0,6271,"--record with the release 1.2 run's engine report: SIGNOFF FAIL on levels alone (that run judged a GDS stream whose dates differ from this build's), and the recorded power left the engines out (98.5 mW); rerun with that run's engine GDS in place"
dev-cluster,5d07d3b,cluster,sign-off,0.1709,0.0,0.0123,0,0,6271,"--record, engine runs of the release 1.2 clean build on identical engine views: SIGNOFF PASS (29 passed), IR 1.14%, 507.8 mW, die 108,247 um2"
dev-cluster_900,5d07d3b,cluster_900,sign-off,0.0319,0.0,0.0123,0,0,6271,"--record: SIGNOFF PASS (29 passed), IR 1.25%, 543.8 mW"
dev-cluster_rev_b,5d07d3b,cluster_rev_b,sign-off,0.1709,0.0,0.0123,0,0,6271,"--record on the ECO of the 1.3 cluster: SIGNOFF PASS (30 passed); frozen: 0 cells added, removed, resized, moved; 8 nets rerouted on M2 to M4 and V1 to V3"
dev-cluster_rev_b_900,5d07d3b,cluster_rev_b_900,sign-off,0.0319,0.0,0.0123,0,0,6271,"--record: SIGNOFF PASS (30 passed)"
release-fb7714d,fb7714d,both,sign-off,,,,0,0,,"make signoff from a fresh clone with the release bars: SIGNOFF PASS on engine, cluster, engine_900, cluster_900 (29, 30, 29, 30 passed), own checks all pass, exit 0 in 79 minutes; cluster final DEF equal to the development build's"
release-fb7714d,fb7714d,cluster_rev_b,sign-off,0.1709,0.0,0.0123,0,0,6271,"make signoff-rev-b with the release bars in the release clone: SIGNOFF PASS (31 passed); frozen: 0 cells added, removed, resized, moved; 8 nets rerouted"
release-fb7714d,fb7714d,cluster_rev_b_900,sign-off,0.0319,0.0,0.0123,0,0,6271,"the same run: SIGNOFF PASS (31 passed); 43 minutes; make exit 0"
ci-e14b900,e14b900,both,ci,,,,,,,"CI 30 of 30 passed in 944 s, empty HOME, fresh clone, no other run beside it"
gate-lead-1,33c7fab,engine,clock tree,,,,,,,"working tree before 33c7fab: macro lead asked at the gates' clock pins, macros -5.3 ps ahead at FF, stopped"
gate-lead-2,33c7fab,engine,clock tree,,,,,,,"gates hung higher on their branches after the tree: 4.8 to 76.8 ps at SS, -4.3 ps at FF, stopped"
gate-lead-3,33c7fab,engine,global route,0.0024,0.0,,0,,,"lead asked on the macro pins: 72.8 to 81.2 ps at SS, 44.0 to 49.0 ps at FF; worst macro gate enable +52.7 ps at 1.111 ns"
engine-1,a1af95e,engine,finish,0.0357,0.0,0.0119,0,0,,"working tree: the tree sized the 24 macro gates down to ICGx1 and ICGx2; not used"
cluster-1,a1af95e,cluster,global route,,,,3 edges,,,"working tree: macro gates sized down likewise, stopped"
engine-2,a1af95e,engine,global route,,,,2 edges,,,"gates held at ICGx5: 804 hold buffers at the tree and 657 at global route, mostly on scan links, stopped"
engine-3,97f9b4d,engine,global route,,,,1 edge,,,"working tree, 8 threads from here on: flops kept together by gate in the chains, 1 edge over in the token queue, stopped"
engine-4,97f9b4d,engine,finish,0.0234,0.0,0.0107,0,0,,"token queue padded by three sites; gated nets buffered by the tree"
cluster-2,97f9b4d,cluster,clock tree,,,,,,,"buffers led by 10.4 to 90.9 ps at SS and 21.1 ps at FF, one gate 20.9 um from its pin, stopped"
cluster-3,97f9b4d,cluster,clock tree,,,,,,,"working tree: gates moved to their pins: 16.4 ps at FF, buffers behind the gates, stopped"
engine-5,b37f470,engine,finish,0.0188,0.0,0.0101,0,0,,"working tree: gated nets left out of the tree, gates at their pins: macros 45.3 to 51.9 ps ahead at FF"
cluster-4,b37f470,cluster,global route,,,,2 edges,,,"working tree: as engine-5, 2 edges over at the east staging buffer's pin edge, stopped"
cluster-5,b37f470,cluster,clock tree,,,,,,,"gates 5 um out from the pin edge: buffers 34.6 ps ahead at FF, stopped"
cluster-6,b37f470,cluster,global route,,,,4 edges,,,"90 ps asked: 42.8 ps at FF; 4 edges over among the east ring's registers and hold buffers, stopped"
cluster-7,b37f470,cluster,global route,,,,1 edge,,,"ring registers padded by a site, stopped"
cluster-8,b37f470,cluster,clock tree,,,,,,,"two sites: 30.0 ps at FF, under the 35 ps then checked, stopped"
engine-6,7c140ec,engine,finish,0.0280,0.0,0.0121,0,0,6128,"valid bits as one vector a bank; the engine of abffa3f and later commits"
dev-engine,abffa3f,engine,sign-off,0.1722,0.0,0.0121,0,0,6128,"--record: SIGNOFF PASS (28 passed), 63.2 mW, IR 0.23%, 23 minutes at -j 7"
dev-engine_900,abffa3f,engine_900,sign-off,0.0332,0.0,0.0121,0,0,6128,"--record: SIGNOFF PASS (28 passed), 66.0 mW, IR 0.24%"
dev-engine-fail,b37f470,engine,sign-off,0.1688,0.0,0.0105,0,0,6127,"engine-5 with the two-dimensional valid bits: SIGNOFF FAIL on rtl (the reader made a memory of the array) and mutants (83.3%, survivors untried for that memory); 63.6 mW"
cluster-9,7c140ec,cluster,clock tree,,,,,,,"100 ps asked: boundary skew not within 20 ps in six builds, 26.8 ps, stopped"
cluster-10,7c140ec,cluster,global route,,,,2 edges,,,"90 ps asked, 27 ps checked: buffers 39.4 ps ahead at FF, stopped"
cluster-11,7c140ec,cluster,global route,,,,3 edges,,,"hold buffers padded by two sites at global route, stopped"
cluster-12,7c140ec,cluster,global route,,,,1 edge,,,"5 ps hold margin, stopped"
cluster-13,7c140ec,cluster,clock tree,,,,,,,"rows cut in the column gaps: boundary skew 33.7 ps at FF after the spare flops were hung, stopped"
cluster-14,7c140ec,cluster,global route,,,,1 edge,,,"22% of M2 to M4 kept at global route, stopped"
cluster-15,7c140ec,cluster,global route,,,,4 edges,,,"the gaps' rows blocked at global route and their taps removed, stopped"
cluster-16,abffa3f,cluster,global route,0.0470,0.0,0.0104,2 edges,,,"gates 5 um out and 5 um along the pin edge: buffers 51.9 to 65.6 ps ahead at FF; the committed flow, stopped"
cluster-17,abffa3f,cluster,clock tree,,,,,,,"working tree: gap rows cut and spare flops hung in every build: boundary skew 42.3 ps, stopped"
cluster-18,abffa3f,cluster,clock tree,,,,,,,"working tree: spare groups kept out of the gaps: boundary skew 38.4 ps, stopped"
cluster-19,6580b31,cluster,global route,,,,2 edges,,,"working tree: cluster-16 with 20% of M2 to M4 kept at global route, same tree, 2 edges over in the gap, stopped"
cluster-20,6580b31,cluster,clock tree,,,,,,,"clone of 6580b31 with the ring registers padded by three sites: boundary skew 27.6 ps, stopped"
cluster-21,3d9facd,cluster,finish,,,,0,0,,"gap rows cut, spare flops kept off every port path: boundary skew within 16 ps"
release-3d9facd,3d9facd,both,spares,,,,0,0,,"make signoff from a fresh clone stopped at the cluster's spare report: 25.9 um from a hold buffer to the nearest unused DFFHQN"
cluster-22,3d9facd,cluster,clock tree,,,,,,,"working tree: strip reach 17 um, buffers 26.3 ps ahead at FF, stopped"
cluster-23,1d8a506,cluster,finish,0.0735,0.0,0.0126,0,0,,"100 ps asked: buffers 50.6 to 68.0 ps ahead at FF, spares 19.2 um, 74 groups; the release cluster"
release-1d8a506,1d8a506,both,sign-off,,,,0,0,,"make signoff from a fresh clone: SIGNOFF FAIL cluster (rtl: two memories of the counters; clocks: 105.7 ps at a spare flop, 98 pins over); engine stopped on files an earlier run of the script had written into its folder"
cluster-24,790ece3,cluster,finish,0.0742,0.0,0.0134,0,0,,"working tree: rtl, slack, electrical pass; clocks 70.4 ps at a spare flop, 22 pins over"
cluster-25,790ece3,cluster,clock tree,,,,,,,"working tree: spares within 20 um of no free leaf take port leaves (104): boundary skew 24.4 ps, stopped"
cluster-26,960151e,cluster,finish,,,,0,0,,"spares with no free leaf within 35 um take port leaves (47): routed boundary skew 24.5 ps, stopped at the finish check"
cluster-27,aee40eb,cluster,clock tree,,,,,,,"working tree: spare flops hung inside the tree's loop: no build within the goal, 38.4 ps, stopped"
cluster-28,a7a80dc,cluster,finish,,,,0,0,,"built again on a new machine: routed boundary skew 24.5 ps at SS (engine 2), stopped at the finish check as in cluster-26"
cluster-29,a1113fe,cluster,finish,,,,0,0,,"working tree: far spare groups on buffers of their own (16): 19.2 ps after the tree, 25.7 ps routed (engine 2, SS), stopped at the finish check"
eco-trial-29,a1113fe,cluster,ECO,0.0700,0.0,0.0127,,0,,"engine pin buffers sized again on the extracted wires of cluster-29: 3 resized, 16 nets routed again, every engine within 20.0 ps (1.111 ns constraints)"
engine-7,639a0dd,engine,finish,0.0214,0.0,0.0102,0,0,6084.6,"RTL of the defect fixes (word queue of 4): 1.111 ns constraints; sign-off engine 27 passed with drc and lvs not run (no GDS built)"
cluster-30,639a0dd,cluster,global route,0.0121,,,1 edge,,,"RTL of the read data and token bound fixes: tree within 11.8 ps, one gcell edge over at the west inner column, stopped"
cluster-31,639a0dd,cluster,clock tree,,,,,,,"working tree with the staging read fix: page buffer 2's first macro led by 32.2 ps at FF, stopped"
cluster-32,ecfbbdc,cluster,clock tree,,,,,,,"working tree: spare buffers at their branch; same macro led by 32.1 ps at FF, its gate on a leaf of 16 sinks 38 um away, stopped"
cluster-33,ecfbbdc,cluster,clock tree,,,,,,,"working tree: macro gates under 45 ps moved past their leaf; script fault at the engine (corner name), stopped"
cluster-34,ecfbbdc,cluster,clock tree,,,,,,,"working tree: script fault (the gate's dont_touch), stopped"
cluster-35,bd86f8f,cluster,global route,,,,4 edges,,,"macros led by at least 57.7 ps at FF; four gcell edges one track over at the west inner column's middle buffer (M6 crossings), stopped"
cluster-36,b61c4c6,cluster,finish,0.0394,0.0,0.0129,0,0,6248.3,"a twentieth of M5 to M7 kept at global route: boundary skew 12.9 ps (SS), 12.4 ps (FF), macros led 58.8 to 65.7 ps at FF (1.111 ns constraints)"
rev-b-36,b61c4c6,cluster,metal ECO finish,,,,,0,,"make signoff-rev-b in the clean run's build: 3 spares, 10 nets routed, no marker; stopped on one wiring loop of the routed cluster on the tie net spare_25_one"
release-b61c4c6,b61c4c6,both,sign-off,0.0275,0.0,0.0102,0,0,,"make signoff from a fresh clone (--record): SIGNOFF PASS engine 28, cluster 29, engine_900 28, cluster_900 29, own checks pass, exit 0 in 80 minutes; WNS is engine_900's"
