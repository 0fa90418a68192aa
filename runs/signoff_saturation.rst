.. ===========================================================================
.. signoff_saturation.rst
.. Sign-off after the saturation flag change
.. ===========================================================================

==========================================
Sign-off after the saturation flag change
==========================================

1 Cause and change
==================

The second reading of the plan (design review, row S1) showed that direction
scoring excluded every sample with H' at or above the knee. Above the knee
the fused value is the scaled low gain, which is valid until the low-gain
code clips, so edges over most of the fused range fell back to bilinear.
The fusion lane now flags a sample saturated only when its low-gain code is
4095, and the knee only clears the weight. The flag is taken from the raw
code at E4 and carried through two new register stages per lane, 20 flops
in all. The interface datasheet, the reference model and every generated
case changed with it, and the ``lanes`` and ``resets`` cases gained the
frames of rows S1 and S3.

The bench, coverage and mutant checks passed on the changed RTL
(``make bench``). The same cases with the previous lane failed in all ten
runs, the bright-edge frame of ``lanes`` alone in 3,287 of its 7,680 beats.

2 Layout
========

The flow was run again from synthesis to the hand-off views with no change
to constraints, floorplan or stage settings. Synthesis gave 31,527 cells
against 33,133 before, because the saturation flags no longer depend on the
knee compare of each lane, and the starting utilization fell from 52.93% to
52.59%. The stage reports of the new layout are given in the following
table.

========================  ==========  ==========  ==========  ==========
Stage                     Setup WNS   Setup WNS   Hold WNS    Hold WNS
                          slow (ns)   fast (ns)   slow (ns)   fast (ns)
========================  ==========  ==========  ==========  ==========
Placement (ideal clock)   0.545       2.823       -0.521      -0.209
Clock tree and repair     0.388       2.675       0.156       0.093
Global route              0.600       2.821       0.064       0.029
Detailed route and ECO    0.639       2.950       0.172       0.028
Final, one corner each    1.451       3.547       0.237       0.066
========================  ==========  ==========  ==========  ==========

The global route left no gcell edge over capacity, and the router and the
antenna check left no violation.

3 Sign-off
==========

``signoff run signoff/dms.toml -j 8 --record`` on this layout (RTL of commit
``bd1e0c9``) gave SIGNOFF PASS with 29 checks passed, and frozen, rebuilt,
levels, faults and record not applicable. It rewrote runs/signoff.csv. The
main figures before and after the change are given in the following table.

===============================  =================  =================
Figure                           Before (6439c27)   After (bd1e0c9)
===============================  =================  =================
Synthesized cells                33,133             31,527
Cell area (um2)                  639,636            635,360
Setup slack, func slow (ns)      +1.336             +1.442
Hold slack, func fast (ns)       +0.068             +0.078
Hold slack, shift fast (ns)      +0.077             +0.088
Port register skew, slow (ns)    0.121              0.118
Clock slew, typical (ps)         54.7               52.4
IR drop, VDD                     0.059 %            0.104 %
Workload power (mW)              40.16              40.05
Wire length (m)                  2.303              2.272
===============================  =================  =================

The IR drop rose to 1.25 mV at a clock leaf buffer near the channel centre,
against 0.71 mV before, and stays far below the 3% limit. It is still the
block's own share with ideal supplies at the TopMetal1 pins.

``make power`` on the new netlist (SHA-256 ``12a6d7b5370b41a1``) gave the
following ratios.

========================  ==========  ==========  ==========
Figure                    Before      After       Limit
========================  ==========  ==========  ==========
Full-load power           34.06 mW    33.91 mW
Blanking power            2.71 mW     2.61 mW
Dark-scene power          18.55 mW    18.41 mW
Blanking ratio            7.96 %      7.69 %      15 %
Dark-scene ratio          54.46 %     54.28 %     55 %
========================  ==========  ==========  ==========

The dark scene is now 0.24 mW below its limit, against 0.19 mW before.

``make signoff`` was then run in a clean clone of commit ``a5d8770`` with an
empty build folder. It rebuilt the design from the RTL to GDS in 33 minutes
58 seconds (8 threads for the layout stages). The sign-off command gave
SIGNOFF PASS dms with 30 checks passed, the record compared against
runs/signoff.csv among them, and every figure it reports equalled the run
above. The own checks that followed all passed: scan shift through the 8
chains of 635 or 636 registers (6,996 shifts, 0 errors), the four-state
simulation (19,507 cycles, no unknown control output), the floorplan check,
the power ratios (7.69% and 54.28%) and the hand-off read-back at both
corners. Its verdict lines are kept in runs/excerpts/ under the run's name,
make_signoff_saturation.

4 Other runs on this layout
===========================

The kit's antenna deck was run once on the GDS in a stricter form, in which
diffusion that only a higher metal joins to a net does not count as its
diode. It found no marker in about 9 minutes. The deck copy is not kept in
the project, so this run is not repeatable from it.

``make handoff-readback`` passed at both corners. Its figures are in the
integration notes, section 1.
