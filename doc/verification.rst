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

The bench has ten runs, one per case, listed in the following table.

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
resets      resets mid-row, mid-packet and in a flush row, at the minimum length, beats in the two unseen cycles and the first accepted one, the test-mode bypass; a reset after row 1 with the frame still arriving, start of frame in cycle n+1 of a release, then a normal frame
rowtiming   row periods of 962 to 2,000, early rows, frames at the minimum vertical blanking, direction ties, the margin and limit at every bit position, timer saturation after a one-row frame
random      frames of 4 to 8 rows with random configuration values and scenes
==========  ======================================================================================

The workload run prints ``FIGURE row_clocks``, ``FIGURE latency_clocks``
and ``FIGURE latency_spread_clocks``, which the locked goals read. The
bench also asserts 960 valid beats per output row, no valid output while
``rst_n`` is low and zero data outside valid beats.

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
Floorplan check                  outline, utilization, halos, pin sides, SRAM       a flipped SRAM, a cut and a reordered
                                 orientation, grid layers, chains                   chain file
Power ratios                     blanking and dark-scene power against full load   a missing parasitics file, a dump cut
                                                                                    to 7,886 of 19,240 cycles, a netlist
                                                                                    older than the cases
Hand-off read-back               LEF and Liberty pins against the netlist, port     a pin dropped from the slow view, a
                                 arcs, parent timing at the slow and fast corners   fast view cut short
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

The sign-off mutant check catches its bars, 29 of 30 mutants over all
modules and 19 of 20 in control logic. Two drawn mutants survive because no
output can show them:

* The right-border mirror select of the window's saturation flag in row 0,
  column 4 (``dms_window``). At the border step the lanes are fed the same
  held inputs again, so the lane value equals the mirrored one, and with two
  directions that position is not read at beat 959.
* The clock-gate enable of line-buffer pair 0 held at 1 (``dms_clock_gate``).
  The SRAM output holds between reads, so the registers behind the gate load
  the values they already hold. It costs power only.

A second draw (``--seed 2``) left two survivors of the same kind: the lane
gate's busy signal held at 1 and the window enable never reset, each costing
power only.

Coverage reaches every RTL line but two and 98.9% of branches. The two lines
not reached are the diagonal decisions of ``dms_interpolate``, which cannot
occur with two scored directions.

In the ``resets`` run, the frame whose start of frame falls in cycle n+1
of a release leaves out steps 1 to 39 of its row 0, because the case
generator keeps every status pulse at least 40 cycles away from a reset.
Rows 1 to 3 of that frame arrive in full.

A row starting exactly 961 cycles after the previous one is accepted as the
datasheet states, but no case tests it, because it is below the minimum row
period.
