run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
cts-01,6b768f8-dirty,4_cts,-18.68,-378.38,-1320.12,,,,flow SDC scan multicycle moves hold of scan_in and scan_en into cfg_clk registers to 1250 ps; hold repair pads scan_en and gives back setup
cts-02,6b768f8-dirty,4_cts,4.32,0.00,15.01,,,20910,scan multicycle limited to core_clk endpoints; macro branch 129-173 ps against registers 213-233 ps; 160 ps slew at macro clock pins
cts-03,6b768f8-dirty,4_cts,3.59,0.00,14.96,,,,macro trunk up each channel with a leaf beside the pins; macros 170-187 ps; spread of all sinks 56 ps
route-01,6b768f8-dirty,5_route,8.86,0.00,15.00,1 track (adjusted capacity),3,,host rd_out[0] 48 nm above the tag macro edge; fill stopped on DPL-0050 (no LVT fillers)
route-02,6b768f8-dirty,5_route,2.36,0.00,15.01,1 track (adjusted capacity),0,,tag macro 0.96 um lower; fillers of each flavour
full-01,6b768f8-dirty,4_cts,0.25,0.00,15.02,,,20877,netlist of 47732 cells; 1494 hold buffers; estimates
full-01,6b768f8-dirty,5_route,2.47,0.00,9.71,11 tracks (adjusted capacity),0,20881,global-route estimates; setup -0.21 before repair
full-01,6b768f8-dirty,6_eco,3.86,0.00,11.43,,0,,252 hold buffers and 44 resized cells; 585 nets routed again
full-01,6b768f8-dirty,6_final func SS,14.36,0.00,37.64,,0,20901,extracted; insertion 168-231 ps; spread 62 ps
full-01,6b768f8-dirty,6_final func FF,116.93,0.00,14.05,,0,20901,extracted; insertion 106-146 ps; spread 40 ps
full-01,6b768f8-dirty,6_final shift SS,804.17,0.00,21.18,,0,20901,extracted; test_clk insertion 168-231 ps
full-01,6b768f8-dirty,6_final shift FF,1116.40,0.00,14.55,,0,20901,extracted; test_clk insertion 106-146 ps
full-02a,6b768f8-dirty,6_final shift SS,826.25,0.00,-7.76,1 track (adjusted capacity),0,20976,netlist of 47074 cells; scan_en to configuration register SE ends left by hold repair (RSZ-0064)
full-02a,6b768f8-dirty,6_final shift FF,1139.10,0.00,-2.87,,0,20976,same ends
full-02b,6b768f8-dirty,6_eco,4.09,0.00,1.59,,0,,ECO puts a buffer in front of each end still short of 5 ps (19); shift SS hold 18.83 ps and FF 11.71 ps after
full-02,6b768f8-dirty,4_cts,19.28,0.00,14.97,,,20870,flow SDC with scan inputs to cfg_clk as a start multicycle; 1306 hold buffers; SLVT 1.4%
full-02,6b768f8-dirty,5_route,20.21,0.00,15.00,0,0,20888,global-route estimates
full-02,6b768f8-dirty,6_eco,18.81,0.00,0.53,,0,,480 hold buffers and 73 resized cells; 1101 nets routed again
full-02,6b768f8-dirty,6_final func SS,18.84,0.00,41.23,0,0,20925,extracted; insertion 186-231 ps; spread 45 ps
full-02,6b768f8-dirty,6_final func FF,116.13,0.00,14.31,0,0,20925,extracted; insertion 116-147 ps; spread 30 ps
full-02,6b768f8-dirty,6_final shift SS,795.72,0.00,40.49,0,0,20925,extracted; test_clk insertion 186-231 ps
full-02,6b768f8-dirty,6_final shift FF,1114.64,0.00,14.31,0,0,20925,extracted; test_clk insertion 116-147 ps
synth-01,d17596a,1_synth,,,,,,19025,WALK_ENTRIES 16/18/19/20 gave 44280/46140/47831/49107 cells; 19 chosen
synth-02,d8876d5,1_synth,,,,,,18894,final RTL: WALK_ENTRIES 18/19 gave 47258/49136 cells; 18 chosen
signoff-r1,74a27be,signoff,>=0,0,>=0,0,0,,slack 36/36; failed rtl equiv structure crossings power ir gatesim parasitics (net/cell name clash) electrical (84 unbuffered ports) mutants 25/30
signoff-r2,56b9179,signoff,>=0,0,>=0,0,0,,equiv rtl electrical parasitics power drc routing pass; walks duplicate read; structure and crossings unlisted; stopped after 30 min
signoff-r3,d1f7c54,signoff,32.5,0,14.4,0,0,8233,27 checks pass; gatesim final/test=queue fails on the shift test (bench reads registers that shift scan data)
ir-01,438b8f1,checks,,,,,,,drop at 1.25x: hit-and-fill 2.55% VDD (2.63% with macros every cycle); shift 2.41% VSS
signoff-r4,fbd248e,signoff,32.5,0,14.4,0,0,8233,SIGNOFF PASS: 29 passed; same layout as r3 with the shift test watching scan_out
ir-r6,cf9baf3,signoff power+ir,,,,,,,sign-off drop with feed points along each pad: VDD 1.74% VSS 1.39% at 1.0x (was 2.96% with centre points)
s2-full,4eab5c1,signoff,25.3,0,14.7,0,0,8400,secondary read waits in the pipeline; 27 pass; gatesim final walks and queue fail with a bench being edited during the run; record fails on the moved layout (not kept as a record)
bench-range,d1fe025,bench,,,,,,,all 11 runs pass at 8 18 24 entries; worst progress 106/384 144/864 214/1152 cycles (runs/bench-range.rst)
model,4eab5c1,model,,,,,,,35 of 35 rows as expected at 4 threads in 15 min 51 s; new bad inputs pipeline_steer_return and pipeline_steer_queue fail (doc/model_check.rst)
signoff-r5,978b3b0,signoff,40.0,0,14.2,0,0,8432,make signoff from a clean checkout in 39 min 37 s: SIGNOFF PASS 28 passed; all own checks and view checks pass (runs/signoff-r5.rst)
release-r5,978b3b0,signoff --release,40.0,0,14.2,0,0,8432,make release on the build of signoff-r5 in 26 min 44 s: SIGNOFF PASS 29 passed as a release (runs/signoff-r5.rst)
ci-r5,71cd756,ci,,,,,,,.ci/run on a clean clone beside the release run: 6 of 7 steps pass; the mutant check stopped with Text file busy from the sign-off command's runner; make bench alone in the same clone then passed (mutants 29/30 18/20)
signoff-r6,93c190c,signoff,40.0,0,14.2,0,0,8432,make signoff from a clean checkout of the release commit in 37 min 48 s: SIGNOFF PASS 28 passed; same synthesized netlist and final DEF as signoff-r5; mutants 30/30 18/20 (runs/signoff-r6.rst)
release-r6,93c190c,signoff --release,40.0,0,14.2,0,0,8432,make release on the build of signoff-r6 in 32 min 27 s: SIGNOFF PASS 29 passed as a release (runs/signoff-r6.rst)
ci-r6,44fe817,ci,,,,,,,.ci/run on a clean clone with nothing else running: 7 of 7 steps pass in 749 s (mutants 30/30 18/20)
eco1-dev1,9bf1732-dirty,signoff eco1,39.9,0,6.1,0,0,8538,first sign-off of ECO 1 on release 1.0's final database: SIGNOFF FAIL 25 passed; parasitics and power could not match the new registers' unescaped names; 34 slew misses of one copied inverter (runs/eco1-01.rst)
eco1-dev2,85a0159,signoff eco1 --only,40.8,0,12.6,0,0,8538,after escaped register names and repair_design in the repair stage: parasitics electrical power ir frozen equiv rtl slack pass (runs/eco1-01.rst)
signoff-r7,764d9fc,signoff,40.0,0,14.2,0,0,8432,make signoff from a clean checkout in 112 min 37 s with both configurations: release 1.0 SIGNOFF PASS 28 passed; same synthesized netlist and final DEF as signoff-r6 (runs/signoff-r7.rst)
signoff-r7-eco1,764d9fc,signoff eco1,40.8,0,12.6,0,0,8538,same run: ECO 1 SIGNOFF PASS 29 passed; 1138 cells added 186 removed 0 moved 2889 nets rerouted; own checks pass but view_timing (runs/signoff-r7.rst)
ci-r7,764d9fc,ci,,,,,,,.ci/run on a clean clone beside signoff-r7: 8 of 8 steps pass in 838 s
signoff-r8,f35cc96,signoff,,,,,,,make signoff on a clean clone; stopped by hand in release 1.0's sign-off (drc step) once the constraints of each corner were written; no result recorded; superseded by signoff-r9
views-01,f35cc96-dirty,views eco1,,,,,,,ECO stages and views of 1.1 on signoff-r8's 1.0 flow with the constraints of each corner: check-view-timing PASS within 0.00 ps; selftest-view-timing-corners fails as it should; 1.0's check still 1.32 ps (runs/signoff-r9.rst)
signoff-r9,dd8f1aa,signoff,40.0,0,14.2,0,0,8432,make signoff from a clean checkout in 96 min 58 s with both configurations: release 1.0 SIGNOFF PASS 28 passed; every own check passes on both (runs/signoff-r9.rst)
signoff-r9-eco1,dd8f1aa,signoff eco1,40.8,0,12.6,0,0,8538,same run: ECO 1 SIGNOFF PASS 29 passed; 1138 cells added 186 removed 0 moved 2889 nets rerouted; view_timing passes with each corner's constraints
ci-r9,dd8f1aa,ci,,,,,,,.ci/run on a clean clone beside signoff-r9: 8 of 8 steps pass in 648 s
release-r9,dd8f1aa,release,,,,,,,make release on signoff-r9's build in 70 min 29 s: diver_mmu SIGNOFF PASS 29 passed; diver_mmu_eco1 SIGNOFF PASS 30 passed; record checks pass against runs/signoff.csv
ci-r10,c8dba5d,ci,,,,,,,.ci/run on a clean clone of the release's last record commit with nothing else running: 8 of 8 steps pass in 464 s
f900-base-01,fb34fbf,views eco1,,,,,,,rebuild of 1.0 and 1.1 from an empty build: netlist and final DEF sums of signoff-r9 equal; 1.1 final DEF ce95cf140303c946; GDS differs from build to build in its dates only (runs/f900-01.rst)
f900-budget-01,eaf7b67,budget,-80.0,,,,,,1.1's final database with the grade's func constraints at SS: register -68.2 ps (1020 ends) macro read -27.4 (14) divider -80.0 (19); every port class passes; no RTL change (runs/f900-01.rst)
f900-r1,a778bb9-dirty,1_synth,,,,,,19065,grade at 1.111 ns: 48271 cells (48281 by synthesis); estimate 74 ps short; 53.42% at the first floorplan
f900-r1,a778bb9-dirty,3_place,46.70,0.00,,,,20834,ideal clocks with scan flops OCV and uncertainty
f900-r1,a778bb9-dirty,4_cts,6.50,0.00,15.01,,,,SLVT 3.3%
f900-r1,a778bb9-dirty,5_route,13.30,0.00,15.00,17 edges (adjusted capacity),0,,global-route estimates after repair; -8.96 before
f900-r1,a778bb9-dirty,checks,,,,,,,own drop 3.096% hit-and-fill VDD on 1.1's grid: FAIL; worst at the east edge below the macro row (runs/f900-02.rst)
f900-grid-01,a778bb9-dirty,grid,,,,,,,three grids on f900-r1's final database: 1.1's 3.10% / M8 5.4 um below the row 2.42% (shift 2.68%) / and M7 10.8 um 2.11%; second kept
f900-r2,a778bb9-dirty,5_route,14.83,0.00,15.02,9 edges (adjusted capacity),0,,grade grid: same placement and tree as f900-r1; 4526975 resources against 4526973
f900-r2,a778bb9-dirty,signoff,19.9,0,13.2,0,0,8633,23 passed; bench coverage mutants gatesim goals fail on three runs of the locked testbench at 1.111 ns; record had no row; own checks all pass; drop 2.684% (every cycle 2.714%)
f900-p1110,a778bb9-dirty,bench coverage mutants gatesim,,,,,,,scratch copy with design.json at 1.110 ns: every run passes on RTL and both netlists; mutants 30/30 18/20; throughput 100% (runs/f900-bench.rst)
miters-01,39588b8,mutant-miters,,,,,,,make mutant-miters: survivors 105 and 107 proved by pdr; lost stale restart fails at step 5 (runs/mutants.rst)
signoff-r10,de16f46,signoff,19.9,0,13.2,0,0,8633,make signoff from a clean checkout in 101 min 42 s with three configurations: 1.0 and 1.1 SIGNOFF PASS (28 and 29 passed) as in signoff-r9; sums 5 of 5 equal; grade SIGNOFF OPEN 23 passed with bench coverage mutants gatesim goals open on the locked testbench; every own check passes on all three (runs/signoff-r10.rst)
release-r10,f3370cd,release,,,,,,,make release on signoff-r10's build in 60 min 37 s: diver_mmu PASS 29 passed; diver_mmu_eco1 PASS 30 passed; diver_mmu_f900 FAIL on the five open checks (24 passed)
ci-r11,5a168cd,ci,,,,,,,.ci/run on a clean clone with nothing else running: 9 of 9 steps pass in 507 s (f900-design added)
tbclk-01,04c245c,bench,,,,,,,scripts/bench_periods.sh on RTL: 1.0 and 1.1 benches at 1.25 ns give identical outputs before and after the clock change (11 and 12 runs); old clock fails workload and errors at 1.111 and 1.113 ns and the new passes 12 of 12 (runs/f900-bench.rst)
f900-tbclk,83117db-dirty,signoff,19.9,0,13.2,0,0,8633,grade's whole sign-off run on main's rebuilt build with the new clock and no pending rows: every check passes but record (throughput figure not yet in signoff.csv); power 51.65 mW at 1.111 ns
eco1-duty,83117db-dirty,check-ir,,,,,,,1.1's every-cycle drop variant at 5.22 mW a group-cache macro (window duty 77.1%): 2.765% VDD against 2.757% at 5.13 mW (runs/signoff-r11.rst)
signoff-r11,79aed15,signoff,19.9,0,13.2,0,0,8633,make signoff from a clean checkout in 101 min 38 s: 1.0 SIGNOFF PASS 28 passed; 1.1 SIGNOFF PASS 29 passed; grade SIGNOFF PASS 28 passed; sums 5 of 5 equal; every own check passes on all three (runs/signoff-r11.rst)
ci-r12,79aed15,ci,,,,,,,.ci/run on a clean clone while make release ran: 9 of 9 steps pass in 407 s
release-r11,79aed15,release,,,,,,,make release on signoff-r11's build in 48 min 56 s: diver_mmu PASS 29 passed; diver_mmu_eco1 PASS 30 passed; diver_mmu_f900 PASS 29 passed
ci-r13,6143d0a,ci,,,,,,,.ci/run on a clean clone of the release commit (tag v1.2) with nothing else running: 9 of 9 steps pass in 304 s
lp-base-01,5706143,views,,,,,,,grade rebuilt from 79aed15's design files on an empty build folder; 1.0's and 1.1's five sums equal; grade's netlist DEF and GDS sums recorded (runs/lp-01.rst)
lp-power-01,bca2072,power,,,,,,,grade's power by part at TT: macros' clock pins 24.21 mW; flops 13.17; tree 6.18; logic 6.52; macros' other 1.52; leakage 0.04 (runs/lp-01.rst)
lp-r1,bca2072,signoff,18.4,0,9.6,,0,8267,first layout of release 1.3 (603 gates; BUFx16f roots; chains by height): every check but record; power 39.97 mW
lp-trials,6ffa82f,ir,,,,,,,scratch layouts varying bank width; always-enabled group; root and sink buffers; chain order; macro gate place and lead; shift drop 2.685 to 2.693% (runs/lp-02.rst)
lp-r2,8a08a02,signoff,14.4,0,13.5,,0,7994,m8_16 layout: every check but record; power 38.26 mW; drop 2.40% hit and fill 2.685% shift 2.730% every cycle
signoff-r12,a9e96e8,signoff,6.4,0,13.7,,0,,make signoff on a clean clone in 71 min 16 s: four configurations SIGNOFF PASS (28 29 28 28 passed); 8 of 8 sums; every project check passes; release 1.3 at 38.31 mW
ci-r14,a9e96e8,ci,,,,,,,.ci/run on a clean clone: 10 of 10 steps pass in 372 s (lp-bench added)
release-r12,a9e96e8,release,,,,,,,make release on signoff-r12's build two at a time in 52 min 6 s: diver_mmu PASS 29; diver_mmu_eco1 PASS 30; diver_mmu_f900 PASS 29; diver_mmu_lp PASS 29
spare-01,95bf705,6_final,16.4,,8.6,0,0,8113.1,base with 748 spares: sign-off 28 pass and record missing; 38.495 mW; skew 66.2 ps; drop 2.686% shift and 2.730% every cycle at 1.25x; spare check and stripped proof pass (runs/spare-01.rst)
eco2-01,75a5c86,eco2_1_change,15.7,,8.5,0,0,8113.1,ECO 2 from 19 spares: 38 nets changed and 50 rerouted; 0 cells added/removed/moved/resized; sign-off 29 pass and record missing; READ_KIND mutants 16 of 16 caught (runs/eco2-01.rst)
signoff-r13a,5ac014a,signoff,,,,,0,,first clean make signoff of six configurations: five SIGNOFF PASS; diver_mmu_eco2 FAIL (17 passed) for want of its patched RTL copy and reference netlist; make exit 2 (runs/signoff-r13.rst)
ci-r15,5ac014a,ci,,,,,,,.ci/run on a clean clone: 13 of 13 steps pass in 451 s (spare-design eco2-bench eco2-read-kind-mutants added)
signoff-r13,6a1f924,signoff,15.7,0,8.5,,0,,make signoff on a clean clone: diver_mmu 28 eco1 29 f900 28 spare 28 eco2 29 SIGNOFF PASS; 11 of 11 sums; lp's run stopped by the out-of-memory killer and rerun on the same build (PASS 28); every project check passes; release 1.4 at 38.496 mW (runs/signoff-r13.rst)
release-r13,6a1f924,release,,,,,,,release bars on signoff-r13's build: diver_mmu PASS 29; diver_mmu_eco1 PASS 30; diver_mmu_f900 PASS 29; diver_mmu_lp PASS 29; diver_mmu_spare PASS 29; diver_mmu_eco2 PASS 30 (each make release target on its own)
ci-r16,134ee84,ci,,,,,,,.ci/run on a clean clone: 13 of 13 steps pass in 440 s
eco3-01,c1c5931,eco3,,,,,0,,ECO 3 from five spare gates on release 1.4's final database: 15 nets rerouted; proof and self-test pass; eleven sign-off checks and every project check pass (runs/eco3-01.rst)
ci-r17,61e7d8b,ci,,,,,,,.ci/run on a clean clone: 15 of 15 steps pass (eco3-bench and eco3-cfg-reset-mutants added)
signoff-r14,61e7d8b,signoff,15.7,0,8.5,,0,,make signoff on a clean clone: diver_mmu 28 eco1 29 f900 28 lp 28 spare 28 eco2 29 eco3 29 SIGNOFF PASS; 17 of 17 sums; every project check and proof passes; make exit 0 (runs/signoff-r14.rst)
release-r14,61e7d8b,release,,,,,,,release bar on signoff-r14's build: diver_mmu_eco3 PASS 30 (make eco3-release alone); 1.0 to 1.4 not run again
ci-r18,7c9924d,ci,,,,,,,.ci/run on a clean clone with an empty HOME: 15 of 15 steps pass; later commits change documents only
