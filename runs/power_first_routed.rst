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

3 Clock-pin energy against the Liberty tables
=============================================

The engine choice of section 2 rests on the reading of the internal power
groups, so it was checked with numbers on the signed-off netlist (SHA-256
``12a6d7b5370b41a1``) for every cell kind that carries the clock. Run
power_accounting first repeated ``make power`` on that netlist and its
nominal extraction and kept the activity dumps. It gave 33.905, 2.606 and
18.405 mW, or 7.69 % and 54.28 %, the figures of run
make_signoff_saturation to the last digit. ``make power-cells`` then took
samples from the dark window and compared both engines with the typical
Liberty tables.

3.1 Internal power groups
-------------------------

The netlist holds 5,021 ``sg13g2_sdfrbpq_1`` and 64 ``sg13g2_sdfrbpq_2``
registers, 15 ``sg13g2_slgcp_1`` clock gates and no other flip-flop or
latch. The tree is built of ``sg13g2_buf_2`` to ``sg13g2_buf_16``.

Both register cells have the same groups. The CLK pin has seven groups
with a ``when`` condition and one without. Four conditions hold only in
scan mode and one only in reset. The remaining two cover the idle states of
functional mode, in which D equals Q. No condition covers a functional
clock edge that changes Q, so the group without a condition serves exactly
that edge. Its tables are copies of idle-state tables, the rise table from
a state with Q at 0 and the fall table from one with Q at 1. The Q pin has
groups for SCE and for !SCE and one without a condition, whose tables
equal those of SCE and are about twice those of !SCE. The D and SCD pins
each have one conditioned group with the same tables as their group
without a condition. The clock gate has a single unconditioned group on
CLK and one on GCLK, and the buffers one on X.

In the Liberty format a group without ``when`` applies to the states that
no conditioned group of the pin covers. Each state's energy is therefore
formed as follows:

- Idle: both clock edges from the conditioned idle group.
- Toggling: the rising edge from the group without a condition, the Q edge
  from the !SCE group and the falling edge from the idle group of the new
  state. The data edge that caused the toggle is counted on D.
- Gated off: no clock edge, and leakage from the state-dependent leakage
  groups.

The cell's own scan mode supports this reading. There every toggle state
is conditioned, the rising clock edge costs 0 and the whole toggle sits in
the Q pin's SCE group, so one scan toggle costs 32.15 fJ. The functional
toggle costs 32.16 fJ under the Liberty meaning. With the unconditioned
group added it would cost 48.72 fJ, and an idle cycle 44.29 fJ, more than a
toggle in scan mode.

3.2 Energy per clock cycle
--------------------------

The following table gives the energy of one clock cycle, rising and falling
edge, in each state at 1.20 V and 25 C. The first column looks the clock
pin up at a slew of 0 ps, as both engines do (section 3.4). The second uses
the slew that the place-and-route tool times at the sample named further
below, and the third adds the unconditioned group at 0 ps.

================================  =========  ==========  ================
Cell and state                    0 ps (fJ)  Timed (fJ)  Added, 0 ps (fJ)
================================  =========  ==========  ================
sg13g2_sdfrbpq_1 idle, Q at 0     21.67      21.33       43.69
sg13g2_sdfrbpq_1 idle, Q at 1     22.26      21.94       44.29
sg13g2_sdfrbpq_1 toggle, Q rises  32.16      31.80       48.72
sg13g2_sdfrbpq_1 toggle, Q falls  32.96      32.66       49.52
sg13g2_sdfrbpq_1 gated off        0          0           0
sg13g2_sdfrbpq_2 idle, Q at 0     21.66      21.43       43.69
sg13g2_sdfrbpq_2 idle, Q at 1     22.25      22.02       44.28
sg13g2_sdfrbpq_2 toggle, Q rises  36.62      36.36       53.21
sg13g2_sdfrbpq_2 toggle, Q falls  37.28      37.09       53.83
sg13g2_sdfrbpq_2 gated off        0          0           0
sg13g2_slgcp_1 closed             15.27      15.09       15.27
sg13g2_slgcp_1 open               30.45      30.11       30.45
sg13g2_buf_8 in the tree          74.98      74.01       74.98
sg13g2_buf_16 in the tree         153.15     151.82      153.15
================================  =========  ==========  ================

