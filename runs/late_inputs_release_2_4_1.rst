==============================================================
Release 2.4.1 input data gate rule on late inputs
==============================================================

1 Fault
=======

The input data gate rule of ``dms_stream_in`` took ``s_axis_tvalid`` and
``scan_en`` at the falling edge of ``clk``, while the gate latch takes its
enable at the end of the low phase. The specification, section 12.1, gives
a 4.8 ns input delay at both grades, which at 8.016 ns lets an input
change 0.79 ns after the falling edge, and the input window at the ``clk``
pin of the integration notes, section 5, reaches 6.354 ns at 9.62 ns. Such
an input was counted a cycle late. The gate and every port behaved as the
interface datasheet, section 11.2, says, but the assertion stopped the
simulation. Release 2.4 had moved every other gate rule to the rising
edge. This one kept the falling edge because it takes no reset term.

2 Test
======

The reset bench presents every input as late as ``+input_delay_ns`` sets,
and its run ``late_inputs`` sends a configuration packet and a four-row
frame at T = 962 after 20 idle cycles (commit ``67d5d2f``). On the release
2.4 RTL both timings failed in both simulators (run late_inputs_r1), while
every output port was right (0 mismatches in 13,542 samples).

=============================  ======================  =================================================
Run                            First message           Messages
=============================  ======================  =================================================
8.016 ns, inputs at 4.8 ns     216.432 ns, cycle 27    10 in the simulator, alternately "passed an edge
                                                       that its rule holds" and "held an edge that its
                                                       rule passes", at each end of a burst of beats
9.62 ns, inputs at 6.3 ns      259.74 ns, cycle 27     the same
=============================  ======================  =================================================

Cycle 27 is the cycle after the first packet beat. Verilator stops at the
first message. With the default 0.1 ns drive both runs passed. A delay of
0, -1 or 12 ns at 9.62 ns, and of 8.016 ns at 8.016 ns, fails the run as
outside the period.

3 Mend
======

The rule now runs at both clock edges, checks the gated clock at the
falling edge and takes its terms at the rising edge that ends the cycle
before (commit ``d30b474``). No other rule of the RTL samples a port at
the falling edge. The configuration unit's decision-value rule still runs
there, but it reads registers only. Synthesis ignores the rule, and the
synthesized netlist was byte for byte that of release 2.4.

The following table gives the runs after the mend.

==============================  ==================================================  ================
Check                           Result                                              Run
==============================  ==================================================  ================
``make reset-bench``            7 of 7 in the simulator and in Verilator            late_inputs_r2
``make gate-faults``            16 of 16 planted gate faults caught                 gate_faults_r1
==============================  ==================================================  ================

4 Sign-off
==========

``make signoff`` in a clean clone of ``d30b474`` beside the lock, with an
empty build folder, gave **SIGNOFF PASS dms: 30 passed** and **SIGNOFF
PASS dms_fast: 30 passed** (record compared, 22 of 22) and every own check
passed. make exited 0 after 2,787 s, and the flow from the RTL to the
hand-off views took 243 s (run make_signoff_release_2_4_1, verdict lines
in runs/excerpts/make_signoff_release_2_4_1.txt). The synthesized and
final netlists, the final DEF, database and GDS and all 16 hand-off views
were byte-equal to those of run make_signoff_release_2_4 (run
layout_compare_release_2_4_1), and every verdict and figure line of the
log matched that run's. Coverage with the reset bench stayed at 99.35% of
lines and 98.43% of branches, and the mutant check caught 30 of 30 and 18
of 20, the same two lane blend terms surviving. CI passed 13 of 13 steps
in 1,713 s (run ci_release_2_4_1).

5 Not checked
=============

No long random run was made with late inputs, because the top-level
testbench fixes its drive at 0.1 ns after the edge. The reset bench has
not run on a netlist.
