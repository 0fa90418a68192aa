# Dannevirke-DMS

Dannevirke-DMS is the HDR fusion and demosaic block of an automotive image
sensor's on-chip ISP, in IHP SG13G2. It takes two binned pixels per clock
at high and low conversion gain on a 48-bit AXI4-Stream, subtracts black
levels, scales and blends the two gains, scores edge directions and
interpolates the missing colors, and returns two RGB pixels per clock on a
96-bit AXI4-Stream. It also tests its own eight 1024x32 two-port SRAMs.
The block is about 34,200 cells, implemented flat as level `dms` (top
`dms_top`) on an L-shaped outline around the serializer. One layout is
signed off at 103.95 MHz as level `dms` and at 124.75 MHz as level
`dms_fast`.

<img src="doc/layout_routed.png" alt="Routed layout of dms" width="480">

The current release is 2.2, commit `bfd93e8`. It rejects a configuration
packet whose header sets any of bits 31:8 (interface datasheet, section
3.3), as a metal-only ECO on the routed release 2.1 layout: 31 placed spare
gates and buffers are wired on Metal1 to Metal3, every cell keeps its
place, and the masks from Via3 upwards are those of release 2.1. The picture
[doc/layout_eco.png](doc/layout_eco.png) shows the new wiring (Metal2 red,
Metal3 blue) and the spares in use (yellow). The ECO's levels are `dms_eco` and `dms_fast_eco`, with the limits
of `dms` and `dms_fast`. Release 2.1 stays buildable from commit `53f1181`,
and `make signoff` also rebuilds it from the frozen files before the ECO.
Every release, with its changes, figures and runs, is described in
"Dannevirke-DMS release notes" in doc/, and the ECO in "Dannevirke-DMS
release 2.2 ECO".

## Targets and results

`make signoff` in a clean clone of `bfd93e8` beside the lock, with an
empty build folder (run make_signoff_release_2_2), gave
**SIGNOFF PASS dms: 30 passed**, **SIGNOFF PASS dms_fast: 30 passed**,
**SIGNOFF PASS dms_eco: 31 passed** and **SIGNOFF PASS dms_fast_eco: 31 passed**,
and every own check passed on both final netlists. CI passed on the same
commit (run ci_release_2_2), and `signoff/pending` lists nothing.

The table gives each target of the block specification against the
measured result of run make_signoff_release_2_2 on the release 2.2 (ECO)
layout, at each grade. Earlier releases' figures are in the release notes.

| Target | Specification | dms_eco, 103.95 MHz | dms_fast_eco, 124.75 MHz |
|---|---|---|---|
| Core clock, setup at slow corner, 0.29 ns uncertainty | 9.62 ns; fast grade 8.016 ns | +1.761 ns worst slack, TNS 0 | +0.157 ns worst slack, TNS 0 |
| Hold, slow and fast corners | 0.05 ns uncertainty | +0.091 ns worst | +0.091 ns worst |
| New header path (data_e0[31:8] to header_good) | as core clock | setup +5.014 ns (slow), hold +0.665 ns (fast) | setup +3.410 ns (slow), hold +0.665 ns (fast) |
| Scan shift mode | 25 MHz, eight chains | passes sign-off, `scan_en` timed; 8 chains of 699 or 700, shift simulation passes | same |
| Port budgets | input 4.8 ns, output 3.4 ns | met (sign-off) | met (sign-off) |
| Throughput | 960 clocks per row | 960 (patched bench, workload run) | 960 |
| Latency | at most 2T + 20 = 3,100 clocks, fixed | 3,097, spread 0 | 3,097, spread 0 |
| Outline | fixed at RTL freeze, 3,081.60 x 1,927.80 um | die area 5,940,708 um2, unchanged | same layout |
| Starting utilization | 53% | 53.61% of the L, placement unchanged | same layout |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified; the ECO changes Metal1 to Metal3 alone | same layout |
| Static IR drop | 3% per rail | 0.084% worst rail | 0.100% worst rail |
| Power in vertical blanking | at most 15% of full load (7.69% since release 1.1) | 7.26% (2.149 mW) | 7.25% (2.577 mW) |
| Power, mostly dark scene | at most 55% of full load (50.0% since release 1.1) | 46.58% (13.794 mW) | 46.58% (16.552 mW) |
| Full load | at most 33.91 mW at 103.95 MHz (release 1.1) | 29.613 mW | 35.537 mW |
| Size | about 31,000 cells, 8 SRAMs | 34,159 synthesized cells of the patched RTL; layout cells unchanged | same layout |
| DRC and LVS | no marker, no waiver | passes sign-off | same layout |
| Hand-off views | GDS, LEF, netlist, Liberty at slow and fast, SPEF, SDC | both grades and both modes at both corners, read back by a parent netlist; LEF equal to release 2.1's | same |

