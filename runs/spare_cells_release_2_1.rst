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

7 Spare flop clocks
===================

7.1 Runs
--------

Every run below built the layout from the memory-test RTL of commit
``b5a1e8a`` with ``make handoff`` at eight threads, and measured power with
``make power`` and ``make power-fast`` on the routed netlist. Runs spare_r5
to spare_r8 and spare_floor changed the flow in the worktree and were not
committed. The runs are listed in the following table.

===================  ==============================================================  ==================================
Run                  Change                                                          Outcome
===================  ==============================================================  ==================================
spare_r5             memory-test region in the spare plan, spare flops on ``clk``    blanking ratio 9.50%
                     and built into the tree, as in spare_r3
spare_r6_leaf        spare flops off the clock during the tree build, then each on   8.77%, wires up to 819 um,
                     the nearest leaf net of its own region with room for a load     1,190 hold buffers
spare_r7_nearest     the nearest leaf net with room, of any region                   8.56%, wires up to 526 um
spare_floor          spare_r7 with each flop's clock pin on its group's tie-low      7.14%, the floor of this RTL
                     net, global-route hold margin 0.03 ns                           without clocked spares
spare_r8_flop75      cover with merged pairs (80 groups), a flop only in the 26      7.41%
                     groups with an ungated sink within 75 um of the centre
spare_r9_beside      each flop placed beside that sink, a branch net of the tree     7.26%, kept (commit ``6d00aca``)
                     where no leaf with room lies within 75 um
===================  ==============================================================  ==================================

7.2 Cause
---------

The ungated tree of this block is small. About 230 registers and the
clock gates are its sinks, and most of them stand in the middle of the
channel, near the row timing, the configuration sets and the gates. The
gated subtrees, not the ungated one, reach the channel's ends. In run
spare_r5 the tree builder gave the 94 spare flops balanced branches of
their own, and the ungated clock drew 2.86 mW in blanking against 2.10 mW
in run spare_floor.

Hanging the flops on existing leaf nets after the tree (run spare_r6_leaf)
removed those branches but left flops of lane pairs 0 and 3 up to 819 um
from the nearest leaf net of their region. The long wires made the other
sinks of those nets late and slow, so the tree stage read a skew of
2.36 ns and its repair added hold buffers::

    spare    94 spare flops on 28 leaf nets, farthest 819.0 um from its net, 7 outside their region
    cts      slow  setup WNS  -0.239 ns  TNS    -2.148 ns  hold WNS  -0.002 ns  TNS    -0.002 ns
    cts      slow  registers: insertion delay 0.772 to 3.128 ns, mean 2.301 ns, skew 2.356 ns

The nearest leaf net of any region (run spare_r7_nearest) still lay up to
526 um away. The clock wires then cost about as much as the flops
themselves, which draw 2.25 uW each in every window. Run spare_floor,
with the flops' clock pins tied low, gives the floor of the memory-test
RTL: a blanking ratio of 7.14%, against 6.18% before the memory test
(run spare_r4_clock_tied). The ungated tree alone went from 107 buffers
and 1.32 mW (release 2.0) to 120 buffers and 1.58 mW. So 94 flops on the
ungated clock would take 0.21 mW even with no wire, where the 7.69% limit
leaves 0.17 mW over the floor. One flop a group cannot hold the power
target, whatever tree net it joins.

7.3 Fix
-------

The number of flops was cut, as design review row B9 foresaw. A group
holds a flop only where a register or clock gate of the ungated clock
stands within 75 um of its centre on the global placement, and the flop
starts beside that sink. The flops leave the clock net before the tree is
built. After the tree each takes the nearest leaf net with room for a
load, or the nearest branch net of the ungated tree where no leaf with
room lies within 75 um. No clock buffer is added. The cover of the
registers also merges two groups into one wherever one centre reaches the
registers that only those two reached, which takes it from 88 groups to
79. Run spare_r9_beside gave::

    Spare cover: 90 groups at a reach of 100.0 um, 88 after dropping redundant ones, 79 after merging pairs
    Spare cells: 80 groups, 1 of them added to meet the plan, 26 with a flop, 906 cells with their ties
    spare    26 spare flops on 21 nets: 12 on a leaf of their region, 10 on a leaf of another, 4 on a branch net, farthest 120.6 um from its net

