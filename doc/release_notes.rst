.. ===========================================================================
.. release_notes.rst
.. Release notes of dms
.. ===========================================================================

================================
Dannevirke-DMS release notes
================================

1 Release 1.0
=============

Release 1.0 is commit ``0141d97`` of level ``dms`` (top ``dms_top``),
in IHP SG13G2 at 103.95 MHz, with two scored directions. It is signed off:
``make signoff`` in a clean clone of that commit, with an empty build
folder, gave **SIGNOFF PASS dms: 30 passed**, and every own check that followed passed
(run make_signoff_release, record "Release 1.0 sign-off"), and release 1.0
stays buildable from that commit. The tag ``v1.0`` is set on the commit
that records the run, but a fresh clone holds no tag, so these notes are
the release record.

2 Delivered
===========

``make handoff`` builds the following views from the committed files,
described in the integration notes, section 1.

=================================================  =============================================
View                                               Modes and corners
=================================================  =============================================
GDS (``dms_top.gds``)                              layout, standard cells and SRAMs merged
LEF (``dms_top.lef``)                              the L on the overlap layer, pins as placed
Netlist (``dms_top.v``)                            final netlist, scan chains stitched
SPEF (``dms_top_slow.spef``, ``_fast``)            slow and fast extraction
Liberty (``dms_top_slow.lib``, ``_fast``)          functional mode, slow and fast
Liberty (``dms_top_shift_slow.lib``, ``_fast``)    scan shift, slow and fast
SDC (``dms_top.sdc``, ``dms_top_shift.sdc``)       functional and scan shift
Scan chain order (``scan_chains.txt``)             eight chains, scan_in to scan_out
=================================================  =============================================

The repository also holds the RTL, the reference model, the testbench and
its cases, the constraints, the layout flow, the sign-off configuration and
the documents: the specification, the interface datasheet, the design
review, the verification plan and the integration notes.

3 Figures
=========

The figures of run make_signoff_release are given in the following table.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, functional, slow        +1.442 ns, TNS 0
Hold slack, functional, slow / fast  +0.245 / +0.078 ns
Shift setup / hold slack             +25.81 / +0.088 ns
Synthesized cells                    31,527
Cell area                            635,359 um\ :sup:`2`
Die area                             5,940,708 um\ :sup:`2` (at most 5,940,709)
Static IR drop, VDD / VSS            0.104% (1.25 mV) / 0.044% (0.53 mV)
Row clocks, latency, spread          960, 3,097, 0 clocks
Blanking power ratio                 7.69% (2.61 of 33.91 mW)
Dark-scene power ratio               54.28% (18.41 of 33.91 mW)
Scan chains                          8 of 635 or 636 registers
DRC, LVS                             0 markers, clean
===================================  ==========================================

4 Changes since the first sign-off
==================================

* A sample is flagged saturated only where its low-gain code clips
  (design review, row S1).
* The outline is fixed at its freeze numbers, and the floorplan check and
  the die-area goal hold it (row T4).
* Every clock-gate enable is specified and asserted in every bench run
  (row T1).
* The ``resets`` run checks every output beat, and the model decides the
  status pulses near a reset, which follow the datasheet (row T3).
* Liberty views and constraints of the scan shift mode are delivered, and
  every view is read back in its mode at both corners.
* The clock-pin energy of every clocked cell kind was compared with the
  Liberty tables in both power engines.

5 Open items and known limitations
==================================

* The dark-scene ratio meets its 55% limit by 0.72 points. The engine used
  matches the Liberty tables (power record, section 3).
* The right-border mirror select of the window's row 0, column 4 register
  survives the mutant check. It was proved to change no output after the
  release (section 6).
* The block's own shift constraints hold ``scan_en`` at 1, so its switch
  between shift and capture is timed only at the parent with the shift
  views.
* The IR drop is the block's share with ideal supplies at its TopMetal1
  pins. The chip grid and package take the rest of the 3% limit.
* The block has no metal fill, so the density rules were not checked.
* The SRAMs are outside the scan chains and have no test access from the
  block's ports.

6 After release 1.0
===================

No design, constraint or layout input has changed since ``0141d97``.

* ``make mutant-proof`` proves that the mirror-select mutant changes no
  output of ``dms_top`` at two scored directions in the functional mode,
  and finds two mutants that change outputs (run mutant_proof of commit
  ``3b6b477``; verification plan, section 4.1). The equivalence checker had
  left the mutant undecided, so Yosys and SymbiYosys make this proof.

7 Release 1.1
=============

Release 1.1 is commit ``1056f9b``. It recovers standard-cell power where
the block drew it without work, and changes no port, function or cycle
timing: the bench and its cases are those of release 1.0, and every run
passes with latency 3,097 and spread 0.

7.1 Changes
-----------

* The input data, the line buffer's write path and the output data are
  gated by the beats they carry (specification, section 7.2). The output
  data register keeps its reset.
* Each fusion lane decides at E4 whether a sample needs the blend. At
  weight 32 below the knee the fused value is H' whatever Ls is, so a blend
  gate below the lane pair's gate holds the lane's 134 low-gain and blend
  registers, and the E9 register takes H' from the high-gain path. Each
  lane gained 28 registers, and the block has 28 clock gates.
* The changed plan was reviewed before its RTL (design review rows P1 to
  P9). Each new gate's rule is in the interface datasheet, section 11, and
  asserted in every bench run; ``make gate-faults`` plants 11 faults and
  catches each. The scan shift simulation, the four-state simulation and
  equivalence cover the new gates, and the mutant check meets both bars.
* The global route cuts every signal layer by 0.15 of its tracks, from
  0.20, which cleared two gcell edges at the gap's west corner.
* ``make glitch-share`` was added, and fails, because the simulator applies
  no SDF delays (section 7.4).

7.2 Verdict
-----------

``make signoff`` in a clean clone of ``1056f9b``, with an empty build
folder, rebuilt the design from the RTL to GDS and the hand-off views and
gave **SIGNOFF PASS dms: 30 passed**, and every own check that followed
passed on the same final netlist: scan shift through all eight chains,
four-state simulation, floorplan check, power ratios and the read-back of
the hand-off views of both modes at both corners (run
make_signoff_release_1_1, verdict lines in runs/excerpts/). CI passed on
the same commit (run ci_release_1_1). ``signoff/pending`` listed nothing.

7.3 Figures
-----------

The figures of run make_signoff_release_1_1 are given in the following
table, beside those of release 1.0.