The [frozen] check of both ECO levels passes: 0 cells added, removed,
resized or moved, fill included, placement, pins, pin order, outline, base
layers and clock tree kept, and Via3 to TopMetal2 unchanged; 75 nets
rerouted. The layer comparison (`make eco-layers`) gives the changes by
layer in the following table.

| Layer | Shapes added | Shapes removed | Nets changed |
|---|---|---|---|
| Metal1 | 39 | 9 | 75 |
| Via1 | 39 | 9 | 75 |
| Metal2 | 590 | 124 | 75 |
| Via2 | 217 | 16 | 61 |
| Metal3 | 429 | 29 | 61 |
| Via3 to TopMetal2 | 0 | 0 | 0 |

The flow builds release 2.1 from the RTL to its hand-off views in 111 s.
The ECO takes 122 s from the patches to its hand-off views (patched
copy, synthesis of the patched RTL and its proof, ECO stage, final views),
of which the ECO stage itself takes 24 s.

The power ratios are standard-cell power at the typical corner, measured in
the place-and-route tool's power engine, which matches the Liberty tables
on every clocked cell kind (power record of release 1.0, section 3).

## Open items and known weaknesses

- The SRAM macro's Liberty gives no minimum cycle time, so the 124.75 MHz
  grade rests on the macro's access arc and input checks alone
  (specification, section 12.3).
- After an early frame start that loads a different active set, the beats
  still in the pipeline are unspecified. They can differ between releases
  1.1 and 1.2 even where both sets keep the knee rule (design review row
  E1).
- The glitch power that the zero-delay activity leaves out is not measured.
  `make glitch-share` fails, because the simulator applies no delays from
  the routed netlist's SDF file (run glitch_v2, tools/).
- The scene in which every sample blends is the block's highest
  standard-cell power. A scene in which about one sample in four blends
  opens the gates in as many steps and was not simulated (design review row
  P6). `make power` measures the blend scene only with
  `POWER_SCENES=blend`, which `make signoff` does not set.
- The ungated tree draws 1.26 mW in every cycle, 70% of blanking power.
  Gating the SRAM clocks and smaller leaf buffers were examined and not
  taken (power record of release 1.1, section 6).
- The sign-off mutant check reads the RTL without assertions, so
  power-only mutants survive there (five in the default draw of release
  1.1) with both bars met. `make gate-faults` shows the bench catching
  each. The mirror-select mutant of release 1.0 is proved by
  `make mutant-proof`, which the sign-off check does not read.
- The lane's blend gate assertion checks the gate's enable, since the lane
  has no free-running clock, and skips the first three lane edges after
  start-up.
- The gate assertions never see `scan_en` high. Its switch between shift
  and capture is signed off at the shift clock only, because capture at
  the functional clock is not a mode of the specification.
- The IR drop is the block's own share, fed at its TopMetal1 pins. The
  chip's TopMetal2 grid and package take the rest of the 3%.
- The block has no metal fill, so the DRC density rules were not checked.
  Fill is left to chip assembly.
- The memory self-test covers the 960 words and 24 bits of each SRAM that
  the function uses, not words 960 to 1023 or bits 31:24. It does not run
  in `test_mode`, and it leaves the configuration at its reset values.
- The self-test's two backgrounds do not reach a state or idempotent
  coupling fault between two even or two odd bits of one word that forces
  the victim to the value which both bits hold. Which physical cells are
  neighbours is not known (specification, section 13.1).
- The SRAM's Liberty gives A_BIST_EN and B_BIST_EN no timing check. The
  design keeps a quiet cycle around every change, as the SRAM's datasheet
  asks, and bounds the paths by one period. sta drops that bound with a
  warning, which the hand-off read-back counts on exactly those 16 pins.
- Synthesis warns that the function's reset is a gate of two registers,
  the synchronizer's output and the self-test hold. They never change at
  one edge, as the run record explains, but no check proves it.