A copy of these steps outside the flow, on the register places of the
same global placement, found 81 to 83 groups, and an integer program of
the same cover (a solver run of 240 s) found 68, with a lower bound of 65.
The flow keeps the merged greedy cover, which runs in about a second.

7.4 Power before and after
--------------------------

The power ratios of the routed netlists are compared in the following
table (standard cells, typical corner). Each cell gives full load,
blanking and dark scene in mW, then the blanking and dark-scene ratios.

================  ==========================================  ==========================================
Run               103.95 MHz                                  124.75 MHz
================  ==========================================  ==========================================
spare_r5          30.589 / 2.904 / 14.658, 9.50%, 47.92%      36.708 / 3.484 / 17.589, 9.49%, 47.92%
spare_r6_leaf     30.693 / 2.691 / 14.580, 8.77%, 47.50%      36.833 / 3.228 / 17.495, 8.76%, 47.50%
spare_r7_nearest  30.478 / 2.609 / 14.421, 8.56%, 47.32%      36.574 / 3.129 / 17.304, 8.56%, 47.31%
spare_floor       30.061 / 2.146 / 14.003, 7.14%, 46.58%      36.075 / 2.574 / 16.803, 7.14%, 46.58%
spare_r8_flop75   31.041 / 2.302 / 14.643, 7.41%, 47.17%      37.251 / 2.760 / 17.571, 7.41%, 47.17%
spare_r9_beside   29.590 / 2.149 / 13.787, 7.26%, 46.59%      35.510 / 2.577 / 16.543, 7.26%, 46.59%
================  ==========================================  ==========================================

Run spare_r9_beside meets every power target at both grades: blanking
7.26% (limit 7.69%), dark scene 46.59% (limit 50.0%) and full load
29.59 mW (limit 33.91 mW). Full load moved by up to 1.45 mW between
layouts of one RTL (spare_r8_flop75 and spare_r9_beside), through the
repair buffers, so a ratio carries about 0.3 points of noise from one
layout to the next. The self-test window of the same runs drew 8.13 mW at
103.95 MHz (27.47% of full load).

7.5 Layout and sign-off of the kept run
---------------------------------------

The figures of spare_r5 and spare_r9_beside are compared in the following
table. Slack comes from the flow's final reports at 8.016 ns, and cells
are counted on the final DEF with fill aside.

========================================  ===================  ===================
Figure                                    spare_r5             spare_r9_beside
========================================  ===================  ===================
Final setup WNS, 8.016 ns / 9.62 ns       +0.045 / +1.649 ns   +0.149 / +1.753 ns
Final hold WNS, fast                      +0.100 ns            +0.085 ns
Router violations, antenna violations     0, 0                 0, 0
Cells, cell area                          43,231, 719,669 um2  43,503, 719,226 um2
Spare groups, gates, flops                94, 752, 94          80, 640, 26
Spare cells with ties, their area         1,128, 14,838 um2    906, 9,983 um2
Clock-tree buffers                        1,044                999
Hold buffers                              606                  657
========================================  ===================  ===================

The 640 gates and 26 flops are 1.5% of the 43,503 cells, and the 906
spare cells take 1.4% of the cell area. The floorplan check passed on the
placed DEF, with the new item for the flops' clocks::

    PASS  spare:content                80 groups, 26 with a flop, 0 without the planned cells
    PASS  spare:reach                  0 of 5598 registers farther than 115 um from a group centre, farthest u_line_buffer.g_pair[0].u_test.compare$_DFF_PP0_ at 105.9 um
    PASS  spare:clock                  26 spare flops, 0 off the ungated clock, 0 farther than 90 um from another pin of their clock net, farthest 77.3 um

