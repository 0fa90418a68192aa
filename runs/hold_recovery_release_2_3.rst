==============================================================
Release 2.3 hold-buffer and cell-area recovery
==============================================================

1 Baseline
==========

The release 2.2 layout (run make_signoff_release_2_2, its build kept)
holds 657 hold buffers by ``make hold-count``, which reproduces the total of
the release 2.1 spare-cell record and replaces its script. The classes
differ from that record's, which counted pins and placed a buffer that
delays two classes in both. The release 2.3 RTL, which equals the patched
release 2.2 RTL by the equivalence checker in both modes (``make
eq-release``), gave 865 hold buffers through the unchanged flow (run
hold_r0), so the count moves by a third from one placement to the next.

2 Rounds
========

Each round ran the whole flow from the synthesized netlist, 70 to 80 s,
and was judged on the hold count after the tree, after global routing and
on the final layout, the tree report and the worst paths. Rounds hold_r1
to hold_r8 ran the flow at 7 threads on uncommitted edits of commit
``653ccb5``, the later ones at 8 threads, as make does. The tree stage of
hold_r6 and of the same flow at 8 threads gave the same set means to the
picosecond. Setup is the flow's final slack at 8.016 ns at the slow
corner, hold its fast-corner slack, both on its own extraction. Sign-off
slack was run where the row says so.

The rounds are listed in the following table.

=========  ======================================  =====  =====  =====  =======  ======  =====
Run        Change                                  Tree   Route  Final  Area     Setup   Hold
=========  ======================================  =====  =====  =====  =======  ======  =====
hold_r0    release flow                            313    642    865    724,103  0.126   0.066
hold_r1    margin 0 at tree and route, 0.05 ECO    27     638    694    720,808  0.148   0.061
hold_r2    no hold repair at global route          27     27     341    717,795  0.168   0.055
hold_r3    SRAM ties shared                        491    491    514    725,110  0.052   0.032
hold_r4    gates moved to tree nets                483    483    483    729,088  -0.007  0.048
hold_r5    scan stitched by clock branch           0      0      15     712,148  0.181   0.033
hold_r6    gates behind delay buffers              2      2      18     714,095  0.053   0.052
hold_r7    ECO margins setup 0.15, hold 0.07       2      2      66     714,496  0.083   0.069
hold_r8    ECO margins setup 0.15, hold 0.05       2      2      16     714,097  0.083   0.052
hold_r9    scan enable tree built by the flow      10     10     33     721,839  0.023   0.051
hold_r10   hold_r9, late SRAM misses count twice   10     18     24     716,668  0.014   0.052
hold_r11   late SRAM misses count twice            0      0      17     716,465  -0.028  0.052
hold_r12   hold_r11, ECO margins 0.15 and 0.07     0      0      66     716,929  -0.028  0.065
hold_r15   gates moved again, ties held, 0.09 ECO  1      1      63     703,497  0.120   0.065
hold_r17   tree leaves aim at 108 ps               0      0      47     702,503  0.194   0.052
hold_r18   read-back repair (final flow)           0      0      47     702,509  0.194   0.052
=========  ======================================  =====  =====  =====  =======  ======  =====

3 Causes and fixes
==================

Hold repair margin. Before any repair the tree stage of hold_r0 had 3
endpoints under 0 ns and 359 under the 0.10 ns margin at the fast corner.
Against release 2.2's sign-off, the placement's estimate after the tree
parted from sign-off by up to 0.17 ns either way, and 1% of the endpoints
by more than 0.07 ns. Hold_r1 moved the margin to the routed repair and
found the global-route stage adding 611 buffers with no margin, because
its estimate reads the tree's skew 0.13 ns larger than the extraction.
Hold_r2 left hold to the routed repair alone, which then padded 314 buffers
for 42 endpoints under the margin, since the router's repair also pads
endpoints that meet it narrowly. The hook that stops the padding and the
routed margin came next.

