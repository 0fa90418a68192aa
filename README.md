# Dannevirke-DMS

Dannevirke-DMS is the HDR fusion and demosaic block of an automotive image
sensor's on-chip ISP, in IHP SG13G2 at 103.95 MHz. It takes two binned
pixels per clock at high and low conversion gain on a 48-bit AXI4-Stream,
subtracts black levels, scales and blends the two gains, scores edge
directions and interpolates the missing colors, and returns two RGB pixels
per clock on a 96-bit AXI4-Stream. It is about 31,500 cells and eight
1024x32 two-port SRAMs, implemented flat as level `dms` (top `dms_top`) on
an L-shaped outline around the serializer.

<img src="doc/layout_routed.png" alt="Routed layout of dms" width="480">

## Release 1.0

Release 1.0 is commit `0141d97` (tag `v1.0` on the commit that records
it). `make signoff` in a clean clone of `0141d97`, with an empty build
folder, rebuilt the design from the RTL to GDS and the hand-off views, ran
the sign-off command, which gave **SIGNOFF PASS dms: 30 passed**, and then the project's
own checks of the targets that the command does not measure, which all
passed on the same final netlist: scan shift through all eight chains, the
four-state simulation, the floorplan check on the fixed outline, the power
ratios and the read-back of the hand-off views of both modes at both
corners. The run is make_signoff_release. Its verdict lines are kept in
runs/excerpts/ under the run's name, and its record is "Release 1.0
sign-off" in runs/. `signoff/pending` lists nothing, and the commits after `0141d97` change
no design, constraint or layout input: they add records, documents and the
mirror-select proof (`make mutant-proof`). `make signoff` in a clean clone of
`a48004a`, which holds that proof, gave the same verdict lines and figures
(run make_signoff_landing, runs/excerpts/). The release is
described in "Dannevirke-DMS release notes" and the hand-off in
"Dannevirke-DMS integration notes", both in doc/.

## Targets and results

The table gives each target of the block specification against the
measured result of run make_signoff_release.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at slow corner | 103.95 MHz (9.62 ns), 0.29 ns uncertainty | +1.442 ns worst slack, TNS 0 |
| Hold, slow and fast corners | 0.05 ns uncertainty | +0.245 ns slow, +0.078 ns fast |
| Scan shift mode | 25 MHz, eight chains | setup +25.81 ns, hold +0.088 ns; 8 chains of 635 or 636; shift simulation passes |
| Port budgets | input 4.8 ns, output 3.4 ns | met; port register skew 0.118 ns |
| Throughput | 960 clocks per row | 960 (bench workload run) |
| Latency | at most 2T + 20 = 3,100 clocks, fixed | 3,097, spread 0 (bench workload run) |
| Outline | fixed at RTL freeze, 3,081.60 x 1,927.80 um | die area 5,940,708 um2 against at most 5,940,709 |
| Starting utilization | 53% | 52.59% of the L (floorplan stage) |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified (routing check, floorplan check) |
| Static IR drop | 3% per rail | 0.104% (1.25 mV) VDD, 0.044% (0.53 mV) VSS, ideal supplies at the TopMetal1 pins |
| Power in vertical blanking | at most 15% of full load | 7.69% (2.61 of 33.91 mW) |
| Power, mostly dark scene | at most 55% of full load | 54.28% (18.41 of 33.91 mW) |
| Size | about 31,000 cells, 8 SRAMs | 31,527 synthesized cells, 2 scored directions |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean |
| Hand-off views | GDS, LEF, netlist, Liberty at slow and fast, SPEF, SDC | both modes at both corners, read back by a parent netlist |

The power ratios are standard-cell power at the typical corner, measured in
the place-and-route tool's power engine, which matches the Liberty tables
on every clocked cell kind (power record, section 3).

## Closed in this release

- The outline is fixed at its freeze numbers, and the floorplan check and
  the die-area goal hold it.
- Every clock-gate enable is specified in the interface datasheet and
  asserted against its rule in every bench run. The three drawn mutants
  that cost power only are caught by those assertions (`make gate-faults`).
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
  plan, section 4.1).
  The equivalence checker had left it undecided, so Yosys and SymbiYosys
  make this proof.

## Open items and known weaknesses

- The dark-scene power ratio meets its limit by 0.72 points (0.24 mW). The
  engine used matches the Liberty tables within 0.1%; sta reads 58.60%
  from the same activity because it adds the flip-flop's unconditioned
  clock-pin group to the conditioned ones (run power_accounting).
- The sign-off mutant check still lists the mirror-select mutant as
  survived, since it does not read the project's proof. The proof reads the
  RTL with the clock gates as enables and the resets at clock edges, in the
  functional mode only.
- The sign-off mutant check reads the RTL without assertions, so two
  power-only mutants still stand there as survivors and one as set aside,
  with both bars met. `make gate-faults` shows the bench catching them.
- The gate assertions never see `scan_en` high, and the block's shift
  constraints hold `scan_en` at 1, so its switch between shift and capture
  is timed only by a parent with the shift views.
- The IR drop is the block's own share, fed at its TopMetal1 pins. The
  chip's TopMetal2 grid and package take the rest of the 3%.
- The DRC density rules were not checked, since the block has no metal
  fill. Fill is left to chip assembly.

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
model tests, the bench with coverage and mutants, the planted gate faults,
the mirror-select proof, synthesis, equivalence, the flow through placement, equivalence of the
placed netlist, `signoff --early` and the floorplan check.

| Command | Result |
|---|---|
| `make` | every stage from the RTL to GDS and the hand-off views, then sign-off |
| `make signoff` | the sign-off command, then the own checks (`make own-checks`) |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and SDC of both modes, scan chain order, in `build/dms/handoff/` |
| `make handoff-readback` | reads the hand-off views back into a parent netlist, each mode at both corners |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make gate-faults` | plants the power-only clock-gate faults and requires the bench to catch them |
| `make mutant-proof` | proves the mirror-select mutant equivalent and two output-changing mutants different |
| `make power` | the power ratios on the final netlist |
| `make power-cells` | clocked cells' power in both engines against the Liberty tables |
| `make pin-table` | regenerates the pin and strap tables of the integration notes |

Every result is rebuilt from committed files. The build folder `build/` is
not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit testbenches, scan, four-state and power benches, generated cases, planted gate faults, mutant proof |
| `model/` | bit-exact and cycle-exact reference model and its tests |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, finish and hand-off stages |
| `scripts/` | floorplan check, power ratios and cell power, hand-off read-back, pin tables |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |
| `doc/` | specification, interface datasheet, design review, verification plan, integration notes, release notes |
| `runs/` | runs table, records of the runs that decided something, recorded sign-off figures |
