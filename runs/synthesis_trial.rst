.. ===========================================================================
.. synthesis_trial.rst
.. Trial synthesis and the number of scored directions
.. ===========================================================================

===================================================
Trial synthesis and the number of scored directions
===================================================

1 Runs
======

The whole RTL was synthesized at the slow corner (``make synth``, every
register kept, instantiated clock gates untouched) for each value of
``NUM_DIRECTIONS`` that the specification accepts. The first three runs used
the first direction unit, which took one decision per pixel. The last three
used the revised unit with one decision per pair and no 16-bit carry chain in
any stage. Counts include buffers and tie cells.

=====================================  ========  ========  ==========
Run                                    N = 4     N = 3     N = 2
=====================================  ========  ========  ==========
First direction unit, cells            33,940    32,393    30,866
First direction unit, logic cells      32,785    31,313    29,792
Revised direction unit, cells          35,419    33,364    33,141
=====================================  ========  ========  ==========

2 Diagnosis
===========

With the first direction unit the block met the clock in synthesis's own
estimate, but its standard timing report showed direction E11 at 10.95 ns
against a stage budget of 7.9 ns. Synthesis built each absolute difference
as a subtract followed by an increment, two ripple chains in series ahead of
an 18-bit three-term add, because the loose clock let it choose minimum-area
adders. Moving logic inside the stage did not help, because synthesis
rebuilt it. The revised unit works each difference in 8-bit blocks, sums the
terms in carry-save form and joins the block carries only at E13. Its worst
stage is 7.24 ns in whole-block synthesis with the 5% derate, for about 6%
more standard-cell area at N = 4.

The ten fusion lanes take about 19,200 cells at every value of N, so the
block stays above the planned 31,000. N = 2 (horizontal and vertical) is the
value nearest the plan and is the one that ``dms_top`` holds. The remaining
gap of about 2,100 cells (7%) is within the planned size's stated
uncertainty and far below the ceiling of 62,000.

3 Result
========

At N = 2 the netlist has 33,141 cells, 5,065 registers, 15 clock gates and
the eight SRAMs. The equivalence check proved it equal to the RTL
(``make eq``, exit 0). The bench passed all ten runs on the RTL
(``make bench``: row_clocks 960, latency_clocks 3,097,
latency_spread_clocks 0).