- Only the 26 spare groups within 75 um of the ungated clock hold a
  flip-flop, because one flop in every group raised the blanking ratio to
  8.6 to 9.5% (runs spare_r5 to spare_r7). A register can be up to
  628 um from a spare flop, and spare flops are on no scan chain. The spare
  cells are 1.5% of the cells, not 1%, because a 100 um reach needs about
  80 groups on this floorplan.
- The hold buffers rose from 165 to 657, mostly ahead of the configuration
  registers and on scan links. The cause was not chased, and a metal-only
  ECO cannot remove them.
- The bench counts status pulses against the model's counts, so a
  rejection pulse in another cycle would pass it. The cycle of each
  rejection of release 2.2 is checked only in the model's unit tests
  (verification plan, section 8.3).
- On the ECO layout the router's own checker and wiring check read one
  branch join as a tie (`data_e0[10]`, where the branch meets the held
  wire beside the pin's via rather than the via). The ECO stage allows such
  ties on branch nets alone; sign-off's routing check traces the metal and
  passes.
- Stuck-at faults on the 11 spare inputs that the ECO leaves on their ties
  cannot be caught by any test and are not planted.
- On a routed layout the floorplan check reports the spare flops' distance
  to their clock net but bounds it only before the tree, because the flow
  then joins the nearest net of the tree where no leaf with room lies within
  reach (farthest 109.5 um on a leaf).

## Tools

Sign-off is the installed command `signoff`, configured in signoff/ for
`dms` and `dms_fast` and for the ECO levels `dms_eco` and `dms_fast_eco`. Only its SIGNOFF PASS counts as signed off. The tools
that synthesize, place and route, simulate and check equivalence, with
their versions and the step that each runs, are given in tools/README.rst
("Dannevirke-DMS flow tools"). Open tools do the rest: OpenROAD draws the
pictures and sta reads the hand-off views back, KLayout merges the GDS,
Verilator builds the bench, and Yosys with SymbiYosys and Yices makes the
mirror-select proof. Python 3 with numpy and pytest runs the reference
model and the case generator. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the flow platform's views from `$FLOW_HOME`.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model tests, the comparison of the project's SRAM model with the kit's, the
bench with coverage and mutants, the planted gate faults, the
mirror-select proof, synthesis, equivalence, the flow through placement,
equivalence of the placed netlist, `signoff --early` on both grades
(`dms` and `dms_fast`), the floorplan check, and on the ECO's patched copy
the comparison of its cases with the release's, its model tests and
`signoff run signoff/dms_eco.toml --only lock,design,bench`.

`make signoff` builds the release 2.1 layout from the RTL to GDS and the
hand-off views, runs the sign-off command at both grades side by side and
the project's own checks (`make own-checks`: scan shift, four-state
simulation, floorplan check, power ratios at both grades and the read-back
of the hand-off views). Meanwhile it builds the ECO (`make eco-views`) and
then signs off `dms_eco` and `dms_fast_eco` and runs the ECO's own checks
(`make eco-own-checks`: the same checks on the ECO netlist, its
equivalence to the synthesized patch, the layer and abstract comparisons,
the header term's slack, and the planted header and stuck-at faults). Any
failure fails it. The other targets are listed
in the following table.

| Command | Result |
|---|---|
| `make` | every stage from the RTL to GDS and the hand-off views, then sign-off |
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
| `make eco-views` | the ECO from the patches: patched copy, its synthesis and proof, ECO stage, final layout and hand-off views in `build/dms_eco/handoff/` |
| `make eco-bench` | the patched bench with coverage and mutants |
| `make eco-layers`, `make eco-lef` | the ECO layout's changes by layer, and its abstract against release 2.1's |
| `make eco-picture` | regenerates `doc/layout_eco.png` |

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
| `scripts/` | floorplan check, power ratios, cell power and glitch share, hand-off read-back, pin tables, cell count |
| `signoff/` | sign-off configurations and locked limits of `dms`, `dms_fast`, `dms_eco` and `dms_fast_eco` |
| `eco/` | patches, ECO stage, splice and checks of the release 2.2 ECO |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |
| `doc/` | specification, interface datasheet, design review, verification plan, integration notes, release notes, release 2.2 ECO |
| `runs/` | runs table, records of the runs that decided something, recorded sign-off figures |
