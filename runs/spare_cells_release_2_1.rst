.. ===========================================================================
.. spare_cells_release_2_1.rst
.. Spare cell groups and scan_en timing of release 2.1
.. ===========================================================================

==========================================
Release 2.1 spare cells and scan_en timing
==========================================

1 Runs
======

Every run built the layout from the release 2.0 netlist at eight threads
with ``make handoff``. Run release_2_0_rebuild is commit ``98753fc`` built
the same way, and gave the figures of run make_signoff_release_2_0 again
(final setup +0.120 ns at 8.016 ns, 41,339 cells, blanking ratio 6.21%).
The runs are listed in the following table.

===========================  =======================================================  ================================================
Run                          Change                                                   Outcome
===========================  =======================================================  ================================================
spare_cover_trial            greedy cover of the registers on release 2.0's global    98 groups at 100 um, 73 at 120 um, 50 at 150 um;
                             placement, by a script outside the flow                  a cover of each region alone took 134 at 100 um
check_floorplan_release_2_0  floorplan check with the spare items on release 2.0's    12 items failed, as section 2 gives
                             placed DEF
spare_r1                     spare stage, 92 groups, floorplan check margin 10 um     one register 110.1 um from a group centre
spare_r2                     margin 15 um, flow to the hand-off views                 read-back failed: SPEF nodes of the tie nets
                                                                                      read as pins of the tie cells
spare_r3                     tie nets named apart from their cells, scan_en timed in  every check passed, section 3
                             shift
so_slack_r3                  sign-off slack and electrical on spare_r3                SIGNOFF PARTIAL, 2 passed, section 4
power_r3                     power ratios of spare_r3                                 blanking ratio 9.00%, section 5
spare_r4_clock_tied          spare_r3 with each spare flop's clock pin tied low, in   blanking ratio 6.18%, section 5
                             a copy of the flow outside the repository
===========================  =======================================================  ================================================

2 Causes and fixes
==================

The floorplan check was run first on the placed DEF of release 2.0, which
has no spare cells, and failed as it must::

    FAIL  spare:content                0 groups, 0 without the planned cells
    FAIL  spare:fixed                  0 spare cells with gates and ties not fixed or flops not free
    FAIL  spare:wiring                 0 spare pins with a load on an output or an input off the group's own tie cells
    FAIL  spare:region(lane_pair_0)    512 registers, 0 groups, 4 planned
    ...
    FAIL  spare:region(arm)            1419 registers, 0 groups, 10 planned
    FAIL  spare:reach                  5450 of 5450 registers farther than 115 um from a group centre, farthest none, no group placed
    Floorplan check: 12 failed

The new checks also failed on damaged copies of run spare_r3 (run
spare_bad_inputs). On a placed DEF with one spare cell removed, one spare
gate left unfixed and a buffer put on a tie net, the floorplan check
failed ``spare:content`` (1 group without the planned cells),
``spare:fixed`` (1 cell) and ``spare:wiring`` (2 pins). On a routed
database with one spare cell removed, the final stage stopped with
``spare cell spare_arm_0_xor2 is missing``. The read-back of release 2.0's
shift views now fails ``sdc_mode`` (case analysis scan_en 1 test_mode 1).

Run spare_cover_trial decided the number of groups. The registers fill the
channel over its whole length and height, and a cover at 100 um needs more
than twice the 46 groups that 1% of the cells would give (specification,
section 14.3). The reach of 100 um was kept.

In run spare_r1 the cover placed every register within 100 um of a group
centre on the global placement. After legalization one capture register
(``u_line_buffer.g_pair[2].high_e3[15]``) was 110.1 um from the nearest
centre, against a limit of 110 um. Legalization put a group's cells up to
11.5 um from its centre on average and moved one group centre by 13.3 um
(``spare_lane_pair_3_13``), so the margin went to 15 um.

In run spare_r2 every hand-off read-back session failed on the SPEF::

    FAIL  read_spef  dms_top_slow.spef on dms_top.v, messages: Warning 1652: ... line 86499,
          pin spare_configuration_11_tie1:2 not found.

Each tie net had the name of its tie cell, so the inner node ``:2`` of net
``spare_configuration_11_tie1`` was read as pin 2 of the cell of that name.
The nets are now named ``spare_<region>_<n>_tie<k>_net``, and run spare_r3
read back in all six sessions.

3 Layout before and after
=========================

The flow's own figures of release_2_0_rebuild and spare_r3 are compared in
the following table. Placed slack is that of the tree stage's first report
(``5_cts.rpt``, placement parasitics, ideal clocks, 8.016 ns), final slack
that of the timing model sessions. Cells are counted on the final DEF with
fill aside.

