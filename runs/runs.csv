run,date,commit,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,area_um2,note
synthesis_trial_n4,2026-12-23,8888c02,synthesis,,,,,,,first direction unit: 33940 cells; revised unit (41b45a3): 35419 cells
synthesis_trial_n3,2026-12-23,8888c02,synthesis,,,,,,,first direction unit: 32393 cells; revised unit (41b45a3): 33364 cells
synthesis_trial_n2,2026-12-23,41b45a3,synthesis,,,,,,,33141 cells and 5065 registers; NUM_DIRECTIONS = 2 chosen; equivalence proved
layout_first_placement,2026-12-23,3f8c22a,detailed placement,0.767,0.000,-0.483,5,,590638,34035-cell netlist with four directions; hold with ideal clocks; overflow is gcell edges at or over capacity in the placement estimate
layout_first_route_adjustments,2026-12-23,bb64ef4,global route,0.712,0.000,0.029,13,,,layer adjustments 0.65/0.50/0.15/0.15 on the 34035-cell netlist left 13 gcell edges over capacity; flat 0.20 routes with none
layout_first_route_untuned,2026-12-23,35b2fda,hand-off,1.538,0.000,0.019,0,0,,SRAM branches tuned on placement estimates only; SRAM clock lead 0.41 to 0.74 ns at the slow corner after routing
layout_first_route,2026-12-23,35b2fda,hand-off,1.336,0.000,0.068,0,0,639636,branches tuned again on global routes; sign-off slack electrical clocks and layout groups pass; drc and lvs pass
signoff_first_whole,2026-12-23,ca4fdb4,sign-off,1.336,0.000,0.068,0,0,639636,every check passed but record (no runs/signoff.csv yet); layout built from the routing stages of ca4fdb4 before they were committed
signoff_first_pass,2026-12-23,6439c27,sign-off,1.336,0.000,0.068,0,0,639636,SIGNOFF PASS with --record; same layout as signoff_first_whole
signoff_make_final,2026-12-23,50cda5b,sign-off,1.336,0.000,0.068,0,0,639636,make signoff: SIGNOFF PASS 30 passed (record compared) then own checks pass (scan shift; four-state; floorplan; power ratios 7.96% and 54.46%)
signoff_saturation_record,2026-12-23,bd1e0c9,sign-off,1.442,0.000,0.078,0,0,635360,lane flags saturation at L = 4095 only; flow rebuilt from synthesis; signoff run --record: SIGNOFF PASS 29 passed; synth_cells 31527 (33133 before)
signoff_make_saturation,2026-12-23,a5d8770,sign-off,1.442,0.000,0.078,0,0,635360,clean clone make signoff from RTL to GDS: SIGNOFF PASS 30 passed (record compared) then own checks pass (scan shift 8 chains; four-state; floorplan; power ratios 7.69% and 54.28%; hand-off read-back both corners)
power_accounting,2026-12-23,08100d9,power analysis,,,,,,,make power on the signed-off netlist 12a6d7b5370b41a1 repeated 7.69% and 54.28%; make power-cells: the place-and-route engine matched the Liberty tables within 0.1% on 14 clocked samples and sta gave registers 1.5 to 2 times; sta ratios 8.89% and 58.60%; propagated clock 7.65% and 54.19%
make_signoff_release,2026-12-23,0141d97,sign-off,1.442,0.000,0.078,0,0,635360,release 1.0: clean clone make signoff from RTL to GDS in 43 min 15 s: SIGNOFF PASS 30 passed (goals 4 of 4 with die_area_um2 5940708; record compared) then own checks pass (scan shift 8 chains 6996 shifts; four-state 19507 cycles; floorplan on the fixed outline; power ratios 7.69% and 54.28%; hand-off read-back of both modes at both corners)
mutants_seed2_release,2026-12-23,0141d97,mutants,,,,,,,signoff run --only mutants --seed 2 in the clean clone of the release: all 30 of 30 caught or proved; control 19 of 20 (90 set aside by rule; survivor 99 window enable never reset: caught by make gate-faults)
mutant_proof,2026-12-23,3b6b477,proof,,,,,,,make mutant-proof in a fresh clone (CI step): mirror-select mutant proved to change no output (induction depth 1 from zeros 87 s and from a common start with reset 93 s; cover reached in cycle 18); format-error and centre-row mirror-select mutants found differing in cycles 4 and 23
ci_mutant_proof,2026-12-23,3b6b477,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 10 passed 0 failed in 7 min 8 s (model tests; bench with coverage and mutants; gate faults; mutant proof; synthesis; equivalence; placement; placed equivalence; early sign-off; floorplan check)
make_signoff_landing,2026-12-23,a48004a,sign-off,1.442,0.000,0.078,0,0,635360,clean clone make signoff from RTL to GDS in 42 min 17 s after the mirror-select proof landed: same verdict lines and figures as make_signoff_release (SIGNOFF PASS 30 passed; own checks pass); netlist 12a6d7b5370b41a1 as before; mutants 29 of 30 and 19 of 20
ci_landing,2026-12-23,b2ce7b1,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 10 passed 0 failed in 6 min 16 s (model tests; bench with coverage and mutants; gate faults; mutant proof; synthesis; equivalence; placement; placed equivalence; early sign-off; floorplan check)
make_signoff_rerun_1_0,2026-12-23,a32cec4,sign-off,1.442,0.000,0.078,0,0,635360,make signoff in the working tree from an empty build folder at the start of the release 1.1 job: SIGNOFF PASS 30 passed and own checks pass; netlist 12a6d7b5370b41a1 and figures as make_signoff_release
power_base,2026-12-23,a32cec4,power,,,,,,,make power on that layout with the table by domain and cell kind (power record of release 1.1 section 2): 33.905 / 2.606 / 18.405 mW; 7.69% and 54.28%
power_base_placed,2026-12-23,a32cec4,power,,,,,,,POWER_STAGE=placed on the release 1.0 placement: 28.186 / 1.082 / 14.020 mW; 3.84% and 49.74% (no clock tree)
power_v1_placed,2026-12-23,5847826,power,,,,,,,POWER_STAGE=placed on the gated design: 24.690 / 0.523 / 10.367 mW; 2.12% and 41.99%; blend enables high in 26 to 38% of full-load cycles and under 1% of dark ones
layout_v1,2026-12-23,5847826,global route,0.317,0.000,0.100,2,,,gated design: CTS setup +0.317 slow and hold +0.100 fast; global route left two gcell edges one track over at the gap's west corner (GRT-9010: free tracks left); stopped
layout_v1b,2026-12-23,5847826,global route,,,,2,,,global route with 100 rounds: the same two edges over; change dropped
layout_v1c,2026-12-23,5847826,global route,,,,73,,,region cut of 0.10 on Metal3 and Metal5 at the gap's west corner: 23 edges and 73 tracks over; change dropped
power_v1,2026-12-23,571e7b7,power,0.541,0.000,0.069,0,0,667618,even cut 0.15 on every layer: no overflow and no router violation; make power 29.761 / 1.788 / 13.857 mW; 6.01% and 46.56%; netlist fee21b57ae417b45
make_signoff_rc1,2026-12-23,571e7b7,sign-off,0.541,0.000,0.069,0,0,667618,clean clone make signoff: SIGNOFF FAIL dms 29 passed failed record only (figures moved from runs/signoff.csv as expected); own checks pass (SCAN 8 chains 670 to 671; XPROP; floorplan; POWER 6.01% and 46.56%; read-back)
ci_rc1,2026-12-23,571e7b7,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 10 passed 0 failed in 11 min 14 s
record_1_1,2026-12-23,1056f9b,sign-off,0.541,0.000,0.069,,,667618,signoff --record --only on the working tree's routed design of 571e7b7: runs/signoff.csv renewed (setup 0.5406; hold 0.069193; synth_cells 32700; cell area 667618; wire 2.486 m; power 36.53 mW)
glitch_v1,2026-12-23,571e7b7,power,,,,,,,timed simulation of two rows of each scene with the routed typical SDF: dumps with the same time steps and power as untimed (28.378 and 16.330 mW): the simulator applied no delays
glitch_v2,2026-12-23,459d042,power,,,,,,,make glitch-share with the time-step check: fails (5765 time steps with and without delays); glitch share not measured
gate_faults_1_1,2026-12-23,ee6be4a,bench,,,,,,,make gate-faults: 11 of 11 caught (3 of release 1.0; input data and write path and output data and blend enables held high; knee comparison and enable terms and E6 decision held low; decision a stage late)
make_signoff_release_1_1,2026-12-23,1056f9b,sign-off,0.541,0.000,0.069,0,0,667618,release 1.1: clean clone make signoff from RTL to GDS in 40 min 24 s; make exit 0: SIGNOFF PASS dms 30 passed (record compared); SCAN 8 chains 670 to 671 and 7381 shifts; XPROP 19507 cycles; floorplan check passed; POWER 29.761 / 1.788 / 13.857 mW 6.01% and 46.56%; read-back passes both modes at both corners; netlist fee21b57ae417b45; mutants 28 of 30 and 17 of 20
ci_release_1_1,2026-12-23,1056f9b,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 10 passed 0 failed in 9 min 22 s
mutants_seed2_release_1_1,2026-12-23,1056f9b,mutants,,,,,,,signoff run --only mutants --seed 2 in the clean clone of the release: 29 of 30 and control 19 of 20 (90 set aside by rule; survivors 24 beat class held high in the write-path enable and 99 window enable never reset: both caught by make gate-faults)
ci_final_a,2026-12-23,5d3a9b6,ci,,,,,,,.ci/run in a fresh clone: 9 passed 1 failed; the bench step's sign-off refused build/signoff/bench because a stopped earlier CI run had written into the same folder; rerun in a new clone as ci_final
ci_final,2026-12-23,5d3a9b6,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 10 passed 0 failed in 8 min 12 s
eco_netlist_r0,2026-12-24,383b992,eco,,,,,,,the router's netlist update with the synthesized patch on release 1.1's routed database (script not committed): 311 cells added and 1291 removed; every register resized back to a plain one; rejected
eco_r1,2026-12-24,383b992,eco,-1.896,-8.254,0.262,0,0,,190 cells at the centre of every connected cell (script not committed); 5 cells legalized over 12 rows away; 4 slew violations; blend gate of lane (2 1) behind 0.23 pF wires
eco_r2,2026-12-24,383b992,eco,,,,,,,190 cells at the centre of their loads (script not committed); 13 cells over 20 um from their loads and up to 352.8 um: the centre fell on an SRAM row; not timed
eco_r3,2026-12-24,383b992,eco,0.641,0.000,0.263,0,0,,210 cells: load groups with a buffer each and a NOR3_2 flag (script not committed); 8 slew violations at 2.81 ns; the release repair stage resized 2 cells and added 2 buffers
eco_r4,2026-12-24,498488e,eco,0.625,0.000,0.263,0,0,,220 cells: NOR3_1 flag and BUF8 driver; every new cell within 20 um of its target; nothing to repair; frozen check 220 added 0 removed 0 moved 0 resized 552 nets rerouted
eco_keepout_a,2026-12-24,498488e,eco,,,,,,,r4 with 13519 routing keep-outs where release 1.1's abstract is free (script not committed); stage failed: 5 NAND4 pins without access (DRT-0073)
eco_keepout_b,2026-12-24,498488e,eco,,,,,9556,,keepout_a with new cells kept off the Metal2 keep-outs (script not committed); 9556 router and 91 antenna violations after 7 rounds; rejected
eco_r4_names,2026-12-24,dc8fed2,eco,0.625,0.000,0.263,0,0,,r4 with new nets named without a bracketed index; own checks all pass: scan shift; four-state; read-back; floorplan; LEF interface equal; power 29.867 / 1.791 / 13.893 mW and blend scene 37.313 mW
eco_tests_1,2026-12-24,947539e,bench,,,,,,,copy's model tests 62 passed; gate faults 12 of 12 caught; release comparison 6334 differing beats in 4 of 11 cases all from clipped codes under a broken knee rule; patched bench on the locked cases fails exactly those 4
eco_bench_1,2026-12-24,947539e,bench,,,,,,,signoff run signoff/dms_eco.toml --only lock design bench coverage mutants: 5 passed; mutants 28 of 30 and 18 of 20; survivors cost power only
eco_r4_escaped,2026-12-24,168e307,eco,0.625,0.000,0.263,0,0,,new names with the lane's escaped brackets after sign-off power and IR stopped on 1690 SPEF lines of the bracket-named layout; placement unchanged but the router took the nets in another order: blend gates +0.634 ns in sign-off against +0.693
signoff_eco_record,2026-12-24,954134f,sign-off,0.575,0.000,0.070,0,0,669813,signoff run signoff/dms_eco.toml --record: SIGNOFF PASS dms_eco 30 passed in 28 min 41 s; blend gates +0.634 ns (release 1.1 +0.736; +0.693 on the layout before the names were escaped); worst setup +0.575 ns on the weight path of release 1.1 (+0.541)
ci_eco1,2026-12-24,954134f,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 16 passed 0 failed in 9 min 38 s (beside a sign-off run)
make_signoff_release_1_2a,2026-12-24,87d6e7e,sign-off,0.575,0.000,0.070,0,0,669813,clean clone in a folder away from the project's lock: make exit 0 in 94 min 48 s; SIGNOFF PASS dms 29 passed and dms_eco 30 passed with lock not applicable there; every own check passed; layouts identical to make_signoff_release_1_2
make_signoff_release_1_2,2026-12-24,87d6e7e,sign-off,0.575,0.000,0.070,0,0,669813,release 1.2: clean clone beside the lock with an empty build folder; make exit 0 in 96 min 36 s; SIGNOFF PASS dms 30 passed; SIGNOFF PASS dms_eco 31 passed (record compared; frozen 6 of 6; 220 added 0 removed 0 moved 0 resized 552 rerouted); own checks passed on both; ECO power 29.867 / 1.791 / 13.893 mW 6.00% and 46.52%; blend scene 37.313 mW; builds 52 s (dms) and 38 s (ECO; stage 3 s)
ci_release_1_2a,2026-12-24,87d6e7e,ci,,,,,,,.ci/run with an empty HOME in a fresh clone away from the lock: 16 passed 0 failed in 10 min 49 s (lock not applicable there)
ci_release_1_2,2026-12-24,87d6e7e,ci,,,,,,,.ci/run with an empty HOME in a fresh clone beside the lock: 16 passed 0 failed in 12 min 26 s (beside a sign-off run); lock passed
eco_eq_release_1_2,2026-12-24,87d6e7e,equivalence,,,,,,,make eco-eq in the clone of make_signoff_release_1_2: the ECO's final netlist EQUIVALENT to the patched RTL in both jobs (functional mode with test_mode 0; test_mode free) by the equivalence checker; not part of make signoff
ci_release_1_2_records,2026-12-24,485841a,ci,,,,,,,.ci/run with an empty HOME in a fresh clone beside the lock of the commit that names release 1.2: 16 passed 0 failed in 11 min 39 s
fast_r1,2026-12-24,b86ae0c,final,-0.255,-17.926,0.227,0,0,,release 1.2 RTL folded in; fast constraints; lanes free; SRAM lead 0.40 ns on the mean of all registers: SRAM read 171 endpoints (-0.255) and one blend gate (-0.117)
fast_r2,2026-12-24,b86ae0c,global route,,,,21% of the die,,,lane-pair regions with registers and gates only: placed WNS -5.742 ns; tree skew 1.47 ns; lane logic in the arm; global route failed
fast_r3,2026-12-24,b86ae0c,global route,,,,1% of the die,,,regions take each pair's fan-in logic: placed -1.238 ns; overflow at the gap's corners from the active set in the gap
fast_r4,2026-12-24,b86ae0c,global route,,,,1 track,,,80 um band on the channel's north side free of regions: tree -0.004 ns; one gcell edge one track over
fast_r5,2026-12-24,b86ae0c,global route,,,,1 track,,,lane pair 4 region 660 um wide: one gcell edge one track over elsewhere
fast_r6,2026-12-24,b86ae0c,final,-0.130,-2.887,0.192,0,0,,routing cut 0.10; lead 0.60 ns on each SRAM's capture registers: leads 0.477 to 0.732 ns after routing; pair 3 high read -0.130
fast_r7,2026-12-24,b86ae0c,final,0.020,0.000,0.169,0,0,,lead 0.70 ns and retune beyond 0.05 ns: SRAM read +0.025; blend gate +0.020
fast_r8,2026-12-24,b86ae0c,final,-0.064,-0.137,0.182,0,0,,lead 0.90 ns: every read above +0.15 ns; blend gate -0.064
fast_r9,2026-12-24,3ec73fb,final,0.120,0.000,0.243,0,0,685197,blend decision values loaded at frame start: worst path an SRAM read at +0.120 ns; 33610 cells 5450 registers
fast_slack_r9,2026-12-24,70b0f0e,sign-off (slack),0.110,0.000,0.084,0,,,signoff --only slack clocks electrical corners on dms_fast: pass
bench_rtl2,2026-12-24,3ec73fb,bench,,,,,,,signoff --only lock design bench coverage mutants on the new RTL: 5 passed; gate faults 12 of 12 caught
handoff_grades_1,2026-12-24,d4717b3,hand-off,,,,,,,views of both grades written and read back on the fast_r1 layout; abstract cover check seen failing on six bad abstracts
rec_r9,2026-12-24,f70098b,sign-off,0.110,0.000,0.084,0,0,685197,full sign-off with --record on both grades: antenna failed on one SRAM address net (ratio 203.35 of 200); dms_fast power and IR failed (workload at 9.62 ns); every other check passed
count_release_2_0,2026-12-24,2ad3158,count,,,,,,685197,final DEF with fill aside: 41339 cells 5450 registers 1152 tree buffers 165 hold buffers; release 1.2 rebuilt from 87d6e7e: 40256 669813 um2 5365 990 422
ci_release_2_0,2026-12-24,2ad3158,ci,,,,,,,.ci/run with an empty HOME in a fresh clone beside the lock: 10 passed 0 failed in 13 min 42 s (beside a sign-off run)
power_blend_release_2_0,2026-12-24,2ad3158,power,,,,,,,make power with POWER_SCENES=blend on the release build at 103.95 and 124.75 MHz: blend scene 37.526 and 45.033 mW (126.09% of full load); full load 29.762 and 35.715 mW
make_signoff_release_2_0,2026-12-24,2ad3158,sign-off,0.110,0.000,0.084,0,0,685197,release 2.0: clean clone beside the lock with an empty build folder; make exit 0 in 59 min 11 s; SIGNOFF PASS dms 30 passed (setup +1.714); SIGNOFF PASS dms_fast 30 passed (setup +0.110); record compared; own checks passed; power 103.95 MHz 29.762 / 1.847 / 13.841 mW 6.21% and 46.50%; 124.75 MHz 35.715 mW; flow 95 s
release_2_0_rebuild,2026-12-24,98753fc,final,0.120,0.000,0.071,0,0,685197,make handoff of release 2.0 in the flow worktree: figures of make_signoff_release_2_0 again; 41339 cells; 165 hold buffers; power 29.762 / 1.847 / 13.841 mW (6.21% and 46.50%)
spare_cover_trial,2026-12-24,98753fc,global placement,,,,,,,greedy cover of the 5450 registers of release 2.0's global placement (script not committed): 98 groups at 100 um; 73 at 120 um; 50 at 150 um; 134 at 100 um with each region covered alone
check_floorplan_release_2_0,2026-12-24,0fcf4e2,floorplan check,,,,,,,floorplan check with the spare items on release 2.0's placed DEF: 12 failed (content; fixed; wiring; 8 regions without groups; reach 5450 of 5450)
spare_r1,2026-12-24,0fcf4e2,detailed placement,,,,,,,spare stage with a floorplan check margin of 10 um (not committed): 92 groups of 12 cells; spare:reach failed on one capture register 110.1 um from a group centre
spare_r2,2026-12-24,0fcf4e2,final,0.298,0.000,0.069,0,0,704793,margin 15 um (not committed): hand-off read-back failed in all six sessions on SPEF nodes of tie nets named like their tie cells
spare_r3,2026-12-24,13084c4,final,0.298,0.000,0.069,0,0,704793,tie nets renamed and scan_en timed in shift: 92 groups; 1104 spare cells with ties (14522 um2); 42677 cells; 512 hold buffers; floorplan check; eq-placed; early; read-back; scan shift and four-state simulation all pass
so_slack_r3,2026-12-24,13084c4,sign-off,1.908,0.000,0.052,0,0,704793,signoff run signoff/dms.toml --only slack electrical --out build/so_slack: 2 passed; scan_en in shift setup +27.074 slow +28.595 fast; hold +0.397 slow +0.153 fast
power_r3,2026-12-24,13084c4,power,,,,,,,power ratios of spare_r3: 30.430 / 2.738 / 14.573 mW; blanking 9.00% (above the 7.69% held since release 1.1); dark 47.89%; ungated clock domain 2.701 mW in blanking
spare_r4_clock_tied,2026-12-24,13084c4,power,,,,,,,spare_r3 with the spare flops' clock pins tied low (copy of the flow; not committed): 29.472 / 1.820 / 13.632 mW; blanking 6.18%; dark 46.25%
spare_bad_inputs,2026-12-24,9288efa,checks,,,,,,,damaged copies of spare_r3: floorplan check failed spare:content spare:fixed spare:wiring (and cells:supply for the added buffer); final stage stopped on a removed spare cell; read-back of release 2.0's shift views failed sdc_mode
mbist_r1,2026-12-24,11682a1,final,0.106,0.000,0.042,0,0,,first memory-test RTL (not committed: the function's reset from a flop whose D is stage[0] and not hold); final report at 8.016 ns; 34159 synthesized cells
so_fast1,2026-12-24,11682a1,sign-off,0.110,0.000,0.048,0,0,,signoff run signoff/dms_fast.toml --only crossings structure slack electrical clocks constrained on mbist_r1: crossings failed (stage[0] of the reset synchronizer fed two flops and function_stage was read as a first stage)
mbist_r2,2026-12-24,11682a1,final,0.086,0.000,0.084,0,0,,function reset = stage[1] gated by the controller's hold (not committed); so_fast2: crossings structure slack electrical pass; setup +0.051 (blend gate enable) hold +0.074
mbist_r3,2026-12-24,11682a1,final,0.165,0.000,0.087,0,0,709440,review fixes (BIST enable through two unreset registers; test_mode; set_max_delay on the BIST enables); so_fast3: 20 checks passed (size structure placement crossings grid antenna equiv parasitics electrical slack corners macros clocks constrained exceptions rtl sdc routing lvs drc); setup +0.199 hold +0.067; 34172 synthesized cells
spare_r5,2026-12-24,b5a1e8a,final,0.045,0.000,0.100,0,0,719669,memory-test RTL with the spare region memory_test (not committed): 94 groups; spare flops on clk built into the tree; power 30.589 / 2.904 / 14.658 mW at 103.95 MHz (9.50% and 47.92%) and 36.708 / 3.484 / 17.589 mW at 124.75 MHz (9.49%); 606 hold buffers
spare_r6_leaf,2026-12-24,b5a1e8a,final,0.026,0.000,0.073,0,0,738368,spare flops off the clock during the tree build then on the nearest leaf net of their own region (not committed): wires up to 819 um; tree stage skew 2.36 ns; 1190 hold buffers; power 30.693 / 2.691 / 14.580 mW (8.77% and 47.50%); 124.75 MHz 36.833 / 3.228 / 17.495 mW (8.76%)
spare_r7_nearest,2026-12-24,b5a1e8a,final,0.069,0.000,0.067,0,0,740139,nearest leaf net of any region (not committed): wires up to 526 um; 1349 hold buffers; power 30.478 / 2.609 / 14.421 mW (8.56% and 47.32%); 124.75 MHz 36.574 / 3.129 / 17.304 mW (8.56%)
spare_floor,2026-12-24,b5a1e8a,final,0.064,0.000,0.099,0,0,731797,spare_r7 with each spare flop's clock pin on its group's tie-low net and a global-route hold margin of 0.03 ns (not committed): power 30.061 / 2.146 / 14.003 mW (7.14% and 46.58%); 124.75 MHz 36.075 / 2.574 / 16.803 mW (7.14%); ungated tree 120 buffers 1.58 mW in blanking against 107 and 1.32 mW in release 2.0; the same variant at margin 0.10 overflowed by 1 track after 685 hold buffers at global route
spare_r8_flop75,2026-12-24,b5a1e8a,final,0.025,0.000,0.104,0,0,719087,cover with merged pairs (80 groups) and a flop only in the 26 groups with an ungated sink within 75 um (not committed): tree nets up to 216 um from a flop; power 31.041 / 2.302 / 14.643 mW (7.41% and 47.17%); 124.75 MHz 37.251 / 2.760 / 17.571 mW (7.41%)
spare_r9_beside,2026-12-24,6d00aca,final,0.149,0.000,0.085,0,0,719226,each flop placed beside its ungated sink and hung on a leaf or branch net of the tree: 80 groups 640 gates 26 flops (906 cells with ties 9983 um2); flop wires up to 120.6 um; power 29.590 / 2.149 / 13.787 mW (7.26% and 46.59%); 124.75 MHz 35.510 / 2.577 / 16.543 mW (7.26%); floorplan check eq-placed and early pass; 657 hold buffers
so_spare_r9,2026-12-24,6d00aca,sign-off,0.157,0.000,0.091,0,0,719226,signoff run --only slack electrical clocks on spare_r9_beside into build/so_spare and build/so_spare_fast: 3 passed at each grade; setup +1.7615 (9.62 ns) +0.1575 (8.016 ns); clock slew 93.44 ps at spare_lane_pair_3_8_flop/CLK
spare_clock_bad_input,2026-12-24,6d00aca,checks,,,,,,,placed DEF of spare_r9_beside with one spare flop's clock pin off its net: floorplan check failed spare:wiring and spare:clock (1 off the ungated clock)
channel_release_2_1,2026-12-24,8dbdff4,global route,,,,0,,,make layout-channel on release_2_0_rebuild and spare_r9_beside: overflow 0 in both; BIST pins add at most 8 points of use in front of an SRAM; channel gcells at capacity on Metal5 427 to 617 and Metal3 21 to 74
bist_timing_r9,2026-12-24,8dbdff4,sign-off,,,,,,,BIST inputs at 8.016 ns on the sign-off parasitics: setup +4.925 slow +6.645 fast; hold +0.256 slow +0.114 fast; BIST enable bound +4.849 slow +6.626 fast; 8 of 8 SRAMs with the four clock pins on one net
own_checks_r9,2026-12-24,8dbdff4,checks,,,,,,,make scan-shift xprop handoff-readback on spare_r9_beside: scan shift 8 chains 7700 shifts 0 errors; four-state pass; read-back failed the four functional sessions on read_sdc (warning 1551: the one-period bound names the 16 BIST enable pins which have no check in the macro's Liberty) and passed both shift sessions
rec_r21,2026-12-24,33d2d01,sign-off,0.157,0.000,0.091,0,0,719230,signoff run --record --only (24 checks each; drc lvs coverage mutants gatesim aside) on dms and dms_fast side by side: 24 passed each; dms setup +1.762; runs/signoff.csv renewed
readback_r21,2026-12-24,33d2d01,hand-off,,,,,,,make handoff-readback failed the four functional sessions on sta warning 1551 for the one-period bound on the 16 BIST enable pins; after the check counts those 16 pins apart: 6 of 6 sessions pass
mutant_proof_r21,2026-12-24,53f1181,proof,,,,,,,make mutant-proof with pair_fail shared: mirror-select equal (prove_zero prove_common; live at step 18); format-error differs at step 4; centre mutant at step 23; before the fix (CI of 33d2d01 stopped by it) every mutant differed at step 4 on mbist_fail
make_signoff_release_2_1,2026-12-24,53f1181,sign-off,0.157,0.000,0.091,0,0,719230,make signoff in a clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 passed (setup +1.762) and SIGNOFF PASS dms_fast 30 passed; flow 116 s; own checks pass (scan 8 chains 699-700 7700 shifts; xprop 27811 cycles; floorplan; power 29.590 / 2.149 / 13.787 mW selftest 8.127 and at 124.75 MHz 35.510 / 2.577 / 16.543 selftest 9.752; read-back 6 sessions); make exit 0 after 4054 s
power_blend_release_2_1,2026-12-24,53f1181,power,,,,,,,make power POWER_SCENES=blend on the release build: blend 37.080 mW (125.31% of full load); at 8.016 ns 44.498 mW; other figures equal to make_signoff_release_2_1
count_release_2_1,2026-12-24,53f1181,count,,,,,,719230,scripts/count_cells.py on the final DEF of make_signoff_release_2_1: 43511 cells 5624 registers (26 spare flops) 1015 tree buffers 657 hold buffers 906 spare cells; release 2.0 (count_release_2_0) 41339 5450 1152 165
ci_release_2_1,2026-12-24,53f1181,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 11 passed 0 failed in 1023 s
eco_r1,2026-12-25,1191600,eco,,,,,,,one spare by hand with touched nets held to Metal2-Metal3: data_e0[9] routed anew and lost 13 Metal4 4 Metal5 14 Via3 4 Via4 shapes
eco_r2,2026-12-25,1191600,eco,,,,,141925,,routing layers Metal2-Metal3 for the whole design: 8849 nets routed anew; rejected
eco_r3,2026-12-25,1191600,eco,,,,,0,,Metal4 and Metal5 closed to the global router: old wire kept but the branch of data_e0[9] added 4 Metal4 and 3 Metal5 shapes
eco_r4,2026-12-25,1191600,eco,,,,,8,,old wire held as fixed shapes of the same net: shorts to the pins that left the net
eco_r5_r9,2026-12-25,1191600,eco,,,,,,,copies of the old wire through the route (net without pins / special net / detached wire) all lost or shorted; wiring taken from the start DEF instead
eco_r10,2026-12-25,db7663e,eco,,,,,19,,full term on 31 spares with only the touched nets held: the router moved 45 neighbour nets some on Metal4; splice stopped
eco_r11,2026-12-25,db7663e,eco,,,,,48,,every other net held (42985): 48 router violations on the spliced layout (own way into the kept pin beside the start's via)
eco_r12,2026-12-25,15b0017,eco,,,,,1,719226,kept pin's via as the net's wire and the shapes beside it held on the net: 1 tie on data_e0[10]; 31 spares 31 new nets 19 rerouted 25 branches; stage 13 s
eco_try1,2026-12-25,15b0017,signoff,,,,,,,signoff --only routing frozen antenna on dms_eco of eco_r12: frozen 15 of 15 routing 6 of 6 antenna 1 of 1
eco_slack1,2026-12-25,15b0017,signoff,1.761,,0.091,,,,signoff --only slack electrical clocks on dms_eco and dms_fast_eco of eco_r12: setup +1.761 (dms_eco) +0.157 (dms_fast_eco) hold +0.091; electrical 19 of 19
eco_eq1,2026-12-25,15b0017,signoff,,,,,,,signoff --only equiv rtl structure crossings placement grid macros on dms_eco of eco_r12: all pass; equivalence checker ECO netlist against the synthesized patch equivalent in both modes
eco_term1,2026-12-25,0a1739b,eco,,,,,,,header term paths on eco_r12: from header bits setup +5.014 ns at 9.62 and +3.410 ns at 8.016 (slow) hold +0.665 (fast); endpoint worst +2.668 / +1.064 from config_e0
eco_bench_t1,2026-12-25,bbf96e6,signoff,,,,,,,patched bench lock design bench pass: 12 runs with fullload+blend and config+header in 23 s; FIGURE 960 3097 0; header fails on the release 2.1 RTL with 99842 mismatches
eco_bench_t2,2026-12-25,bbf96e6,signoff,,,,,,,patched bench coverage 99.33% lines 98.35% branches; mutants 30 of 30 and 18 of 20 (two blend decision terms as in release 2.1)
eco_stuck_1,2026-12-25,bbf96e6,faults,,,,,,,stuck-at 0 and 1 on the 56 wired spare inputs of eco_r12 under header: 112 of 112 caught in 6 min
eco_layers1,2026-12-25,d83555a,eco,,,,,,,layer comparison of eco_r12: 75 nets changed on Metal1-Metal3 (Metal2 590 shapes added 124 removed; Metal3 429 and 29) frozen layers unchanged; LEF equal after the supply pins were put last
rec_eco_1,2026-12-25,4a4b2d6,signoff,1.761,,0.091,,0,719226,signoff --record on dms_eco: SIGNOFF PASS 30 passed; frozen 15 of 15 cells added removed resized moved 0 nets rerouted 75; IR 0.0835%; power 36.686 mW; dms_fast_eco 28 passed with power and ir failed on the workload name (fast grade setup +0.157)
eco_fast_rec2,2026-12-25,4a4b2d6,signoff,,,,,,,dms_fast_eco power and ir with the workload given as the copy's plusargs: both pass; power 44.024 mW recorded
make_signoff_release_2_2,2026-12-25,bfd93e8,signoff,1.761,0,0.091,,0,719226,clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 dms_fast 30 dms_eco 31 dms_fast_eco 31; every own check passed on both final netlists; make exit 0 after 6263 s; flow 111 s ECO 122 s stage 24 s; frozen 0 cells changed 75 nets rerouted
ci_release_2_2,2026-12-25,bfd93e8,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 14 passed 0 failed in 942 s
ci_release_2_2_records,2026-12-25,1098912,ci,,,,,,,.ci/run with an empty HOME in a fresh clone of the commit that names release 2.2: 14 passed 0 failed in 659 s
hold_base,2026-12-25,bfd93e8,count,,,,,,719226,hold-buffer count of the release 2.2 layout by class: 657 (shadow D 241 config scan 117 both 75 other scan 93 input register 31 outputs 26 memory test 10 other 64)
hold_r0,2026-12-25,9bb1e79,final,0.126,0,0.066,0,0,724103,release 2.3 RTL through the release 2.2 flow: 865 hold buffers (313 after the tree 642 after global route); flow figures at 8.016 ns slow and fast hold
hold_r1,2026-12-25,9bb1e79,final,0.148,0,0.061,0,0,720808,margin 0 after the tree and at global route 0.05 routed: 27 / 638 / 694 hold buffers; global route took 611
hold_r2,2026-12-25,9bb1e79,final,0.168,0,0.055,0,0,717795,no hold repair at global route: 27 / 27 / 341; routed repair padded 314 buffers for 42 endpoints
hold_r3,2026-12-25,9bb1e79,final,0.052,0,0.032,0,0,725110,SRAM ties shared: 491 after the tree with 309 pins at the active set's D (shadow gate 0.08 ns early)
hold_r4,2026-12-25,9bb1e79,final,-0.007,-0.054,0.048,0,0,729088,shadow and active gates moved to tree nets: shadow found no better net; 483 hold buffers
hold_r5,2026-12-25,9bb1e79,signoff slack,0.138,0,0.005,0,0,712148,scan chains by clock branch: 15 hold buffers; sign-off slack dms_fast setup +0.138 hold +0.005 (input register) dms setup +1.742
hold_r6,2026-12-25,9bb1e79,final,0.053,0,0.052,0,0,714095,configuration gates behind delay buffers: 18 hold buffers; steps 0.17 and 0.23 ns slow; blend gate path at 0.053
hold_r7,2026-12-25,9bb1e79,final,0.083,0,0.069,0,0,714496,routed margins setup 0.15 hold 0.07: 66 hold buffers; SRAM g_pair[3] high branch 0.205 ns late
hold_r8,2026-12-25,9bb1e79,final,0.083,0,0.052,0,0,714097,routed setup margin 0.15 hold 0.05: 16 hold buffers; same SRAM branch
hold_r6b,2026-12-25,9bb1e79,signoff slack,0.014,0,0.037,0,0,714080,as hold_r6 with the routed stage reading constraints after the parasitics (flow +0.053 at 8.016 ns): sign-off dms_fast setup +0.014 dms +1.618 hold +0.037
hold_r9,2026-12-25,9bb1e79,final,0.023,0,0.051,0,0,721839,scan enable tree built by hand (798 buffers for 1254 taken out): the repair rebuilt it and cell area rose 7700 um2; reverted
hold_r10,2026-12-25,9bb1e79,final,0.014,0,0.052,0,0,716668,hold_r9 with late SRAM branch misses counted twice and 16 trials: 24 hold buffers; reverted with hold_r9
hold_r11,2026-12-25,9bb1e79,final,-0.028,-0.028,0.052,0,0,716465,late SRAM branch misses counted twice without the scan enable tree: global-route read slacks 0.240 to 0.474 ns; active-to-lane path -0.028
hold_r12,2026-12-25,9bb1e79,final,-0.028,-0.028,0.065,0,0,716929,hold_r11 with routed margins setup 0.15 hold 0.07: the routed setup repair stopped at the shadow gate's enable; SRAM ties found split again by the repair
hold_r15,2026-12-25,4ece8bd,final,0.120,0,0.065,0,0,703497,gates moved to tree nets again shared ties dont_touch routed hold margin 0.09: 1 / 1 / 63 hold buffers; 77 spare groups 25 with a flop reach 114.1 um
record_release_2_3,2026-12-25,4ece8bd,signoff record,0.136,0,0.050,,,703497,sign-off --record of size bench placement routing power slack constrained exceptions on the hold_r15 layout: dms setup +1.740 dms_fast +0.136 hold +0.050 wire 3.196 m power 36.802 / 44.163 mW
make_signoff_release_2_3_rehearsal,2026-12-25,e724a63,signoff,0.136,0,0.050,,0,703497,clean clone: SIGNOFF FAIL dms and dms_fast (28 passed; parasitics: spare_memory_test_0_tie1_net split; clocks: spare flop clock slew 154 ps typical); read-back failed in three fast sessions (reference 0.029 ns off the fast mean); self-test power +5.0% full load +0.96%; make exit 2 after 2016 s
ci_release_2_3_rehearsal,2026-12-25,e724a63,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 12 passed 0 failed in 1050 s
hold_r17,2026-12-25,f6e2a51,final,0.194,0,0.052,0,0,702503,tree leaves aimed at 108 ps: 47 hold buffers; 342 2x 588 4x 161 8x clock buffers; power 29.055 1.964 13.404 8.060 mW at 103.95 MHz and 34.868 2.355 16.084 9.671 mW at 124.75 MHz; sign-off antenna fails on net11577 (257) and parasitics on a spare tie net
hold_r18,2026-12-25,56715a6,signoff slack,0.143,0,0.044,0,0,702509,read-back repair: one diode and one split net routed on Metal2; final read-back clean; sign-off antenna parasitics clocks slack electrical routing pass at 124.75 MHz
record_release_2_3_r18,2026-12-25,56715a6,signoff record,0.143,0,0.044,,,702509,sign-off --record on the hold_r18 layout at both grades: dms setup +1.747 dms_fast +0.143 hold +0.044 wire 3.210 m
make_signoff_release_2_3,2026-12-25,beceea3,signoff,0.143,0,0.044,,0,702509,clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 dms_fast 30 (setup +1.747 / +0.143 hold +0.044); every own check passed; 47 hold buffers; power 29.056 1.964 13.404 8.061 / 34.869 2.355 16.084 9.672 mW; flow 123 s; make exit 0 after 1983 s
ci_release_2_3,2026-12-25,beceea3,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 13 passed 0 failed in 1026 s
hold_r16bad,2026-12-25,f63644c,global route,,,,0,,,the SRAM lead floor set to 2.00 ns on the hold_r15 flow: the global-route stage stopped with a lead of 0.775 ns as it should
ci_release_2_3_records,2026-12-25,4b4f991,ci,,,,,,,.ci/run with an empty HOME in a fresh clone of the commit that names release 2.3: 13 passed 0 failed in 644 s
reset_bench_r1,2026-12-25,0030fb7,bench,,,,,,,reset bench on the release 2.3 RTL in both simulators: reset_blanking reset_row reset_packet reset_selftest fail at the falling edge of cycle c+1 on the gate rules; selftest_row passes; all five pass with +reset_phase=high; selftest_row fails on copies clearing the stream one edge or half an edge late
reset_bench_r2,2026-12-25,be36582,bench,,,,,,,reset bench on the gate rules taken at the end of each cycle: 5 of 5 in both simulators and at 8.016 ns; top-level bench 12 of 12 in both
gate_faults_release_2_4,2026-12-25,be36582,gate faults,,,,,,,make gate-faults on the new gate rules: 16 of 16 caught
hold_clear_rel23,2026-12-25,5ee32da,hold clear,,,,,,,scripts/check_hold_clear.tcl on the release 2.3 layout rebuilt from beceea3 (47 hold buffers): FAIL in all four sessions with 99 stream bits and the three status outputs and scan_out[1] reached through clear arcs
layout_release_2_4_r1,2026-12-25,5ee32da,final,0.235,0,0.094,0,,700020,new RTL with chains ending on registers without a reset: flow 199 s; 22 hold buffers; SRAM lead 0.740 grt 0.779 final; spare flop 131.4 um from every ungated sink (floorplan check fails); sign-off record setup +1.843 / +0.238 hold +0.092
pre_signoff_release_2_4_r1,2026-12-25,5ee32da,signoff,0.238,0,0.092,,,700020,full sign-off of both levels on r1 in the working tree: every check to lvs passed (coverage with the reset bench; mutants 30/30 and 18/20; gatesim 24 of 24); drc stopped when the layout changed; own checks: spare:clock failed
layout_release_2_4_r2,2026-12-25,af6a887,final,-0.044,-0.520,0.068,0,,,uncommitted: spare flops held through the improvement pass: placement moved; pair 0 high SRAM lead 0.755 grt 0.575 final; farthest spare flop 50.0 um
layout_release_2_4_r3,2026-12-25,af6a887,global route,,,,0,,,uncommitted: two spare flops returned beside a sink after legalization: the branch tune left pair 1 low 0.163 ns late; global route stopped on an SRAM lead of 0.634 ns
layout_release_2_4_r4,2026-12-25,4c4ff39,final,0.270,0,0.093,0,,695940,flops returned and late SRAM branch misses weighed ten times: flow 248 s; leads 0.861 grt 0.886 final; 14 hold buffers; 975 tree buffers; farthest spare flop 74.5 um
hold_reach_r1,2026-12-25,4c4ff39,analysis,,,,,,,timer with clear arcs on the r4 layout: hold reaches 4267 endpoints; SRAM enables +2.520 ns and other SRAM pins +1.056 ns at 8.016 ns slow; blend gate enables -1.633 ns and data pins -1.524 ns behind closed lane-pair gates
record_release_2_4,2026-12-25,1cc49d3,signoff record,0.309,0,0.085,,,695940,sign-off --record on the r4 layout at both grades: dms setup +1.913 dms_fast +0.309 hold +0.085 wire 3.179 m power 36.198 / 43.438 mW
make_signoff_release_2_4_rc1,2026-12-25,1cc49d3,signoff,0.309,0,0.085,,0,695940,clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 dms_fast 30; every own check passed; 14 hold buffers; flow 226 s; make exit 0 after 3022 s; the commit's Makefile named the simulator and the release moved to the commit that mends it
ci_release_2_4_rc1,2026-12-25,1cc49d3,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 13 passed 0 failed in 1853 s
make_signoff_release_2_4,2026-12-25,c1047cf,signoff,0.309,0,0.085,,0,695940,clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 dms_fast 30 (setup +1.913 / +0.309 hold +0.085); every own check passed with make hold-clear in all four sessions; 14 hold buffers; power 29.011 1.841 13.376 7.620 / 34.814 2.207 16.052 9.144 mW; flow 165 s; make exit 0 after 2565 s
ci_release_2_4,2026-12-25,c1047cf,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 13 passed 0 failed in 1359 s
ci_release_2_4_records,2026-12-25,fa19c20,ci,,,,,,,.ci/run with an empty HOME in a fresh clone of the commit after the documents that name release 2.4: 13 passed 0 failed in 1053 s
late_inputs_r1,2026-12-25,67d5d2f,bench,,,,,,,reset bench run late_inputs on the release 2.4 RTL in both simulators: fails at 8.016 ns with inputs at 4.8 ns and at 9.62 ns with inputs at 6.3 ns on the input data gate rule at the falling edge of cycle 27 (216.432 / 259.74 ns) with 0 port mismatches in 13542 samples; passes with the 0.1 ns drive; +input_delay_ns 0 -1 12 (9.62 ns) and 8.016 (8.016 ns) fail the run; five other runs pass
late_inputs_r2,2026-12-25,d30b474,bench,,,,,,,make reset-bench on the data gate rule taken at the rising edge: 7 of 7 in the simulator and in Verilator; synthesized netlist byte-equal to release 2.4's
gate_faults_r1,2026-12-25,d30b474,gate faults,,,,,,,make gate-faults on the mended rule: 16 of 16 caught in 410 s
make_signoff_release_2_4_1,2026-12-25,d30b474,signoff,0.309,0,0.085,,0,695940,clean clone beside the lock with an empty build folder: SIGNOFF PASS dms 30 dms_fast 30 (record 22 of 22); every own check passed with the figures of make_signoff_release_2_4 line for line; coverage 99.35% / 98.43% with the reset bench; mutants 30/30 18/20; flow 243 s; make exit 0 after 2787 s
layout_compare_release_2_4_1,2026-12-25,d30b474,compare,,,,,,,files of make_signoff_release_2_4_1 against those of make_signoff_release_2_4 (c1047cf): synthesized and final netlists and final DEF ODB and GDS byte-equal; all 16 hand-off views (GDS LEF netlist SPEF Liberty SDC scan chains spare list) byte-equal
ci_release_2_4_1,2026-12-25,d30b474,ci,,,,,,,.ci/run with an empty HOME in a fresh clone: 13 passed 0 failed in 1713 s (reset-bench 7 of 7)
ci_release_2_4_1_records,2026-12-25,1acb54d,ci,,,,,,,.ci/run with an empty HOME in a fresh clone of the commit that names release 2.4.1: 13 passed 0 failed in 982 s