===================================  ===========================  ===========================
Figure                               Release 1.0                  Release 1.1
===================================  ===========================  ===========================
Setup slack, functional, slow        +1.442 ns, TNS 0             +0.541 ns, TNS 0
Hold slack, functional, slow / fast  +0.245 / +0.078 ns           +0.268 / +0.069 ns
Shift setup / hold slack             +25.81 / +0.088 ns           +25.93 / +0.069 ns
Port register skew                   0.118 ns                     0.107 ns
Synthesized cells                    31,527                       32,700
Registers, clock gates               5,085, 15                    5,365, 28
Cell area                            635,359 um\ :sup:`2`         667,618 um\ :sup:`2`
Wire length                          2.272 m                      2.486 m
Static IR drop, VDD / VSS            0.104% / 0.044%              0.055% / 0.058%
Row clocks, latency, spread          960, 3,097, 0                960, 3,097, 0
Full-load power                      33.91 mW                     29.76 mW
Blanking power and ratio             2.61 mW, 7.69%               1.79 mW, 6.01%
Dark-scene power and ratio           18.41 mW, 54.28%             13.86 mW, 46.56%
Workload power, SRAMs included       40.05 mW                     36.53 mW
Mutants, all / control               29 of 30 / 19 of 20          28 of 30 / 17 of 20
DRC, LVS                             0 markers, clean             0 markers, clean
===================================  ===========================  ===========================

The targets of the release 1.1 job were a dark-scene ratio of at most
50.0 %, full load no higher than 33.91 mW and a blanking ratio no higher
than 7.69 %. All are met, and the dark scene draws 4.55 mW less. Each power
figure is standard-cell power at the typical corner from ``make power`` on
the routed netlist, with the windows, engine and zero-delay activity of
release 1.0.

The power of each part of the design (mW, full load / blanking / dark) is
given in the following table, from the tables by clock domain of the power
record "Dark-scene and blanking power of release 1.1" in runs/.

==================================================  =====================  ====================
Part                                                Release 1.0            Release 1.1
==================================================  =====================  ====================
Ungated clock domain, registers and tree            3.15 / 2.58 / 2.78     1.81 / 1.75 / 1.79
Input data, write path, output data (gated in 1.1)  in the ungated domain  1.52 / 0.01 / 0.79
Fusion lanes, registers and tree                    11.64 / 0.01 / 6.60    8.15 / 0.01 / 3.08
Line-buffer pairs, window, back end, configuration  11.95 / 0.02 / 6.24    11.88 / 0.02 / 6.19
Data-path logic                                     7.16 / 0.00 / 2.79     6.41 / 0.00 / 2.01
Standard cells in all                               33.91 / 2.61 / 18.41   29.76 / 1.79 / 13.86
==================================================  =====================  ====================

7.4 Open items
--------------

* The glitch share that the zero-delay activity leaves out is not
  measured, because the simulator applies no SDF delays (power record of
  release 1.1, section 7; tools/).
* A scene in which about one sample in four needs the blend keeps the
  blend gates open in every step and was not simulated (design review,
  row P6).
* The setup margin went from +1.442 to +0.541 ns, on a path of release
  1.0 whose table now also feeds the blend mask.
* The sign-off mutant check lists five power-only survivors in its
  default draw, each caught by the bench's assertions in
  ``make gate-faults``.
* The open items of release 1.0 (section 5) stand, but for the
  dark-scene margin, which is now 8.44 points against the specification's
  55 % and 3.44 points against the job's 50 %.

8 Release 1.2
=============

Release 1.2 is commit ``87d6e7e``. A sample whose high-gain code is 4095
takes weight 0, so its fused value is Ls, whatever the knee and the weight
table hold (interface datasheet, section 5.1). In release 1.1 this held only
for a configuration that kept the knee at or below 4095 - black_high[k]. The
change is an ECO on release 1.1's routed database ("Dannevirke-DMS release
1.2 ECO", in doc/ of commit ``87d6e7e``). The RTL, model, constraints, flow
and synthesis script of release 1.1 stay as they are, and ``make`` still
builds release 1.1 (level ``dms``) exactly. No layout, floorplan or clock
tree is made again. Ports, cycle timing, latency and the scan chains are
unchanged.

8.1 Changes
-----------

* ``eco/01_rtl.patch`` to ``03_bench.patch`` change the fusion lane, the
  reference model and the bench in a copy of the tree under
  ``build/dms_eco/src``. The lane forms the clip flag from the raw code at
  E4, clears the bypass decision with it and carries H' at full scale, so
  the E6 knee comparison gives weight 0.
* ``eco/clip_weight.tcl`` adds 220 cells to the ten lanes of the routed
  database (30 NAND4, 10 NOR3, 10 BUF8, 30 BUF2, 130 OR2 and 10 NOR2B; no
  cell moved, removed or resized), legalizes them with every other cell
  locked and routes the 480 nets whose pins changed. The frozen
  layout targets then write the final views into ``build/dms_eco``.
* Level ``dms_eco`` has its own sign-off configuration with the locked
  limits of ``dms``, a ``[frozen]`` table that keeps ports, pins, pin order,
  outline, placement and clock tree of release 1.1, and goals of 0 cells
  moved and removed.
* The plan was reviewed before its patches (design review rows E1 to E5),
  and the bench gained the run ``clip`` and the gate fault
  ``clip_term_wide`` (verification plan, section 5).

8.2 Verdict
-----------

``make signoff`` in a clean clone of ``87d6e7e``, with an empty build
folder, rebuilt release 1.1 and gave **SIGNOFF PASS dms: 30 passed**, then
applied the patches, ran the ECO and gave **SIGNOFF PASS dms_eco: 31
passed**. Its frozen check found all six items of release 1.1 kept, and its
record check passed. Every own check passed on both final netlists: scan
shift through all eight chains, the four-state simulation, the floorplan
check, the power ratios and the read-back of the hand-off views of both
modes at both corners, and on the ECO the comparison of its abstract with
release 1.1's (run
make_signoff_release_1_2, verdict lines in runs/excerpts/). CI passed on
the same commit (run ci_release_1_2). ``signoff/pending`` listed nothing.
The rounds of the ECO, failed ones too, are in the runs record "Release
1.2 ECO".

Sign-off proved the ECO netlist equal to the synthesized patch and to the
patched RTL. The equivalence checker proved it equal to the patched RTL
and also proved the synthesized patch (``make eco-eq``, run
eco_eq_release_1_2).

8.3 Figures
-----------

The figures of run make_signoff_release_1_2 are given in the following
table, beside those of release 1.1.

===================================  ===========================  ===========================
Figure                               Release 1.1 (``dms``)        Release 1.2 (``dms_eco``)
===================================  ===========================  ===========================
Setup slack, functional, slow        +0.541 ns, TNS 0             +0.575 ns, TNS 0
Slack into the blend gates, slow     +0.736 ns                    +0.634 ns
Hold slack, functional, slow / fast  +0.268 / +0.069 ns           +0.267 / +0.070 ns
Shift setup / hold slack             +25.93 / +0.069 ns           +25.93 / +0.070 ns
Port register skew                   0.107 ns                     0.109 ns
Cells (final layout, fill aside)     release 1.1's                220 added, 0 removed,
                                                                  moved or resized
