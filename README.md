# Dannevirke-DMS

Dannevirke-DMS is the HDR fusion and demosaic block of an automotive image
sensor's on-chip ISP, in IHP SG13G2. It takes two binned pixels per clock
at high and low conversion gain on a 48-bit AXI4-Stream, subtracts black
levels, scales and blends the two gains, scores edge directions and
interpolates the missing colors, and returns two RGB pixels per clock on a
96-bit AXI4-Stream. It checks the format of every configuration packet and
tests its own eight 1024x32 two-port SRAMs. The block is about 34,200
cells, implemented flat as level `dms` (top `dms_top`) on an L-shaped
outline around the serializer. One layout is signed off at 103.95 MHz as
level `dms` and at 124.75 MHz as level `dms_fast`.

<img src="doc/layout_routed.png" alt="Routed layout of dms" width="480">

The picture shows the routed layout of releases 2.4 and 2.4.1, which is
the same (`make layout-pictures` on the flow of commit `c1047cf`).

Release 2.4.1 is commit `d30b474`. It is the layout of release 2.4, byte
for byte, with the RTL's input data gate rule mended. Every clock-gate
rule now takes its terms at the rising edge that ends each cycle, so
neither a reset asserted in the low phase of the clock nor an input
presented after the falling edge, as the input delay allows, stops a
simulation. A reset bench covers both cases. Release 2.4 (commit
`c1047cf`) made the output stream and status registers take the memory
self-test's hold as a synchronous clear, so that the path from the hold to
the ports is timed. Releases 2.4, 2.3 (commit `beceea3`) and 2.2 (commit
`bfd93e8`) stay buildable from their commits. Every release is described
in "Dannevirke-DMS release notes".

## Targets and results

The following table gives each target against release 2.4.1, from run
make_signoff_release_2_4_1 (a clean clone of `d30b474` with an empty build
folder: SIGNOFF PASS `dms` and `dms_fast`, 30 checks each, and every own
check passed). Every figure equals release 2.4's (run
make_signoff_release_2_4), since the layout is the same.

| Target | Specification or release target | 103.95 MHz (`dms`) | 124.75 MHz (`dms_fast`) |
|---|---|---|---|
| Core clock, setup at slow corner, 0.29 ns uncertainty | 9.62 ns; fast grade 8.016 ns, at least +0.10 ns | +1.913 ns worst slack, TNS 0 | +0.309 ns worst slack, TNS 0 |
| Hold, slow and fast corners, both modes | 0.05 ns uncertainty | +0.085 ns worst | +0.085 ns worst |
| Self-test hold to the output ports | timed against the 3.4 ns output budget, no path through a clear arc | no path through a clear arc; to the port registers +3.944 ns setup, +0.537 ns hold; to the ports +3.446 ns, +0.144 ns (`make hold-clear`) | no path through a clear arc; +2.340 ns, +0.537 ns; +1.842 ns, +0.144 ns |
| Hold buffers | at most 200 | 14 (`make hold-count`) | same layout |
| Cell area, fill aside | at most 712,000 um2 | 695,940 um2 (release 2.3: 702,509) | same layout |
| Scan shift mode | 25 MHz, eight chains | passes sign-off; 8 chains of 699 or 700, shift simulation passes | same |
| Port budgets | input 4.8 ns, output 3.4 ns | met (sign-off) | met (sign-off) |
| Throughput | 960 clocks per row | 960 (bench workload run) | 960 |
| Latency | at most 2T + 20 = 3,100 clocks, fixed | 3,097, spread 0 | 3,097, spread 0 |
| Outline and boundary | fixed at RTL freeze, 3,081.60 x 1,927.80 um; release 2.2's abstract | die 5,940,708 um2; abstract equal apart from 1,102 pin antenna figures | same layout |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1, no TopMetal2 | as specified | same layout |
| Static IR drop | 3% per rail | 0.125% worst rail | 0.150% worst rail |
| Power in vertical blanking (standard cells, typical) | at most 15% of full load (7.69% since release 1.1) | 6.34% (1.841 mW) | 6.34% (2.207 mW) |
| Power, mostly dark scene | at most 55% of full load (50.0% since release 1.1) | 46.11% (13.376 mW) | 46.11% (16.052 mW) |
| Full load | at most 33.91 mW at 103.95 MHz | 29.011 mW (release 2.3: 29.056) | 34.814 mW (34.869) |
| Self-test | measured | 7.620 mW (8.061) | 9.144 mW (9.672) |
| Size | about 31,000 cells, 8 SRAMs | 34,174 synthesized cells | same netlist |
| DRC and LVS | no marker, no waiver | passes sign-off | same layout |
| Hand-off views | GDS, LEF, netlist, Liberty at slow and fast, SPEF, SDC | both grades and both modes at both corners, read back by a parent netlist | same |

