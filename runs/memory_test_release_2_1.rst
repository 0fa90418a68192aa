.. ===========================================================================
.. memory_test_release_2_1.rst
.. Layout and sign-off runs of the memory self-test
.. ===========================================================================

==========================================
Layout runs of the memory self-test
==========================================

1 Runs
======

Each run built the layout from the RTL with the fast grade's functional
constraints (8.016 ns) at eight threads, before the spare cells joined the
flow. The flow's own final report at the slow corner and the sign-off
checks named are given in the following table.

========  ===============================================  ===============  ===============  ==========================================
Run       Change                                           Final setup      Final hold       Sign-off (``--only``)
========  ===============================================  ===============  ===============  ==========================================
mbist_r1  first RTL: the function's reset from a second    +0.106 ns        +0.042 ns        so_fast1: crossings FAIL; slack +0.110 /
          synchronizer stage fed by stage[0]                                                  +0.048 ns
mbist_r2  function's reset = stage[1] gated by the hold    +0.086 ns        +0.084 ns        so_fast2: crossings, structure, slack,
                                                                                              electrical pass; +0.051 / +0.074 ns
mbist_r3  design review fixes B1 to B3, one-period bound   +0.165 ns        +0.087 ns        so_fast3: 20 checks pass; +0.199 /
          on the BIST enables                                                                 +0.067 ns
========  ===============================================  ===============  ===============  ==========================================

2 Reset of the function
=======================

The first RTL held the function in reset through a flop of its own in the
reset synchronizer, whose D input was the first stage ANDed with the
controller's hold, so that its release came at the same edge as the
synchronizer's output. The sign-off crossing check failed it (run so_fast1)::

    fail reset/rst_n: rst_n to u_reset_sync.function_stage: stage 1 of 2
    (u_reset_sync.function_stage) must feed one flip-flop of its own clock
    and nothing else, and feeds backend_enable, g_lane_pair[0].lane_enable,
    ... rst_n to u_reset_sync.stage[0]: stage 1 of 2 (u_reset_sync.stage[0])
    must feed one flip-flop of its own clock and nothing else

Every flop that ``rst_n`` clears is read as the first stage of a
synchronizer, and the first stage fed two flops. A flop after stage[1]
would release the function a cycle later than the interface datasheet's
reset timing, which the locked cases hold. The function's reset is now
stage[1] ANDed with the inverse of the hold register, and the crossing
check passes (run so_fast2). The hold register is cleared by stage[1]'s
own reset and is set only while stage[1] is high, so the gate cannot
pulse. Synthesis warns about the gate on every reset pin that it feeds
(the registers that meet in it can change at one clock edge), which is
the case of the hold's set and release, where stage[1] stays high.

3 Timing
========

The worst setup path of run so_fast3 at 8.016 ns is the blend gate
enable of a lane of pair 3 (+0.199 ns), the SRAM reads have more margin,
and no path of the self-test is among the first hundred. The one-period
bound on the 16 BIST enable pins gives 16 excepted endpoints and passes
the sign-off exception check (6 exceptions). The self-test's BIST clock
pins share each SRAM's early branch net with A_CLK and B_CLK in the final
DEF, so its BIST inputs are timed against the branch that clocks them.

4 Not run
=========

These runs did not include the bench, coverage, mutants, gatesim, power
and IR checks, which ran on the merged design later, and had no spare
cells.