Configuration sets. In hold_r3 the shadow gate's clock pin landed 0.08 ns
ahead of the two others at the fast corner (0.319 against 0.401 ns), which
clocked the shadow set 0.054 ns ahead of the active set and took 309
buffers at the active set's D pins.

::

    staging  gate CLK fast 0.401  set mean 0.793 ns
    shadow   gate CLK fast 0.319  set mean 0.741 ns
    active   gate CLK fast 0.401  set mean 0.795 ns

Moving the shadow and active gates to earlier tree nets (hold_r4) did not
help alone, because the scan links between the sets and to their
neighbours still crossed branches: 483 buffers, most at scan inputs.
Stitching each region's chains by clock branch (hold_r5) took the count
to 15. The delay-buffer form of the gate order (hold_r6) was deterministic
but gave steps of 0.17 and 0.23 ns at the slow corner and moved the
largest-skew scan link onto the entry into the staging set (review row
L3), so hold_r15 went back to moved gates. In hold_r15 the shadow set
reached 0.896 ns against a target of 0.910 ns, and the active gate found
no net nearer its target than the shadow's (0.910 against 0.856 ns), so
the active and shadow sets are clocked together there. On the final layout
(hold_r17, hold_r18 and the release run, whose tree differs by its leaf
aim) the shadow set reached 0.984 ns against 0.976 ns and the active set
0.937 ns against 0.944 ns.

Routed margin. Sign-off slack of hold_r5 found the input register at
+0.005 ns, where the routed repair had read it above 0.05 ns. The routed
stage had read its constraints before the parasitics, so its port budgets
counted from a mean arrival without wires. With the order changed the
flow still read the input register 0.025 ns better, and a row-timing scan
link 0.064 ns better, than sign-off (hold_r6b and review row L1). The
margin became 0.09 ns.

SRAM branches. In hold_r6 to hold_r8 the global-route tune left the
``g_pair[3]`` high SRAM's branch 0.205 ns late, where another trial had
come 0.116 ns early, and the read path bound setup at 8.016 ns (+0.083 ns
in the flow, +0.014 ns at sign-off in hold_r6b). Late misses now count
twice, with 16 trials.

Ties. The tie repair leaves one tie on each of the 1,712 constant SRAM
pins. Sharing them in runs of up to 8 pins within 30 um left 288, but
the later repairs split them again (review row L2), so hold_r3 to hold_r12
gained nothing from it. Held as dont_touch in hold_r15 they stay shared,
and the cell area fell by 11,000 um2.

Release rehearsal. ``make signoff`` in a clean clone of ``e724a63``, the
flow of hold_r15 (run make_signoff_release_2_3_rehearsal, make exit 2 after
2,016 s), gave SIGNOFF FAIL at both levels with 28 checks passed and two
failed, and the hand-off read-back failed in its three fast sessions.

::

    fail slow_1p08V_125C: 1 of 41021 loaded nets have no or partial parasitics
         (unrouted or open?): spare_memory_test_0_tie1_net
    fail slew/func/typ_1p20V_25C: 154.38 ps (at most 150), spare_configuration_5_flop/CLK
    FAIL  sdc_mean_arrival  reference pin at 0.8551 ns, mean of 5623 registers 0.8264 ns,
          at the fast corner

Its scan shift, four-state simulation and floorplan check passed, and its
power was 29.898 mW at full load, 2.040 mW in blanking, 13.891 mW dark and
8.538 mW in the self-test at 103.95 MHz (35.879, 2.446, 16.670 and 10.245 mW
at 124.75 MHz). The self-test drew 5.0% more than release 2.2 and full
load 0.96% more. The instance power of the self-test put the rise in the
clock tree (3.90 to 4.24 mW), mostly in the gated branches of the shadow
and active sets and of the memory-test pairs, whose buffers the tree
builder had sized up: 474 8x buffers against release 2.2's 236, with its
leaves aimed at 83.6 ps where release 2.2's tree had reached 108 ps.

