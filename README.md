# Dannevirke-DMS

Dannevirke-DMS is the HDR fusion and demosaic block of an automotive image
sensor's on-chip ISP, in IHP SG13G2 at 103.95 MHz, with a fast speed grade
at 124.75 MHz signed off on the same layout. It takes two binned
pixels per clock at high and low conversion gain on a 48-bit AXI4-Stream,
subtracts black levels, scales and blends the two gains, scores edge
directions and interpolates the missing colors, and returns two RGB pixels
per clock on a 96-bit AXI4-Stream, and tests its own memories. It is about
34,200 cells and eight 1024x32 two-port SRAMs, implemented flat as level `dms` (top `dms_top`) on
an L-shaped outline around the serializer, and signed off at 124.75 MHz as
level `dms_fast`.

<img src="doc/layout_routed.png" alt="Routed layout of dms" width="480">

## Release 2.1

Release 2.1 is commit `53f1181`. It is again one layout signed off at
both grades, and adds three things that a chip team asks for before
tape-out:

- A memory self-test of the eight SRAMs (specification, section 13;
  interface datasheet, section 12). `mbist_run` starts a March C- test on
  all eight SRAMs in parallel, with a solid and an alternating-bit background,
  over the 960 words and 24 bits that the function uses; `mbist_done`
  rises 19,209 clocks later (184.79 us at 103.95 MHz, 153.98 us at
  124.75 MHz) and `mbist_fail[7:0]` holds one sticky bit for each SRAM.
  The controller drives the macros' own BIST inputs through pair logic
  beside each SRAM pair, compares a clock after the existing capture
  registers and holds the function in reset while it runs, so the
  functional SRAM inputs gain no multiplexer and DOUT no new load.
- `scan_en` timed in shift: the shift constraints time it as an input with
  the 10 ns shift budget instead of holding it at 1, so its switch between
  shift and capture is signed off at 25 MHz at both corners, and the shift
  views carry its arcs (design review row G3, now closed).
- Spare cells for a metal-only change: 80 groups of eight gates with their
  tie cells through every region, 26 of them with a flip-flop on the
  ungated clock, so every register has a group within 106 um (specification,
  section 14). The flow writes `spare_cells.txt` into the hand-off.

