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