Hold_r17 aimed the leaves at 108 ps. Its tree took 342 2x, 588 4x and 161
8x buffers, and its power fell below release 2.2's in every scene (29.055,
1.964, 13.404 and 8.060 mW at 103.95 MHz; 34.868, 2.355, 16.084 and 9.671 mW
at 124.75 MHz). Its record run passed clocks, and ``--only
parasitics,antenna,routing`` on it failed antenna and parasitics:

::

    fail nets: 1 nets break an antenna rule: net11577 on Metal2 at
         u_line_buffer.g_pair[3].u_high.u_macro/B_BIST_ADDR[3] (ratio 257.52, at most 200.00)
    fail slow_1p08V_125C: 1 of 41370 loaded nets have no or partial parasitics
         (unrouted or open?): spare_memory_test_0_tie1_net

The router's own check passed net11577, and its extraction and wiring check
found the tie net whole. OpenROAD, reading the routed DEF, found both: the
tie net's two pins behind a stacked via on a routing patch come apart in
its extraction. The hand-off constraints, written in the slow session
alone, took a reference register 0.029 ns off the fast corner's mean.
Hold_r18 added the read-back of the routed DEF, a diode beside each
antenna pin that it finds, new routing on Metal2 for each split net (the
same net routed again on its old layers came back the same), and hand-off
constraints written in a session of both corners. Its final layout reads
back with no finding, and sign-off's antenna, parasitics, clocks, slack,
electrical and routing checks pass on it at 124.75 MHz (setup +0.143 ns,
hold +0.044 ns).

4 Failed rounds
================

Hold_r9 replaced the scan enable's tree of 1,254 buffers and inverters,
which the timing-driven placement and the repair had built for 5,571 loads,
by a tree of 798 buffers at the fanout limit. The repair rebuilt much of it
(1,010 fanout buffers against 592) and the cell area rose by 7,700 um2, so
the change was taken back. Hold_r11 and hold_r12 missed setup at 8.016 ns
on a path from the active set to a lane's multiplier, whose weak inverters
drive long wires, and the routed setup repair with a margin of 0.15 ns
stopped on the shadow gate's enable. The tree-stage setup margins of 0.10
and 0.15 ns were started and stopped unfinished when the review's findings
changed the next round.

5 Result
========

The figures of the final flow are those of the release run in the release
notes. The layout of hold_r15 (commit ``4ece8bd``) against release 2.2 is
given in the following table, with sign-off figures from run
record_release_2_3 on that layout.

==========================================  =============  =============
Figure                                      Release 2.2    Release 2.3
==========================================  =============  =============
Hold buffers (``make hold-count``)          657            63
Cell area, fill aside (sign-off)            719,226 um2    703,497 um2
Tie cells on SRAM pins                      1,712          288
Setup at 124.75 MHz, slow (sign-off)        +0.157 ns      +0.136 ns
Setup at 103.95 MHz, slow (sign-off)        +1.761 ns      +1.740 ns
Hold, fast, both modes (sign-off)           +0.091 ns      +0.050 ns
Wire length (sign-off)                      3.401 m        3.196 m
Workload power, SRAMs in (sign-off)         36.672 mW      36.802 mW
Spare groups, with a flop                   80, 26         77, 25
==========================================  =============  =============

The 63 hold buffers of hold_r15 delay the pins given below. A buffer that
delays a port's own buffer counts for the port.

=========================================  ========
Class of the delayed pins                  Buffers
=========================================  ========
``m_axis_tdata``, ``m_axis_tlast``         54
Other scan links                           4
Input register, D                          2
Memory test, BIST pin                      1
Register reset                             1
Logic input                                1
Total                                      63
=========================================  ========

The 54 buffers on the output stream come from the output hold budget of
0 ns from the mean arrival, which the routed stage reads about 0.05 ns
pessimistic against sign-off, because the reference register that the port
budgets take differs between a session with two corners and one with one
(review row L1). Sign-off's worst output hold on the layout is given in the
release record. No buffer delays a configuration set's D or scan pin.

Not run here: power of the scenes, scan shift, four-state simulation and
the hand-off read-back, which ``make signoff`` runs on the release build.