Nets rerouted                        n/a                          552
Cell area                            667,618 um\ :sup:`2`         669,813 um\ :sup:`2`
Wire length                          2.486 m                      2.507 m
Static IR drop, VDD / VSS            0.055% / 0.058%              0.055% / 0.058%
Row clocks, latency, spread          960, 3,097, 0                960, 3,097, 0 (patched
                                                                  bench, 11 runs)
Full-load power                      29.76 mW                     29.87 mW
Blanking power and ratio             1.79 mW, 6.01%               1.79 mW, 6.00%
Dark-scene power and ratio           13.86 mW, 46.56%             13.89 mW, 46.52%
Blend scene (every sample blends)    not measured                 37.31 mW, 124.9%
Workload power, SRAMs included       36.53 mW                     36.58 mW
Mutants, all / control               28 of 30 / 17 of 20          28 of 30 / 18 of 20
                                                                  (patched RTL)
DRC, LVS                             0 markers, clean             0 markers, clean
Build time                           52 s, RTL to views           38 s, patches to views
                                                                  (ECO stage 3 s)
===================================  ===========================  ===========================

The worst setup path of release 1.1, from the active weight table through
the blend mask to a lane's weight register, does not pass the new cells. It
keeps +0.575 ns after the ECO, 6.0 % of the period, because the router moved
a neighbouring wire of it. The power targets of release 1.1 (dark-scene ratio
at most 50.0 %, blanking ratio at most 7.69 %, full load at most 33.91 mW)
hold on the ECO layout.

8.4 Open items
--------------

* The ECO's abstract keeps the class, size, site, pins and outline of
  release 1.1's, but its obstructions on Metal2 to Metal5 follow the new
  wires (up to 12,291 um\ :sup:`2` added on Metal5). Two tries to keep the
  new wires inside release 1.1's obstructions did not route (runs record
  "Release 1.2 ECO").
* The beats that the datasheet leaves unspecified after an early frame
  start (section 8) can differ between the releases under a configuration
  that keeps the knee rule (design review row E1).
* The scene with one blend sample in four was not simulated; the scene in
  which every sample blends is the block's highest standard-cell power.

9 Release 2.0
=============

Release 2.0 is commit ``2ad3158``. One layout, with one netlist, DEF and
GDS, is signed off at two grades: level ``dms`` at 103.95 MHz and level
``dms_fast`` at 124.75 MHz (8.016 ns), for a sensor mode of 1,125 rows of
1,540 clocks at 72 frames/s. The two grades' functional constraints differ
in the period alone (specification, section 12). Ports, stream formats,
cycle timing, latency and the function are those of release 1.2. The
release 1.2 change is folded into the RTL, model, bench and cases, and the
ECO level is retired. Release 1.2 stays buildable from ``87d6e7e``.

9.1 Changes
-----------

* Synthesis and layout take the 124.75 MHz constraints.
* The early clock branch of each SRAM is tuned to 0.90 ns (slow corner)
  ahead of the mean arrival of the SRAM's own capture registers, derived
  from the macro's Liberty and the clock-path derate, and the global-route
  stage stops on a negative read slack (specification, section 12.3).
  Without it the SRAM read had missed by 0.255 ns at 8.016 ns.
* The configuration unit loads the blend decision values (table entries
  equal to 32, black level plus knee per color, zero knee) with the active
  set at frame start, and each lane forms its blend decision from the code
  alone, so no adder or table compare precedes the gate latch. No stage is
  added, and the decision is unchanged (specification, section 12.4).
* Each lane pair is placed in a region in front of the SRAM pair that it
  reads, lane pair 4 below the gap, with a band left for the configuration
  sets (specification, section 12.5). The placed picture
  doc/layout_placed.png colours the pairs.
* The abstract obstructs Metal1 to Metal5 and Via1 to Via4 over the whole
  L with the pins cut out, so it no longer follows the wiring, and a
  parent routes over the block on TopMetal2 only. The read-back holds it to
  that target (integration notes, section 2.2).
* The hand-off holds the functional Liberty views and constraints of both
  grades (``dms_top_*`` and ``dms_top_125mhz_*``).
* The antenna repair margin is 20%, and the even routing cut 0.10.
* The plan was reviewed before the RTL (design review rows G1 to G7). The
  layout runs, failed ones too, are in the runs record "Release 2.0 fast
  grade".

9.2 Verdict
-----------

``make signoff`` in a clean clone of ``2ad3158`` beside the lock, with an
empty build folder, built the layout from the RTL in 95 s and gave
**SIGNOFF PASS dms: 30 passed** and **SIGNOFF PASS dms_fast: 30 passed**,
the two sign-off runs side by side. Every own check passed on the final
netlist: scan shift through all eight chains (681 or 682 registers, 7,502
shifts), the four-state simulation (19,507 cycles), the floorplan check
with the lane regions, the power ratios at 103.95 and 124.75 MHz, and the
read-back of the hand-off views of both grades and both modes at both
corners. make exited 0 after 59 min 11 s (run make_signoff_release_2_0,
verdict lines in runs/excerpts/). CI passed on the same commit (run
ci_release_2_0). ``signoff/pending`` listed nothing.

9.3 Figures
-----------

The figures of run make_signoff_release_2_0 are given in the following
table, beside those of release 1.2 (run make_signoff_release_1_2).

===================================  ===========================  ===========================  ===========================
Figure                               Release 1.2 (``dms_eco``)    Release 2.0, 103.95 MHz      Release 2.0, 124.75 MHz
===================================  ===========================  ===========================  ===========================
Setup slack, functional, slow        +0.575 ns                    +1.714 ns                    +0.110 ns
Hold slack, functional               +0.070 ns                    +0.084 ns                    +0.084 ns
Row clocks, latency, spread          960, 3,097, 0                960, 3,097, 0                960, 3,097, 0
Full-load power                      29.87 mW                     29.76 mW                     35.72 mW
Blanking power and ratio             1.79 mW, 6.00%               1.85 mW, 6.21%               2.21 mW, 6.20%
Dark-scene power and ratio           13.89 mW, 46.52%             13.84 mW, 46.50%             16.61 mW, 46.50%
Blend scene (every sample blends)    37.31 mW                     37.53 mW                     45.03 mW
Workload power, SRAMs included       36.58 mW                     36.53 mW                     43.83 mW
Static IR drop                       0.055% / 0.058%              0.101%, worst rail           0.122%, worst rail
Cells (final DEF, fill aside)        40,256                       41,339                       same layout
Cell area                            669,813 um\ :sup:`2`         685,197 um\ :sup:`2`         same layout
Registers                            5,365                        5,450                        same layout
Clock-tree buffers                   990                          1,152                        same layout
Hold buffers                         422                          165                          same layout
Cells, synthesized (sign-off count)  32,748                       33,602                       same netlist
Die area (at most 5,940,709 um2)     5,940,708 um\ :sup:`2`       5,940,708 um\ :sup:`2`       same layout
Starting utilization (53%)           53.11% (release 1.1          53.33%                       same layout
                                     netlist)
