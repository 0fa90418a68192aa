.. ===========================================================================
.. verification.rst
.. Testbench, cases and checks of dms
.. ===========================================================================

=================================
Dannevirke-DMS verification plan
=================================

1 Approach
==========

The reference model is the bit-exact and cycle-exact definition of the
interface datasheet. A generator runs it on stimulus of its own and writes
each case as three files in tests/cases/: the input beats with their
cycles, every expected output beat with the cycle in which it must be
presented, and the counts of the three status pulses. The top-level
testbench plays a case and checks every output beat in its exact cycle,
zero outputs in every other cycle, the status counts, and that no control
output is unknown after reset. It was written from the interface datasheet
by an author other than the RTL's.

The case files are generated and committed with their generator, for the
number of scored directions that ``dms_top`` holds (``make cases``).

2 Bench runs
============

The bench of release 1.1 has ten runs, one per case, listed in the following
table. Release 1.2 adds one (section 5).

==========  ======================================================================================
Run         Content
==========  ======================================================================================
workload    busy scene, one frame of 20 rows at T = 1,540 after a configuration packet; prints the figures
fullload    the same scene at T = 962 (rows back to back), then 20 row periods of vertical blanking
dark        mostly dark scene, 20 rows at T = 1,540
lanes       fusion arithmetic: weights 0, 31, 32, 63 with H' above and below Ls, black levels above the code, ratio 0 and 0xFFF, knee 0 and 4095, every table index; edges above the knee with the high gain clipped (ratio 8.0, knee 3,800) and clipped low-gain spots
config      good, bad-CRC, short, long, cut, zero and wrong-header packets; two packets before one frame start; packets inside a frame, a flush row and deep blanking; a change at the minimum vertical blanking
borders     frames of 4, 5 and 6 rows, mirroring on every side, start of frame after a long blanking
malformed   short, long and one-beat rows, gaps, start of frame mid-row and right after a frame, late rows, beats with no frame, frames below the minimum height
resets      resets mid-row, mid-packet and in a flush row, at the minimum length, beats in the two unseen cycles and the first accepted one, the test-mode bypass; a reset after row 1 with the frame still arriving, start of frame in cycle n+1 of a release, then a normal frame; status events in the last cycles before a reset
rowtiming   row periods of 962 to 2,000, early rows, frames at the minimum vertical blanking, direction ties, the margin and limit at every bit position, timer saturation after a one-row frame
random      frames of 4 to 8 rows with random configuration values and scenes
==========  ======================================================================================

The workload run prints ``FIGURE row_clocks``, ``FIGURE latency_clocks``
and ``FIGURE latency_spread_clocks``, which the locked goals read. The
bench also asserts 960 valid beats per output row, no valid output while
``rst_n`` is low and zero data outside valid beats.

The clock-gate enables change no output, so the bench cannot see them at
the ports, and the sign-off rules keep the bench from reaching inside the
design. Each module that holds a clock gate therefore asserts its gated
clock against the enable rule of the interface datasheet, section 11, built
from the SRAM enables, the configuration strobes, the beat classes and the
reset. Each assertion checks its gated clock at the falling edge and takes
its terms at the rising edge that ends each earlier cycle, where the gate
latch takes its enable, so an input or a reset that changes in the low
phase counts in its own cycle. A fusion lane has no free-running clock to sample its blend gate
with, so its assertion checks the gate's enable at every edge of the lane
clock. It decides from the high-gain code, the black level, the table and
the knee of the lane edge at which each sample left E4, not from the mask
or the decision registers, and skips the first three lane edges after
start-up, whose stages hold power-up values. The assertions are evaluated
in every bench run, so a gate that passes or holds an edge against its rule
fails the run. Synthesis and the sign-off mutant check read the RTL without
them.

3 Other checks
==============

The project's own checks are given in the following table. Each was seen
to fail once on a planted fault.

===============================  ================================================  ========================================
Check                            Content                                            Seen failing on
===============================  ================================================  ========================================
Model tests                      CRC check value, fusion identities, R1 example,    n/a (they test the model itself)
                                 saturation only at L = 4095 (S1), clamps,
                                 mirroring, latency, packets (S4), resets (S3),
                                 rows of wrong length (S2)
Fusion lane unit testbench       both multipliers over all inputs, 16.4 M lane      weight sign-extended (R1), missing
                                 samples with the corner cases of the lanes run,    Baugh-Wooley constant, rounding,
                                 L = 4095 below and H' >= knee with L < 4095        the knee taken as saturation (S1)
Back-end unit testbench          window, direction, interpolation and output        23 planted faults (tie rule, margin
                                 for 2, 3 and 4 directions                          and limit edges, mirroring)
Scan shift simulation            patterns through all eight chains of a stitched   a chain input tied low, two registers
                                 netlist, in the order the stitching wrote          swapped, a missing chain
Four-state simulation            no control output unknown after reset, on RTL      a register without reset, an output
                                 and netlists                                       forced unknown
Floorplan check                  fixed outline, utilization, halos, pin sides,      a flipped SRAM, a cut and a reordered
                                 SRAM orientation, grid layers, chains              chain file, a die 9.60 um wider
Clock-gate faults                eleven faults planted in a copy of the RTL, ten    one of the three first faults made
(``make gate-faults``)           costing power only and one taking the blend        harmless, which it reported missed
                                 decision a stage late, each to be caught by a
                                 gate assertion