## Open items and known weaknesses

- The self-test hold still reaches the functional registers, SRAM pins and clock-gate enables through their clears, untimed by any check; the SRAM enables are met by 2.5 ns at 124.75 MHz (design review, row M3).
- The reset bench has not run on a netlist: sign-off's gate-level simulation runs the top-level testbench alone (verification plan, section 10.3).
- Only the reset bench's `late_inputs` run presents the inputs late in the cycle, for one packet and one frame; the top-level testbench drives them 0.1 ns after the edge (verification plan, section 10.3).
- The bench runner judges a run by its exit status and last line and reads no error line itself (verification plan, section 10.3).
- The fusion lane unit testbench stops on the lane's blend gate assertion, as it has since release 1.2 was folded into the RTL (verification plan, section 10.3).
- The equivalence proof against release 2.2's RTL (`make eq-release`) holds at commit `beceea3` only and is outside CI.
- The routed repair's port budgets still count from a reference register that differs from sign-off's; this layout has no hold buffer on the output stream, against 39 in release 2.3 (design review, row L1).
- Scan links between leaves of the ungated clock keep the tree's skew (design review, row L5).
- The abstract's pin antenna figures differ from release 2.2's (integration notes, section 1.1).
- 78 spare groups, 24 with a flop, against release 2.2's 80 and 26 (integration notes, section 10).
- The scan enable's tree from the repair was not reduced (runs record "Release 2.3 hold-buffer and cell-area recovery", section 4).
- The 124.75 MHz grade rests on the SRAM's access arc and input checks alone (specification, section 12.3).
- The beats left unspecified after an early frame start that loads different values can differ between releases (design review, row E1).
- The glitch power that the zero-delay activity leaves out is not measured (Dannevirke-DMS flow tools, section 6).
- A scene in which about one sample in four blends was not simulated (design review, row P6).
- Power-only mutants survive the sign-off mutant check and are caught by `make gate-faults` (verification plan, section 4).
- The lane's blend gate assertion checks the enable and skips the first three lane edges (verification plan, section 2).
- The gate assertions never see `scan_en` high (verification plan, section 4).
- The IR drop figure is the block's own share, fed at its TopMetal1 pins (integration notes, section 4.2).
- The block has no metal fill, so the DRC density rules were not checked (integration notes, section 12).
- The memory self-test covers the words and bits that the function uses, and not in `test_mode` (specification, section 13).
- The self-test's backgrounds miss some coupling faults between two bits of one word (specification, section 13.1).
- The SRAM's Liberty gives A_BIST_EN and B_BIST_EN no timing check (integration notes, section 11).
- No check proves that the two registers of the function's reset gate never change at one edge (runs record "Layout runs of the memory self-test", section 2).
- The cycle of each rejection pulse is checked only in the model's unit tests (verification plan, section 8.3).

The full text of each item stands in the release notes, sections 11.4, 12.4, 13.4 and 14.4.

## Tools