The plan was reviewed before the RTL (design review rows B1 to B9, among
them the SRAM datasheet's rule of a quiet cycle around every BIST enable
change, which the macro's Liberty does not time). Runs are recorded in
"Layout runs of the memory self-test", "Spare cells of release 2.1" and
"Bench, coverage and mutants of the memory self-test" in runs/.

`make signoff` in a clean clone of `53f1181` beside the lock, with an
empty build folder (run make_signoff_release_2_1), built the layout from the
RTL in 116 s and gave **SIGNOFF PASS dms: 30 passed** and **SIGNOFF PASS dms_fast: 30 passed**, the two
sign-off runs side by side. Every own check passed on the final netlist: scan shift through all eight chains (699 or 700 registers, 7,700 shifts), the four-state simulation (27,811 cycles), the floorplan check with the spare groups, the power ratios and the self-test power at 103.95 and 124.75 MHz, and the read-back of the hand-off views of both grades and both modes at both corners. make exited 0 after 67 min 34 s. Verdict lines are in
runs/excerpts/make_signoff_release_2_1.txt. CI passed on the same commit
(run ci_release_2_1). `signoff/pending` lists nothing.

The targets are compared with the measured figures in the following table.

| Target | Release 2.0 (make_signoff_release_2_0) | Release 2.1, dms at 103.95 MHz | Release 2.1, dms_fast at 124.75 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both grades | SIGNOFF PASS dms: 30 passed | SIGNOFF PASS dms_fast: 30 passed |
| Setup, worst path, slow | +1.714 / +0.110 ns | +1.762 ns | +0.157 ns |
| Hold, functional, worst of both corners | +0.084 ns | +0.091 ns | +0.091 ns |
| Throughput, latency, spread (at most 960, 3,100, 0) | 960, 3,097, 0 | 960, 3,097, 0 | 960, 3,097, 0 (same clocks) |
| Full-load standard-cell power (at most 33.91 mW at 103.95 MHz) | 29.76 / 35.72 mW | 29.59 mW | 35.51 mW |
| Blanking ratio (at most 7.69%) | 6.21% / 6.20% | 7.26% (2.15 mW) | 7.26% (2.58 mW) |
| Dark-scene ratio (at most 50.0%) | 46.50% / 46.50% | 46.59% (13.79 mW) | 46.59% (16.54 mW) |
| Every sample blending (`blend` scene) | 37.53 / 45.03 mW | 37.08 mW (run power_blend_release_2_1) | 44.50 mW (run power_blend_release_2_1) |
| Memory self-test, standard cells | none | 8.13 mW | 9.75 mW |
| Memory self-test length | none | 19,209 clocks, 184.79 us | 19,209 clocks, 153.98 us |
| Workload power, SRAMs included (sign-off) | 36.53 / 43.83 mW | 36.67 mW | 44.01 mW |
| Die area (at most 5,940,709 um2) | 5,940,708 um2 | 5,940,708 um2 | same layout |
| Starting utilization (53%, floorplan check) | 53.33% | 53.61% | same layout |
| Cells (ceiling 62,000, sign-off count) | 33,602 | 34,172 | same layout |
| Static IR drop, worst rail (at most 3%) | 0.101% / 0.122% | 0.084% | 0.100% |

Full load, blanking, dark and the self-test come from the own checks of
make_signoff_release_2_1 (`make power`, `make power-fast`); the `blend`
scene from `make power POWER_SCENES=blend` on the same build, which
`make signoff` does not set.

The layout's size against release 2.0, counted on the final DEF with fill
aside (`scripts/count_cells.py`, run count_release_2_1), is given in the
following table.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Cells | 41,339 | 43,511 |
| Cell area (sign-off) | 685,197 um2 | 719,230 um2 |
| Registers, spare flops aside | 5,450 | 5,598 |
| Spare cells (gates and flops / with ties) | none | 666 / 906 (26 flops) |
| Clock-tree buffers, SRAM branches included | 1,152 | 1,015 |
| Hold buffers | 165 | 657 |

The hold buffers rose because the tree stage now repairs 482 endpoints,
mostly ahead of the configuration registers and on scan links, 18 of them
at BIST pins ("Spare cells of release 2.1", section on the memory test);
they were not chased. The bench's diff against release 2.0 adds the new
ports, their connection (`mbist_run` held low in every existing run) and
the run `mbist`; no existing check, draw or case changed, and the new case
`mbist` joins tests/cases/.

## Release 2.0

Release 2.0 is commit `2ad3158`. It is one layout, one netlist, DEF and
GDS, signed off at two speed grades: level `dms` at 103.95 MHz with every
target of the block specification, and level `dms_fast` at 124.75 MHz
(8.016 ns), for a sensor mode of 1,125 rows of 1,540 clocks at 72
frames/s (specification, section 12). Ports, stream formats, cycle timing,
latency and the function are those of release 1.2, whose clip change is now
part of the RTL, model, bench and cases; the ECO level `dms_eco` is
retired, and release 1.2 stays buildable from `87d6e7e`.

`make signoff` in a clean clone of `2ad3158` beside the lock, with an
empty build folder (run make_signoff_release_2_0), built the layout from the
RTL in 95 s and gave **SIGNOFF PASS dms: 30 passed** and
**SIGNOFF PASS dms_fast: 30 passed**, the two sign-off runs side by side. Every own check passed on the final netlist: scan shift through all eight chains (681 or 682 registers, 7,502 shifts), the four-state simulation (19,507 cycles), the floorplan check with the lane regions, the power ratios at 103.95 and 124.75 MHz, and the read-back of the hand-off views of both grades and both modes at both corners. make exited 0 after 59 min 11 s.
Verdict lines are in runs/excerpts/ under the run's name. CI passed on the
same commit (run ci_release_2_0). `signoff/pending` lists nothing.

What changed from release 1.2, each with its reason:

- The fast grade's constraints drive synthesis and layout; the two grades'
  functional constraints differ in the period alone.
- Each SRAM's clock branch arrives 0.90 ns (slow corner) ahead of the mean
  of its own capture registers, derived from the macro's Liberty and the
  clock-path derate (specification, section 12.3); the read had missed by
  0.255 ns at 8.016 ns.
- The blend gate enables take the table mask, black level plus knee and a
  zero-knee flag from registers loaded at frame start with the active set,
  so no adder or table compare precedes the gate latch; no stage is added
  and the decision is unchanged (section 12.4).
- Each lane pair is placed by region in front of the SRAM pair that it
  reads, lane pair 4 below the gap, with a band left for the configuration
  sets (section 12.5; the placed picture doc/layout_placed.png colours the
  pairs).
- The abstract obstructs Metal1 to Metal5 and their vias over the whole L
  with the pins cut out, so it no longer follows the wiring; a parent
  routes over the block on TopMetal2 only (integration notes, section 2.2).
- The hand-off holds Liberty views and constraints of both grades.
- The plan was reviewed before the RTL (design review rows G1 to G7); the
  layout runs, failed ones too, are in "Release 2.0 fast grade" in runs/.

The targets are compared with the measured figures in the following table.

| Target | Release 1.2 (make_signoff_release_1_2) | Release 2.0, dms at 103.95 MHz | Release 2.0, dms_fast at 124.75 MHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS dms_eco: 31 passed | SIGNOFF PASS dms: 30 passed | SIGNOFF PASS dms_fast: 30 passed |
| Setup, worst path, slow | +0.575 ns | +1.714 ns | +0.110 ns |
| Hold, functional, worst of both corners | +0.070 ns | +0.084 ns | +0.084 ns |
| Throughput, latency, spread (at most 960, 3,100, 0) | 960, 3,097, 0 | 960, 3,097, 0 | 960, 3,097, 0 (same clocks) |
| Full-load standard-cell power (at most 33.91 mW at 103.95 MHz) | 29.87 mW | 29.76 mW | 35.72 mW |
| Blanking ratio (at most 7.69%) | 6.00% | 6.21% (1.85 mW) | 6.20% (2.21 mW) |
| Dark-scene ratio (at most 50.0%) | 46.52% | 46.50% (13.84 mW) | 46.50% (16.61 mW) |
| Every sample blending (`blend` scene) | 37.31 mW | 37.53 mW (run power_blend_release_2_0) | 45.03 mW (run power_blend_release_2_0) |
| Workload power, SRAMs included (sign-off) | 36.58 mW | 36.53 mW | 43.83 mW |
| Die area (at most 5,940,709 um2) | 5,940,708 um2 | 5,940,708 um2 | same layout |
| Starting utilization (53%, floorplan check) | 53.11% (release 1.1 netlist) | 53.33% | same layout |
| Cells (ceiling 62,000, sign-off count) | 32,748 | 33,602 | same layout |
| Static IR drop, VDD / VSS (at most 3%) | 0.055% / 0.058% | 0.101% worst rail | 0.122% worst rail |

The layout's size against release 1.2, counted on the final DEF with fill
aside (run count_release_2_0; release 1.2 rebuilt from `87d6e7e`), is given
in the following table.

| Figure | Release 1.2 | Release 2.0 |
|---|---|---|
| Cells | 40,256 | 41,339 |
| Cell area | 669,813 um2 | 685,197 um2 |
| Registers | 5,365 | 5,450 |
| Clock-tree buffers, SRAM branches included | 990 | 1,152 |
| Hold buffers | 422 | 165 |

The hold buffers fell because the early SRAM clock adds its lead to the
hold slack of every SRAM input.

## Release 1.2

Release 1.2 is commit `87d6e7e`, whose `eco/` folder holds the ECO
described here; release 2.0 folds the change into the RTL. A sample whose high-gain code is 4095 now
takes weight 0, so its fused value is Ls whatever the knee and the weight
table hold (interface datasheet, section 5.1). Release 1.1 did so only for
a configuration that kept the knee at or below 4095 - black_high[k], and
gives the same output as release 1.2 for every such frame. The change is an
ECO on release 1.1's routed database ("Dannevirke-DMS release 1.2 ECO" in
doc/): the RTL, model, constraints, flow and synthesis script of release
1.1 are frozen, the RTL, model and test changes are patches in `eco/` that
make applies to a copy under `build/dms_eco/src`, and `eco/clip_weight.tcl`
adds the new cells to the routed layout. No layout, floorplan or clock tree
is synthesized again.