Power ratios                     blanking and dark-scene power against full load   a missing parasitics file, a dump cut
                                                                                    to 7,886 of 19,240 cycles, a netlist
                                                                                    older than the cases
Hand-off read-back               LEF, Liberty and netlist ports, the L and the      a pin dropped from the slow view, a
                                 empty notch in the LEF, the arcs of each mode,     fast view cut short, a shift view
                                 parent timing in both modes at both corners, the   without the scan_in arcs, a LEF with
                                 hand-off SDC of each mode in a plain session       an obstruction in the notch
Glitch share                     two rows of each scene simulated with and          fails on the installed simulator, which
(``make glitch-share``)          without the routed netlist's SDF, priced alike     applies no SDF delay: the timed dump has
                                                                                    no more time steps than the untimed one
Cell power comparison            Liberty energy per clock cycle against both        a cut-short engine log, a pin missing
(``make power-cells``)           power engines on fourteen clocked samples          from the dump, a missing dump
Pin tables (``make pin-table``)  every signal pin on an edge of the L               a pin 5 um off the edge, a cut-short
                                                                                    pin section
Mutant proof                     no output of ``dms_top`` differs between the RTL   the format-error pulse without the
(``make mutant-proof``)          and the mirror-select mutant (section 4.1)         ignored beat, and the same mirror
                                                                                    select at the centre row: both found
                                                                                    differing, neither proved
===============================  ================================================  ========================================

The power ratios (``make power``) are taken from the routed netlist with
its nominal extraction at the typical corner (1.20 V, 25 C). The ``fullload``
and ``dark`` runs are simulated on the netlist without delays, with the
scan inputs at 0, and the activity of each window is dumped separately.
The windows are counted in bench cycles as in the following table.

==========  ===========  ==========================================================  ========
Window      Case         Span                                                         Cycles
==========  ===========  ==========================================================  ========
Full load   fullload     first to last output beat of the 20 rows                     19,238
Blanking    fullload     the 20 row periods after the last output beat                19,240
Dark        dark         first to last output beat of the 20 rows                     30,220
==========  ===========  ==========================================================  ========

Standard-cell power is the total less the eight SRAMs. A window counts
only when the bench passes, its dump spans the window's cycles with every
clock edge, and ``m_axis_tvalid`` is high for the case's output beats in it.
Glitches are not counted.

4 Known weaknesses
==================

The sign-off mutant check meets its bars. On release 1.1 the default draw
catches 28 of 30 mutants over all modules and 17 of 20 in control logic
(run make_signoff_release_1_1), and ``--seed 2`` catches 29 of 30 and 19 of
20 (run mutants_seed2_release_1_1). On release 1.0 the two draws gave 29 of
30 and 19 of 20, and 30 of 30 and 19 of 20. The check reads the RTL
without its assertions, so the clock-gate assertions of section 2 cannot
catch a mutant there. The mutants that cost power only are therefore
caught by the bench's assertions and shown by ``make gate-faults``, which
plants each in a copy of the RTL. The following table gives every mutant
that the draws did not catch.

=======  ======================================  ===================  ====================================================
Draw     Mutant                                  Sign-off verdict     Outcome in the bench
=======  ======================================  ===================  ====================================================
1.1, 1   line-buffer write-path enable held at   survived             caught: the write-path gate assertion fails in
         1 (``dms_line_buffer``)                                      every run (``make gate-faults``)
1.1, 1   line-buffer pair 0 gate enable held     survived             caught: the pair gate assertion fails in every run
         at 1 (``dms_line_buffer``)                                   at the first edge in reset (``make gate-faults``)
1.1, 1   knee comparison of the blend decision   survived             caught: the blend gate assertion fails in ``dark``
         held at 0 (``dms_fusion_lane``)                              (``make gate-faults``)
1.1, 1   three decision terms of the blend       survived             caught: the blend gate assertion fails in ``dark``
         enable held at 0 (``dms_fusion_lane``)                       (``make gate-faults``)
1.1, 1   E6 blend decision held at 0             survived             caught: the blend gate assertion fails in ``dark``
         (``dms_fusion_lane``)                                        (``make gate-faults``)
1.1, 2   beat class held at 1 in the write-path  survived             caught: the write-path gate assertion fails in
         enable (``dms_line_buffer``)                                 every run (``make gate-faults``, enable held at 1)
1.1, 2   window enable without reset             survived             caught: the window gate assertion fails in
         (``dms_top``)                                                ``resets``, where a reset cuts an output row
                                                                      (``make gate-faults``)
1.0, 1   line-buffer pair 0 gate enable held     survived             caught, as above
         at 1 (``dms_line_buffer``)
1.0, 2   lane gate busy signal held at 1         set aside, not       caught: the lane gate assertion fails in every run
         (``dms_row_timing``)                    proved               (``make gate-faults``)
1.0, 2   window enable without reset             survived             caught, as above
         (``dms_top``)
1.0, 1   right-border mirror select of the       survived             not caught; proved to change no output
         window's row 0, column 4 register                            (section 4.1, ``make mutant-proof``)
         (``dms_window``)
=======  ======================================  ===================  ====================================================

The mirror select changes only the window's row 0, column 4 register
(sample and saturation flag), which no score reads with two directions. Its
value is next shifted to column 2 by the first step of the next output run,
whose slot never becomes a valid output. A hand-applied copy of the mutant
passes every bench run, so no directed case can catch it. The sign-off
mutant check still lists it as survived, because it does not read the
proof below.