On a copy of that DEF with one spare flop's clock pin taken off the net,
the check failed ``spare:wiring`` and ``spare:clock`` (1 off the ungated
clock). On the final DEF ``spare:clock`` fails for one flop whose net,
chosen after the tree, starts 109.5 um away (the tree stage reports
120.6 um on the placement estimate). The item is meant for the placed
DEF, as ``scan:stitched`` is. A register is at most 628 um from a spare
flop (``g_lane_pair[3]`` at the east end), 76% of the registers are
within 200 um of one and 91% within 300 um.

Sign-off of spare_r9_beside at both grades (``signoff run signoff/dms.toml
--only slack,electrical,clocks --out build/so_spare``, and the same for
``dms_fast`` into ``build/so_spare_fast``) passed::

    PASS  electrical   19 of 19 items passed, 78 s
    PASS  slack        42 of 42 items passed, 78 s
    PASS  clocks       10 of 10 items passed, 135 s
    figures: period_ns=9.62 setup_slack_ns=1.7615 hold_slack_ns=0.091268
    SIGNOFF PARTIAL dms (not signed off): 3 passed; not run: ...

    PASS  electrical   19 of 19 items passed, 71 s
    PASS  slack        42 of 42 items passed, 72 s
    PASS  clocks       10 of 10 items passed, 121 s
    figures: period_ns=8.016 setup_slack_ns=0.15746 hold_slack_ns=0.091268
    SIGNOFF PARTIAL dms_fast (not signed off): 3 passed; not run: ...

The worst clock slew of the layout is at a spare flop, 93.44 ps at
``spare_lane_pair_3_8_flop/CLK`` against the limit of 150 ps. The figure
``clock_skew_ns`` reads 1.715 ns, because the four flops on branch nets
are clocked early. No path starts or ends at a spare flop, and the port
registers stay within 0.117 ns of the mean. ``make eq-placed`` proved the
placed netlist equal to the RTL (EQUIVALENT, exit 0) and ``make early``
passed at both grades.

8 Memory self-test in the layout
================================

8.1 Placement
-------------

The controller's 49 registers stand at x 1,464 to 1,625 um and y 333 to
397 um, in the gap of the south SRAM row between pairs 1 and 2, straight
above its ports (x 1,504 to 1,591 um on the south edge). Its 16 command
registers lie in the same box. The pair logic of pairs 1 to 3 stands near
the controller and the capture strips, and that of pair 0 spreads from
x 491 um to the gap. At 8.016 ns and the slow corner the worst path into
the controller (the ``mbist_run`` port register) keeps +1.78 ns, the worst
from the controller to its ports +2.93 ns, and the worst into the pair
logic +2.37 ns. No placement region was added, because neither the
placement nor the timing shows a need for one.

8.2 Routing
-----------

Global routing was judged by the router's use and capacity of each gcell,
with ``make layout-channel``, on release 2.0 (release_2_0_rebuild) and on
spare_r9_beside. Each SRAM has two bands over its width: the gcell row of
its pin edge, and the rows in front of it across the halo and the capture
strip (45 um). The worst of the four SRAMs of each row is given in the
following table, as use of capacity and gcells at capacity.

=====================  ======  ================================  ================================
Band                   Layer   release_2_0_rebuild               spare_r9_beside
=====================  ======  ================================  ================================
North row, pin edge    Metal2  99.9%, 376 full                   99.9%, 377 full
North row, pin edge    Metal4  99.9%, 378 full                   99.9%, 378 full
North row, pin edge    Metal5  40.8%, 0 full                     48.5%, 1 full
North row, in front    Metal3  34.2%, 0 full                     40.0%, 1 full
North row, in front    Metal5  48.8%, 0 full                     53.3%, 2 full
South row, pin edge    Metal5  50.9%, 2 full                     44.6%, 0 full
South row, in front    Metal5  58.2%, 7 full                     54.1%, 0 full
Whole channel          Metal3  38.1%, 21 full                    40.7%, 74 full
Whole channel          Metal5  52.9%, 427 full                   52.9%, 617 full
=====================  ======  ================================  ================================

