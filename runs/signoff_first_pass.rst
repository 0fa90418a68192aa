.. ===========================================================================
.. signoff_first_pass.rst
.. First whole sign-off run of level dms
.. ===========================================================================

===============================
First whole sign-off of dms
===============================

1 Runs
======

The layout was built from synthesis to the hand-off views with
``make synth place route finish handoff`` (46 s at eight threads) and the
whole sign-off was run on it twice with ``signoff run signoff/dms.toml -j 8``.
The first run passed every check except ``record``, which reported that
runs/signoff.csv held no row for dms. The second run, with ``--record``,
wrote the figures and gave ``SIGNOFF PASS dms: 29 passed``, with frozen,
rebuilt, levels and faults not applicable. Both runs read the same layout.
The verdict lines are in runs/excerpts/signoff_first_pass.txt.

2 Figures
=========

The main figures of the passing run are given in the following table.

==================================  ====================  ==========================
Figure                              Value                 Bar
==================================  ====================  ==========================
Setup slack, func, slow             +1.336 ns             >= 0
Hold slack, func, fast              +0.068 ns             >= 0
Hold slack, func, slow              +0.261 ns             >= 0
Setup slack, shift, slow            +26.17 ns             >= 0
Hold slack, shift, fast             +0.077 ns             >= 0
Clock latency, slow                 1.704 ns
Clock skew                          0.220 ns
Port register skew                  0.121 ns              0.5 ns (block with macros)
Clock pin slew, typical             54.7 ps               150 ps
Static IR drop                      0.059% (0.71 mV)      3%
Power, workload run                 40.16 mW              (SRAMs 14.69 mW)
Synthesized cells                   33,133                62,000
Placed cells                        39,267
Cell area                           639,636 um2
Router violations, DRC markers      0, 0
Bench figures                       960, 3,097, 0         960, 3,100, 0
==================================  ====================  ==========================

The DRC took 30 minutes of the 37-minute run. The density rules were not
checked, since the block has no metal fill and sign-off does not ask for
them. The static IR drop is fed with ideal supplies over the 34 TopMetal1
pin shapes of each rail, so it is the block's own share and leaves the
chip's TopMetal2 grid and package the rest of the 3%.

3 Whole run with the own checks
===============================

``make signoff`` was then run at commit 50cda5b on the same layout. The
sign-off command gave ``SIGNOFF PASS dms: 30 passed``, ``record`` now
comparing the 17 recorded figures within their 2%, and the own checks that
follow it passed: scan shift through the eight chains, the four-state
simulation of the final netlist, the floorplan check and the power ratios
(blanking 7.96%, dark scene 54.46%). The make run exited 0. Its verdict
lines are in runs/excerpts/make_signoff_final.txt.