4.1 Mirror-select proof
-----------------------

The equivalence checker was run on the unmutated RTL against a netlist of
the mutated one at ``NUM_DIRECTIONS`` = 2, from three cycles of reset, on
the whole block with the test pins free and held at 0, and on a smaller top
of row timing, window and back end. Every run ended undecided after 8 to 19
minutes (their job files are not kept), so the open formal tools stand in
for this proof: ``make mutant-proof`` runs ``tests/formal/mutant_proof.py``
with Yosys and SymbiYosys (``smtbmc`` with Yices).

The script applies the mutant to a copy of ``rtl/dms_window.sv`` (the
right-border condition of row 0, column 4 held at 0, as the sign-off check
drew it) and reads both copies at ``NUM_DIRECTIONS`` = 2. Each step below
can only add behaviour, never remove any:

* The line buffer and the fusion lanes are cut away. Their outputs to the
  window (``fused_e9``, ``saturated_e9``) become free inputs, shared by the
  two copies, since the mutant changes nothing upstream of the window. So do
  ``dir_margin``, ``dir_limit``, the row timing's step register and its
  flush comparison, so that runs may have any length and flushes come at
  any time.
* ``scan_en`` and ``test_mode`` are held at 0 (functional mode); every other
  input, ``rst_n`` included, is free in every cycle.
* Each clock gate is read as an enable of its registers, from the gate
  cell's Liberty function (``tests/formal/gate_to_enable.py``, which stops on
  any structure it does not know). The asynchronous resets are read at
  clock edges.

The property is that every output of ``dms_top`` is equal between the
copies in every cycle, together with lemmas that make it inductive
(``tests/formal/proof_wrapper.py``): row 0, column 4 may differ only while
the next window edge is a first step's; row 0, column 2 only while the window
holds a first step's slot; each back-end stage only while it holds such a
slot, as tracked by monitor registers that follow the gate enables; every
other register is equal; and rules of the row timing's pipes (the window
enable is stage 9 of the output pipe, first and border steps are output
steps, the next output step after a border step is a first step, and a valid
slot is never a first step's and finds the back-end gate open). A wrong
lemma can only make the proof fail. The results of run mutant_proof (commit
``3b6b477``, in a fresh clone) are:

============================  =================================================  ======================
Run                           Content                                            Result
============================  =================================================  ======================
prove_zero                    induction of depth 1, every register of both       proved
                              copies at 0 at the start
prove_common                  the same from any start in which both copies       proved
                              agree, with ``rst_n`` low in the first cycle
live                          cover: some register differs between the copies    reached in cycle 18
format-error (check)          the format-error pulse without the ignored beat    proof fails; outputs
                                                                                 differ in cycle 4
mirror-select-centre (check)  the same mirror select at the window's centre      proof fails; outputs
                              row, whose border pixel is a valid output          differ in cycle 23
============================  =================================================  ======================

The proof is limited to the functional mode, to two scored directions, and
to the RTL read with the clock gates as enables and the resets at clock
edges. It says nothing about a netlist.

The gate assertions never see ``scan_en`` high, because the bench holds it
at 0. The staging and active gate rules use the strobe that drives the
gate, so a fault in that strobe is left to the functional checks.

Coverage reaches every RTL line but two and 98.9% of branches. The two lines
not reached are the diagonal decisions of ``dms_interpolate``, which cannot
occur with two scored directions.

A row starting exactly 961 cycles after the previous one is accepted as the
datasheet states, but no case tests it, because it is below the minimum row
period.

5 Release 1.2 ECO
=================

The release 1.2 change is verified on the patched copy of the tree
(``build/dms_eco/src``, from the patches in ``eco/``), whose cases the
patched model writes again. Its bench has eleven runs: the ten of section 2
with the copy's cases, and ``clip``, listed in the following table. Each run
names the copy's case folder with ``+cases=DIR``.

==========  ======================================================================================
Run         Content
==========  ======================================================================================
clip        16 frames: the knee above 4095 - black_high[k] in each color, with weight 32 and with
            lower weights, H of 4094 and 4095; the knee at 4095 - black_high[k] and one above; black
            level 4095 with knee 1 and 0; black level 0; H = L = 4095; one clipped sample among
            bypassed dark samples in each of the ten lanes (rows of every residue modulo 4, both
            columns) at run steps 0 and 959; frame starts at n+961, n+962 and n+963 after clipped
            samples at steps 956 to 959, whose unspecified beats are masked
==========  ======================================================================================

The case ``blend`` in ``tests/cases`` is no bench run. It is the full-load
scene with every sample needing the blend (no table entry of 32 below the
knee, no clipped code, the knee rule kept), which the power script measures
on the ECO layout. Its generator stops if a sample would skip the blend.

The checks of the change are given in the following table, each with the
fault that it was seen to fail on.

===============================  ================================================  ========================================
Check                            Content                                            Seen failing on
===============================  ================================================  ========================================
Model tests of the copy          13 cases of design review row E4 with their        the release 1.1 model (11 fail)
(``make eco-model-test``)        numbers, and 200 random configurations that
                                 keep the knee rule against the release 1.1 rule
Clip run                         section 5 table                                    the release 1.1 RTL: 13,421 mismatches,
                                                                                    the number of beats that the models
                                                                                    disagree on