Metal2 and Metal4 in the gcell row of the north SRAMs' pin edge are full
in both layouts, because the macro covers most of that row's tracks and
its pins take the rest. The BIST pins add at most 8 points of use in
front of an SRAM, and the channel gains full gcells on Metal3 and Metal5
from the command broadcast and the spare cells (419 on Metal5 with the
spares alone, run spare_r3). Global routing ended with an overflow of 0
in both, and the router and the ECO stage left 0 violations and 0 antenna
violations.

8.3 BIST timing
---------------

Each SRAM's four clock pins (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) are on
one net in the final DEF of spare_r9_beside, 8 of 8. The BIST inputs and
the bound on the BIST enables at 8.016 ns are given in the following
table, from the flow's final report and from a session on the sign-off
parasitics of ``build/so_spare_fast``.

=================================  ===================  ===================
Check at 8.016 ns                  Slow corner          Fast corner
=================================  ===================  ===================
BIST input setup, flow             +4.98 ns             +6.70 ns
BIST input hold, flow              +0.243 ns            +0.085 ns
BIST enable bound, flow            +4.948 ns            +6.747 ns
BIST input setup, sign-off SPEF    +4.925 ns            +6.645 ns
BIST input hold, sign-off SPEF     +0.256 ns            +0.114 ns
BIST enable bound, sign-off SPEF   +4.849 ns            +6.626 ns
=================================  ===================  ===================

The worst setup is at ``g_pair[3].u_high`` A_BIST_DIN[23], the worst
hold at ``g_pair[2].u_high`` B_BIST_ADDR[5] and the worst bound at
``g_pair[3].u_low`` A_BIST_EN.

The hand-off read-back of spare_r9_beside failed in the four functional
sessions and passed in the two shift sessions. The hand-off constraints
carry the one-period bound on the 16 BIST enable pins, and the static
timer of the read-back warns on each of them, because the macro's Liberty
gives these pins no check::

    FAIL  read_sdc                 dms_top.sdc on dms_top.v with the kit's slow Liberty, messages:
          Warning 1551: build/dms/handoff/dms_top.sdc line 388,
          'u_line_buffer.g_pair[0].u_high.u_macro/A_BIST_EN' is not a valid endpoint., ...
    HANDOFF READBACK FAIL (1) func slow

The place-and-route tool and the sign-off timing read the same bound as
paths that end at these pins, as the table above shows. The failure comes
with the memory-test constraints and not with the spare cells, and it was
left open.

8.4 Hold buffers
----------------

The hold buffers of each layout were traced forward through buffers to
the pins they delay, by a script outside the repository, and sorted by
the stage that added them, from the repair messages of each stage's log.
The final count is that of the hold buffers on the final DEF. The counts
are given in the following table.

====================  ====  ============  =======  =====
Layout                Tree  Global route  ECO      Final
====================  ====  ============  =======  =====
release_2_0_rebuild   83    0             82       165
spare_r3              81    431           0        512
spare_r5              345   232           26       606
spare_r9_beside       482   147           26       657
====================  ====  ============  =======  =====

In spare_r9_beside the buffers lie ahead of the configuration registers
(343 buffers at their D pins and 208 at their scan inputs, a buffer ahead
of both counted twice), other scan links (about 100), the input register
(31), ``m_axis_tdata`` (24) and the memory test (18 buffers reach a BIST
pin, 38 BIST pins in all, and 23 are ahead of the controller and pair
registers). The configuration's staging, shadow and active sets sit on
three gated branches, and a transfer between them is a short path across
two branches, whose skew the tree builder balances coarsely. With the
memory test the tree stage already reads those ends below the 0.10 ns
margin (613 ends in spare_r9_beside), so most buffers now come at the
tree and not at global routing. The buffers were not chased.

9 Not checked
=============

The full sign-off was not run on spare_r9_beside. Its scan shift
simulation (8 chains, 7,700 shifts, 0 errors) and four-state simulation
passed, and its hand-off read-back failed as section 8.3 gives. The
clock slew of the spare flops and the figures of section 7.5 rest on one
layout. The other runs of section 7.1 had no sign-off run. The flop reach
of 75 um was set from the power budget of run spare_floor and was not
swept.
