.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and what covers them
.. ===========================================================================

==============================
Dannevirke-DMS design review
==============================

1 Findings
==========

The plan was worked through case by case against the block specification,
by readers who had only the specification and the plan: area and pin counts
against the floorplan, timing budgets, clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Rows R1 to R11 are the findings on the plan. Rows N1 onwards were found
while the plan was turned into the interface datasheet. Rows S1 to S4 came
from a second reading of the plan against the specification, after the
first layout was signed off, and were each run on the design as it then
stood. Rows T1 to T5 are weaknesses of the checks and the flow found in a
reading of the signed-off layout and its records. Rows P1 to P9 are the
findings on the clock-gating change of release 1.1 (specification, section
7.2, and interface datasheet, section 11), from a reading of the
specification and the changed plan alone, made before its RTL was written.
Rows E1 to E5 are the findings on the plan of the release 1.2 ECO (the
release 1.2 ECO document), from a reading of the specification and that plan
alone, made before its patches were written. Rows G1 to G7 are the findings
on the plan of the 124.75 MHz grade (specification, section 12), from a
reading of the specification, the plan and the routed layout of release
1.2's RTL at the fast constraints, made before the RTL of the grade was
written. Rows B1 to B9 are the findings on the plan of release 2.1 (memory
self-test, ``scan_en`` timed in shift, spare cells), from a reading of the
specification, the plan and the SRAM's views alone, made before the RTL of
the self-test was written. Rows H1 to H8 are the findings on the plan of
the release 2.2 ECO ("Dannevirke-DMS release 2.2 ECO", in doc/ of commit
``bfd93e8``). From release 2.3 the header check is part of the RTL, so rows
H1 to H7, which concern the ECO's spares, mapping, routing and netlist,
apply to release 2.2 alone. Rows L1 to L11 are the findings on the layout
recovery of release 2.3 (specification, section 16), from a reading of the
specification, the recovery plan and the layouts of runs hold_r5 and
hold_r6 with the sign-off timing of hold_r5, made before the final layout
round. Rows L6 to L11 are the cases that the review worked and that did not
break the plan. Rows M1 to M3 are faults of release 2.3 found after its
sign-off, from a reading of the interface datasheet, sections 2, 11 and 12,
against the RTL's gate rules and the timer's settings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 6 x 17 signed blend multiplier reads the unsigned weight 32 as -32.
       H' = 1000, Ls = 960, w = 32 gives 920 in place of 1000, and every
       weight from 32 to 63 comes out 64 too low.
     - serious
     - 7 x 17 signed Baugh-Wooley multiplier with the weight zero-extended.
     - bench run ``lanes`` (w = 0, 31, 32, 63 with H' above and below Ls);
       the lane's unit testbench
   * - R2
     - The west end of the channel held input, row timing, the current-row
       lanes and the configuration sets: about 0.225 mm2 of cells in
       0.23 mm2, and about 820 wires across a cut of about 826 tracks.
     - serious
     - Current-row lane pair and configuration sets moved to the channel
       centre below the gap. The west end keeps input, delay registers and
       row timing.
     - placement density map and global-route overflow of the first placed
       run (runs/)
   * - R3
     - Gating the configuration unit by row timing stops it in vertical
       blanking, when packets arrive. Running it free keeps about 1,240
       registers clocked in blanking, about 14% of full-load power against
       the 15% limit.
     - serious
     - Staging, shadow and active sets gated by their own strobes.
     - blanking power ratio of the power script; bench run ``config``
       (packet deep in vertical blanking)
   * - R4
     - With the line buffer gated in blanking, the first beat of a row has
       no enable one clock ahead, so columns 0 and 1 of rows 0 and 1 are
       never written.
     - minor
     - Input registers and the line buffer's address and write-data
       registers run ungated.
     - bench run ``borders`` (start of frame after a long blanking, rows 0
       to 3 and columns 0 to 3 checked)
   * - R5
     - ``m_axis_tvalid`` on a gated clock stays high through 580 clocks of
       horizontal blanking after beat 959.
     - minor
     - Output sideband on the ungated clock.
     - bench assertion of exactly 960 valid beats per output row; every run
       checks that no beat comes outside its expected cycle
   * - R6
     - The latency table left out the DOUT capture register.
     - minor
     - Stage plan recounted per register edge: 2T + 17 clocks, 3 spare
       against 2T + 20.
     - FIGURE latency_clocks of the workload run against 3,100
   * - R7
     - With two flush rows of vertical blanking, a configuration applied at
       the next frame start reached beats 951 to 959 of the previous
       frame's last output row.
     - minor
     - Minimum vertical blanking of 3 T, counted from beat 959 of the last
       row. Counted from the last row's start it would not be enough at the
       minimum row period, since the second flush row's last output beat
       leaves about 2 T + 977 clocks after the last row start.
     - bench runs ``config`` and ``rowtiming`` (configuration change
       between frames at the minimum vertical blanking)
   * - R8
     - A rejected packet's words stayed in staging, so a following short
       packet with a good CRC applied them. An all-zero beat passes a
       zero-initialized CRC.
     - minor
     - Exact packet length of 10 beats from the header, so every staged
       word comes from the packet being accepted. CRC initial value 0xFFFF.
     - bench run ``config`` (bad CRC then a short good packet, zero packet,
       cut, long and short packets)
   * - R9
     - A malformed one-beat row followed at once by the next row reads and
       writes one SRAM address in the same cycle, which the macro leaves
       undefined.
     - minor
     - Each row is a run of 961 steps started by its first beat, and runs
       start at least 962 clocks apart. Beats that come inside a run belong
       to it, so the write of step s always follows its read by one clock
       and no later run can meet it. The plan's rule that rows of other than
       960 beats are not written cannot be met, because the length of a row
       is known only at its end.
     - bench run ``malformed``; same-address assertion in the SRAM wrapper
   * - R10
     - SRAM data and mask inputs need 1.03 ns of hold at the slow corner
       (0.40 ns fast), not the address's 0.85 ns.
     - minor
     - Early SRAM clock and one delay cell per data pin.
     - hold slack at the SRAM pins in the first routed run, both corners
   * - R11
     - The stage budget of 8.3 ns left out the scan register's setup and
       the derate on the clock path.
     - minor
     - Stage budget of 7.9 ns.
     - placed slow-corner worst slack within 5% of the period
   * - N1
     - The plan ends a frame when no row starts one period after the last,
       but gives no rule for a late row, which then lands inside a flush
       row.
     - minor
     - A row later than T after the previous one ends the frame at T. Its
       beats fall in a flush row, are ignored and flag a format error.
     - bench run ``malformed`` (late row)
   * - N2
     - A frame of one row has no measured period, so the flush timer has
       nothing to count.
     - minor
     - The timer is armed from the start of row 1. A one-row frame ends at
       the next start of frame, which drops its flush rows with a format
       error.
     - bench run ``malformed`` (frame below the minimum height)
   * - N3
     - A start of frame that comes during a run cannot restart the
       pipeline without breaking the fixed output timing.
     - minor
     - The beat is taken as an ordinary beat of the run, which is
       malformed. A frame starts only at a start-of-frame beat outside a
       run.
     - bench run ``malformed`` (start of frame mid-row)
   * - S1
     - At ratio 8.0 and knee 3,800, an edge between L' = 1,000 and 3,000
       with clipped high-gain codes fuses to 8,000 and 24,000, both valid.
       The plan marked every sample with H' at or above the knee saturated,
       so no gradient was scored and the edge fell back to bilinear over
       most of the fused range.
     - serious
     - A sample is saturated only when its low-gain code is 4095. The knee
       only forces the weight to 0. Interface datasheet section 5.1, the
       reference model and the fusion lane were changed.
     - bench run ``lanes`` (bright-edge frame); model tests of the bright
       edge and of a clipped low-gain code; the lane's unit testbench
   * - S2
     - A row of wrong length is written into the line buffer as it arrives,
       so the plan's rule that such a row is not written cannot hold, and a
       model built on that rule would differ from the hardware.
     - minor
     - None needed. The interface datasheet already writes every run as it
       stands (R9), with zeros in steps without a beat and beats past step
       959 ignored, and the model does the same.
     - bench run ``malformed`` (900-beat and 961-beat rows read by the rows
       after them); model test of rows of wrong length
   * - S3
     - A reset released in mid-frame leaves the rest of the frame without a
       start of frame, and a start-of-frame beat inside the release delay is
       lost. The plan gave neither the outcome nor the minimum reset length
       and release time.
     - minor
     - None needed in the design. The datasheet already gave the 2-cycle
       minimum, the first accepted beat in cycle n+2 and the reset values.
       Section 9 now states that pixel beats are ignored until a start of
       frame, so such a frame gives no output and a format error per beat.
     - bench run ``resets`` (reset after row 1 with rows 2 and 3 on time,
       start of frame in cycle n+1 of a release, then a normal frame); model
       tests of both
   * - S4
     - A packet whose CRC beat is presented in cycle n, with start of frame
       in cycle n+1, could have its shadow write and the active copy on one
       edge, so that the frame would take the old set.
     - minor
     - None needed. The CRC result is registered before the shadow write
       (edge n+3), and the frame start is registered before the active copy
       (edge n+4), so the copy takes the new set one edge later.
     - bench run ``config`` (last packet beat in the cycle before start of
       frame); model test with start of frame in cycles n+1 and n+2

   * - T1
     - Both power targets rest on the clock-gate enables, but no output
       shows a fault in them. Three drawn mutants that cost power only
       survived or were set aside (pair 0 gate enable held at 1, lane busy
       held at 1, window enable without reset).
     - serious
     - Every gate's enable rule given exactly in the interface datasheet,
       section 11, and asserted in the RTL against that rule, in every
       bench run.
     - every bench run; ``make gate-faults`` (the three faults planted)
   * - T2
     - The right-border mirror select of the window's row 0, column 4
       register survives the mutant check.
     - minor
     - None possible in the tests: the changed sample is read only by a
       step whose slot never becomes valid with two directions. Proved
       instead that no output can differ (verification plan, section 4.1);
       the equivalence checker had ended undecided.
     - a hand-applied copy of the mutant against the bench;
       ``make mutant-proof`` (proved, run mutant_proof)
   * - T3
     - The ``resets`` run left steps 1 to 39 of one row unchecked, because
       the case generator kept status pulses 40 cycles from a reset. The
       datasheet did not say what a reset does to a pulse in flight.
     - minor
     - Pulse cycles and their loss at a reset stated in the interface
       datasheet, section 7. The model decides them, and the guard is gone.
     - bench run ``resets`` (every beat of the frame at n+1, status events
       just before resets); model tests of pulses at a reset edge
   * - T4
     - The floorplan stage sized the outline from the netlist's area, so a
       change of the netlist could move the die after RTL freeze. The
       floorplan check's tolerances passed a die 9.60 um wider.
     - minor
     - Outline set as fixed numbers in the flow settings, derived in the
       specification, section 8.1, and held by the floorplan check.
     - floorplan check (outline:fixed, outline:core); sign-off goal
       die_area_um2
   * - T5
     - The dark-scene ratio meets its limit by 0.72 points in one power
       engine, while sta reads 58.75% from the same activity. The choice
       rested on one idle register.
     - minor
     - None in the design. Every clocked cell kind compared with the
       Liberty tables in both engines.
     - ``make power-cells`` (power record, section 3)
   * - P1
     - Reset asserted during output beat 500: a gated output data register
       without reset, whose gate is closed in reset, keeps that beat's data
       on ``m_axis_tdata`` with ``m_axis_tvalid`` low for about 3,096
       cycles. At power-up it shows X.
     - serious
     - The output data register keeps its asynchronous reset; the reset's
       list in the interface datasheet, section 9, and the specification,
       section 7.2, say so.
     - bench run ``resets`` (the bench asserts zero data without valid in
       every cycle); four-state simulation (``make xprop``)
   * - P2
     - The plan's count of 134 gated of 179 registers leaves too few for
       H', the decision and the flag. If H' at E8 were gated, step 101
       (H = 100) after a blended step 100 (H = 3500 at knee 3000) would
       give 3500.
     - moderate
     - Registers listed by stage in the specification, section 7.2: 207 a
       lane, 134 gated; H', the decision and the flag run on the lane
       pair's clock at every stage.
     - bench runs ``dark`` and ``workload`` (isolated highlights among
       bypassed samples), ``lanes``
   * - P3
     - A saturation flag in a gated register: a dark sample after a
       saturated highlight (H = 3500, L = 4095) would inherit flag 1 and
       drop out of the gradients.
     - moderate
     - The flag is formed from L at E4 and runs on the lane pair's clock
       to E9 (specification, section 7.2).
     - bench run ``dark`` (saturated highlights in a dark field), ``lanes``
   * - P4
     - A weight-32 mask loaded with the active set from the active set is
       one frame late: weight[0] changed from 32 to 16 gives 50 for a dark
       sample where 125 is due.
     - moderate
     - The mask is combinational from the active set's table, so it
       changes at the same edge as the table.
     - bench runs ``config`` and ``lanes`` (tables changed between
       frames); the blend gate assertion, which decides from the table at
       the lane edge where the sample left E4
   * - P5
     - The full-load figure, the denominator of both ratios, now depends
       on the scene and table: with all weights 32 every sample bypasses.
     - moderate
     - The full-load and dark scenes stay those of the verification plan,
       section 3 (the bench's cases, not changed). The power record gives
       the blend gates' open fraction in each window.
     - ``make power`` (enable duty of every gate in each window)
   * - P6
     - One sample in four needing the blend keeps a lane's blend gate open
       in every step; such a scene draws more than release 1.0.
     - minor
     - None in the design. The open-fraction relation and the scenes the
       targets assume are stated in the specification, section 7.2.
     - the ``blend`` scene (every sample needs the blend, full-load
       timing), measured on the release 1.2 layout; the one-in-four scene
       itself is not simulated
   * - P7
     - The input data and write-path rules disagreed with the datasheet's
       reset rule, and the sentence that rows 0 and 1 open no datapath
       gate no longer held.
     - minor
     - Rules corrected in the interface datasheet, sections 11.1 and 11.2:
       the input data gate follows ``s_axis_tvalid`` in reset too; the
       write-path rule counts only beats not lost to a reset; rows 0 and 1
       open none of the read-side gates.
     - the write-path and input data gate assertions in every bench run,
       ``resets`` among them
   * - P8
     - Two enables are combinational: ``s_axis_tvalid`` to the input data
       gate (about 3.9 ns from the pin) and the blend decision (about
       7.1 ns). The stream data registers move to other clock branches
       than their sideband.
     - minor
     - Both paths budgeted in the specification, section 10; the input
       data gate placed with the input registers.
     - sign-off timing (gating checks at both corners) and port-register
       skew
   * - P9
     - If flush rows wrote the SRAM, the write address would stay at 959
       and overwrite row H-4, column 959 before its read.
     - minor
     - None needed: flush rows write no SRAM, now stated in the
       specification, section 4.
     - the SRAM wrapper's same-address assertion; bench runs ``borders``
       and ``rowtiming``
   * - E1
     - A frame start at n+961 loads a new active set while steps 957 and
       958 of the last row are between E4 and E6. With set A (black_high
       200, knee 3800) and set B (black_high 0, knee 4000, weight[30] 16),
       both inside the knee rule, a clipped sample gives 3324 in release
       1.1 and 2752 in release 1.2, against the plan's claim of equal
       output under the knee rule.
     - moderate
     - Claim limited to beats whose content the datasheet specifies;
       section 8 of the datasheet leaves these beats unspecified. No RTL
       change, because 1.1's value needs the unforced H' at E6.
     - the release comparison over the locked cases, whose expected data
       masks unspecified beats
   * - E2
     - Fill placed again before antenna repair and before a repair round
       leaves no legal site for a diode or a new buffer.
     - moderate
     - The ECO stage repairs no antenna and fails on any router or
       antenna violation. The release repair stage, which the ECO reuses,
       removes fill before it repairs and places it again after.
     - the ECO stage's router and antenna counts; sign-off antenna and
       placement checks of ``dms_eco``
   * - E3
     - The plan named only the code registers as starts of the changed
       gate paths and called the worst path untouched. The OR on the gate
       also follows the active set through the knee, black level and mask
       (release 1.1 slack at least +0.541 ns there); the new short path
       runs between two gated clocks, not within one.
     - minor
     - Timing section of the ECO plan corrected; every path into the
       blend gates is reported before and after.
     - sign-off setup and hold of ``dms_eco`` in both modes at both
       corners
   * - E4
     - The test list covered only a knee above the clip. Knee at exactly
       4095 - black_high (equal) and one above (3324 against 2752), black
       level 4095 with knee 1 and 0, H = L = 4095 under a broken knee, and
       a clipped sample among bypassed ones in all ten lanes at run steps
       0 and 959 were missing.
     - minor
     - All added to the directed case ``clip`` and to the model's tests.
     - bench run ``clip`` of the patched copy; model tests
   * - E5
     - The plan said the E4 decision sees the forced H', while its gate
       table forces only the E5 register; three statements of the
       datasheet and specification become false.
     - minor
     - The plan states that the E4 decision keeps the unforced H' and is
       cleared by the clip flag; the datasheet (sections 5.1 and 11.1) and
       the specification (sections 7.2 and 10.1) are changed.
     - reading of the changed documents against the patch
   * - G1
     - The lead formula derated DOUT but not the two clock paths. Pair 3's
       high-gain SRAM at 1.743 ns late against its capture register at
       2.022 ns early, with 0.035 ns of pessimism credit, missed the read
       by 0.130 ns at a lead of 0.477 ns, and the planned 0.60 ns left
       that SRAM at 0.607 ns of need.
     - high
     - The formula adds 5% of both clock latencies less the credit and
       the capture registers' spread; the lead is 0.90 ns on each SRAM's
       own capture registers (specification, section 12.3).
     - read slack of every SRAM in the global-route report; sign-off
       setup of ``dms_fast``
   * - G2
     - One target for all eight SRAMs, tuned after the tree, drifted by
       routing: the final leads spread from 0.477 to 0.732 ns, and pair 3's
       tap moved from a 1.316 ns to a 1.660 ns net without a failure.
     - high
     - Each branch is retuned after global routing when it is 0.05 ns or
       more off its target, and the global-route stage stops on any
       negative read slack.
     - the global-route stage's read slack lines; sign-off setup of
       ``dms_fast``
   * - G3
     - ``scan_en`` is held by case analysis in both sign-off modes, so its
       change from shift to capture is timed only in the layout's free
       mode. There its worst path, to a low-gain SRAM's ``A_MEN``, had
       +0.103 ns at a lead of 0.706 ns, and the lead takes from it one for
       one.
     - moderate
     - Release 2.0: none in the block. Release 2.1: the shift constraints
       time ``scan_en`` as an input with the 10 ns shift budget in place of
       the case analysis, so its switch is timed at 25 MHz at both corners
       to every scan enable pin, clock-gate test enable and SRAM enable,
       and the shift views carry its arcs (specification, section 7.3).
     - sign-off setup and hold of mode ``shift`` at both corners, both
       levels; the shift views' read-back
   * - G4
     - Worded as a borrow of the top five bits, "below the black level"
       takes entry 31 for code 0 and black level 1, where the rule takes
       entry 0.
     - minor
     - The plan names the 12-bit comparison; the RTL uses it.
     - exhaustive comparison of the two decisions; bench runs with the
       lane's gate assertion
   * - G5
     - The plan gave no reset values of the three decision registers; a
       clear to 0 leaves them apart from the active set until the first
       frame start.
     - minor
     - Reset values from the active set's (all ones, 4095, 0), on the
       active set's gated clock, and an assertion that holds them equal to
       the values of the active set in every cycle.
     - every bench run with the configuration unit's assertion; the
       four-state simulation of the final netlist
   * - G6
     - Sections 10.3, 10.4 and 12.3 gave clock to DOUT as 7.41 to 7.55 ns
       (the table spans 7.30 to 7.71), input hold as 1.03 and 0.49 ns
       (the address needs 1.38 and 0.64), and the read address as coming
       from beside the SRAM pins (it comes from the row timing at the west
       end).
     - minor
     - Figures corrected.
     - SRAM input setup and hold in sign-off at both grades and corners
   * - G7
     - The plan promised timing views per grade, which the flow did not
       write: one SDC at the fast period, none at 9.62 ns.
     - minor
     - The hand-off holds functional Liberty views and constraints of
       each grade at both corners, and the read-back reads each in its
       own session.
     - ``make handoff-readback``
   * - B1
     - The plan gave A_BIST_EN and B_BIST_EN setup and hold checks. The
       macro's Liberty gives both pins a capacitance and no arc, so a
       register into A_BIST_EN had no path at either corner. The macro's
       datasheet instead allows no access in the cycle before, of, or after
       a change.
     - moderate
     - The specification states the pins untimed and keeps a quiet cycle on
       both sides of every change. The wrapper's assertion checks the
       datasheet's three cycles. The functional constraints bound the path
       to the 16 pins by one period.
     - every bench run with the wrapper's assertion; the 16 BIST enable
       endpoints in the functional timing of both grades
   * - B2
     - A reset falling just after an SRAM edge of the test cleared the
       BIST enables in the same cycle as the read enable of the next
       operation, one cycle after a write, against the datasheet's rule,
       and asynchronously to the SRAM clock.
     - moderate
     - The BIST enable has no clear and passes two registers on the free
       clock, so it falls at the second edge of the reset, after every
       memory enable was cleared. The controller raises it one edge ahead.
     - the memory-test run's resets in read and write cycles with the
       wrapper's assertion active through reset
   * - B3
     - A scan load can set a BIST enable at the last shift edge, and the
       capture edge then accesses the SRAM in the cycle after the change.
       With ``test_mode`` high the hold has no effect, so a test started
       then meets functional reads.
     - moderate
     - The wrapper holds the BIST enables low while ``test_mode`` is high,
       and the controller ignores ``mbist_run`` then. Section 7.3 names
       the scan enable pin of the scan registers, not their scan input.
     - the memory-test run with ``test_mode`` high; the scan shift
       simulation through every chain
   * - B4
     - The clock-gate rules of the interface datasheet forbid the
       line-buffer pair gate to open while the internal reset is
       asserted, so the self-test's capture edges break them, and the
       five new gates had no rule.
     - moderate
     - The pair gate rule gains the self-test read term; rows for the
       controller gate and the four pair gates; 33 gates.
     - every bench run with the gate assertions; ``make gate-faults`` with
       the new gates
   * - B5
     - The start rule gave two answers for a restart in the cycles after
       an ended test.
     - minor
     - A test starts in the first cycle n with ``mbist_run`` high and the
       controller idle in cycle n+1.
     - the memory-test run's restarts after an ended test
   * - B6
     - The reason given for a bit-exact first frame, that the line buffer
       is never read before it is written, is wrong: the first output row
       reads pairs 2 and 3, whose words the window drops. The hold, a
       second reset of the function, had no stated length.
     - minor
     - Reason reworded in the interface datasheet sections 9 and 12.3 and
       the specification section 13.2; the shortest hold (6 cycles) is
       given.
     - the bit-exact frames after the test in the memory-test run
   * - B7
     - The capture registers lie in strips along each SRAM's pin edge,
       288 um apart, and the lanes between them, so about 41 groups are
       needed for a 100 um cover, not 30, and the regions had no entry for
       the strips.
     - moderate
     - The cover of the placed registers decides the count; the capture
       strips are a region; the distance is measured on the routed layout.
     - the floorplan check's spare items on the placed and routed layout
   * - B8
     - Spare flops that are on no chain fail the floorplan check's scan
       items on every landing.
     - moderate
     - The check exempts exactly the flops of the spare list, and an
       unlisted flop off the chains still fails it.
     - the floorplan check on the placed layout, and once with a spare
       missing from the list
   * - B9
     - Spare flops on the free clock, with their leaf buffers, can add
       0.3 to 0.5 mW in blanking, where release 2.0 has 0.48 mW of margin
       to 7.69 %.
     - moderate
     - The flops stay on the free clock, so that a change can use them
       without a new branch, and the blanking ratio is measured with the
       spares in. Fewer flops a group is the fallback.
     - power ratios at both grades on the routed netlist with the spares
   * - H1
     - One spare NOR2 on header bits 22 and 23, routed with a top layer of
       Metal3 for the design, routed 8,849 nets anew with 139,424
       violations; with the release's layers the branch of bit 23 ran
       76 um on Metal5. The plan's layer limit for the changed nets alone
       cannot keep Via3 to TopMetal2.
     - serious
     - Every net that the edit does not touch is held as fixed shapes for
       the route, a net that gains a pin keeps its old wire on a held net
       and routes only a branch on Metal2 and Metal3, and the route is
       spliced into the start's DEF ("Dannevirke-DMS release 2.2 ECO",
       section 3.2).
     - sign-off frozen of ``dms_eco`` and ``dms_fast_eco``; the stage's
       splice stops on any other changed net
   * - H2
     - The synthesized term has no single zero flag: its AOI21 takes the
       flag of bits 31:16, the flag of bits 15:8 and not-first-beat, and
       D' needs three gates (INV, AOI21, NOR2), with seven gate levels on
       the deepest path, not five.
     - moderate
     - The mapping places each gate by distance to all its pins and puts a
       spare buffer on every new net over 300 um; the document gives the
       real structure.
     - the mapping report; equivalence of the ECO netlist to the patched
       RTL and to the synthesized patch; ``header`` case
   * - H3
     - The five groups within 175 um of the data registers offer 20
       two-input gates, and the west reduction needs 22 and an inverter.
     - moderate
     - The mapping takes any free group and joins each data net at its
       nearest existing pin, which can lie far east of the registers; the
       groups and distances used are recorded.
     - the mapping report of the ECO stage
   * - H4
     - The floorplan check counts a spare whose output has a net, or whose
       input has left its tie, as miswired, so it fails on the ECO layout
       by construction; the hand-off spare list would offer the used gates
       again.
     - moderate
     - The ECO writes the spare pins it wired with their nets. The check
       holds those pins to those nets and every other spare pin to its tie,
       and the hand-off list leaves the used spares out.
     - floorplan check on the ECO layout, seen failing on a wrong net;
       the spare list script, seen failing on an unknown instance
   * - H5
     - Using an oai as a NOR2 moves B1 onto the tiehi, which already drives
       eight inputs, so the tie would drive nine against the fanout limit.
     - minor
     - The mapping uses a kind only where the input it keeps is already on
       a tie of the needed level (aoi as NOR2 keeps A2 on the tiehi, oai as
       NAND2 keeps A2 on a tielo), so no tie gains a load.
     - floorplan check items spare:wiring and spare:used
   * - H6
     - The plan's 0.2 ns a spare level and "several nanoseconds" at
       8.016 ns are low: a level takes 0.74 to 1.46 ns, and the worst path
       into ``header_good`` (from ``config_e0``) keeps about 1.5 ns.
     - minor
     - The slack of the whole endpoint and of the paths from the header
       bits is recorded at both grades and corners.
     - the ECO's term timing report; sign-off slack of both ECO levels
   * - H7
     - A stuck-at fault on an input that stays tied or is joined to
       another cannot be seen by any test.
     - minor
     - Faults are planted on the wired inputs alone, both polarities.
     - the stuck-at run of the ``header`` case on the ECO netlist
   * - H8
     - The specification has no section 15 and the datasheet's beat 0 row
       still says "others ignored".
     - minor
     - Both documents state the release 2.2 rule.
     - interface datasheet, section 3.3; specification, section 15
   * - L1
     - The routed repair's margin of 0.05 ns is short. At endpoints under
       0.12 ns sign-off reads from 0.088 ns less (``last_e0``, 0.144 ns in
       the flow, 0.056 ns at sign-off) to 0.082 ns more than the flow's
       routed session, from leaf skew (``clknet_leaf_44`` against
       ``clknet_leaf_28``, 0.030 ns in the flow, 0.088 ns at sign-off) and
       from the port budgets' reference register, which the two-corner
       session picks 0.0215 ns later. ``data_e0[2]`` held by 0.005 ns.
     - serious
     - Margin 0.09 ns from the worst difference; the routed stage reads its
       constraints after the parasitics. A one-corner repair session was
       not built.
     - sign-off slack of the final layout at both corners and grades
   * - L2
     - The SRAM tie sharing is undone at detailed placement: the repair
       splits the shared ties again (1,424 ties added back), and 1,712 ties stand
       on 6_final as before, one of them 214 um from its pin.
     - moderate
     - Shared ties and their nets are dont_touch.
     - tie count and cell area of the final layout
   * - L3
     - The delay-buffer form of the configuration clocks gives slow-corner
       steps of 0.167 and 0.230 ns against 0.04 ns, one ``buf_2`` driving
       275 um of clock wire, puts the staging set 0.32 ns after the block's
       mean, and makes ``row_e1[3]`` to ``staging[26]`` the largest-skew
       scan link (0.167 ns).
     - moderate
     - The shadow and active gates are moved to earlier tree nets and the
       staging gate keeps its place, as in run hold_r5.
     - configuration set means in the tree report; sign-off hold
   * - L4
     - The SRAM clock lead is not held: 0.662 to 0.862 ns on run hold_r6,
       one SRAM under the 0.68 ns that section 12.3 derives, after a
       global-route tune left ``g_pair[3].u_high`` 0.205 ns late, and the
       read slack fell to 0.083 ns.
     - moderate
     - Late misses count twice and the tune gets 16 trials. No stage stops
       on a lead under 0.68 ns.
     - read slacks at global route; sign-off setup at 8.016 ns
   * - L5
     - The stitch by clock branch reads the branches before the tree, so
       links between leaves of the ungated clock keep their skew:
       ``elapsed[2]`` to ``period[9]`` with 0.0875 ns of skew holds by
       0.040 ns at sign-off in shift, where the flow read 0.104 ns.
     - minor
     - None in the stitch; the routed repair covers such links with the
       margin of L1.
     - sign-off hold in shift mode
   * - L6
     - A staging-to-shadow and a shadow-to-active transfer at the fast
       corner with 5% OCV after the tree change.
     - none
     - Worked case, no fault.
     - sign-off hold and setup of the transfers
   * - L7
     - A scan link between the two leaves of largest skew.
     - none
     - Worked case: ``active[4]`` to ``low_e3[0]``, 0.112 ns of skew, held
       by 1,100 um of wire.
     - sign-off hold in shift mode
   * - L8
     - The SRAM read at 8.016 ns after the tree change.
     - none
     - Worked case, no fault on run hold_r5.
     - sign-off setup at 8.016 ns
   * - L9
     - Blanking power if a gate moves or merges, or delay buffers stand in
       front of gates.
     - none
     - Worked case: the 657 hold buffers draw 0.1 uW in blanking, delay
       buffers would add 8 to 9 uW, below the 1% allowance of 21 uW.
     - ``make power`` and ``power-fast`` on the final netlist
   * - L10
     - The self-test's BIST pins after the change.
     - none
     - Worked case, no fault on run hold_r5.
     - BIST inputs in the final reports; sign-off slack
   * - L11
     - Floorplan check, abstract comparison and chains on the new layouts.
     - none
     - Worked case, no fault.
     - ``make check-floorplan``, ``lef-compare``, ``scan-shift``
   * - M1
     - The clock-gate rules take the reset, and the registers that it
       clears, at the falling edge of ``clk``. A reset asserted after that
       edge counts a cycle late, while the gate latch acts on it at once,
       so a legal reset in the low phase stops any simulation:
       ``dms_config: shadow clock gate passed an edge that its rule holds``
       when idle, the back-end and pair 3 gates "held an edge that its rule
       passes" during an output row. The gates and ports behave as sections
       11.1 and 11.2 require.
     - moderate
     - Every term of the rules of the configuration unit, the top, the line
       buffer, the output stream and both self-test units is taken at the
       rising edge that ends its cycle, where the latch takes its enable.
       No enable changes.
     - reset bench, runs ``reset_blanking``, ``reset_row``,
       ``reset_packet`` and ``reset_selftest``
   * - M2
     - The self-test hold cleared the output stream and status registers
       through the function reset and their clear-to-output arcs, which the
       timer leaves out, so the path from the hold register to the ports
       was timed by nothing. A miss would let the serializer take a last
       beat with ``m_axis_tvalid`` high and ``m_axis_tdata`` partly
       cleared. Chain 1 ended on a configuration register, so the hold also
       reached ``scan_out[1]`` that way.
     - serious
     - The output and status registers take the reset of ``rst_n`` alone
       and the hold's next value as a synchronous clear. No scan chain ends
       on a register with a reset.
     - ``make hold-clear`` at both grades and corners; reset bench run
       ``selftest_row``
   * - M3
     - The hold still reaches the data pins of 2,167 functional registers,
       112 SRAM pins and 27 clock-gate enables through the clears of the
       registers that it holds, and no timing check bounds those paths.
       The registers are held in reset and no output reads them before the
       release, which recovery times, but the SRAMs' functional enables
       must be low by the edge that ends cycle n+2.
     - minor
     - None. The reach was measured with the clear arcs on.
     - run hold_reach_r1

2 Results
=========

The outcome of the test or run that covers each finding is given in the
following table.

====  ==========================================================================================
Id    Result
====  ==========================================================================================
R1    ``lanes`` passes; the lane's unit testbench catches the sign-extended weight
R2    nets crossing the channel beside pair 0: 274 against 900 tracks per layer; no global-route overflow (run records "First placement of the full netlist" and "First routed layout and hand-off views")
R3    blanking power 7.96% of full load (run record "Power ratios of the first routed netlist"); ``config`` passes
R4    ``borders`` passes
R5    every run passes with the 960-beat assertion
R6    latency_clocks 3,097 in the workload run
R7    ``config`` and ``rowtiming`` pass
R8    ``config`` passes, with 8 rejected packets counted
R9    ``malformed`` passes; the same-address assertion never fired
R10   hold slack at the SRAM inputs +0.283 ns slow and +0.062 ns fast in the final layout
R11   placed worst setup slack +0.767 ns at the slow corner (run record "First placement of the full netlist")
N1    ``malformed`` passes (late row, 960 ignored beats counted)
N2    ``malformed`` and ``rowtiming`` pass (one-row frames)
N3    ``malformed`` passes (start of frame mid-row)
S1    on the lane before the change, 3,287 of the 7,680 beats of the bright-edge frame in ``lanes`` differ from the model, and the lane's unit testbench fails on its first directed case; after it, every run passes, and the frame takes 4,257 directional decisions of 7,680 pairs (960 under the old rule)
S2    ``malformed`` passes on the design before and after the S1 change
S3    the extended ``resets`` passes on the design before and after the S1 change (5,720 format errors counted, no output from the two dropped frames)
S4    ``config`` passes on the design before and after the S1 change (set G applied at a start of frame one cycle after the packet's last beat)
T1    all bench runs pass with the 15 gate assertions; each of the three faults fails a run on its assertion (``make gate-faults``: 3 of 3 caught). The sign-off mutant check reads the RTL without assertions and still lists two of them as survivors and one as set aside
T2    proved: no output of ``dms_top`` can differ (``make mutant-proof``, run mutant_proof, commit ``3b6b477``), and the same proof finds two output-changing mutants differ in cycles 4 and 23; the mutant passes every bench run, and every run of the equivalence checker had ended undecided (verification plan, section 4.1)
T3    ``resets`` passes with 3,840 beats of the n+1 frame checked (none before); a status register without reset fails it (5,766 format errors against 5,763)
T4    the floorplan check passes on the fixed outline and fails outline:fixed and outline:core on a die 9.60 um wider; the floorplan DEF is unchanged
T5    the place-and-route tool's engine matches the tables within 0.1% on all 14 samples and sta gives registers 1.5 to 2 times; the dark ratio stands at 54.28% (run power_accounting)
P1    ``resets`` passes with the gated output data register, reset kept; the bench's zero-data check holds in every cycle; the four-state simulation of the final netlist passes (run make_signoff_release_1_1)
P2    ``dark``, ``workload`` and ``lanes`` pass with 207 registers a lane, 134 behind the blend gate; the lane's unit testbench passes 16.4 M lane checks over random tables, knees and black levels
P3    ``dark`` passes, whose saturated highlights sit among samples that skip the blend
P4    ``config``, ``lanes`` and ``random`` pass, and the blend gate assertion, which decides from the table of each sample's own lane edge, holds in every run
P5    the blend gates' enables are high in 26 to 38 % of the full-load cycles and in under 1 % of the dark ones (run power_v1, power record of release 1.1, section 4)
P6    the ``blend`` scene draws 37.31 mW of standard-cell power, 10 % above release 1.0's full load (33.91 mW) and 25 % above full load of release 1.2 (29.87 mW), the block's highest figure (run make_signoff_release_1_2); a scene with one blend sample in four opens the gates in as many steps, but its data switch less, and was not simulated
P7    every bench run passes with the input data and write-path gate assertions, ``resets`` among them; ``make gate-faults`` catches both enables held high
P8    setup slack of the blend decision to its gate +0.736 ns at the slow corner, worst setup +0.541 ns; port register skew 0.107 ns against 0.5 ns (run make_signoff_release_1_1)
P9    the SRAM wrapper's same-address assertion never fired; ``borders`` and ``rowtiming`` pass
E1    the release comparison passes over the locked cases, 6,334 differing beats each from a clipped code under a broken knee rule (run eco_tests_1); ``clip`` passes with its frame starts at n+961 to n+963, whose unspecified beats both models mask
E2    the ECO stage left 0 router and 0 antenna violations and the release repair stage found nothing to repair; sign-off antenna and placement pass on ``dms_eco`` (run make_signoff_release_1_2)
E3    slack into the blend gates +0.736 ns before and +0.634 ns after at the slow corner, worst setup +0.541 ns before and +0.575 ns after, on the path of release 1.1 (run make_signoff_release_1_2; runs record "Release 1.2 ECO")
E4    ``clip`` passes on the patched RTL and fails on release 1.1's with 13,421 mismatches; the 13 new model tests pass on the patched model and 11 fail on release 1.1's (run eco_tests_1)
E5    the datasheet and specification state the release 1.2 rule in the four sections named
G1    final read slack +0.120 ns at the slow corner at 8.016 ns, leads 0.692 to 0.958 ns on the capture registers (run fast_r9); sign-off setup of ``dms_fast`` +0.110 ns, SIGNOFF PASS (run make_signoff_release_2_0)
G2    global-route read slacks +0.163 to +0.451 ns (run fast_r9); the stage stops on a negative one
G3    shift setup from ``scan_en`` +27.074 ns slow, +28.595 ns fast; hold +0.397 ns slow, +0.153 ns fast (run so_slack_r3); sign-off slack of mode ``shift`` passes at both levels (run make_signoff_release_2_1)
G4    no difference over every 12-bit code and black level with six knees and random masks; ``lanes``, ``clip`` and ``dark`` pass with the gate assertion (run bench_rtl2)
G5    every bench run passes with the decision-value assertion (run bench_rtl2)
G6    the specification's figures read against the Liberty tables
G7    ``make handoff-readback`` passes six sessions: two grades and shift at two corners (runs handoff_grades_1 and make_signoff_release_2_0)
B1    ``mbist`` passes with the wrapper's three-cycle assertion; the 16 BIST enable endpoints are excepted and met at both grades (+4.849 ns slow, +6.626 ns fast at 8.016 ns, run spare_r9_beside); sign-off exceptions pass (run make_signoff_release_2_1)
B2    ``mbist`` passes with resets in mid-test and the assertion active through reset; the BIST enables fall at the second edge of the reset (run bench_mbist_2)
B3    ``mbist`` passes its test-mode part, which caught the mutant that lets the test run in test mode (run mutants_mbist_2); scan shift through every chain passes (run make_signoff_release_2_1)
B4    every bench run passes with the 33 gate rules; ``make gate-faults`` catches 16 of 16, the four new ones among them (run ci_release_2_1)
B5    ``mbist`` passes its restarts, at once and after idle cycles, at the cycle the rule gives (run bench_mbist_2)
B6    ``mbist`` replays the case ``mbist`` bit-exact after each test, from memories left in the test's state (run bench_mbist_2)
B7    80 groups from the cover of the placed registers; the floorplan check passes on the placed layout with the farthest register 105.9 um from a group centre, against 115 um (run spare_r9_beside)
B8    the floorplan check passes with 26 spare flops on no chain (item spare:scan, run spare_r9_beside); the case of an unchained flop outside the spare cells was not planted
B9    a flop in each group gave a blanking ratio of 9.50 % (run spare_r5), and the flops would take 0.21 mW over a floor of 7.14 % without any wire (run spare_floor); flops stand only in the 26 groups beside the ungated clock, 7.26 % at both grades (run spare_r9_beside)
H1    sign-off frozen 15 of 15 on both ECO levels: cells added, removed, resized and moved 0, Via3 to TopMetal2 and the clock tree unchanged, 75 nets rerouted (runs rec_eco_1 and make_signoff_release_2_2); the layer comparison finds changes on Metal1 to Metal3 alone (run eco_layers1); the splice stopped on 45 moved neighbours in round eco_r10
H2    ``dms_eco`` equiv and rtl pass against the patched RTL (run eco_eq1); the equivalence checker finds the ECO netlist equal to the synthesized patch in both modes (run eco_eq1); ``config,header`` passes (run eco_bench_t1)
H3    the mapping used 31 spares in 9 groups, the farthest pin of a spare's nets 575 um away on a buffered net (run eco_r12)
H4    the floorplan check passes on the ECO layout with 87 listed spare pins and failed on a list with one wrong net; the hand-off list has 875 spares, 31 in use left out (run eco_r12)
H5    items spare:wiring and spare:used pass; every tie net keeps its own group's loads, at most eight (run eco_r12)
H6    paths from the header bits +5.014 ns at 9.62 ns and +3.410 ns at 8.016 ns (slow), hold +0.665 ns (fast); the endpoint's worst path from ``config_e0`` +2.668 ns and +1.064 ns (run eco_term1); sign-off setup +1.761 ns and +0.157 ns, hold +0.091 ns, as release 2.1 (run rec_eco_1)
H7    112 of 112 stuck-at faults on the 56 wired inputs caught by ``header`` (run eco_stuck_1)
H8    the interface datasheet, section 3.3, and the specification, section 15, state the rule
L1    routed margin 0.09 ns, constraints read after the parasitics: sign-off hold +0.044 ns at both grades and modes (run make_signoff_release_2_3); the two-corner reference register still puts 39 buffers on the output stream
L2    288 SRAM tie cells on the final layout, cell area 702,509 um2 against 719,226 (run make_signoff_release_2_3)
L3    shadow set 0.984 ns against 0.976 ns, active 0.937 ns against 0.944 ns at the fast corner; no hold buffer on a configuration set's D pin; one on a configuration scan input (run make_signoff_release_2_3)
L4    slow lead 0.826 to 0.981 ns at global route and 0.858 to 0.981 ns final; sign-off setup at 8.016 ns +0.143 ns (run make_signoff_release_2_3); the stage stopped as it should with the floor at 2.00 ns (run hold_r16bad)
L5    sign-off hold in shift mode +0.044 ns at the fast corner; 4 hold buffers on other scan links (run make_signoff_release_2_3)
L6    sign-off hold and setup of the whole design met at both corners, transfers included (run make_signoff_release_2_3); the transfers' own slacks were measured on run hold_r5 (+0.139 and +0.168 ns hold, +5.70 and +5.73 ns setup)
L7    sign-off hold in shift mode met (run make_signoff_release_2_3); the named link was measured on run hold_r5
L8    sign-off setup at 8.016 ns +0.143 ns, no SRAM lead under 0.858 ns (run make_signoff_release_2_3)
L9    blanking 1.964 mW at 103.95 MHz and 2.355 mW at 124.75 MHz, below release 2.2's 2.149 and 2.577 mW (run make_signoff_release_2_3)
L10   BIST inputs and enable bound met in the final reports and at sign-off (run make_signoff_release_2_3)
L11   floorplan check, abstract comparison (1,042 antenna figures on 182 pins apart), scan shift and spare list pass (run make_signoff_release_2_3)
M1    the four reset runs fail on the release 2.3 rules, each at the falling edge of cycle c+1 (run reset_bench_r1), and pass on the new rules in both simulators, also at 8.016 ns (run reset_bench_r2); the top-level bench passes and ``make gate-faults`` catches 16 of 16 (run gate_faults_release_2_4)
M2    ``make hold-clear`` fails in all four sessions on the release 2.3 layout, with the 99 stream bits, the three status outputs and ``scan_out[1]`` reached through clear arcs (run hold_clear_rel23), and passes in all four on the final layout (run make_signoff_release_2_4); ``selftest_row`` passes and fails on copies that clear the stream one edge or half an edge late (run reset_bench_r1)
M3    with the clear arcs on, at 124.75 MHz and the slow corner, the SRAM memory and write enables are reached 2.520 ns before the edge that ends cycle n+2, the other SRAM pins 1.056 ns and the enables of the lane-pair and other gates 1.777 ns before it; the 10 blend-gate enables and 2,167 data pins up to 1.633 ns after it, behind lane-pair gates that have closed (run hold_reach_r1)
====  ==========================================================================================