========================================  ===================  ===================
Figure                                    release_2_0_rebuild  spare_r3
========================================  ===================  ===================
Placed setup WNS / TNS, slow, 8.016 ns    -0.628 / -95.075 ns  -0.746 / -96.653 ns
Placed setup WNS, 9.62 ns (report_place)  +1.178 ns            +1.183 ns
Placed hold WNS, slow / fast, ideal       -0.480 / -0.193 ns   -0.379 / -0.152 ns
Tree stage setup WNS, slow                +0.122 ns            +0.134 ns
Global route overflow                     0                    0
Router violations, antenna violations     0, 0                 0, 0
Final setup WNS, 8.016 ns / 9.62 ns       +0.120 / +1.724 ns   +0.298 / +1.902 ns
Final hold WNS, slow / fast               +0.243 / +0.071 ns   +0.243 / +0.069 ns
Cells                                     41,339               42,677
Cell area                                 685,197 um2          704,793 um2
Spare cells with ties, their area         0                    1,104, 14,522 um2
Registers (spare flops included)          5,450                5,542
Clock-tree buffers                        1,152                1,035
Hold buffers                              165                  512
scan_en buffers and inverters             1,283, fanout 8      1,335, fanout 8
========================================  ===================  ===================

The worst placed path at 8.016 ns is in both runs the ``test_mode`` reset
path to ``u_stream_out.m_axis_tdata`` registers (-0.63 and -0.75 ns), which
the flow times with the test pins free and which closes after the tree.
The worst clocked path at placement went from -0.46 to -0.49 ns
(``B_MEN`` of SRAM pair 0). The hold buffers rose because the global
route stage of spare_r3 read -0.025 ns of hold at the fast corner and
repaired every endpoint to its 0.10 ns margin (431 buffers), where that of
release_2_0_rebuild read +0.008 ns and left the rest to the ECO stage
(82 buffers).

The floorplan check passed on the placed DEF of spare_r3, with the
farthest register 110.1 um from a group centre. On the final DEF every
spare item passed as well: 1,104 spare cells, 92 complete groups, no load
on a spare output and no buffer on a tie net. The final stage found every
planned cell and wrote 1,104 lines to ``spare_cells.txt``. Each spare flop
is driven by a leaf buffer of the tree (``clkbuf_*``). ``make eq-placed``
proved the placed netlist with its 92 spare flops equal to the RTL in both
jobs (EQUIVALENT, exit 0), and ``make early`` passed at both grades. The
scan shift simulation (8 chains, 7,502 shifts, 0 errors) and the
four-state simulation (19,507 cycles) passed on the final netlist.

4 scan_en in shift
==================

The shift constraints no longer hold ``scan_en`` at 1. Sign-off of
spare_r3 (``signoff run signoff/dms.toml --only slack,electrical --out
build/so_slack``) passed::

    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        42 of 42 items passed, 76 s
    figures: period_ns=9.62 setup_slack_ns=1.9084 hold_slack_ns=0.05156

The worst shift setup path at the slow corner now starts at ``scan_en``
(+27.074 ns to ``u_line_buffer.g_pair[0].u_low.u_macro/A_MEN``), and so
does the fast one (+28.595 ns to ``g_lane_pair[4].u_gate.u_cell/SCE``).
The worst hold from ``scan_en`` was read in a session of the same
database, parasitics and constraints: +0.397 ns (slow) and +0.153 ns
(fast), both at the SCE pin of
``g_lane_pair[4].g_lane[0].u_lane.u_gain.split_carry[11]``. The SRAM enables
keep +0.380 ns of hold or more. The worst hold of the run, +0.052 ns at the
fast corner, is the functional input path ``s_axis_tdata[34]`` to
``u_stream_in.data_e0[34]`` (release 2.0: +0.084 ns elsewhere).

The shift timing views carried ``scan_en`` setup and hold arcs before the
change as well, because the view session freed the pin. ``dms_top_shift.sdc``
now holds only ``test_mode`` at 1. The flow's own shift reports of the
final layout changed from +27.088 to +26.995 ns setup (slow) and from
+0.071 to +0.069 ns hold (fast).

5 Power
=======

The power ratios of the routed netlist are compared in the following
table (standard cells, typical corner, windows of release 1.1).

============================  ===================  ===========  ===================
Figure                        release_2_0_rebuild  power_r3     spare_r4_clock_tied
============================  ===================  ===========  ===================
Full load                     29.762 mW            30.430 mW    29.472 mW
Vertical blanking             1.847 mW             2.738 mW     1.820 mW
Dark scene                    13.841 mW            14.573 mW    13.632 mW
Blanking ratio                6.21%                9.00%        6.18%
Dark-scene ratio              46.50%               47.89%       46.25%
Ungated clock domain, blank   1.806 mW             2.701 mW     not split
============================  ===================  ===========  ===================

The spare gates draw no switching power, but the 92 spare flops sit on the
ungated clock. They take 0.21 mW themselves, and the tree buffers that
reach them across the die 0.73 mW more in blanking (1.05 to 1.78 mW). The
blanking ratio of 9.00% meets the specification's 15% but not the 7.69%
held since release 1.1. With the flops' clock pins tied low (run
spare_r4_clock_tied) the ratio is 6.18%, and a change that uses a flop then
has to connect its clock pin to a leaf net of the tree.

6 Not checked
=============

The full sign-off was not run on these layouts, nor the power of the
124.75 MHz grade. The floorplan check's ``scan:stitched`` item fails on the
final DEF of release 2.0 (8 links) and of spare_r3 (9 links), because the
repair after placement puts inverters on some chain links (five SCD nets of
spare_r3), which the check does not follow. The shift simulation passes
through them, and the check runs on the placed DEF, where it passes.