`make signoff` in a clean clone of `87d6e7e`, with an empty build folder
(run make_signoff_release_1_2), rebuilt release 1.1 and gave
**SIGNOFF PASS dms: 30 passed**, then applied the patches, ran the ECO and
gave **SIGNOFF PASS dms_eco: 31 passed**. The own checks passed on both
final netlists: scan shift through all eight chains, the four-state
simulation, the floorplan check, the power ratios and the read-back of the
hand-off views of both modes at both corners, and on the ECO the comparison
of its abstract with release 1.1's. Verdict lines are in runs/excerpts/
under the run's name. CI passed on the same commit (run ci_release_1_2).
`signoff/pending` lists nothing. The rounds of the ECO, failed ones too,
are in "Release 1.2 ECO" in runs/.

The ECO figures, from sign-off's frozen check and the ECO stage, are given
in the following table.

| Figure | Release 1.2 (make_signoff_release_1_2) |
|---|---|
| Kept from release 1.1 | ports, pins, pin order, outline, placement, clock tree (6 of 6) |
| Cells added | 220 (30 NAND4, 10 NOR3, 10 BUF8, 30 BUF2, 130 OR2, 10 NOR2B) |
| Cells moved, removed, resized | 0, 0, 0 |
| Nets rerouted | 552 (480 with new pins) |
| Scan chains and their order | unchanged |
| Abstract | class, size, site, pins and outline equal; obstructions on Metal2 to Metal5 follow the new wires |
| Build time | ECO 38 s from the patches to the hand-off views (ECO stage 3 s); release 1.1 52 s from the RTL |
| Equivalence | ECO netlist proved against the synthesized patch and the patched RTL by sign-off, and against the patched RTL by the equivalence checker (`make eco-eq`, run eco_eq_release_1_2), which also proves the synthesized patch |

