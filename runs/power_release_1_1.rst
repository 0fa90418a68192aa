.. ===========================================================================
.. power_release_1_1.rst
.. Dark-scene and blanking power of release 1.1
.. ===========================================================================

=============================================
Dark-scene and blanking power of release 1.1
=============================================

1 Measurement
=============

Every figure below is standard-cell power (the total less the eight SRAMs)
from ``make power``: the place-and-route tool's power engine, the typical
Liberty (1.20 V, 25 C), the nominal extraction of the routed netlist, and
the activity of a zero-delay simulation of the netlist. The windows are
those of the verification plan, section 3: the 20 output rows of the
``fullload`` case (row period 962), the 20 row periods of vertical
blanking after them, and the 20 output rows of the ``dark`` case (row
period 1,540). These are the engine, corner and windows of release 1.0.
The placed figures (``POWER_STAGE=placed``) use parasitics estimated from
placement and have no clock tree, so they serve only to compare two
placements with each other.

Zero-delay activity leaves out glitches. Section 7 gives the glitch share
that a timed simulation of two rows of each scene measured.

The runs that decided the change are listed in the following table.

========================  =======  ==================================================  ==========================================
Run                       Commit   Content                                             Figures (full / blanking / dark, ratios)
========================  =======  ==================================================  ==========================================
power_base                a32cec4  routed release 1.0 layout, rebuilt (netlist         33.91 / 2.61 / 18.41 mW, 7.69 %, 54.28 %
                                   ``12a6d7b5370b41a1``), table by domain and kind
power_base_placed         a32cec4  the same at placement                               28.19 / 1.08 / 14.02 mW, 3.84 %, 49.74 %
power_v1_placed           5847826  gated design at placement                           24.69 / 0.52 / 10.37 mW, 2.12 %, 41.99 %
layout_v1                 5847826  global route left 2 tracks of overflow, stopped     no figure
power_v1                  571e7b7  gated design routed (netlist ``fee21b57ae417b45``)  29.76 / 1.79 / 13.86 mW, 6.01 %, 46.56 %
make_signoff_release_1_1  1056f9b  release 1.1 sign-off, clean clone, same netlist      29.76 / 1.79 / 13.86 mW, 6.01 %, 46.56 %
========================  =======  ==================================================  ==========================================

2 Release 1.0 by clock domain
=============================

Run power_base rebuilt the release 1.0 layout from its commit's files and
gave the figures of make_signoff_release to the last digit. Its table by
domain, each domain split into registers, tree buffers and its gate, is
summarised in the following table (mW, full load / blanking / dark).

==================================  =====  ===================  ===================  ==============
Domain                              Regs   Registers            Tree buffers         Total
==================================  =====  ===================  ===================  ==============
clk, ungated                        465    1.62 / 1.05 / 1.25   1.52 / 1.52 / 1.52   3.15 / 2.58 / 2.78
Line-buffer pairs and current row   480    2.48 / 0.00 / 1.15   1.56 / 0.00 / 0.99   4.07 / 0.01 / 2.16
Lane pairs 0 to 4                   1,790  7.46 / 0.00 / 3.93   4.16 / 0.00 / 2.65   11.64 / 0.01 / 6.60
Window                              406    1.73 / 0.00 / 0.80   0.70 / 0.00 / 0.44   2.43 / 0.00 / 1.25
Back end                            912    3.80 / 0.00 / 1.80   1.56 / 0.00 / 1.00   5.37 / 0.00 / 2.80
Configuration sets                  1,032  0.07 / 0.00 / 0.02   0.00 / 0.00 / 0.00   0.08 / 0.01 / 0.03
Data-path logic                                                                      7.16 / 0.00 / 2.79
Total                                                                                33.91 / 2.61 / 18.41
==================================  =====  ===================  ===================  ==============

The gates add 0.01 to 0.03 mW to each domain's total.

3 Causes
========

The dark ratio is D / F. A part of the design with full-load power X and
dark power rX moves the ratio toward r, so what keeps the ratio above 50 %
is the excess D - F / 2 of each part. The excess is 1.46 mW in all, and
the table gives it per part: the ungated domain 1.20 mW, the lane pairs
0.78 mW, the line buffer 0.13 mW, the back end 0.11 mW and the window
0.03 mW, against -0.79 mW of the data-path logic. Two parts carry it.

