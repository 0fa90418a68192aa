.. ===========================================================================
.. fast_grade_release_2_0.rst
.. Layout runs of the 124.75 MHz grade
.. ===========================================================================

==============================
Release 2.0 fast grade
==============================

1 Runs
======

Every run rebuilt the layout from synthesis or global placement with the
fast grade's functional constraints (8.016 ns) at eight threads. Slack in
the following table is the flow's own report at the slow corner: after the
tree (``5_cts.rpt``), after global routing (``6_grt.rpt``) and on the final
database with its extraction (``6_final_125mhz_slow.rpt``, before run
fast_r9 ``6_final_slow.rpt`` with the same constraints).

===========  ==================================================================  ========  ========  ==============  ========
Run          Change                                                              Tree      Global    Overflow        Final
===========  ==================================================================  ========  ========  ==============  ========
fast_r1      release 1.2 RTL, lanes free, SRAM lead 0.40 ns on the mean of all registers  -0.155    -0.293    0               -0.255
fast_r2      lane-pair regions holding registers and gates only                  -0.689    failed    21% of the die  not run
fast_r3      regions also take each pair's own fan-in logic                      -0.218    failed    1% of the die   not run
fast_r4      80 um band on the channel's north side left free                    -0.004    failed    1 track         not run
fast_r5      lane pair 4's region 660 um wide                                    -0.005    failed    1 track         not run
fast_r6      routing cut 0.10, lead 0.60 ns on each SRAM's capture registers     -         -0.051    0               -0.130
fast_r7      lead 0.70 ns, retune beyond 0.05 ns                                 -         -         0               +0.020
fast_r8      lead 0.90 ns                                                        -         +0.146    0               -0.064
fast_r9      blend decision values loaded at frame start                         -         +0.163    0               +0.120
===========  ==================================================================  ========  ========  ==============  ========

2 Causes and fixes
==================

Run fast_r1 timed release 1.2's RTL, built for the faster clock, and left
two classes of path. Of 172 failing endpoints, 171 were SRAM reads into the
``low_e3`` and ``high_e3`` capture registers (worst -0.255 ns) and one was
a blend gate enable from the active set (-0.117 ns). The weight table and
gain stage paths, which fail when release 1.1's layout is timed at
8.016 ns, met once the layout was built for that clock. The worst read::

    u_line_buffer.g_pair[2].u_low.u_macro/B_CLK       1.566
    u_line_buffer.g_pair[2].u_low.u_macro/B_DOUT[6]   7.825    9.390
    u_line_buffer.g_pair[2].low_e3[6]/CLK                      9.456 (1.692 + 8.016 - 0.290 + 0.039)
    library setup time                               -0.321    9.135
    slack (VIOLATED)                                          -0.255

The capture registers sat 0.11 ns ahead of the register mean, so the
0.40 ns lead on the mean was 0.126 ns on this register. The lead is now
measured on each SRAM's own capture registers (specification, section
12.3).

In run fast_r2 only the lanes' registers and gates were held to their
regions. Their logic, which carries no module name after synthesis, went
into the arm, the tree skew rose to 1.47 ns and global routing reported
3,756 nets crossing the north SRAM row's lower edge. Run fast_r3 moved
every logic cell whose fan-out reaches one pair's registers alone into that
pair's region (4,580 to 4,688 cells a pair). The configuration sets then
stood in the gap, and their active set turned at the gap's corners towards
both ends of the channel::

    violation type: Horizontal congestion
        comment: capacity:28 usage:36 congestion:8
        bbox = (1389.6000, 734.4000) - (1396.8000, 741.6000)

Run fast_r4 left an 80 um band along the channel's north side without
regions, and the configuration sets and the write path went there. One
gcell edge inside lane pair 4's region stayed one track over, with free
tracks left, and widening that region (fast_r5) moved it to another gcell.
Run fast_r6 lowered the even routing cut from 0.15 to 0.10 and routed
without overflow.

Runs fast_r6 to fast_r8 set the SRAM lead. At 0.60 ns the leads ended at
0.477 to 0.732 ns after routing and the pair 3 high-gain read missed by
0.130 ns, because the lead formula had left out the derate of the two clock
paths (design review, row G1). At 0.70 ns the read met by 0.025 ns, and at
0.90 ns every read met by more than 0.15 ns. The blend gate enable then set
the worst path (-0.064 ns), and run fast_r9 took the decision values from
registers loaded at frame start (specification, section 12.4), which left
the final worst path at +0.120 ns on an SRAM read.

The sign-off timing of run fast_r9's layout (``signoff run
signoff/dms_fast.toml --only slack,clocks,electrical,corners``, run
fast_slack_r9) passed with setup +0.110 ns and hold +0.084 ns.

3 Figures before and after
==========================

The following table compares the first and last runs.

====================================  ===============  ===============
Figure                                fast_r1          fast_r9
====================================  ===============  ===============
Cells after synthesis                 33,006           33,610
Registers                             5,365            5,450
Final setup WNS at 8.016 ns, slow     -0.255 ns        +0.120 ns
Final TNS                             -17.926 ns       0
Final hold WNS, slow and fast         +0.227 ns        +0.243, +0.071 ns
SRAM lead on capture registers        0.126 ns worst   0.692 to 0.958 ns
Starting utilization                  53.13 %          53.33 %
====================================  ===============  ===============

4 Release run
=============

``make signoff`` in a clean clone of ``2ad3158`` beside the lock, with an
empty build folder (run make_signoff_release_2_0), rebuilt the layout of
run fast_r9 with the antenna margin of 20, and both sign-off runs passed::

    SIGNOFF PASS dms: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dms_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off gave setup +1.714 ns at 103.95 MHz and +0.110 ns at 124.75 MHz,
and hold +0.084 ns, at the slow and fast corners with extracted
parasitics. Run rec_r9 before it had failed the antenna check on one SRAM
address net (ratio 203.35 against 200) and the fast grade's power check,
whose workload ran at 9.62 ns. The antenna margin went from 10 to 20 and
the fast grade's workload runs at 8.016 ns.

5 Not checked
=============

The runs judged placement and routing by the flow's own timing and
overflow. Sign-off was run on fast_r9 alone. The scan enable's change from
shift to capture is timed in neither sign-off mode (design review, row G3).