The project needs the installed sign-off command `signoff`, configured in
signoff/ for `dms` and `dms_fast`. Only its SIGNOFF PASS counts as signed
off. The tools that synthesize, place and route, simulate and check
equivalence, with their versions and the step that each runs, are given in
tools/README.rst ("Dannevirke-DMS flow tools"). Open tools do the rest
(OpenROAD, sta, KLayout, Verilator, Yosys with SymbiYosys and Yices), and
Python 3 with numpy and pytest runs the reference model and the case
generator. The kit is read from `$PDK_ROOT` and the flow platform's views
from `$FLOW_HOME`.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model tests, the SRAM model comparison, the bench with coverage and
mutants (the reset bench among them), the reset bench in the simulator,
the planted gate and header faults, the mirror-select proof, synthesis and
the flow through placement with the equivalence proofs, `signoff --early`
on both grades and the floorplan check.

`make signoff` builds the layout from the RTL to GDS and the hand-off
views, runs the sign-off command at both grades side by side and the
project's own checks (`make own-checks`: scan shift, four-state
simulation, floorplan check, power ratios at both grades, the read-back
of the hand-off views, the self-test hold paths to the ports, the hold
count, the abstract comparison and the spare list). Any failure fails it. The other targets are listed
in the following table.

| Command | Result |
|---|---|
| `make` | every stage from the RTL to GDS and the hand-off views, then sign-off |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and SDC of both grades and both modes, scan chain order, spare list, in `build/dms/handoff/` |
| `make lef-compare` | the hand-off abstract against release 2.2's (`LEF_BEFORE`, built by `make release-lef` from an unpatched tree of `bfd93e8`), equal apart from the pins' antenna figures |
| `make spare-list` | the hand-off spare list against the final DEF, with no spare in use |
| `make eq-release` | at commit `beceea3` only: proves the synthesized netlist equal to the RTL of release 2.2 |
| `make hold-clear` | fails on any path from the self-test hold to an output port through a clear arc, and gives the slack of the paths that carry the hold to the ports, at both grades and corners |
| `make reset-bench` | the reset bench (resets in the low phase of the clock, inputs late in the cycle at both grades, self-test output clear) in the simulator |
| `make hold-count`, `make hold-count-stages` | the hold buffers of the final layout by class against 200, and of the tree, global-route and routed stages |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make gate-faults` | plants the clock-gate faults and requires the bench's gate assertions to catch them |
| `make header-faults` | plants nine faults in the header format term and requires the `header` case to catch each |
| `make mutant-proof` | proves the mirror-select mutant equivalent and two output-changing mutants different |
| `make power`, `make power-fast` | the power ratios on the final netlist at 103.95 and 124.75 MHz; `POWER_STAGE=placed` gives an estimate from placement |
| `make glitch-share` | two rows of each scene with and without the routed delays (fails: the simulator applies no SDF delays) |

Every result is rebuilt from committed files, and `build/` is not committed.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | top-level testbench, the SRAM model with its fault planting, reset bench, unit testbenches, scan, four-state and power benches, generated cases, planted gate and header faults, mutant proof |
| `model/` | bit-exact and cycle-exact reference model and its tests |
| `constraints/` | SDC of the functional mode of each grade and of the scan shift mode |
| `flow/` | floorplan, grid, scan, placement by lane pair, clock tree with the early SRAM branches, routing, repair, finish and hand-off stages |
| `scripts/` | floorplan check, power ratios, cell power and glitch share, hand-off read-back, self-test hold paths, abstract comparison, spare list check, pin tables, cell count |
| `signoff/` | sign-off configurations and locked limits of `dms` and `dms_fast` |
| `tools/` | tool commands, synthesis script, hooks and log excerpts |
| `doc/` | specification, interface datasheet, design review, verification plan, integration notes, release notes |
| `runs/` | runs table, records of the runs that decided something, recorded sign-off figures |