A data edge adds 20.2 fJ (``sg13g2_sdfrbpq_1``) or 20.4 fJ
(``sg13g2_sdfrbpq_2``) on D, and a scan-in edge as much on SCD, in both
readings. A register that is gated off draws 0.65 to 0.79 nW of leakage.
The slews and loads are those of the following samples.

=========  =======================================  =====================  ===========
Cell       Sample                                   Clock slew, rise/fall  Output load
=========  =======================================  =====================  ===========
sdfrbpq_1  ``u_row_timing.period[15]$_DFFE_PP1P_``  41.7/32.9 ps           14.4 fF
sdfrbpq_2  ``u_config.accept_e1$_DFF_PP0_``         29.9/24.3 ps           122.4 fF
slgcp_1    ``u_window_gate.u_cell``                 26.8/21.9 ps           19.0 fF
buf_8      ``clkbuf_leaf_35_clk``                   44.9/36.7 ps           46.3 fF
buf_16     ``clkbuf_leaf_0_clk``                    24.8/23.8 ps           180.7 fF
=========  =======================================  =====================  ===========

3.3 Samples in the dark window
------------------------------

The samples were picked from the dark window's activity, each the median
of its class by output activity, and the busiest register on the ungated
clock was added because the median registers toggle rarely in the dark
scene. Both engines read the same netlist, parasitics and dump. The tables'
figure sums the energy of every pin transition in the dump, each in the
state in which it occurs, over the window of 290.7 us. The following table
lists the samples.

==  ==============================================================  ============  ==============
#   Sample                                                          Class         Cells in class
==  ==============================================================  ============  ==============
1   ``u_row_timing.period[15]$_DFFE_PP1P_``                         idle          80
2   ``u_stream_out.m_axis_tdata[91]$_DFF_PP0_``                     toggling      376
3   ``u_row_timing.elapsed[0]$_DFFE_PP0P_``                         busiest       376
4   ``g_lane_pair[1].g_lane[1].u_lane.high_sample_e6[11]$_DFF_P_``  gate 0.64     3,537
5   ``u_config.shadow[257]$_DFF_PP0_``                              gated off     1,028
6   ``u_config.accept_e1$_DFF_PP0_``                                idle          1
7   ``u_line_buffer.row_e2[22]$_DFF_P_``                            toggling      8
8   ``u_line_buffer.row_e2[1]$_DFF_P_``                             busiest       8
9   ``u_line_buffer.g_pair[2].low_transport[18]$_DFF_P_``           gate 0.64     51
10  ``u_config.active[71]$_DFF_PP0_``                               gated off     4
11  ``u_window_gate.u_cell``                                        open 0.64     12
12  ``u_config.u_shadow_gate.u_cell``                               closed        3
13  ``clkbuf_leaf_35_clk``                                          ungated tree  39
14  ``clkbuf_leaf_0_clk``                                           ungated tree  8
==  ==============================================================  ============  ==============

Samples 1 to 5 are ``sg13g2_sdfrbpq_1``, 6 to 10 ``sg13g2_sdfrbpq_2``, 11
and 12 ``sg13g2_slgcp_1``, 13 ``sg13g2_buf_8`` and 14 ``sg13g2_buf_16``.
The following table gives their internal power in the dark window, with
the switching power of the place-and-route tool and the leakage of the
tables. Switching and leakage agree within 1 % between the tables and both
engines.