The targets of the release 1.2 job are compared with the measured figures
in the following table.

| Target | Release 1.1 (make_signoff_release_1_1) | Release 1.2 (make_signoff_release_1_2) |
|---|---|---|
| Sign-off | SIGNOFF PASS dms: 30 passed | SIGNOFF PASS dms: 30 passed; SIGNOFF PASS dms_eco: 31 passed (record compared) |
| Dark-scene ratio, at most 50.0% | 46.56% (13.86 of 29.76 mW) | 46.52% (13.89 of 29.87 mW) |
| Blanking ratio, at most 7.69% | 6.01% (1.79 mW) | 6.00% (1.79 mW) |
| Full load, at most 33.91 mW | 29.76 mW | 29.87 mW |
| Every sample blending (highest standard-cell power) | not measured | 37.31 mW, 124.9% of full load |
| Throughput, latency, spread | 960, 3,097, 0 | 960, 3,097, 0 (patched bench, 11 runs) |
| Setup, worst path (weight table to a lane's weight register) | +0.541 ns | +0.575 ns |
| Setup into the blend gates | +0.736 ns | +0.634 ns |
| Hold, functional, slow / fast | +0.268 / +0.069 ns | +0.267 / +0.070 ns |
| Shift setup / hold | +25.93 / +0.069 ns | +25.93 / +0.070 ns |
| Mutants, all / control | 28 of 30 / 17 of 20 | 28 of 30 / 18 of 20 (patched RTL) |

## Release 1.1

Release 1.1 is commit `1056f9b`. It recovers standard-cell power where the
block drew it without work: the input data, the line buffer's write path
and the output data are gated by the beats they carry, and each fusion
lane holds its low-gain and blend stages for a sample whose weight is 32
below the knee, whose fused value is then H' whatever the low gain gives
(specification, section 7.2; design review rows P1 to P9). `make signoff`
in a clean clone of `1056f9b`, with an empty build folder, rebuilt the
design from the RTL to GDS and the hand-off views, ran the sign-off
command, which gave **SIGNOFF PASS dms: 30 passed**, and then the
project's own checks, which all passed on the same final netlist: scan
shift through all eight chains, the four-state simulation, the floorplan
check, the power ratios and the read-back of the hand-off views of both
modes at both corners. The run is make_signoff_release_1_1. Its verdict
lines are in runs/excerpts/ under the run's name, and the power work is
recorded in "Dark-scene and blanking power of release 1.1" in runs/.
`signoff/pending` lists nothing. The release is described in
"Dannevirke-DMS release notes" and the hand-off in "Dannevirke-DMS
integration notes", both in doc/.

Release 1.0 is commit `0141d97`, signed off in run make_signoff_release
(SIGNOFF PASS dms: 30 passed), and stays buildable from that commit. A
fresh clone holds no tag, so this file and the release notes are the
release record.

## Power of release 1.1

The power targets of the release 1.1 job are compared with the measured
figures in the following table. Each figure is standard-cell power at the
typical corner from `make power` on the routed netlist, with the windows,
engine and zero-delay activity of release 1.0.

| Figure | Release 1.0 (make_signoff_release) | Release 1.1 (make_signoff_release_1_1) | Target of release 1.1 |
|---|---|---|---|
| Dark-scene ratio | 54.28% (18.41 of 33.91 mW) | 46.56% (13.86 of 29.76 mW) | at most 50.0% |
| Dark-scene power | 18.41 mW | 13.86 mW (-4.55 mW) | falls with the ratio |
| Full-load power | 33.91 mW | 29.76 mW | at most 33.91 mW |
| Blanking ratio | 7.69% (2.61 mW) | 6.01% (1.79 mW) | at most 7.69% |

The following table gives the power of each part of the design in the two
releases (mW, full load / blanking / dark), from the power records' tables
by clock domain.

| Part | Release 1.0 | Release 1.1 |
|---|---|---|
| Ungated clock domain, registers and tree | 3.15 / 2.58 / 2.78 | 1.81 / 1.75 / 1.79 |
| Input data, write path, output data (gated in 1.1) | in the ungated domain | 1.52 / 0.01 / 0.79 |
| Fusion lanes, registers and tree | 11.64 / 0.01 / 6.60 | 8.15 / 0.01 / 3.08 |
| Line-buffer pairs, window, back end, configuration | 11.95 / 0.02 / 6.24 | 11.88 / 0.02 / 6.19 |
| Data-path logic | 7.16 / 0.00 / 2.79 | 6.41 / 0.00 / 2.01 |
| Standard cells in all | 33.91 / 2.61 / 18.41 | 29.76 / 1.79 / 13.86 |

The worst setup slack went from +1.442 to +0.541 ns. The path is of
release 1.0, from the active weight table to a lane's weight register,
and the table now also feeds the mask of entries equal to 32. The glitch
share that the zero-delay activity leaves out was not measured, because
the simulator applies no delays from an SDF file (tools/).

## Targets and results

The table gives each target of the block specification against the
measured result of run make_signoff_release_2_1 (release 2.1), at each
grade. Earlier releases' figures are in the release notes.

| Target | Specification | dms, 103.95 MHz | dms_fast, 124.75 MHz |
|---|---|---|---|
| Core clock, setup at slow corner, 0.29 ns uncertainty | 9.62 ns; fast grade 8.016 ns | +1.762 ns worst slack, TNS 0 | +0.157 ns worst slack, TNS 0 |
| Hold, slow and fast corners | 0.05 ns uncertainty | +0.091 ns worst | +0.091 ns worst |
| Scan shift mode | 25 MHz, eight chains | passes sign-off, `scan_en` timed; 8 chains of 699 or 700, shift simulation passes | same |
| Port budgets | input 4.8 ns, output 3.4 ns | met (sign-off) | met (sign-off) |
| Throughput | 960 clocks per row | 960 (bench workload run) | 960 |
| Latency | at most 2T + 20 = 3,100 clocks, fixed | 3,097, spread 0 | 3,097, spread 0 |
| Outline | fixed at RTL freeze, 3,081.60 x 1,927.80 um | die area 5,940,708 um2 against at most 5,940,709 | same layout |
| Starting utilization | 53% | 53.61% of the L (floorplan check) | same layout |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified (routing check, floorplan check) | same layout |
| Static IR drop | 3% per rail | 0.084% worst rail | 0.100% worst rail |
| Power in vertical blanking | at most 15% of full load (7.69% since release 1.1) | 7.26% (2.15 mW) | 7.26% (2.58 mW) |
| Power, mostly dark scene | at most 55% of full load (50.0% since release 1.1) | 46.59% (13.79 mW) | 46.59% (16.54 mW) |
| Full load | at most 33.91 mW at 103.95 MHz (release 1.1) | 29.59 mW | 35.51 mW |
| Size | about 31,000 cells, 8 SRAMs | 34,172 synthesized cells, 2 scored directions | same layout |
| DRC and LVS | no marker, no waiver | passes sign-off | same layout |
| Hand-off views | GDS, LEF, netlist, Liberty at slow and fast, SPEF, SDC | both grades and both modes at both corners, read back by a parent netlist | same |

The power ratios are standard-cell power at the typical corner, measured in
the place-and-route tool's power engine, which matches the Liberty tables
on every clocked cell kind (power record of release 1.0, section 3).

## Closed in release 1.1

- Dark-scene ratio at most 50%, full load no higher and blanking ratio no
  higher than release 1.0: 46.56%, 29.76 mW and 6.01%.
- The changed clock-gating plan was reviewed before its RTL, and each
  finding has its fix and covering test (design review rows P1 to P9).
- Every new gate's enable is specified in the interface datasheet,
  section 11, asserted in the RTL in every bench run, and planted as a
  fault in `make gate-faults` (11 of 11 caught). The scan shift
  simulation, the four-state simulation and equivalence cover the new
  gates, and the mutant check meets both bars.

## Closed in release 1.0

- The outline is fixed at its freeze numbers, and the floorplan check and
  the die-area goal hold it.
- Every clock-gate enable is specified in the interface datasheet and
  asserted against its rule in every bench run.
- The `resets` run checks every output beat, and the model decides the
  status pulses near a reset.
- The hand-off holds Liberty views and constraints of both modes at both
  corners, read back in their mode.
- The clock-pin energy of every clocked cell kind was compared with the
  Liberty tables in both power engines.
- After the release: the one drawn mutant that no bench run can reach, the
  right-border mirror select of the window's row 0, column 4 register, is
  proved to change no output at two directions in the functional mode
  (`make mutant-proof`, run mutant_proof of commit `3b6b477`; verification
  plan, section 4.1). The equivalence checker had left it undecided, so
  Yosys and SymbiYosys make this proof.

## Open items and known weaknesses

- The SRAM macro's Liberty gives no minimum cycle time, so the 124.75 MHz
  grade rests on the macro's access arc and input checks alone
  (specification, section 12.3).
- After an early frame start that loads a different active set, the beats
  still in the pipeline are unspecified and can differ between release 1.1
  and 1.2 even where both sets keep the knee rule (design review row E1).
- The glitch power that the zero-delay activity leaves out is not
  measured. `make glitch-share` simulates two rows of each scene with the
  routed netlist's SDF, and fails because the simulator applies no delays
  from the file (run glitch_v2; tools/).
- The scene in which every sample needs the blend is the block's highest
  standard-cell power (release 2.0 figures above). A scene in which about
  one sample in four needs the blend opens the gates in as many steps, and
  was not simulated (design review row P6). `make power` measures it only
  with `POWER_SCENES=blend`, which `make signoff` does not set.
- The ungated tree still draws 1.26 mW in every cycle, 70% of blanking
  power. Gating the SRAM clocks and smaller leaf buffers were examined and
  not taken (power record of release 1.1, section 6).
- The sign-off mutant check reads the RTL without assertions, so power-only
  mutants stand there as survivors (five in the default draw of release
  1.1), with both bars met. `make gate-faults` shows the bench catching
  each. The mirror-select mutant of release 1.0 is proved by
  `make mutant-proof`, which the sign-off check does not read.
- The lane's blend gate assertion checks the gate's enable, since the lane
  has no free-running clock, and skips the first three lane edges after
  start-up.
- The gate assertions never see `scan_en` high. Its switch between shift
  and capture is signed off at the shift clock only; capture at the
  functional clock is not a mode of the specification.
- The IR drop is the block's own share, fed at its TopMetal1 pins. The
  chip's TopMetal2 grid and package take the rest of the 3%.
- The DRC density rules were not checked, since the block has no metal
  fill. Fill is left to chip assembly.
- The memory self-test covers the 960 words and 24 bits of each SRAM that
  the function uses, not words 960 to 1023 or bits 31:24. It does not run
  in `test_mode`, and it leaves the configuration at its reset values.
- The SRAM's Liberty gives A_BIST_EN and B_BIST_EN no timing check. The
  design keeps a quiet cycle around every change, as the SRAM's datasheet
  asks, and bounds the paths by one period; sta drops that bound with a
  warning, which the hand-off read-back counts on exactly those 16 pins.
- Synthesis warns that the function's reset is a gate of two registers
  (the synchronizer's output and the self-test hold). They never change at
  one edge, which the run record explains; no check proves it.
- Only 26 of the 80 spare groups hold a flip-flop, those within 75 um of the
  ungated clock: one flop in every group raised the blanking ratio to
  8.6 to 9.5% (runs spare_r5 to spare_r7). A register can be up to 628 um
  from a spare flop. The spare cells are 1.5% of the cells, not 1%, because
  a 100 um reach needs about 80 groups on this floorplan. Spare flops are
  on no scan chain.
- Hold buffers rose from 165 to 657, mostly ahead of the configuration
  registers and on scan links; the cause was not chased.

## Tools

The sign-off command `signoff` is a tool the project needs; only its
SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence use the team's tools, whose commands, versions and steps are in
the folder tools/ ("Dannevirke-DMS flow tools"). OpenROAD draws the
pictures and sta reads the hand-off views back, KLayout merges the GDS,
Verilator builds the bench, and Yosys with SymbiYosys and Yices makes the
mirror-select proof. Python 3 with numpy and pytest runs the
reference model and the case generator. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the flow platform's views from `$FLOW_HOME`.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model tests, the comparison of the project's SRAM model with the kit's, the
bench with coverage and mutants, the planted gate faults,
the mirror-select proof, synthesis, equivalence, the flow through placement,
equivalence of the placed netlist, `signoff --early` on both grades
(`dms` and `dms_fast`) and the floorplan check.

| Command | Result |
|---|---|
| `make` | every stage from the RTL to GDS and the hand-off views, then sign-off |
| `make signoff` | the layout from the RTL, the sign-off command at both grades side by side, and the own checks (`make own-checks`) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and SDC of both grades and both modes, scan chain order, in `build/dms/handoff/` |
| `make handoff-readback` | reads the hand-off views back into a parent netlist, each grade and mode at both corners |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make gate-faults` | plants the clock-gate faults and requires the bench's gate assertions to catch them |
| `make mutant-proof` | proves the mirror-select mutant equivalent and two output-changing mutants different |
| `make power` | the power ratios on the final netlist at 103.95 MHz; `POWER_STAGE=placed` gives an estimate from placement |
| `make power-fast` | the same scenes at 124.75 MHz |
| `make glitch-share` | two rows of each scene with and without the routed delays (fails: the simulator applies no SDF delays) |
| `make power-cells` | clocked cells' power in both engines against the Liberty tables |
| `make pin-table` | regenerates the pin and strap tables of the integration notes |
| `make sram-model` | compares the project's SRAM model, which plants the bench's memory faults, with the kit's model on random pin activity |
| `make layout-channel` | global-route use in front of the SRAM pin edges |

Every result is rebuilt from committed files. The build folder `build/` is
not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, the SRAM model with its fault planting, unit testbenches, scan, four-state and power benches, generated cases, planted gate faults, mutant proof |
| `model/` | bit-exact and cycle-exact reference model and its tests |
| `constraints/` | SDC of the functional mode of each grade and of the scan shift mode |
| `flow/` | floorplan, grid, scan, placement by lane pair, clock tree with the early SRAM branches, routing, repair, finish and hand-off stages |
| `scripts/` | floorplan check, power ratios, cell power and glitch share, hand-off read-back, pin tables |
| `signoff/` | sign-off configurations of `dms` and `dms_fast` and the locked limits |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |
| `doc/` | specification, interface datasheet, design review, verification plan, integration notes, release notes |
| `runs/` | runs table, records of the runs that decided something, recorded sign-off figures |