===================================  ===========================  ===========================  ===========================

The blend scene comes from run power_blend_release_2_0 (``make power`` with
``POWER_SCENES=blend`` on the release build). The synthesized cells are
sign-off's count against its ceiling of 62,000, and the starting
utilization is that of the floorplan check. The other cell counts come
from the final DEFs with fill cells aside (run count_release_2_0, release
1.2 rebuilt from ``87d6e7e``). The hold buffers fell because the early SRAM
clock adds its lead to the hold slack of the SRAM inputs, and the tree
gained the buffers of the spread lane pairs.

9.4 Open items
--------------

* The SRAM macro's Liberty gives no minimum cycle time, so the 124.75 MHz
  grade rests on the macro's access arc and input checks alone.
* The scan enable's switch between shift and capture is timed in neither
  sign-off mode (design review row G3).
* The scene with one blend sample in four was not simulated, and the glitch
  share is still not measured.

10 Release 2.1
==============

Release 2.1 is commit ``53f1181``. It is one layout signed off at both
grades, as release 2.0, with a memory self-test of the eight SRAMs,
``scan_en`` timed in shift and spare cells for a metal-only change. The
stream ports, their cycle timing, latency and the function are those of
release 2.0. Releases 1.0 to 2.0 stay buildable from their commits.

10.1 Changes
------------

* A memory self-test of the eight SRAMs (specification, section 13;
  interface datasheet, section 12), with the ports ``mbist_run``,
  ``mbist_done`` and ``mbist_fail[7:0]`` on the south edge. ``mbist_run``
  starts March C- on all eight SRAMs in parallel, with a solid and an
  alternating-bit background, over words 0 to 959 and bits 23:0.
  ``mbist_done`` rises 19,209 clocks later, and ``mbist_fail`` holds one
  sticky bit for each SRAM. Pair logic beside each SRAM pair drives the
  macros' own BIST inputs and compares a clock after the existing capture
  registers, so the functional SRAM inputs gain no multiplexer and DOUT no
  new load. The function is held in reset for the test through a gate on
  the reset synchronizer's output. Every BIST enable change has a quiet
  cycle on both sides, as the SRAM's datasheet asks, and the test does not
  run in ``test_mode``.
* The BIST clock pins share each SRAM's early branch net with its
  functional clock pins (specification, section 7.1), and the functional
  constraints bound the paths to the BIST enables by one period.
* The shift constraints time ``scan_en`` as an input with the 10 ns shift
  budget instead of holding it at 1, so its switch between shift and
  capture is signed off at 25 MHz at both corners, and the shift views
  carry its arcs (specification, section 7.3; design review row G3
  closed).
* 80 spare groups of eight gates with their tie cells through every
  region, 26 of them with a flip-flop on the ungated clock, so every
  register has a group within 106 um (specification, section 14). The
  gates are fixed and marked, listed in ``spare_cells.txt`` of the
  hand-off, and the floorplan check counts them.
* The bench gains the run ``mbist`` and the project's SRAM model, through
  which the bench plants stuck-at and address faults in each SRAM. The new
  ports are connected with ``mbist_run`` held low in every existing run,
  no existing check, draw or case changed, and the new case ``mbist``
  joins tests/cases/ (verification plan, section 7).
* The plan was reviewed before the RTL (design review rows B1 to B9). The
  runs are recorded in "Layout runs of the memory self-test", "Release 2.1
  spare cells and scan_en timing" and "Bench, coverage and mutants of the
  memory self-test" in runs/.

10.2 Verdict
------------

``make signoff`` in a clean clone of ``53f1181`` beside the lock, with an
empty build folder, built the layout from the RTL in 116 s and gave
**SIGNOFF PASS dms: 30 passed** and **SIGNOFF PASS dms_fast: 30 passed**,
the two sign-off runs side by side. Every own check passed on the final
netlist: scan shift through all eight chains (699 or 700 registers, 7,700
shifts), the four-state simulation (27,811 cycles), the floorplan check
with the spare groups, the power ratios and the self-test power at 103.95
and 124.75 MHz, and the read-back of the hand-off views of both grades and
both modes at both corners. make exited 0 after 67 min 34 s (run
make_signoff_release_2_1, verdict lines in
runs/excerpts/make_signoff_release_2_1.txt). CI passed on the same commit
(run ci_release_2_1). ``signoff/pending`` lists nothing.

10.3 Figures
------------

The figures of run make_signoff_release_2_1 are given in the following
table, at 103.95 MHz and 124.75 MHz where they differ.

===================================  ========================  ===========================
Figure                               103.95 MHz                124.75 MHz
===================================  ========================  ===========================
Setup, worst path, slow corner       +1.762 ns, TNS 0          +0.157 ns, TNS 0
Hold, worst of both corners          +0.091 ns                 +0.091 ns
Row clocks, latency, spread          960, 3,097, 0             960, 3,097, 0 (same clocks)
Full-load standard-cell power        29.59 mW                  35.51 mW
Blanking ratio                       7.26% (2.15 mW)           7.26% (2.58 mW)
Dark-scene ratio                     46.59% (13.79 mW)         46.59% (16.54 mW)
``blend`` scene                      37.08 mW                  44.50 mW
Memory self-test, standard cells     8.13 mW                   9.75 mW
Memory self-test length              19,209 clocks, 184.79 us  19,209 clocks, 153.98 us
Workload power, SRAMs included       36.67 mW                  44.01 mW
Static IR drop, worst rail           0.084%                    0.100%
Cells, synthesized (sign-off count)  34,172                    same netlist
Die area                             5,940,708 um2             same layout
Starting utilization                 53.61%                    same layout
===================================  ========================  ===========================

Full load, blanking, dark scene and the self-test come from the own checks
of make_signoff_release_2_1 (``make power``, ``make power-fast``). The
``blend`` scene comes from run power_blend_release_2_1, ``make power`` with
``POWER_SCENES=blend`` on the same build, which ``make signoff`` does not
set. The size of the layout against release 2.0 is given in the following
table, counted on the final DEFs with fill aside (``scripts/count_cells.py``,
run count_release_2_1).

===========================================  ============  ============
Figure                                       Release 2.0   Release 2.1
===========================================  ============  ============
Cells                                        41,339        43,511
Cell area (sign-off)                         685,197 um2   719,230 um2
Registers, spare flops aside                 5,450         5,598
Spare cells, gates and flops / with ties     none          666 / 906
                                                           (26 flops)
Clock-tree buffers                           1,152         1,015
Hold buffers                                 165           657
===========================================  ============  ============

