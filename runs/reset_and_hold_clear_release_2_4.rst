==============================================================
Release 2.4 gate rules, self-test output clear and layout
==============================================================

1 Gate rules on a reset in the low phase
========================================

The clock-gate rules took the reset, and the registers that it clears, at
the falling edge of ``clk``. The reset bench asserts ``rst_n`` 2.4 ns after
a falling edge (cycle c), so the rules counted it in cycle c+1 while the
gate latches acted on it in cycle c. On the release 2.3 RTL (run
reset_bench_r1, commit ``0030fb7``) the four reset runs stopped at the
falling edge of cycle c+1, with the messages below. With
``+reset_phase=high`` all five runs passed.

==============  =====  ======================================================================
Run             Cycle  Messages
==============  =====  ======================================================================
reset_blanking  26     shadow and active gates passed an edge that their rules hold
reset_row       2267   shadow and active passed; pairs 0 to 3, write path, current row, lane
                       pairs 0 to 4, window, back end and output data held an edge that their
                       rules pass (16 messages)
reset_packet    51     staging held; shadow and active passed
reset_selftest  5027   controller, the four test pairs and line-buffer pairs 0 to 3 held
==============  =====  ======================================================================

The rules of these units now take every term at the rising edge that
ends its cycle (commit ``be36582``). The reset bench passed 5 of 5 runs in both
simulators, also at 8.016 ns (run reset_bench_r2), the top-level bench 12
of 12 in both, and ``make gate-faults`` caught 16 of 16 (run
gate_faults_release_2_4).

2 Self-test hold to the ports
=============================

``make hold-clear`` on the release 2.3 layout, rebuilt from ``beceea3``
(47 hold buffers, as the release), failed in all four sessions (run
hold_clear_rel23):

.. code-block:: text

   FAIL  no_clear_path          reached by the hold through a clear arc: 99 stream bits,
                                and scan_out[1], sts_cfg_applied, sts_cfg_rejected, sts_format_error
   HOLD CLEAR FAIL (1) func_125mhz slow

``scan_out[1]`` was reached because chain 1 ended on
``u_config.active[313]``, whose preset the function reset drives. The
first version of the script read the constraints before the tree was
propagated, so the port budgets counted from an arbitrary register and the
register-to-port slack at 8.016 ns read -0.124 ns on that layout. With
``clock_tree_built`` set before the constraints are read, as sign-off
does, it reads +1.981 ns.

3 Layout rounds
===============

Each round ran the whole flow from the synthesized netlist of the new RTL.
Setup is the flow's final slack at 8.016 ns at the slow corner, hold its
fast-corner slack, both on its own extraction. The lead is the smallest
slow-corner SRAM clock lead on the capture registers at global route and
final.

=======================  ==========================================  ======  =====  ===========  ====  =================
Run                      Change                                      Setup   Hold   Lead         Hold  Spare flop
                                                                                    grt / final  buf.  farthest
=======================  ==========================================  ======  =====  ===========  ====  =================
layout_release_2_4_r1    new RTL, chains end without a reset         0.235   0.094  0.740/0.779  22    131.4 um (fails)
layout_release_2_4_r2    spare flops held through the improvement    -0.044  0.068  0.755/0.575  22    50.0 um
                         pass
layout_release_2_4_r3    spare flops returned after legalization,    -       -      0.634/-      -     within 75 um
                         stopped at global route
layout_release_2_4_r4    as r3, late SRAM branch misses weighed 10   0.270   0.093  0.861/0.886  14    74.5 um
=======================  ==========================================  ======  =====  ===========  ====  =================

In r1 the improvement pass of the placement carried
``spare_lane_pair_3_6_flop`` from 5.7 um beside the lane pair 3 gate to
131.4 um from every sink of the ungated clock. Holding all 24 flops
through the pass moved the whole placement, and in r2 pair 0's high-gain
SRAM lost 0.18 ns of lead between global routing and the final layout. In
r3 only the two flops beyond 75 um went back, but the tree came out
shallower and the branch tune found no tap near pair 1's low-gain SRAM in
the right window. It kept a branch 0.163 ns late (cost 0.326 at a weight
of 2) over one 0.54 ns early (cost 0.54), and the global-route stage
stopped as it should. Section 12.3 of the specification leaves an early
branch over 1.5 ns against the capture registers' fast hold and 5.9 ns
against the SRAM inputs' setup, and a late one 0.22 ns, so r4 weighs a
late miss ten times. Its branches land up to 0.43 ns early.

4 Reach of the hold into the function
=====================================

The hold still clears the functional registers through their clear arcs,
which no timing check bounds. Run hold_reach_r1 read the final layout of
r4 in the timer with the clear arcs on, the functional constraints and
parasitics, and took the worst setup slack of every endpoint that the hold
register reaches, by class. The script was run outside the repository and
is not a check of the project.

====================================  =========  ==================  ==================
Endpoints                             Count      124.75 MHz, slow    103.95 MHz, slow
====================================  =========  ==================  ==================
SRAM memory enables (A_MEN, B_MEN)    16         +2.520 ns           +4.124 ns
SRAM write enables                    8          +2.527 ns           +4.131 ns
Other SRAM pins                       88         +1.056 ns           +2.660 ns
Lane-pair and other gate enables      17         +1.777 ns           +3.381 ns
Blend gate enables                    10         -1.633 ns           -0.029 ns
Register data pins                    2,167      -1.524 ns           +0.080 ns
====================================  =========  ==================  ==================

The SRAM enables are low well before the edge that ends cycle n+2, as the
quiet cycle before a BIST enable change needs. The blend gates sit behind
the lane-pair gates, which have closed by then, and the registers that
take a late value are held in reset or are read by no output before the
release. At the fast corner every class is met by 4.1 ns or more.

5 Not checked
=============

The reset bench has not run on a netlist, because sign-off's gate-level
simulation runs the top-level testbench alone. The reach of section 4 is
measured once and is not a check of the flow.