- The ungated domain keeps 88 % of its full-load power in the dark scene,
  because it is clocked in horizontal blanking (38 % of each dark row
  period). Of its 465 registers, 250 hold data that is read only with a
  beat: the input data (48), the line buffer's row data and write address
  (106) and the output data (96). Its tree draws 1.52 mW in every cycle.
  The eight SRAM branches are 0.21 mW of that (16 buffers; an SRAM clock
  pin is 3.8 fF), and the other 115 buffers feed the gates and the
  ungated registers.
- A lane pair's 358 registers are clocked in every active step. In the
  dark scene the high-gain code is below 2,560, where the workload table
  gives weight 32, for 99.8 % of the samples, and the fused value is then
  H' whatever Ls is. The low-gain black level, the gain multiplier, Ls,
  H' - Ls, the weight and the blend product (134 of a lane's 179
  registers) do work that no output uses.

The window, the back end and the line-buffer pairs are clocked in every
active step, as their data needs, and their excess is small.

4 Changes and placement
=======================

The change is that of the specification, section 7.2, reviewed before its
RTL was written (design review rows P1 to P9). The input data, the
line-buffer write path and the output data each got a gate opened by the
beats they carry, and each lane got a blend gate below its lane-pair gate,
opened while a sample at E4 to E7 needs the blend. Each lane gained 28
registers (H' at E7 and E8 and the decision at E5 to E8), so the block has
5,365 registers and 28 gates, and synthesis gave 32,708 cells (31,527
before).

At placement, run power_v1_placed gave 24.69, 0.52 and 10.37 mW against
28.19, 1.08 and 14.02 mW for release 1.0 (power_base_placed). The dark
window fell by 3.65 mW and full load by 3.50 mW. The blend gates' enables
were high in 26 to 38 % of the full-load cycles and in under 1 % of the
dark ones. The change was taken to routing on this result.

The first routing of the gated design (layout_v1) stopped at global route
with two gcell edges one track over their adjusted capacity, at the gap's
west corner under the low-gain SRAM of pair 1 (GRT-9010: all have free
tracks). More router rounds (100) left the same two edges over. A lighter
cut in a region at that corner cut the capacity there further and gave 73
tracks of overflow. The even cut of every layer went from 0.20 to 0.15
(flow settings, routing), after which global route had no overflow and the
detailed route no violations.

5 Release 1.1 by clock domain
=============================

Run power_v1 measured the routed gated design. The release 1.1 sign-off
run (make_signoff_release_1_1) rebuilt the same netlist and measured the
same figures. The table by domain is summarised in the following table
(mW, full load / blanking / dark).

==================================  =====  ===================  ===================  ==============
Domain                              Regs   Registers            Tree buffers         Total
==================================  =====  ===================  ===================  ==============
clk, ungated                        215    0.55 / 0.49 / 0.52   1.26 / 1.26 / 1.26   1.81 / 1.75 / 1.79
Input data                          48     0.25 / 0.00 / 0.11   0.07 / 0.00 / 0.05   0.33 / 0.00 / 0.16
Line-buffer write path              106    0.39 / 0.00 / 0.20   0.22 / 0.00 / 0.14   0.62 / 0.00 / 0.34
Output data                         96     0.40 / 0.00 / 0.18   0.16 / 0.00 / 0.10   0.57 / 0.00 / 0.29
Line-buffer pairs and current row   480    2.44 / 0.00 / 1.14   1.42 / 0.00 / 0.90   3.89 / 0.01 / 2.06
Lane pairs 0 to 4                   730    3.14 / 0.00 / 1.47   2.07 / 0.00 / 1.32   5.24 / 0.01 / 2.81
Lane blend gates (10)               1,340  2.00 / 0.00 / 0.22   0.87 / 0.00 / 0.04   2.91 / 0.00 / 0.27
Window                              406    1.75 / 0.00 / 0.80   0.86 / 0.00 / 0.55   2.62 / 0.00 / 1.35
Back end                            912    3.79 / 0.00 / 1.79   1.49 / 0.00 / 0.95   5.29 / 0.00 / 2.75
Configuration sets                  1,032  0.08 / 0.00 / 0.03   0.00 / 0.00 / 0.00   0.08 / 0.01 / 0.03
Data-path logic                                                                      6.41 / 0.00 / 2.01
Total                                                                                29.76 / 1.79 / 13.86
==================================  =====  ===================  ===================  ==============

The lanes fell from 11.64 to 8.15 mW at full load and from 6.60 to 3.08 mW
in the dark scene, and their logic (in the data-path row) by about 0.75 mW
in both. The ungated domain with the three new data domains fell from 2.58
to 1.76 mW in blanking and from 2.78 to 2.58 mW in the dark scene, and rose
from 3.15 to 3.33 mW at full load, because the three gates and their trees
are clocked in every full-load step. Its tree still draws 1.26 mW in every
cycle, and is now 70 % of blanking power.

6 Figures against the targets
=============================

The figures of release 1.0 and release 1.1 are compared with the job's
targets in the following table.

=======================  ===================  ===================  ============================
Figure                   Release 1.0          Release 1.1          Target
=======================  ===================  ===================  ============================
Full-load power          33.91 mW             29.76 mW             at most 33.91 mW
Blanking power           2.61 mW              1.79 mW
Dark-scene power         18.41 mW             13.86 mW             falls with the ratio
Blanking ratio           7.69 %               6.01 %               at most 7.69 %
Dark-scene ratio         54.28 %              46.56 %              at most 50.0 %
=======================  ===================  ===================  ============================

All targets are met at the first routed attempt. The dark scene fell by
4.55 mW, where the ratio of 50 % at the old full load needed 1.46 mW, and
full load fell by 4.14 mW.

The worst setup slack at the slow corner went from +1.442 to +0.541 ns
(sign-off slack check). The path runs from the active weight table
(``u_config.active[114]``) through a lane's table lookup to ``weight_e7``,
a path of release 1.0 whose table now also drives the 32 comparators of
the blend mask. That margin bought the mask's fan-out and nothing else was
changed to spend it. The blend decision path to the gate has +0.736 ns.

Candidates examined and not taken, each with its figure:

- Gating the SRAM clocks: the 16 branch buffers draw 0.21 mW in every cycle,
  so gating the write ports to the written pair and the read ports to the
  read steps saves about 0.2 mW in blanking and 0.1 mW in the dark, and
  needs the early SRAM branch rebuilt around a gate.
- Smaller leaf buffers in the tree: 312 leaf buffers are sg13g2_buf_8 with
  up to eight loads. Taking them to sg13g2_buf_4 would save about 0.7 mW
  at full load and 0.45 mW in the dark, which moves the excess by only
  about 0.1 mW.
- Gating the rarely loaded row-timing registers (run parameters, period,
  row selects, about 55): about 0.12 mW in every window.

7 Glitch share
==============

The glitch share was not measured. ``make glitch-share`` writes the routed
netlist's SDF at the typical corner and simulates the first two output
rows of the full-load and dark windows with and without it. The simulator
reported every IOPATH of the file applied, but the timed and untimed dumps
held the same time steps (5,765 for full load) and gave the same power to
the last digit (28.378 and 16.330 mW, run glitch_v1), so the delays were
not applied. The script now fails on that, as it did in run glitch_v2. A
one-cell case with 0.3 ns in its model and 1.5 ns in the SDF switched
after 0.3 ns, and the kit's cell models carry zero path delays. Icarus
Verilog rejects the kit's edge-sensitive paths. The tool notes give the
excerpts (Dannevirke-DMS flow tools, section 6).

The zero-delay figures therefore leave glitch power out, in both releases
alike. Glitches arise in the logic, which is 21.5 % of full-load and
14.5 % of dark-scene power in release 1.1.

8 Not checked
=============

Power was measured at the typical corner only, in the two scenes of the
bench. A scene in which one sample in four needs the blend keeps the blend
gates open in every step (specification, section 7.2), and was not
simulated.