The hold buffers rose because the tree stage now adds 482 of them, mostly
ahead of the configuration registers and on scan links, 18 of them at BIST
pins (runs record "Release 2.1 spare cells and scan_en timing", section
8.4). They were not chased.

10.4 Open items
---------------

The open items of the README stand. Those new in release 2.1 are the
self-test's reach (the words and bits that the function uses), the BIST
enables that the macro's Liberty does not time, the spare flops in 26 of
the 80 groups, the spare share of 1.5% and the rise of the hold buffers.

11 Release 2.2
==============

11.1 Change
-----------

Release 2.2 is commit ``bfd93e8``. It checks the format of a configuration
packet's header. Bits 15:8 of the header beat carry the packet format
version, which is 0 for this block, and bits 31:16 are reserved and must be
0. A packet whose header has any of bits 31:8 set is rejected as one with a
wrong header, and every packet with these bits at 0 is handled exactly as
in release 2.1 (interface datasheet, section 3.3; specification, section
15). A block of this release therefore never applies the fields of a later
packet format, which it would read differently.

The change is made as a metal-only ECO on the routed database of release
2.1, from the spare gates placed in that layout ("Dannevirke-DMS release
2.2 ECO", in doc/ of commit ``bfd93e8``, with a picture of the new wiring
and the spares in use). The RTL, model, bench, constraints and scripts of release 2.1
stay as they are, and release 2.1 stays buildable from ``53f1181``. The
RTL, model and bench changes are patches in eco/, applied to a copy under
the build folder. The ECO stage maps the header term, synthesized onto the
spare kinds alone, onto 31 free spares in 9 groups (26 gates and 5
buffers), routes the new wiring on Metal1 to Metal3 with every other net
held, and splices it into the start's DEF.

11.2 Sign-off
-------------

``make signoff`` in a clean clone of ``bfd93e8`` beside the lock, with an
empty build folder (run make_signoff_release_2_2, make exit 0 after
6,263 s (104 min 23 s)), rebuilt release 2.1 and gave **SIGNOFF PASS dms: 30 passed** and
**SIGNOFF PASS dms_fast: 30 passed**, then built the ECO and gave **SIGNOFF
PASS dms_eco: 31 passed** and **SIGNOFF PASS dms_fast_eco: 31 passed**. Every own
check passed on both final netlists. CI passed 14 of 14 on the same commit
in 942 s (run ci_release_2_2). The frozen check of both ECO levels passed
15 of 15 items: 0 cells added, removed, resized or moved, fill included,
placement, pins, pin order, outline, base layers and clock tree kept,
Via3 to TopMetal2 unchanged, and 75 nets rerouted. The flow took 111 s from
the RTL to the views of release 2.1, and the ECO 122 s from the patches to
its views (patched copy, synthesis of the patched RTL and its proof, ECO
stage, final views), of which the ECO stage 24 s.

At that commit ``make signoff`` built the ECO while the first two levels
were signed off, then signed off ``dms_eco`` and ``dms_fast_eco`` and ran
the ECO's own checks: the checks of the release on the ECO netlist, its
equivalence to the synthesized patch, the layer and abstract comparisons,
the slack of the header term, and the planted header and stuck-at faults.
The layer comparison of the two final layouts gave the changes by layer in
the following table.

=================  ============  ==============  ============
Layer              Shapes added  Shapes removed  Nets changed
=================  ============  ==============  ============
Metal1             39            9               75
Via1               39            9               75
Metal2             590           124             75
Via2               217           16              61
Metal3             429           29              61
Via3 to TopMetal2  0             0               0
=================  ============  ==============  ============

The release 2.2 figures against release 2.1 are given in the following
table. Both columns come from run make_signoff_release_2_2.

=================================  ===================  ===================
Figure                             Release 2.1          Release 2.2
=================================  ===================  ===================
Setup, 103.95 MHz                  +1.761 ns            +1.761 ns
Setup, 124.75 MHz                  +0.157 ns            +0.157 ns
Hold                               +0.091 ns            +0.091 ns
Header path setup, 9.62 ns         (no path)            +5.014 ns
Header path setup, 8.016 ns        (no path)            +3.410 ns
Header path hold (fast)            (no path)            +0.665 ns
Full load, 103.95 MHz              29.590 mW            29.613 mW
Blanking ratio                     7.26 %               7.26 %
Dark-scene ratio                   46.59 %              46.58 %
Full load, 124.75 MHz              35.510 mW            35.537 mW
Workload power (sign-off)          36.672 mW            36.686 mW
IR drop, worst rail                0.084 %              0.084 %
Wire length                        3,400,547 um         3,406,818 um
Synthesized cells                  34,172               34,159 (patched)
Spares listed in the hand-off      906                  875
=================================  ===================  ===================

11.3 Tests
----------

The patched bench has twelve runs, two of which play two cases in turn
(``fullload,blend`` and ``config,header``), and passes with 960 clocks a
row, latency 3,097 and spread 0. The 13 cases of release 2.1 come out of
the patched model unchanged. ``header`` fails on the release 2.1 RTL with
99,842 mismatches, the nine header faults of the patched RTL are each
caught, and all 112 stuck-at faults on the 56 wired spare inputs are caught
on the ECO netlist. Sign-off equiv and rtl pass against the patched RTL,
and the equivalence checker finds the ECO netlist equal to the synthesized
patch in both modes. Coverage and mutants are given in the verification
plan, section 8.3.

11.4 Open items
---------------

The open items of release 2.2 are the following. The last three concern
the ECO alone and closed with it in release 2.3.

* The SRAM macro's Liberty gives no minimum cycle time, so the 124.75 MHz
  grade rests on the macro's access arc and input checks alone
  (specification, section 12.3).
* After an early frame start that loads a different active set, the beats
  still in the pipeline are unspecified. They can differ between releases
  1.1 and 1.2 even where both sets keep the knee rule (design review row
  E1).
* The glitch power that the zero-delay activity leaves out is not measured.
  ``make glitch-share`` fails, because the simulator applies no delays from
  the routed netlist's SDF file (run glitch_v2, Dannevirke-DMS flow tools).
* The scene in which every sample blends is the block's highest
  standard-cell power. A scene in which about one sample in four blends
  opens the gates in as many steps and was not simulated (design review row
  P6). ``make power`` measures the blend scene only with
  ``POWER_SCENES=blend``, which ``make signoff`` does not set.
* The ungated tree draws 1.26 mW in every cycle, 70% of blanking power.
  Gating the SRAM clocks and smaller leaf buffers were examined and not
  taken (power record of release 1.1, section 6).
* The sign-off mutant check reads the RTL without assertions, so
  power-only mutants survive there (five in the default draw of release
  1.1) with both bars met. ``make gate-faults`` shows the bench catching
  each. The mirror-select mutant of release 1.0 is proved by
  ``make mutant-proof``, which the sign-off check does not read.
