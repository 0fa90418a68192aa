.. ===========================================================================
.. power_first_routed.rst
.. Power ratios of the first routed netlist
.. ===========================================================================

==========================================
Power ratios of the first routed netlist
==========================================

1 Run
=====

``make power`` measured the routed netlist ``build/dms/layout/6_final.v``
(SHA-256 ``c93ff0b6f74aeffe``) with its nominal extraction at the typical
corner, 1.20 V and 25 C. The ``fullload`` and ``dark`` cases were simulated
on the netlist without delays, and the bench passed in all three window
runs. The windows are those of the verification plan, section 3.

The measured figures are given in the following table.

========================  ==========  ==========
Figure                    Value       Limit
========================  ==========  ==========
Full-load power           34.06 mW
Blanking power            2.71 mW
Dark-scene power          18.55 mW
Blanking ratio            7.96 %      15 %
Dark-scene ratio          54.46 %     55 %
========================  ==========  ==========

Both ratios are met. The dark scene is 0.19 mW below its limit of
18.73 mW, so a small change of the clocked register count or of the tree
can move it past the limit.

The placed netlist of the same layout (``POWER_STAGE=placed``, parasitics
estimated from placement) gave 28.28, 1.08 and 14.08 mW, or 3.83 % and
49.78 %. It has no clock tree. The tree and the routed wires add 5.78 mW at
full load, 1.63 mW in blanking and 4.47 mW in the dark scene, so an
estimate from placement is low for both ratios.

2 Power analysis engine
=======================

The first analysis of the same activity ran in sta and missed the dark-scene
limit. Its register power did not agree with the Liberty tables. An idle
``sg13g2_sdfrbpq_1`` draws about 0.0107 pJ per clock edge from the
state-dependent tables of its CLK pin, which is 2.2 uW at 103.95 MHz, and
sta gave 4.60 uW for the idle register ``u_reset_sync.stage[1]``.

sta and openroad add the internal power group without a ``when``
condition to the groups that have one. In the Liberty format that group
covers only the states that the others leave out, so the clock pin was
counted twice in most states. The analysis now runs in the place-and-route
tool, which gives the same register 2.31 uW (Dannevirke-DMS flow tools,
section 6, whose log excerpts hold the report lines). The following table
compares the two on the same netlist and activity.

========================  ==========  ==========  ==========  ==============  ==============
Engine                    Full load   Blanking    Dark        Blanking ratio  Dark ratio
========================  ==========  ==========  ==========  ==============  ==============
sta                       41.40 mW    3.78 mW     24.32 mW    9.12 %          58.75 %
place-and-route tool      34.06 mW    2.71 mW     18.55 mW    7.96 %          54.46 %
========================  ==========  ==========  ==========  ==============  ==============

Combinational and clock-tree power agree within 1.3 % between the two.
Only the register group differs (24.41 mW against 17.16 mW at full load).

3 Blanking and dark power by clock domain
=========================================

Each register and clock-tree buffer is counted with the clock gate that
drives it, and logic is given separately. The following table gives the
standard-cell power of each domain, with the share of the window's total.

=================================  =====  ============  ==============  ==============  ==============
Domain                             Regs   Enable duty   Full load       Blanking        Dark
=================================  =====  ============  ==============  ==============  ==============
clk, ungated                       465    1             3.27 mW         2.68 mW 98.8 %  2.90 mW 15.6 %
Lane pairs 0 to 4                  1,770  0.64 (0.57)   11.54 mW        0.01 mW         6.51 mW 35.1 %
Back end (``u_backend_gate``)      912    0.64          5.34 mW         0.00 mW         2.82 mW 15.2 %
Window (``u_window_gate``)         406    0.64          2.56 mW         0.00 mW         1.32 mW 7.1 %
Line buffer, four pairs, current   480    0.64 (0.57)   3.97 mW         0.01 mW         2.11 mW 11.4 %
Configuration sets                 1,032  0             0.07 mW         0.01 mW         0.03 mW 0.2 %
Data-path logic                                         7.31 mW         0.00 mW         2.86 mW 15.4 %
=================================  =====  ============  ==============  ==============  ==============

The enable duty is the share of the window's cycles in which the gate is
open, in the dark scene. Lane pair 4 and the current-row line buffer open
for 0.57 of the cycles, the others for 0.64, against 961 steps in 1,540
clocks (0.62).

Blanking power is the ungated domain alone. Its registers draw 1.05 mW
(row timing 0.37 mW, line-buffer addresses and write data 0.26 mW, the
output stream with its 96 data bits 0.22 mW, the input stream 0.12 mW,
configuration 0.06 mW), and the root of the tree with the eight SRAM clock
taps draws 1.63 mW.

The dark scene keeps 88 % of the ungated domain's full-load power, 52 to
57 % of each gated domain's, and 39 % of the logic power. The lane pairs,
the back end and the ungated domain make up two thirds of it.

4 Static drop at full-load activity
===================================

The static drop of the routed grid was computed at the activity of the
``workload`` run, on which the sign-off power and drop figures are based,
and at full-load activity. The supply was fed from the whole top grid
layer at 1.20 V, as in the placement report. The figures include the
SRAMs at their typical model, so they are estimates. They are given in the
following table.

=================================  ============  ==============  ==============
Activity                           Total power   VDD drop        VSS drop
=================================  ============  ==============  ==============
``workload`` run, T = 1,540        35.6 mW       5.51 mV 0.46 %  4.41 mV 0.37 %
Full load, T = 962                 77.1 mW       5.92 mV 0.49 %  7.59 mV 0.63 %
Every net at 0.2 per clock         86.7 mW       6.09 mV 0.51 %  7.75 mV 0.65 %
=================================  ============  ==============  ==============

Full load draws 2.2 times the power of the ``workload`` run, and its VSS
drop is 1.7 times larger. A drop figure taken from the ``workload`` run
therefore understates the worst case, which stays far below the 3 % limit.
A flat activity of 0.2, as the placement report takes, gives more power
than full load.

5 Not checked
=============

The simulation has no delays, so glitches are not counted in any window.
The SRAM power is excluded from the ratios by the limits' definition. The
drop figures above come from a check outside the flow and were not compared
with the sign-off report, which had not been run on this layout.
