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

## Status

The block is signed off. `make signoff` in a clean clone of commit
`a5d8770`, with an empty build folder, rebuilt the design from the RTL to
GDS, ran the sign-off command, which gave **SIGNOFF PASS dms: 30 passed**
(frozen, rebuilt, levels and faults not applicable), and then the project's
own checks of the targets that the command does not measure, which all
passed on the same final netlist: scan shift through all eight chains, the
four-state simulation, the floorplan check, the power ratios and the
read-back of the hand-off views. The verdict lines are in runs/excerpts/
(make_signoff_saturation). `signoff/pending` lists nothing. The commits
after `a5d8770` change only records and documents.

This layout follows the change that flags a sample saturated only where its
low-gain code clips (design review, row S1; run record "Sign-off after the
saturation flag change"). The layout signed off before it, at commit
`6439c27`, is described in the run record "First whole sign-off of dms".

## Targets and results

The table gives each target of the block specification against the
measured result and the run that gave it. "signoff_saturation" is the
sign-off run recorded in the run record "Sign-off after the saturation flag
change", on the RTL of commit `bd1e0c9`; the clean-clone `make signoff` at
`a5d8770` (make_signoff_saturation) gave the same figures on the same RTL
and flow.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner | 103.95 MHz (9.62 ns), 0.29 ns uncertainty | +1.442 ns worst slack, TNS 0 | signoff_saturation |
| Hold, slow and fast corners | 0.05 ns uncertainty | +0.245 ns slow, +0.078 ns fast | signoff_saturation |
| Scan shift mode | 25 MHz, eight chains | setup +25.88 ns, hold +0.088 ns; 8 chains of 635 or 636; shift simulation passes | signoff_saturation, `make scan-shift` |
| Port budgets | input 4.8 ns, output 3.4 ns | met (sdc, constrained, slack checks); port register skew 0.118 ns | signoff_saturation |
| Throughput | 960 clocks per row | 960 | bench workload run |
| Latency | at most 2T + 20 = 3,100 clocks, fixed | 3,097, spread 0 | bench workload run |
| Starting utilization | 53% | 52.59% of the L | signoff_saturation (floorplan check) |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified | routing check, floorplan check |
| Static IR drop | 3% per rail | 0.104% VDD (1.25 mV), 0.044% VSS, ideal supplies at the TopMetal1 pins | signoff_saturation |
| Power in vertical blanking | at most 15% of full load | 7.69% (2.61 of 33.91 mW) | signoff_saturation (`make power`) |
| Power, mostly dark scene | at most 55% of full load | 54.28% (18.41 of 33.91 mW) | signoff_saturation (`make power`) |
| Size | about 31,000 cells, 8 SRAMs | 31,527 synthesized cells, 2 scored directions | signoff_saturation |
| DRC and LVS | no marker, no waiver | 0 markers; LVS clean | signoff_saturation |

## Open items and known weaknesses

- The dark-scene power ratio meets its limit by 0.24 mW. It is measured in
  the place-and-route tool's power engine; sta reads more from the same
  activity, because it counts the flip-flop's unconditional internal power
  group on top of its state-dependent ones ("Dannevirke-DMS flow tools", section 6).
- The IR drop is the block's own share, fed at its TopMetal1 pins. The
  chip's TopMetal2 grid and package take the rest of the 3%.
- The DRC density rules were not checked, since the block has no metal
  fill. Fill is left to chip assembly.
- Two drawn mutants survive because no output can show them (a redundant
  border mirror select and a power-only clock-gate enable). See the
  Dannevirke-DMS verification plan, section 4.
- The Liberty views are functional-mode views. `scan_en` and `test_mode`
  carry no arc, so the parent cannot time the scan ports from them.
- In the `resets` run, one frame whose start of frame falls in the release
  delay leaves out 39 beats of its first row (verification plan, section 4).

## Tools

The sign-off command `signoff` is the project's sign-off; only its
SIGNOFF PASS counts. Synthesis, place and route, simulation and
equivalence use the team's tools, whose commands, versions and steps are in
the folder tools/ ("Dannevirke-DMS flow tools"). OpenROAD draws the pictures, KLayout merges the GDS,
and Verilator builds the bench. Python 3 with numpy and pytest runs the
reference model and the case generator. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the flow platform's views from `$FLOW_HOME`.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model tests, the bench with coverage and mutants, synthesis, equivalence,
the flow through placement, equivalence of the placed netlist,
`signoff --early` and the floorplan check.

| Command | Result |
|---|---|
| `make` | every stage from the RTL to GDS and the hand-off views, then sign-off |
| `make signoff` | the sign-off command, then the own checks (`make own-checks`) |
| `make handoff` | GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC in `build/dms/handoff/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make power` | the power ratios on the final netlist |
| `make handoff-readback` | reads the hand-off views back into a parent netlist at both corners |

Every result is rebuilt from committed files. The build folder `build/` is
not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, unit testbenches, scan, four-state and power benches, generated cases |
| `model/` | bit-exact and cycle-exact reference model and its tests |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO and finish stages |
| `scripts/` | floorplan check, power ratios and hand-off read-back |
| `signoff/` | sign-off configuration and the locked limits |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |
| `doc/` | specification, interface datasheet, design review, verification plan, integration notes |
| `runs/` | runs table, records of the runs that decided something, recorded sign-off figures |