* The lane's blend gate assertion checks the gate's enable, since the lane
  has no free-running clock, and skips the first three lane edges after
  start-up.
* The gate assertions never see ``scan_en`` high. Its switch between shift
  and capture is signed off at the shift clock only, because capture at
  the functional clock is not a mode of the specification.
* The IR drop is the block's own share, fed at its TopMetal1 pins. The
  chip's TopMetal2 grid and package take the rest of the 3%.
* The block has no metal fill, so the DRC density rules were not checked.
  Fill is left to chip assembly.
* The memory self-test covers the 960 words and 24 bits of each SRAM that
  the function uses, not words 960 to 1023 or bits 31:24. It does not run
  in ``test_mode``, and it leaves the configuration at its reset values.
* The self-test's two backgrounds do not reach a state or idempotent
  coupling fault between two even or two odd bits of one word that forces
  the victim to the value which both bits hold. Which physical cells are
  neighbours is not known (specification, section 13.1).
* The SRAM's Liberty gives A_BIST_EN and B_BIST_EN no timing check. The
  design keeps a quiet cycle around every change, as the SRAM's datasheet
  asks, and bounds the paths by one period. sta drops that bound with a
  warning, which the hand-off read-back counts on exactly those 16 pins.
* Synthesis warns that the function's reset is a gate of two registers,
  the synchronizer's output and the self-test hold. They never change at
  one edge, as the runs record "Layout runs of the memory self-test"
  explains, but no check proves it.
* Only the 26 spare groups within 75 um of the ungated clock hold a
  flip-flop, because one flop in every group raised the blanking ratio to
  8.6 to 9.5% (runs spare_r5 to spare_r7). A register can be up to
  628 um from a spare flop, and spare flops are on no scan chain. The spare
  cells are 1.5% of the cells, not 1%, because a 100 um reach needs about
  80 groups on this floorplan.
* The hold buffers rose from 165 to 657, mostly ahead of the configuration
  registers and on scan links. The cause was not chased, and a metal-only
  ECO cannot remove them.
* The bench counts status pulses against the model's counts, so a
  rejection pulse in another cycle would pass it. The cycle of each
  rejection of release 2.2 is checked only in the model's unit tests
  (verification plan, section 8.3).