==  ============  =============  =========  =========  =========  =======
#   Tables, 0 ps  Tables, timed  P&R tool   sta        Switching  Leakage
==  ============  =============  =========  =========  =========  =======
1   2.314 uW      2.280 uW       2.314 uW   4.604 uW   0          0.72 nW
2   2.261 uW      2.226 uW       2.261 uW   4.549 uW   0.003 uW   0.66 nW
3   5.420 uW      5.389 uW       5.417 uW   7.943 uW   2.327 uW   0.71 nW
4   1.442 uW      1.420 uW       1.442 uW   2.903 uW   0.006 uW   0.66 nW
5   0             0              0          0          0          0.65 nW
6   2.252 uW      2.227 uW       2.252 uW   4.542 uW   0          0.79 nW
7   2.853 uW      2.831 uW       2.853 uW   5.142 uW   0.003 uW   0.75 nW
8   3.321 uW      3.292 uW       3.322 uW   5.086 uW   0.408 uW   0.77 nW
9   1.441 uW      1.425 uW       1.440 uW   2.896 uW   0.021 uW   0.78 nW
10  0             0              0          0          0          0.74 nW
11  2.594 uW      2.565 uW       2.594 uW   2.595 uW   1.811 uW   0.42 nW
12  1.587 uW      1.569 uW       1.587 uW   1.587 uW   0          0.42 nW
13  7.794 uW      7.693 uW       7.794 uW   7.794 uW   6.937 uW   0.69 nW
14  15.920 uW     15.781 uW      15.920 uW  15.920 uW  27.053 uW  1.39 nW
==  ============  =============  =========  =========  =========  =======

The place-and-route tool matches the tables at 0 ps within 0.1 % for every
sample. Samples 3 and 9 differ by 0.05 and 0.07 %, where pins sit at X for
part of the window. sta gives the idle and rarely toggling registers twice
the tables and the busiest ones 1.5 times. For the idle samples 1 and 6 its
figure equals the tables with the unconditioned clock group added to the
conditioned one. For the busiest registers it is higher still (7.94 uW for
sample 3, against 6.04 uW from the tables with that group added), which was
not analysed further. Both engines agree
with the tables for the clock gate and the buffers, whose clock pins have
no conditioned group.

3.4 Result
----------

The place-and-route tool's engine matches the Liberty tables for every
register, the clock gate and the tree buffers, and sta does not for the
registers. The measured ratios therefore stand as run
make_signoff_saturation gave them. The dark ratio is 54.28 %, 0.72 points
or 0.24 mW below the limit of 18.65 mW, and the blanking ratio is 7.69 %.

The constraints that the analysis reads leave the clock ideal, so both
engines look every clock pin up at a slew of 0 ps, below the tables' first
index of 18.6 ps. At the timed slews the tables give 1 to 1.5 % less for
the samples above. Run power_accounting_propagated repeated the analysis of
the same dumps with the clock propagated, and run power_accounting_sta ran
the unchanged analysis in sta. The following table compares the three
analyses of the signed-off netlist.

====================  ========  ===============  ========
Figure                P&R tool  P&R, propagated  sta
====================  ========  ===============  ========
Full-load power       33.91 mW  33.70 mW         41.28 mW
Blanking power        2.61 mW   2.58 mW          3.67 mW
Dark-scene power      18.41 mW  18.26 mW         24.19 mW
Register group, dark  8.95 mW   8.85 mW          14.71 mW
Blanking ratio        7.69 %    7.65 %           8.89 %
Dark-scene ratio      54.28 %   54.19 %          58.60 %
====================  ========  ===============  ========

The two engines differ only in the register group. The gate and tree
groups are equal, and logic differs by 0.03 mW in the dark window. The
ideal clock makes the reported dark ratio 0.09 points higher than the
propagated one, so the measurement as made errs on the safe side.

4 Blanking and dark power by clock domain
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

5 Static drop at full-load activity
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

6 Not checked
=============

The simulation has no delays, so glitches are not counted in any window.
The SRAM power is excluded from the ratios by the limits' definition. The
drop figures above come from a check outside the flow and were not compared
with the sign-off report, which had not been run on this layout.

Only the 14 samples of section 3 were compared with the Liberty tables
cell by cell. The other registers were compared between the engines only
through the register group. The timed slews of section 3 are those of the
place-and-route tool, and sta times other slews on the same pins (59.8
against 23.7 ps at the clock pin of sample 12). That difference was not
examined, because both engines look clock pins up at 0 ps. The excess of
sta on the busiest registers and the logic difference of 0.03 mW were not
analysed either. Pins at X were taken at 0 and at 1 alike, and the four
transitions through X in the samples were left out.