Clock-gate faults of the copy    the eleven faults of section 3 and
(``make eco-gate-faults``)       ``clip_term_wide``, which opens the blend gate
                                 for codes 4094 and 4095                            caught by the blend gate assertion in
                                                                                    ``clip``; without assertions the run
                                                                                    passes, so it costs power only
Release comparison               every beat of the locked cases that the patched    a model copy whose clip test reads
(``make eco-compare``)           model changes must come from a clipped code in a   H >= 4094; with ``--bench``, the
                                 color whose knee breaks the knee rule; the         release 1.1 tree
                                 patched bench on the locked cases must fail
                                 exactly those cases, by as many beats
Abstract comparison              every LEF line outside the obstructions equal to   a copy of release 1.1's abstract with
(``make eco-lef``)               release 1.1's; obstruction area added and          one pin edge moved by 0.01 um
                                 removed on each layer
===============================  ================================================  ========================================

The release comparison over the locked cases gives the following counts
(run eco_tests_1). The other seven cases and ``blend`` have no differing
beat, and the patched bench passes them.

==========  ========  =========  ==============================================================
Case        Beats     Differing  Frames and colors that break the knee rule
==========  ========  =========  ==============================================================
config      26,880    2,105      frames 4 and 5 (knee 3,872; R and Gr), frame 6 (knee 4,095; all)
lanes       23,040    51         frame 0 (knee 4,095; Gr, Gb and B)
malformed   20,160    2,317      frames 2 to 4 (knee 4,095; all)
random      25,920    1,861      frames 0 to 3 (random sets; one to four colors)
==========  ========  =========  ==============================================================

The comparison places each differing beat by the samples of its window
that the change touches, not by their new values, which the model tests
and ``clip`` pin. It cannot judge the beats that the datasheet leaves
unspecified after an early frame start (design review row E1), because
both models mask them.

The sign-off mutant check of ``dms_eco`` reads the patched RTL and catches
28 of 30 mutants over all modules and 18 of 20 in control logic (run
eco_bench_1). The four survivors cost power only, and each is a fault that
``make gate-faults`` plants and the bench catches: the line-buffer write-path
enable and the pair 0 gate enable held at 1, the knee comparison of the
blend decision held at 0, and the E6 blend decision held at 0.

Equivalence covers the netlists. The synthesized patch is proved equal to
the patched RTL by the equivalence checker in both modes of section 3
(``make eco-synth``), and so is the ECO's final netlist (``make eco-eq``).
Sign-off's equiv and rtl checks of ``dms_eco`` compare the final netlist
with the synthesized patch and with the patched RTL.

Section 5 describes release 1.2 at commit ``87d6e7e``. From release 2.0
the patches are part of the RTL, model, bench and cases, and the checks of
the patched copy run on the tree itself (section 6).

6 Release 2.0
=============

Release 2.0 is built from the RTL, with the release 1.2 change folded in.
The testbench and every case are the ones of the patched copy of release
1.2, taken unchanged. The bench has the eleven runs of sections 2 and 5,
and the design meets it as it stands.

The changes of the 124.75 MHz grade are covered as the following table
gives.

===================================  ============================================================
Change                               Check
===================================  ============================================================
Blend decision values loaded at      assertion of the configuration unit, in every bench run,
frame start (``blend_free``,         that the three registers equal the values of the active set;
``knee_black``, ``knee_zero``)       the four-state simulation of the final netlist
Blend decision from the code alone   the lane's blend gate assertion, which keeps the rule in
                                     terms of code, table and knee; ``make gate-faults`` with the
                                     knee term held at 0 and the clip term widened on the new
                                     lines (12 of 12 caught); an exhaustive comparison of the two
                                     decision forms over every 12-bit code and black level
Early SRAM clock of 0.90 ns          sign-off setup and hold of both grades at both corners; the
                                     global-route stage's read slack of every SRAM
Lane-pair regions                    the floorplan check's ``lanes`` items, seen failing on a DEF
                                     with one lane register moved out of its region
Abstract obstructing Metal1 to       the hand-off read-back's cover check of every signal and cut
Metal5 over the L                    layer, seen failing on an abstract with one Metal3
                                     rectangle removed
===================================  ============================================================

7 Release 2.1 memory self-test
==============================

7.1 SRAM model
--------------

The bench may not reach inside the design, so faults cannot be forced into
the kit's SRAM model. The eight SRAMs are therefore simulated by the
project's model of RM_IHPSG13_2P_1024x32_c2_bm_bist (``tb/sram_2p_model.sv``),
which is the ``[[macro]]`` model of both sign-off configurations and is used
by every simulation script. It has the function of the kit's model: input
multiplexers switched by A_BIST_EN and B_BIST_EN, the clock multiplexer, a
bit-masked write when MEN and WEN are high, a read into the output register
when MEN and REN are high, and DOUT holding its value otherwise.

The bench plants at most one fault at a time through the package
``sram_2p_model_pkg``, which is a file of the bench. Each model finds its
result bit from its own instance path (``g_pair[k].u_high`` is bit 2k and
``g_pair[k].u_low`` bit 2k+1), which holds the same text in the RTL and in
the escaped names of a flat netlist. The fault kinds are listed in the
following table.