* On the ECO layout the router's own checker and wiring check read one
  branch join as a tie (``data_e0[10]``, where the branch meets the held
  wire beside the pin's via rather than the via). The ECO stage allows such
  ties on branch nets alone, and sign-off's routing check traces the metal
  and passes.
* Stuck-at faults on the 11 spare inputs that the ECO leaves on their ties
  cannot be caught by any test and are not planted.
* On a routed layout the floorplan check reports the spare flops' distance
  to their clock net but bounds it only before the tree, because the flow
  then joins the nearest net of the tree where no leaf with room lies within
  reach (farthest 109.5 um on a leaf). ``make check-floorplan`` reads the
  placed layout, and only the ECO's own target ran the check on a routed
  one, with the list of the spare pins that the ECO used.

12 Release 2.3
==============

Release 2.3 is a full respin of the release 2.2 function on a new layout
of the same boundary, with the hold buffers and cell area that release 2.1
added taken back. The stream ports, their cycle timing, latency, the
header check and every other function are those of release 2.2. Release
2.2 stays buildable from ``bfd93e8``.

12.1 Changes
------------

* The header format check of release 2.2 is folded into ``dms_config``,
  the reference model and its tests, the bench, the case generator and the
  design description, and the model writes the cases again (``header``
  added, the 13 others unchanged). The equivalence checker proves the
  synthesized netlist equal to the RTL of release 2.2, the patched tree of
  ``bfd93e8``, in both modes (``make eq-release``), beside its proof
  against the release 2.3 RTL. The ECO levels ``dms_eco`` and
  ``dms_fast_eco``, their patches and stage leave the tree, and
  ``make signoff`` builds and signs off ``dms`` and ``dms_fast``.
* ``make hold-count`` counts the hold buffers of a layout by the class of
  the pins that they delay. It gives 657 on the release 2.2 layout.
* Hold is closed once, on the routed extraction, with a margin of 0.09 ns
  derived from the flow's and sign-off's slack on the same endpoints; the
  repairs after the tree and at global routing no longer pad
  (specification, section 16).
* The shadow and active configuration gates are moved to tree nets ahead of
  the set that feeds them, and the scan chains are stitched by clock branch
  with the configuration sets in the order staging, shadow, active.
* Neighbouring constant SRAM pins share tie cells (288 ties for 1,712
  pins), held whole as dont_touch.
* The tree's leaves aim at the 108 ps register slew that release 2.2's
  tree reached, which halved the 8x clock buffers against the tree
  builder's own aim and brought the power of every scene below release
  2.2's.
* The SRAM branch tune counts a late miss twice and gets 16 trials, and
  the global-route stage stops on a lead under 0.68 ns.
* The routed DEF is read back in OpenROAD. The routed repair puts a diode
  beside each antenna pin that it finds and routes each split net anew,
  and the final layout must read back with no finding.
* The hand-off constraints are written in a session of both corners, so
  that the port budgets' reference register sits at the mean clock arrival
  of each.
* ``make lef-compare`` holds the hand-off abstract to release 2.2's, which
  ``make release-lef`` builds from an unpatched tree of ``bfd93e8``, apart
  from the pins' antenna figures. ``make spare-list`` checks the hand-off
  spare list against the final layout. ``make header-faults`` plants the
  nine header faults in the RTL.
* The plan of the recovery was reviewed before the final layout round
  (design review rows L1 to L11). The rounds are recorded in "Release 2.3
  hold-buffer and cell-area recovery" in runs/.

12.2 Verdict
------------

Release 2.3 is commit ``beceea3``. ``make signoff`` in a clean clone of
``beceea3`` beside the lock, with an empty build folder, built the layout
from the RTL in 123 s and gave **SIGNOFF PASS dms: 30 passed** and
**SIGNOFF PASS dms_fast: 30 passed**, the two sign-off runs side by side
with the record compared (22 of 22 items). Every own check passed on the
final netlist: scan shift through all eight chains (699 or 700 registers,
7,700 shifts), the four-state simulation (27,811 cycles), the floorplan
check with the spare groups, the power ratios at 103.95 and 124.75 MHz,
the read-back of the hand-off views of both grades and both modes at both
corners, the hold count (47, at most 200), the abstract comparison (equal
to release 2.2's apart from 1,042 antenna figures on 182 pins) and the
spare list (872 spares, none in use). make exited 0 after 1,983 s (run
make_signoff_release_2_3, verdict lines in
runs/excerpts/make_signoff_release_2_3.txt). CI (``.ci/run`` with an empty
HOME in a fresh clone of ``beceea3``) passed 13 of 13 steps in 1,026 s
(run ci_release_2_3).

12.3 Figures
------------

The targets of the release against release 2.2 are given in the following
table. Sign-off figures come from run make_signoff_release_2_3 and release
2.2's from run make_signoff_release_2_2. Power is standard-cell power at
the typical corner over 20-row windows, on the final netlist.

=======================================  ===============  ===============  ==================
Figure                                   Release 2.2      Release 2.3      Target
=======================================  ===============  ===============  ==================
Hold buffers (``make hold-count``)       657              47               at most 200
Cell area, fill aside                    719,226 um2      702,509 um2      at most 712,000 um2
Setup, 103.95 MHz, slow                  +1.761 ns        +1.747 ns        met
Setup, 124.75 MHz, slow                  +0.157 ns        +0.143 ns        at least +0.10 ns
Hold, both corners and modes             +0.091 ns        +0.044 ns        met
Full load, 103.95 MHz                    29.613 mW        29.056 mW        at most 33.91 mW
Blanking, 103.95 MHz                     2.149 mW         1.964 mW         ratio at most 7.69%
Blanking ratio, 103.95 MHz               7.26%            6.76%
Dark scene, 103.95 MHz                   13.794 mW        13.404 mW        ratio at most 50.0%
Dark ratio, 103.95 MHz                   46.58%           46.13%
Self-test, 103.95 MHz                    8.129 mW         8.061 mW
Full load, 124.75 MHz                    35.537 mW        34.869 mW
Blanking, 124.75 MHz                     2.577 mW         2.355 mW         ratio at most 7.69%
Dark scene, 124.75 MHz                   16.552 mW        16.084 mW        ratio at most 50.0%
Self-test, 124.75 MHz                    9.754 mW         9.672 mW
Workload power, SRAMs in (sign-off)      36.686 mW        36.267 mW
Static IR drop, worst rail               0.084%           0.103%           at most 3%
Wire length                              3.401 m          3.210 m
Line and branch coverage                 99.33%, 98.35%   99.33%, 98.35%   no lower
Mutants, all and control                 30/30, 18/20     30/30, 18/20     both bars
=======================================  ===============  ===============  ==================

No scene draws more than release 2.2's figure at either grade. The IR drop
at 124.75 MHz is 0.123% (release 2.2: 0.100%). Throughput is 960 clocks a
row, latency 3,097 clocks with a spread of 0, and all 14 locked cases pass.
The 47 hold buffers delay ``m_axis_tdata``, ``tlast`` and ``tuser`` (39),
scan links (4), a configuration scan input, the input register, a
memory-test register and one other register's D pin (1 each).

12.4 Open items
---------------

* The routed repair reads output hold about 0.05 ns pessimistic and the
  input register about 0.025 ns optimistic against sign-off, because the
  port budgets' reference register differs between its session of two
  corners and sign-off's of one (design review, row L1). Most of the 47
  hold buffers are on ``m_axis_tdata`` for that reason. A repair session
  of one corner was not built.
* The stitch by clock branch reads the branches before the tree, so links
  between leaves of the ungated clock keep the tree's skew (row L5).
* The hand-off abstract differs from release 2.2's in 1,042 antenna
  figures on 182 pins, which follow the new wiring (integration notes,
  section 1.2).
* The block holds 77 spare groups, 25 with a flop, against release 2.2's
  80 and 26, because the groups follow the cover of the placed registers;
  every kind and the reach of 115 um hold (integration notes, section 10).
* The scan enable's tree of the repair (about 1,250 buffers and inverters
  for 5,571 loads) was not reduced: a tree built by the flow was rebuilt by
  the repair and cost cell area (runs record "Release 2.3 hold-buffer and
  cell-area recovery", section 4).
* The earlier open items of section 11.4 stand, apart from the hold
  buffers of release 2.1 and those that belonged to the ECO mechanism.

13 Release 2.4
==============

Release 2.4 mends two faults of release 2.3 on a new layout of the same
boundary. The stream ports, their cycle timing, latency, the header check,
the memory self-test and every other function are those of release 2.3.
Release 2.3 stays buildable from ``beceea3``.

13.1 Changes
------------

* The clock-gate rules of the configuration unit, the top, the line
  buffer, the output stream and both self-test units take every term at
  the rising edge that ends its cycle, where the gate latch takes its
  enable, and check the gated clock at the falling edge. A reset asserted
  in the low phase of the clock counted a cycle late before and stopped
  the simulation, although the gates and ports behaved as the interface
  datasheet, sections 11.1 and 11.2, requires. No enable changed.
* A reset bench (``dms_reset_tb``) asserts ``rst_n`` in the low phase of
  the clock while idle, during an output row, inside a packet and during a
  self-test, and raises ``mbist_run`` during an output row. It is an extra
  bench of both sign-off levels and runs in the simulator in CI
  (``make reset-bench``).
* The registers behind the output stream and the three status outputs
  take the memory self-test's hold as a synchronous clear, from the
  controller's next-state term, and the reset of ``rst_n`` alone as their
  clear. They fall at edge n+2 as before, now by register paths that the
  timer checks, where the hold had cleared them through clear arcs that no
  timing check traced. No scan chain ends on a register with a reset, so
  the hold reaches no scan output that way either.
* ``make hold-clear``, one of the own checks of ``make signoff``, fails on
  any path from the hold register to an output port through a clear arc
  and gives the slack of the paths that carry the hold to the ports. It
  failed on the release 2.3 layout.
* A spare flop that the placement improvement pass carries beyond 75 um
  of every sink of the ungated clock goes back beside the nearest one, and
  the SRAM branch tune counts a late miss ten times an early one (was
  twice), from the margins of specification, section 12.3.
* The equivalence proof against release 2.2's RTL (``make eq-release``)
  holds at ``beceea3`` only and left CI.

13.2 Verdict
------------

Release 2.4 is commit ``c1047cf``. ``make signoff`` in a clean clone of
``c1047cf`` beside the lock, with an empty build folder, built the layout
from the RTL in 165 s and gave **SIGNOFF PASS dms: 30 passed** and
**SIGNOFF PASS dms_fast: 30 passed**, the two sign-off runs side by side
with the record compared (22 of 22 items). Every own check passed on the
final netlist: scan shift through all eight chains (699 or 700 registers,
7,700 shifts), the four-state simulation (27,811 cycles), the floorplan
check with the spare groups, the power ratios at both grades, the
read-back of the hand-off views of both grades and both modes at both
corners, the self-test hold paths at both grades and corners, the hold
count (14, at most 200), the abstract comparison (equal to release 2.2's
apart from 1,102 antenna figures on 184 pins) and the spare list (882
spares, none in use). make exited 0 after 2,565 s (run
make_signoff_release_2_4, verdict lines in
runs/excerpts/make_signoff_release_2_4.txt). CI (``.ci/run`` with an empty
HOME in a fresh clone of ``c1047cf``) passed 13 of 13 steps in 1,359 s (run ci_release_2_4).

13.3 Figures
------------

The targets of the release against release 2.3 are given in the following
table. Sign-off figures come from run make_signoff_release_2_4 and release
2.3's from run make_signoff_release_2_3. Power is standard-cell power at
the typical corner over 20-row windows, on the final netlist.

=======================================  ===============  ===============  ==================
Figure                                   Release 2.3      Release 2.4      Target
=======================================  ===============  ===============  ==================
Hold buffers (``make hold-count``)       47               14               at most 200
Cell area, fill aside                    702,509 um2      695,940 um2      at most 712,000 um2
Setup, 103.95 MHz, slow                  +1.747 ns        +1.913 ns        met
Setup, 124.75 MHz, slow                  +0.143 ns        +0.309 ns        at least +0.10 ns
Hold, both corners and modes             +0.044 ns        +0.085 ns        met
Full load, 103.95 MHz                    29.056 mW        29.011 mW        at most 33.91 mW
Blanking, 103.95 MHz                     1.964 mW         1.841 mW         ratio at most 7.69%
Blanking ratio, 103.95 MHz               6.76%            6.34%
Dark scene, 103.95 MHz                   13.404 mW        13.376 mW        ratio at most 50.0%
Dark ratio, 103.95 MHz                   46.13%           46.11%
Self-test, 103.95 MHz                    8.061 mW         7.620 mW
Full load, 124.75 MHz                    34.869 mW        34.814 mW
Blanking, 124.75 MHz                     2.355 mW         2.207 mW         ratio at most 7.69%
Dark scene, 124.75 MHz                   16.084 mW        16.052 mW        ratio at most 50.0%
Self-test, 124.75 MHz                    9.672 mW         9.144 mW
Workload power, SRAMs in (sign-off)      36.267 mW        36.198 mW
Static IR drop, worst rail               0.103%           0.125%           at most 3%
Wire length                              3.210 m          3.179 m
Line and branch coverage, all benches    99.33%, 98.35%   99.35%, 98.43%   no lower
Mutants, all and control                 30/30, 18/20     30/30, 18/20     both bars
=======================================  ===============  ===============  ==================

The IR drop at 124.75 MHz is 0.150% (release 2.3: 0.123%). Throughput is
960 clocks a row, latency 3,097 clocks with a spread of 0, and all 14
locked cases pass. The 14 hold buffers delay the input register's D pins
(10) and four other logic inputs. None is on the output stream, where
release 2.3 had 39. The hold paths to the ports are given in the
following table (``make hold-clear``, run make_signoff_release_2_4). No
path from the hold register reaches an output port through a clear arc.

==========  ======  ===================================  ===================================
Grade       Corner  Controller to the port registers     Port registers to the ports
                    (setup, hold)                        (setup, hold)
==========  ======  ===================================  ===================================
103.95 MHz  slow    +3.944 ns, +1.529 ns                 +3.446 ns, +0.431 ns
103.95 MHz  fast    +7.403 ns, +0.537 ns                 +5.114 ns, +0.144 ns
124.75 MHz  slow    +2.340 ns, +1.529 ns                 +1.842 ns, +0.431 ns
124.75 MHz  fast    +5.799 ns, +0.537 ns                 +3.510 ns, +0.144 ns
==========  ======  ===================================  ===================================

13.4 Open items
---------------

* The hold still reaches the data pins of the functional registers, 112
  SRAM pins and 27 clock-gate enables through the clears of the registers
  that it holds, and no timing check bounds those paths. Measured once,
  the SRAM enables are met by 2.520 ns at 124.75 MHz and the slow corner,
  and the blend-gate enables and data pins that arrive late sit behind
  lane-pair gates that have closed (design review, row M3).
* The reset bench has not run on a netlist, because sign-off's
  gate-level simulation runs the top-level testbench alone.
* The fusion lane unit testbench stops on the lane's blend gate assertion,
  as it has since the release 1.2 change was folded into the RTL
  (verification plan, section 10.3).
* ``make eq-release`` holds at ``beceea3`` only, since the output and
  status registers changed their clears.
* The routed repair's port budgets still count from a reference register
  that differs from sign-off's (row L1), although this layout has no hold
  buffer on the output stream.
* The block holds 78 spare groups, 24 with a flop, against release 2.2's
  80 and 26 (integration notes, section 10).
* The open items of section 12.4 stand otherwise.

14 Release 2.4.1
================

Release 2.4.1 is the layout of release 2.4 with the RTL's input data gate
rule mended. The netlist, the layout and the hand-off views are byte for
byte those of release 2.4.

14.1 Changes
------------

* The input data gate rule takes ``s_axis_tvalid`` and ``scan_en`` at the
  rising edge that ends each cycle and checks the gated clock at the
  falling edge, as the other gate rules do. An input presented after the
  falling edge, as the input delay of specification, section 12.1, allows
  at 8.016 ns, no longer stops a simulation. No enable changed, and
  synthesis ignores the rule.
* The reset bench presents its inputs as late as ``+input_delay_ns`` sets.
  Its run ``late_inputs`` sends a packet and a four-row frame with every
  input 4.8 ns after the rising edge at 8.016 ns and 6.3 ns after it at
  9.62 ns. Both sign-off levels run it at their own period, and
  ``make reset-bench`` runs both timings.

14.2 Verdict
------------

Release 2.4.1 is commit ``d30b474``. ``make signoff`` in a clean clone of
``d30b474`` beside the lock, with an empty build folder, built the layout
from the RTL in 243 s and gave **SIGNOFF PASS dms: 30 passed** and
**SIGNOFF PASS dms_fast: 30 passed**, with the record compared (22 of 22
items). Every own check passed. make exited 0 after 2,787 s (run
make_signoff_release_2_4_1, verdict lines in
runs/excerpts/make_signoff_release_2_4_1.txt). The synthesized and final
netlists, the final layout and all 16 hand-off views are byte-equal to
those of run make_signoff_release_2_4 (run layout_compare_release_2_4_1).
CI (``.ci/run`` with an empty HOME in a fresh clone of ``d30b474``)
passed 13 of 13 steps in 1,713 s (run ci_release_2_4_1).

14.3 Figures
------------

Every figure of section 13.3 holds for release 2.4.1, from run
make_signoff_release_2_4_1. The line and branch coverage of all benches,
99.35% and 98.43%, and the mutant results, 30 of 30 and 18 of 20, are
unchanged by the new run.

14.4 Open items
---------------

* Only ``late_inputs`` presents the inputs late, for one packet and one
  frame. The top-level testbench drives every input 0.1 ns after the
  rising edge (verification plan, section 10.3).
* The bench runner judges a run by its exit status and last line and
  reads no error line itself, so a Verilator run with a raised error limit
  that ends in ``BENCH PASS`` would count as passed (verification plan,
  section 10.3).
* The open items of section 13.4 stand.