==============  ==================================================================
Fault           Effect in the macro
==============  ==================================================================
Stuck-at-0      one bit of one word reads and stores 0
Stuck-at-1      one bit of one word reads and stores 1
Address         every access of one address, on both ports, goes to the word whose
                address differs in one bit
==============  ==================================================================

The model also records every access through the BIST inputs for the bench,
and counts two breaks of the SRAM datasheet's rules: a memory enable in the
cycle before, the cycle of or the cycle after a change of a BIST enable,
and a functional enable while a BIST enable is high. It stops no run
itself.

Without a fault the model must behave as the kit's. The checks of this are
given in the following table.

====================================  ============================================================
Check                                 Result
====================================  ============================================================
``make sram-model``: 200,000 cycles   equal printouts for seeds 1 to 3, in two states and in four
of random pin activity into one       states with unknown inputs (about 47,000 lines with unknown
macro, kit's model against the        bits each); seen failing on a model whose write with the read
project's                             enable returned the old word
Bench runs with each model            the eleven runs of sections 2 and 5 pass with both
                                      (``SRAM_MODEL=kit tools/run_bench.sh``)
Read data of all eight SRAMs in       equal in every cycle of ``workload`` from a start of zeros,
every cycle, one build with each      and of ``mbist`` up to cycle 34,077, the first read of a
model                                 planted fault's word
====================================  ============================================================

From random starts the two models differ only in words and bits that were
never written, which no output uses. The ``mbist`` run fails with the kit's
model, because it finds no fault model at any result bit.

7.2 Bench run ``mbist``
-----------------------

The bench has twelve runs: the eleven of sections 2 and 5, which keep their
cases and checks with ``mbist_run`` held low, and ``mbist``. In ``mbist`` a
reference of the interface datasheet, section 12.2, gives ``mbist_done``
and ``mbist_fail`` in every cycle from the inputs, the planted fault and
the first read under test that the fault makes differ, found by running
March C- over a model of the faulty SRAM. Both ports are compared in every
cycle after reset, and the status outputs must be low in every cycle of the
hold. The run is made of the parts in the following table, in this order.

=================================  ==============================================================
Part                               Content
=================================  ==============================================================
Good memories from idle            every BIST access recorded and checked against the elements of
                                   the specification, section 13.1, on all eight SRAMs, one
                                   operation a clock from edge n+7; a stuck bit in word 1000,
                                   which the test leaves out, is not reported
Good memories from mid-frame       the case ``mbist`` cut with the first beat of an output row due
                                   in cycle n+2, the rest of its beats presented during the hold;
                                   a stuck bit 31, which the test leaves out, is not reported and
                                   does not change the frame after the test
Planted faults                     a stuck-at-0, a stuck-at-1 and an address fault in each of the
                                   eight SRAMs, each test at full length and ended three cycles
                                   after ``mbist_done`` rises, alternately with ``mbist_run``
                                   presented high again at once (start in m+6) or after idle cycles
Edges of an ended test             ``mbist_run`` falling so that the failing read would meet the
                                   SRAM at edge m+4 (not reported) and at edge m+3 (reported in
                                   cycle m+6)
Reset with ``mbist_run`` high      ``rst_n`` after a fail bit rises: the bits clear in the cycle
                                   in which it falls, and a test of good memories starts in r+2,
                                   with beats in r+1 to r+3 giving no pulse
``mbist_run`` falling in mid-test  beats in n-1 and n give one pulse, in n+1; beats in m+6 and
                                   m+7 give one pulse, in m+9
Shortest request                   ``mbist_run`` high in one cycle: no operation, the hold
                                   released as after any test
Scan test mode                     ``mbist_run`` high for a full test's length with ``test_mode``
                                   high: no test starts, and a beat in n+2 gives its pulse
Reset in mid-test                  ``rst_n`` for 2 cycles with ``mbist_run`` falling
=================================  ==============================================================

After each part but the fault tests the case ``mbist`` is replayed with its
cycle 0 at m+5, where a release of ``rst_n`` would leave the block as the
hold does, or at the release of ``rst_n``, and every beat and status count
is checked against the model's expected data. Its first frame has no
configuration packet, so the replay shows that the hold returned the
configuration to its reset values. The second frame has a packet. Both have
random codes at every border. The bench's output stream assertions count
beats from ``rst_n`` only, so the mid-frame test starts between two output
rows.

The run prints the figures of the following table, from the port timing of
the first test and from the accesses that the SRAM model recorded (run
bench_mbist_2).

=========================  ==========  ============================================
Figure                     Value       Meaning
=========================  ==========  ============================================
``mbist_clocks``           19,209      cycles from the start to ``mbist_done``
``mbist_operations``       19,200      BIST accesses of each SRAM
``mbist_backgrounds``      2           write-only elements, one per background
``mbist_elements``         6           elements of each background
=========================  ==========  ============================================

The power of the test can be taken with the window of cycles 30 to 19,239
of ``mbist`` (``+test=mbist +power_first=30 +power_end=19239``), which
spans the first test from its start to ``mbist_done``. ``bench.checking``
is high from the initial reset on and ``bench.cycle`` advances in every
cycle of the run.

The bench was first seen failing on a behavioural stand-in of the
controller with one fault at a time: ``mbist_done`` one cycle late, the
bits of one pair swapped, a compare of bits 22:0, element M3 run up, the
values of the alternating-bit background swapped, one operation after edge
m+3, no clear of the fail bits, a restart at m+5, a start after a reset in
r+3, a hold released one cycle early and the BIST enables three cycles
late. Each was caught.

7.3 Other checks
----------------

The four-state simulation connects the new ports, holds ``mbist_run`` low
and requires ``mbist_done`` and ``mbist_fail`` known after reset with the
other control outputs. It also runs 1,500 cycles of a test, which reach the
first reads and compares, ends it and plays a frame. It passes on the RTL
and was seen failing on a copy whose ``mbist_fail`` register has no reset.
The scan shift simulation connects the new ports with ``mbist_run`` low.

``make gate-faults`` plants four more faults in the self-test's gates, as
listed in the following table, and catches 16 of 16.

============================  ============================================  ==========
Fault                         Caught by                                     Run
============================  ============================================  ==========
Controller gate enable        controller gate assertion (passed an edge)    workload
held at 1
Pair logic gate enable        pair gate assertion (passed an edge)          workload
held at 1
Capture gate test term        pair 0 capture gate assertion (passed an      mbist
high for the whole test       edge)
Capture gate test term        pair 0 capture gate assertion (held an        mbist
missing                       edge), ahead of the fail bits
============================  ============================================  ==========

7.4 Results
-----------

The results of run bench_mbist_2 (sign-off bench check) are given in the
following table. Each run time is Verilator's processor time on the RTL,
taken while other jobs shared the machine.

==========  ==========  ========
Run         Cycles      Seconds
==========  ==========  ========
workload    33,481      0.7
fullload    40,519      0.8
dark        33,481      0.7
lanes       36,723      0.8
config      69,925      1.5
borders     41,345      0.8
malformed   46,067      0.6
resets      54,686      1.1
rowtiming   262,585     5.3
random      58,389      1.1
clip        110,207     2.4
mbist       641,701     9.3
Total                   25.0
==========  ==========  ========

One test of 19,209 cycles takes about 0.28 s, so the 24 fault tests run at
full length and the whole bench stays within 40 s. In run gatesim_mbist_2
(sign-off gatesim check on the synthesized netlist) every run passes from
three random starts and from all ones. The final netlist was not
simulated, because no layout of release 2.1 existed when the bench was
written.

7.5 Coverage and mutants
------------------------

Run mutants_mbist_2 reaches 99.3 % of the RTL's lines and 98.4 % of its
branches. Besides the two diagonal decisions of section 4, it misses the
default state of ``dms_mbist``, which no input reaches, and the branch of
its idle state without ``mbist_run``, because the controller's gate passes
no edge then unless ``scan_en`` is high. The mutant check catches 30 of 30
mutants over all modules and 18 of 20 in control logic. The two survivors
are the blend decision terms of ``dms_fusion_lane`` of section 4, which
cost power only and are caught by ``make gate-faults``.

The first draw of the release (run mutants_mbist_1) left the inverted
``test_mode`` term of the controller's port register stuck at 1 as a
survivor, because no run raised ``mbist_run`` in scan test mode. The part of ``mbist`` in test mode
was added for it and catches it. Two mutants are set aside by the check
without proof: the data register of a pair logic without reset, which
changes only idle SRAM pins, and ``scan_en`` lost from the BIST write
enable, which shows only in scan shift, where the bench never goes.

8 Release 2.2 header format check
=================================

8.1 Bench
---------

The release 2.2 change is verified on the patched copy of the tree
(``build/dms_eco/src``), whose cases the patched model writes again. The 13
cases of release 2.1 come out of the patched model byte for byte
(``make eco-cases-check``, seen failing on an edited case file). The bench
keeps twelve runs by letting one run play several cases in turn, each from
its own reset (``+test=a,b``). The runs that changed are given in the
following table, and the other ten are those of release 2.1.

================  ===================================================================================
Run               Content
================  ===================================================================================
fullload,blend    ``fullload`` as before, then ``blend``, the full-load scene in which every sample
                  needs the blend, which is now also a bench run
config,header     ``config`` as before, then ``header``: 30 frames; each of the 24 header bits 8 to 31
                  set alone, all of 31:8 set, and four combinations (cut by a pixel beat, cut by the
                  frame start, overlong, short with a bad CRC), each sent twice with a good packet
                  between before its own frame, so that the frame's output shows that the good set
                  was applied and the bad one never; a last bad packet alone gives no applied pulse
================  ===================================================================================

A run that names ``mbist`` with another case, or an empty case name, is a
file error, and each was seen failing once. The generator of ``header``
checks its own status counts (59 rejected, 29 applied, 1 format error) and
that every bad set would change its frame's output, and stops on the
release 2.1 model with other counts.

8.2 Other checks
----------------

The checks of the change are given in the following table, each with the
fault that it was seen to fail on.

================================  ==================================================  ========================================
Check                             Content                                             Seen failing on
================================  ==================================================  ========================================
Model tests of the copy           30 tests: each of bits 8 to 31 alone, version 1     the release 2.1 model (30 fail)
(``make eco-model-test``)         and 255, the reserved field, all of 31:8, the
                                  cycle of each rejection pulse, a bad packet
                                  alone, and a bad header with a cut, overlong and
                                  short packet
Header run                        section 8.1 table                                   the release 2.1 RTL: 99,842 mismatches
Header faults of the patched RTL  nine faults: term dropped, only bits 31:16, only    each caught by ``header`` (3,841 to
(``make eco-header-faults``)      bits 15:8, bit 8, 15, 16 or 31 missed, term         115,202 mismatches); an equivalent
                                  inverted, version 1 expected                        replacement is reported missed
Stuck-at faults of the ECO        each input that the ECO wired on a spare, held at   a list of release gates that ``config``
netlist                           0 and at 1 in turn, under ``header`` on the final   cannot reach (17 of 22 caught); the
(``make eco-stuck-faults``)       netlist; every fault must fail the case             tied spare inputs are redundant at their
                                                                                      tie level and are left out
================================  ==================================================  ========================================

8.3 Results and weaknesses
--------------------------

The results of the release run are given in the README and the release
notes. On the first ECO layout (round eco_r12) the patched bench passed
every run (run eco_bench_t1), coverage reached 99.33 % of lines and
98.35 % of branches, and the mutant check caught 30 of 30 mutants and 18
of 20 in control logic (run eco_bench_t2). The mutant on the new term,
the format fields held equal to 0, is caught by ``config,header``. The two
survivors are the blend decision terms of section 4. All 112 stuck-at
faults on the 56 wired spare inputs were caught (run eco_stuck_1).

The bench counts the status pulses of a run against the model's counts, as
in every release, so a rejection pulse in another cycle than the
datasheet's would pass the bench. The cycle of each rejection is checked
only in the model's unit tests, and the RTL and the model were compared on
it only by the counts and the output beats. This weakness is listed in the
README.

Section 8 describes release 2.2 at commit ``bfd93e8``. From release 2.3
the header check is part of the RTL, and its checks run on the tree itself
(section 9).

9 Release 2.3
=============

From release 2.3 the header format check is part of the RTL, the model and
the bench. The bench runs ``config,header`` and ``fullload,blend`` as
section 8.1 gives, on the cases of tests/cases, which the model writes
again (``header`` added, the 13 others unchanged). The model tests of
section 8.2 are part of ``make model-test``, and ``make eq-release`` proves
the synthesized netlist equal to the RTL of release 2.2, the patched tree
of ``bfd93e8``. The checks that take the place of the patched copy's are
given in the following table, each with the input that it was seen to fail
on.

================================  ==================================================  ========================================
Check                             Content                                             Seen failing on
================================  ==================================================  ========================================
Header faults                     the nine faults of section 8.2, planted in the      an equivalent replacement of the term,
(``make header-faults``)          format term of ``dms_config`` in copies of the      reported missed
                                  tree; the fault-free copy must pass ``header``
                                  and every fault must fail it
Abstract comparison               every line of the hand-off abstract other than      a pin shape moved by 0.01 um, the
(``make lef-compare``)            the pins' antenna figures equal to release 2.2's,   MACRO line removed, an antenna value
                                  in the same order; the antenna figures counted by   that is no number, an unknown
                                  pin and keyword; a missing MACRO, an unreadable     statement, a missing file
                                  file or an unparsed line fails
Spare list                        every listed spare placed with its master and       a list without one spare, a wrong
(``make spare-list``)             place, every spare of the final DEF listed, every   master, a place 0.01 um off, a spare
                                  input on a tie of its own group, every output       input and a spare output on a logic
                                  open, the flops' clock pins on a clock net          net, a logic pin on a tie net
Hold count                        every hold buffer of the final layout followed      a truncated DEF, a hold buffer with its
(``make hold-count``)             through further hold buffers and port buffers to    input net taken off, a missing cell
                                  the pins that it delays, counted by class; at most  LEF, the release 2.2 layout against
                                  200; an unparsed line, a buffer without input or    the limit of 200
                                  load or a cell without a LEF view fails
================================  ==================================================  ========================================

The header faults were each caught on commit ``7cb7ff7``, with 3,841 to
115,202 mismatches as on the patched copy of release 2.2, and the run took
142 s. On the build of commit ``4d37d2c`` the abstract was equal to
release 2.2's apart from 1,083 antenna figures on 182 pins, and the spare
list held 911 spares in 81 groups, 20 of them flops, none in use. The
stuck-at faults of the wired spares and the case comparison of the patched
copy ended with the ECO.

10 Release 2.4
==============

10.1 Reset bench
----------------

The reset bench (tests/dms_reset_tb.sv, module ``dms_reset_tb``) drives
``dms_top`` as the top-level testbench does and asserts ``rst_n`` 2.4 ns
after a falling edge of ``clk``, in the low phase of cycle c. It is low in
cycle c+1 and released shortly after the rising edge that starts cycle c+2.
Every input changes 0.1 ns after the rising edge, or as late as
``+input_delay_ns`` sets, which must lie inside the period. Its runs are
given in the following table.

==============  ==================================================================
Run             Content
==============  ==================================================================
reset_blanking  the reset after 20 idle cycles that follow a release
reset_row       the reset at beat 300 of output row 0 of a frame
reset_packet    the reset after beat 4 of a configuration packet, with an accepted
                packet waiting for a frame start
reset_selftest  the reset 5,001 cycles into a memory self-test, ``mbist_run`` high
selftest_row    ``mbist_run`` raised in cycle n at beat 400 of an output row
late_inputs     20 idle cycles after the release, a configuration packet and a
                four-row frame at T = 962, with every input presented 4.8 ns after
                the rising edge at 8.016 ns (the input delay of the specification,
                section 12.1) and 6.3 ns after it at 9.62 ns (inside the input
                window at the ``clk`` pin of the integration notes, section 5),
                both after the falling edge
==============  ==================================================================

Every output and status port, ``mbist_done`` and ``mbist_fail`` are sampled
0.3 ns after the edge that starts each cycle and 0.2 ns before the edge
that ends it, so a register that takes a clear one edge late is seen. The
bench checks the outputs of interface datasheet sections 9 and 12.3: the
outputs low while the reset or the hold acts, ``m_axis_tdata`` zero
whenever ``m_axis_tvalid`` is low, no status pulse for what the reset cut,
beats of the two cycles after a release not seen, the fail bits cleared
and a self-test restarted when ``mbist_run`` stays high, and the next frame
presenting its output rows at 2T + 17 with ``m_axis_tuser`` and
``m_axis_tlast`` in place. In ``selftest_row`` the beat of cycle n+1 is
presented as usual and every output and status port is low from cycle n+2
to cycle m+6. The RTL's clock-gate assertions are on in every run.

The bench is an extra bench of both sign-off levels, so the coverage and
mutant checks run it, with ``late_inputs`` at each level's own period.
Sign-off's bench and gate-level checks run the top-level testbench alone.
``make reset-bench`` runs all seven runs in the simulator, and CI runs
that target. With ``+reset_phase=high`` the reset falls 0.1 ns
after the rising edge instead, which serves as the control.

10.2 Hold paths to the ports
----------------------------

``make hold-clear`` (scripts/check_hold_clear.tcl) reads the final netlist
with its parasitics and the functional constraints at each grade and
corner. It turns the timer's preset and clear arcs on and fails on any
path from the self-test hold register to an output port, then gives the
worst setup and hold slack from the controller's registers to the 102
registers behind the output stream and status ports, and from those
registers to the ports. A session fails when the hold register, a port
group, a path or the clear arcs themselves are not found. It is one of the
own checks of ``make signoff``.

10.3 Results and weaknesses
---------------------------

The checks were seen failing as given in the following table.

==============================  ======================================================  ==========================
Check                           Seen failing on                                         Run
==============================  ======================================================  ==========================
``reset_blanking``              the release 2.3 RTL: shadow and active gates passed an  reset_bench_r1
                                edge that their rules hold
``reset_row``                   the same: 16 rules, the back-end gate and pair 3 among  reset_bench_r1
                                them, held an edge that their rules pass
``reset_packet``                the same: staging gate held, shadow and active passed   reset_bench_r1
``reset_selftest``              the same: controller, four test pairs and four line-    reset_bench_r1
                                buffer pairs held
``selftest_row``                a copy of the RTL whose output stream clears one edge   reset_bench_r1
                                late, and one that clears it at the falling edge
reset checks, high phase        copies whose output sideband, packet parser or fail     reset_bench_r1
                                bits clear only at a clock edge
``late_inputs``                 the release 2.4 RTL in both simulators and at both      late_inputs_r1
                                periods: the input data gate "passed an edge that its
                                rule holds" at the falling edge after the first beat
``+input_delay_ns``             0, -1 and 12 at 9.62 ns and 8.016 at 8.016 ns           late_inputs_r1
``make hold-clear``             the release 2.3 layout, rebuilt from ``beceea3``: 99    hold_clear_rel23
                                stream bits, the three status outputs and
                                ``scan_out[1]`` reached through clear arcs, in all
                                four sessions
==============================  ======================================================  ==========================

The reset bench passes 7 of 7 runs in both simulators (run
late_inputs_r2), and the planted gate faults are all caught (16 of 16, run
gate_faults_r1). On the final layout ``make hold-clear`` passes in all
four sessions, with the slacks that the release notes give in section
13.3. With the reset bench the sign-off coverage reaches 99.35% of lines
and 98.43% of branches (the top-level testbench alone 99.3% and 98.4%),
and the mutant check catches 30 of 30 and 18 of 20, the two survivors
being the lane blend terms of section 4 (run make_signoff_release_2_4_1).

The following are not covered.

* Sign-off's gate-level simulation runs the top-level testbench alone, so
  the reset bench has not run on a netlist.
* The reset bench checks no pixel data, which the top-level testbench and
  its cases cover.
* The hold still reaches the functional registers through their clears,
  which no timing check bounds (design review, row M3).
* The fusion lane unit testbench (``tools/run_unit.sh dms_fusion_lane``)
  stops on the lane's blend gate assertion at 5,285 us: the gate was
  enabled for an edge that its rule holds, which costs power and changes no
  output. It has failed since the clip term of release 1.2 was folded into
  the RTL (commit ``b86ae0c``; it passes at the commit before), on every
  release since, and the top-level runs hold the same assertion without a
  failure. Its cause was not looked into.
* The top-level testbench presents every input 0.1 ns after the rising
  edge, so its random and workload runs have not run with late inputs.
  Only ``late_inputs`` does, for one packet and one frame.
* With ``+reset_phase=high`` and a late input delay the reset falls as the
  inputs change, which can be in the low phase. No run uses that pair.
* tools/run_bench.sh judges a run by its exit status and its last line and
  does not look for error lines itself. An error stops a run in Verilator
  and makes the simulator exit non-zero, and sign-off reads the messages,
  but a Verilator run with a raised error limit that still ends in
  ``BENCH PASS`` would be counted as passed.
