.. ===========================================================================
.. specification.rst
.. Block specification, floorplan and clocking of dms
.. ===========================================================================

=======================================
Dannevirke-DMS block specification
=======================================

1 Design
========

Dannevirke-DMS is the HDR fusion and demosaic block of an automotive image
sensor's on-chip ISP. The sensor reads every 2x2 binned cluster at high and
low conversion gain. The block subtracts black levels, scales the low-gain
sample by the gain ratio, blends it with the high-gain sample by a weight
table, scores edge directions and interpolates the two missing colors of
every pixel. It takes two pixels per clock at both gains and returns two RGB
pixels per clock, which is a 1,920-pixel row in 960 clocks, for 1080p60.

The block is implemented flat as level ``dms``, top module ``dms_top``, in
IHP SG13G2 at 103.95 MHz. There is one instance per chip. The ports, stream
formats, configuration packet, function and malformed-input outcomes are
given in the Dannevirke-DMS interface datasheet. This document gives the
implementation that meets them.

2 Targets
=========

The targets of the block specification are listed in the following table.

====================================  ============================================================
Target                                Value
====================================  ============================================================
Core clock                            103.95 MHz (9.62 ns), slow corner 1.08 V 125 C; hold also fast
Clock uncertainty                     setup 0.29 ns, hold 0.05 ns
Modes                                 ``func``; ``shift`` (25 MHz, eight chains); full scan, clock gating
Input delay                           4.8 ns on ``s_axis_*``
Output delay                          3.4 ns on ``m_axis_*``
Throughput                            960 clocks per 1,920-pixel row
Latency                               at most 2 row periods + 20 clocks, fixed for every frame
Starting utilization                  53%
Layers                                signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 unused
Static IR drop                        3% per rail
Power, vertical blanking              at most 15% of continuous full load (standard cells)
Power, mostly dark scene              at most 55% of continuous full load (standard cells)
Size                                  about 31,000 cells and eight 1024x32 two-port SRAMs
====================================  ============================================================

3 Architecture
==============

3.1 Data flow
-------------

Each clock the block reads one word from each of eight SRAMs at the column
that enters the window, and takes the current row's beat from the input
register. The five rows by two columns of raw codes that result go to ten
fusion lanes. Their fused samples enter a 5 by 6 window, which feeds
direction scoring and interpolation for the two output pixels. Raw codes are
stored, not fused samples, so every sample is fused again at each of its
five window rows. This costs ten lanes in place of two, but keeps the SRAM
word at 24 bits and makes a configuration change take effect on whole
frames.

3.2 Units
---------

The units and their modules are listed in the following table. Each module
is in its own file.

=======================  ================================  ==================================================
Unit                     Module                            Content
=======================  ================================  ==================================================
Input                    ``dms_stream_in``                 port registers and beat classification
Configuration            ``dms_config``                    packet parser, CRC-16, staging, shadow and active sets
Row timing               ``dms_row_timing``                runs, period measurement, flush timer, format checks, stage controls, gate enables
Line buffer              ``dms_line_buffer``               eight ``dms_sram_2p``, addressing, capture and transport registers
Fusion lane (x10)        ``dms_fusion_lane``               black level, blend decision and gate, gain multiply, weight and knee, blend multiply, clamp
Multipliers              ``dms_gain_multiplier``,          12 x 12 unsigned; 7 x 17 signed Baugh-Wooley
                         ``dms_blend_multiplier``
Window                   ``dms_window``                    row rotation into age order, border mirroring, 5 x 6 registers
Direction                ``dms_direction``                 gradients for ``NUM_DIRECTIONS`` directions, decision
Interpolation            ``dms_interpolate``               missing colors along the decision, bilinear fallback
Output                   ``dms_stream_out``                output registers and sideband
Wrappers                 ``dms_sram_2p``,                  kit SRAM, sg13g2_slgcp_1, two-flop reset synchronizer
                         ``dms_clock_gate``,
                         ``dms_reset_sync``
=======================  ================================  ==================================================

4 Memories
==========

SRAM pair k (k = 0 to 3) is one high-gain and one low-gain
RM_IHPSG13_2P_1024x32_c2_bm_bist. Row r of a frame is written to pair
r mod 4, so while row r arrives the pairs hold rows r-1 to r-4. A word holds
the two 12-bit codes of one beat at one gain, in bits 23:0. Bits 31:24 are
never written (bit mask 0). Port A writes and port B reads. A_DLY and B_DLY
are tied to 1 as the datasheet requires. The macro's own BIST inputs serve
the memory self-test of section 13, so the functional inputs carry no
multiplexer.

Every SRAM is read in each step 0 to 959 of an output run at the step's
column, and flush rows write no SRAM. The pair
that holds row r-4 is written with row r at the same column one clock later,
after the read of that address, because the macro has no conflict handling.
Two runs start at least 962 clocks apart, so no read and write of one
address can meet. The SRAM wrapper carries an assertion for that case.

Because a pair holds rows of one parity (pair k holds rows of parity
k mod 2), the color of each lane of pairs 0 to 3 is fixed. The current-row
lane pair takes the parity of the current row.

5 Pipeline and latency
======================

The stage plan counts one register edge per clock from the input register
(E0) to the output register (E15), as the following table gives.

======  ====================  =================================================
Edge    Unit                  Register
======  ====================  =================================================
E0      input                 input register
E1      row timing            read address and run controls
E2      SRAM                  read address sampled by the macro
E3      line buffer           DOUT capture, no logic before it; write of the step
E4      line buffer           transport register at the lane pair
E5-E9   fusion lane           five stages
E10     window                window load, rotation and mirroring
E11-13  direction             gradients, sums, decision
E14     interpolation         selection by the decision
E15     output                output register
======  ====================  =================================================

Output beat b of row c needs column pair b+1 of row c+2, so it is produced
by run step b+1 and is presented 2T + 17 clocks after input beat b of row
c. One clock is for the column pair b+1, one from the presenting cycle to
E0, and 15 are the edges from E0 to E15. At the nominal T = 1,540 this is
3,097 clocks against the bound of 3,100, which leaves 3 clocks spare. The current row takes the same
edges through delay registers, which also carry it to its lane pair. Flush
rows start from the timer at exactly T and 2T after the last row, so the
latency of every output beat is the same.

6 Arithmetic
============

The gain multiplier forms L' x ratio, 12 by 12 bits unsigned, as a
carry-save array cut by a register after its sixth row. The rounding
constant 128 enters the free carry input of the first row. The blend
multiplier forms w x (H' - Ls), a 7-bit weight, zero-extended from 6 bits so
that weights 32 to 63 stay positive, by a 17-bit signed difference. It is a
carry-save Baugh-Wooley array, whose inverted sign row and column and
constant terms replace sign extension, with one more row that adds Ls. Both
products leave in carry-save form and the lane's next adder resolves them.
At 12 bits an array is no slower than a Wallace tree and uses less energy,
and its regular wiring suits a lane that is copied ten times. The RTL cites
the reference documents by title and section. The rounding and clamp rules
are those of the interface datasheet, section 5.1. The fused value never
exceeds 65,504, so only the clamp at zero is built.

Direction scoring works each absolute difference in 8-bit blocks, sums the
terms of both pixels in carry-save form and joins the block carries only in
its last stage, so that no stage holds a 16-bit carry chain.

7 Clocking, gating and reset
============================

7.1 Clock tree
--------------

One tree from ``clk`` serves about 5,000 registers and the eight SRAMs, with
IHP's fanout limit of 8 on every level. The SRAM clock pins hang on an early
branch of each SRAM, 0.90 ns at the slow corner ahead of the mean arrival of
the registers that capture its DOUT. The lead is derived for the fast grade
in section 12.3. It closes the DOUT capture at 8.016 ns and helps the hold
requirement of the SRAM inputs (section 10.4). Releases 1.0 to 1.2 used 0.4
ns ahead of the mean of all registers.

Each SRAM's BIST clock pins take the clock net of their own port: A_BIST_CLK
the net of A_CLK and B_BIST_CLK the net of B_CLK, which is one early branch
for both ports. The macro's Liberty times DOUT from B_CLK alone and the BIST
inputs from A_BIST_CLK and B_BIST_CLK. With one net on both pins of a port,
reads under test are timed by the functional arc, the BIST inputs are timed
against the clock edge that they meet, and the macro's clock multiplexer,
which follows A_BIST_EN and B_BIST_EN, switches between two copies of one
clock and cannot make a pulse.

7.2 Clock gating
----------------

Datapath clock gates (sg13g2_slgcp_1) follow the valid pipeline: lane
pairs, capture and transport registers, window and back end run only while a
run's steps pass through them. Each of these gates has its enable from a
register beside it, loaded one stage ahead of the data. The configuration
staging, shadow and active sets are gated by their own strobes, so they stay
quiet in blanking while still taking packets. SRAM enables are active only
in steps that read or write.

Three data registers that ran free in release 1.0 are gated by the beats
that they carry:

- The input data register (48 bits) loads only when ``s_axis_tvalid`` is
  high, in reset too. Its readers use it only with a pixel or configuration
  beat in the input register, which the same edge loaded. Its enable is the
  port itself, because nothing announces a beat, so the gate sits at the
  input pins (section 10.2).
- The line buffer's write path (row data at E1 and E2 and the write
  address, 106 bits) loads in the cycle after each pixel beat that the
  input register takes and while a write step is at E1. The row data are
  read only by the SRAM write and the current-row registers, both in write
  steps. Flush rows write no SRAM (section 4).
- The output data register (96 bits) loads in the cycle before each output
  beat and in the beat's own cycle, which clears it. It keeps its
  asynchronous reset, so it is zero from the assertion of ``rst_n``, and it
  holds zero at every other edge, where its load is skipped.

The row timing, the beat class, the output sideband and the gate enable
registers still run free, because they decide when a run starts, and
nothing announces the first beat of a row.

Each fusion lane gates its low-gain and blend registers by the data. When
the weight that the table gives for H' is 32, H' is below the knee and the
high-gain code is not clipped, the fused value is H' whatever Ls is, because
(32 x (H' - Ls) + 16) >>> 5 is exactly H' - Ls. Such a sample does not need
the blend. The clause on the clipped code is new in release 1.2, in which a
clipped code takes weight 0 (the release 1.2 ECO, section 2). The lane decides
this at E4 from the high-gain code, with the black level, table and knee of
the active set, and carries the decision with the sample. Its blend gate,
below the lane pair's gate, passes an edge while a sample at E4 to E7 of
that lane needs the blend, and the E9 register takes H' for a sample that
does not. The decision at E4 is combinational, from the transport or
current-row register through the black-level subtraction, the mask and the
knee comparison to the gate (section 10.1).

A lane has 207 registers in release 1.1. The blend gate holds 134 of them:
the low-gain black-level flag and gain stage (E5, 30), the gain product and
flag (E6, 28), Ls, H' - Ls and the weight (E7, 39) and the blend product
(E8, 37). The other 73 run on the lane pair's clock: H' at E5 to E8, the
saturation flag at E5 to E8, the decision at E5 to E8 and the E9 output with
its flag. The saturation flag is formed from the low-gain code at E4 and
never passes a blend-gated register. The mask of table entries that equal
32 is combinational from the active set's weight table and is sent to every
lane, so it changes at the same edge as the table.

The gate is open for the fraction 1 - (1 - p)^4 of a lane's steps when
samples that need the blend come at random with density p, and in every
step when one sample in four needs it. A scene of that kind draws more power
than release 1.0, by the decision logic and the 28 added registers of each
lane. The power targets are measured with the scenes of the verification
plan, section 3: in the full-load scene 79 % of the samples do not need
the blend, and in the dark scene 99.8 %.

7.3 Reset and scan
------------------

``rst_n`` asserts asynchronously and deasserts through a two-flop
synchronizer. In ``test_mode`` the reset comes straight from ``rst_n``.
Every register is a scan register in one of eight balanced chains, stitched
by location after global placement. The spare flops of section 14 are not.
No chain ends on a register with a reset. Where a cut falls on one, the
nearest register of the chain without a reset moves behind it, so that no
reset reaches a scan output through a clear arc (section 13.2).
``scan_en`` is the test enable of every clock gate, and holds the SRAM
enables off while it is high, the memory self-test's enables included.

The shift constraints time ``scan_en`` as an input with the shift budget of
10 ns, like every other input in shift, and hold only ``test_mode`` by case
analysis. Its switch between shift and capture is therefore timed at the
shift clock, setup and hold at both corners, to the scan enable pin of every
scan register, the test enable of every clock gate and every SRAM memory
enable. This is capture at the shift clock. Capture at the functional clock
is not a mode of this specification. The shift timing views carry the
``scan_en`` arcs.

8 Floorplan
===========

8.1 Outline
-----------

The die is an L whose bounding box is W by H with W = 1.6 H. The
serializer holds the north-east notch, 0.35 W wide and 0.40 H tall, so the L
covers 0.86 W H = 1.376 H\ :sup:`2`. The outline was sized at RTL freeze so
that the standard cells of the floorplan netlist, scan registers in
(0.592 mm\ :sup:`2`), plus the eight SRAMs (2.113 mm\ :sup:`2`) fill 53% of
the L. This asks for an L of 5.104 mm\ :sup:`2` and H = 1,925.9 um. H was
rounded to a whole number of five rows (18.90 um) and W = 1.6 H to a whole
number of twenty sites (9.60 um), so that the notch corner at 0.65 W and
0.60 H lies on a row edge and a site edge.

From freeze on, the outline is fixed. The flow settings hold the numbers in
the following table, and the floorplan check holds the die to them.

================================  ====================================
Figure                            Value
================================  ====================================
Bounding box W x H                3,081.60 x 1,927.80 um (5,940,709 um\ :sup:`2`)
Notch corner                      (2,003.04, 1,156.68) um
Notch                             1,078.56 x 771.12 um
L area                            5,109,009 um\ :sup:`2`
Core margins, x and y             4.80 and 3.78 um (one row)
================================  ====================================

The floorplan stage reports the starting utilization of the current netlist
against this outline. The measured values are in the run records.

8.2 Regions
-----------

The regions of the L are given in the following table.

================================  ==================================================================
Region                            Content
================================  ==================================================================
South row, along the south edge   high-gain SRAMs of pairs 0 to 3, west to east, pins facing north
North row, top at 0.6 H           low-gain SRAMs of pairs 0 to 3, each above its partner, pins facing south
Channel between the rows          capture and transport registers, each in a 30 um strip along its SRAM's pin edge
West end of the channel           input pins and registers, current-row delay registers, row timing
Channel centre, below the gap     configuration sets and the ten fusion lanes
Gap in the north row              at least 150 um between pairs 1 and 2; fused samples rise into the arm
Arm, east end beside the notch    window, direction scoring, interpolation, output registers
================================  ==================================================================

The plan put lane pairs 0 to 3 between their SRAM pairs. The placer gathers
the lanes at the channel centre instead, below the gap, because each lane's
output goes to the window in the arm while its input is a single 24-bit
word. Only the capture registers are held at the SRAM pins, because the
SRAM read path has the least margin.

The SRAMs block Metal1 to Metal4, so no signal crosses an SRAM row except on
Metal5. The gap is the main route from the channel into the arm. The channel
is 0.6 H less two SRAM heights, 1,168 - 771 = 397 um before halos. Input
pins are on the west edge at channel height. Output pins are on the notch's
west-facing edge in the serializer's pin order (interface datasheet,
section 4). Scan and test pins are on the south edge, between south-row
SRAMs 1 and 2. The west end holds little logic, because about 800 wires
would otherwise cross the channel beside pair 0, close to its track capacity.

9 Power grid
============

Standard-cell rails are on Metal1, with straps on Metal5 and TopMetal1.
Metal5 straps cross every SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
The block's supply pins are the TopMetal1 straps. TopMetal2 is left to the
chip's grid, and the notch holds no shape of the block. The block is one
level, so the whole static drop limit of 3% per rail belongs to it.

10 Budgets
==========

10.1 Register to register
-------------------------

At the slow corner a stage has the period of 9.62 ns less 0.29 ns of
uncertainty, about 0.4 ns of 5% derate on the clock and data paths, the
scan register's clock-to-output (about 0.5 ns) and setup (about 0.33 ns).
That leaves about 7.9 ns of logic and wire. Units are synthesized to about
7.0 ns, to keep margin for placement.

A clock gate's latch closes at its own clock pin, which the tree reaches
earlier than the registers behind the gate, by the gate and the tree below
it (about 0.6 to 0.8 ns for a lane's blend gate). The blend decision, from
the transport register through the black-level subtraction, the mask, the
knee comparison and the four-input enable, therefore has about 7.1 ns. In
release 1.2 an OR of the clip flag follows the enable, one gate more.

10.2 Ports
----------

The input stream has 9.62 - 4.8 - 0.29 = 4.53 ns from the pin to its first
register, and the output stream 9.62 - 3.4 - 0.29 = 5.93 ns from its last
register, so both are registered at the pins with no logic between. The
input data gate takes ``s_axis_tvalid`` as its enable, and its clock pin is
about 0.4 to 0.5 ns ahead of its registers, which leaves about 3.9 ns from
the pin. It is placed with the input registers at the west pins.

10.3 SRAM read
--------------

The SRAM's clock to DOUT is 7.30 to 7.71 ns at the slow corner. With the
capture registers at the pins, the path at 9.62 ns has about 1.2 ns of
margin after uncertainty, derate and setup, before the early SRAM clock
(section 12.3) adds its lead.

10.4 Hold at the SRAM inputs
----------------------------

The SRAM's inputs need up to 1.38 ns of hold at the slow corner and 0.64 ns
at the fast one, the most at the address. The early SRAM
clock covers part of it, and the rest is repaired by delay cells at the
pins.

11 Size
=======

The size estimate rests on the number of scored directions,
``NUM_DIRECTIONS``, planned 4 and accepted from 2 to 4 after trial
synthesis. Throughput does not change with it. The trial synthesis of the
whole block gave the counts below, which include buffers and tie cells.

================  ========  ==========
NUM_DIRECTIONS    Cells     Registers
================  ========  ==========
4                 35,419    5,411
3                 33,364    n/a
2                 33,141    5,065
================  ========  ==========

The block scores 2 directions (horizontal and vertical), the value nearest
the planned 31,000 cells. The ten fusion lanes alone take about 19,200
cells, which is why the count stays above the plan at every value.

12 Fast speed grade
===================

12.1 Grade and targets
----------------------

A sensor mode reads the same 1,125 rows of 1,540 clocks at 72 frames/s,
which needs 124.74 MHz. Release 2.0 is one layout, with one netlist, DEF and
GDS, signed off at two grades. Level ``dms`` holds every target of section 2
at 103.95 MHz. Level ``dms_fast`` holds the same targets with the
functional clock at 8.016 ns (124.75 MHz), as the following table gives.

====================================  ======================  ======================
Figure                                ``dms``                 ``dms_fast``
====================================  ======================  ======================
Functional period                     9.62 ns                 8.016 ns
Scan shift period                     40.0 ns                 40.0 ns
Uncertainty, setup and hold           0.29 and 0.05 ns        0.29 and 0.05 ns
Derate, early and late                0.95 and 1.05           0.95 and 1.05
Input delay (``s_axis_*``, others)    4.8 ns                  4.8 ns
Output delay (``m_axis_*``, others)   3.4 ns                  3.4 ns
Latency bound                         3,100 clocks            3,100 clocks
Functional constraints                ``dms_func.sdc``        ``dms_fast_func.sdc``
====================================  ======================  ======================

The port delays keep their nanoseconds, because the wiring to the
neighbouring blocks sets them. The latency bound stays at 3,100 clocks,
because a row is 1,540 clocks at both grades. Synthesis and layout take the
constraints of the fast grade, which differ from those of ``dms`` in the
period alone, so every path that meets 8.016 ns also meets 9.62 ns. Hold and
shift do not depend on the functional period.

12.2 Register to register
-------------------------

At 8.016 ns a stage has 8.016 - 0.29 = 7.73 ns before derate, the scan
register's clock-to-output and setup, which leaves about 6.3 ns of logic
and wire. The budgets of the units at 9.62 ns were about 7.0 ns, so every
stage is repaired to the faster clock. Synthesis and layout of release 1.2's
RTL with the fast constraints left two classes of path short of 8.016 ns,
the SRAM read (-0.253 ns) and one blend gate enable (-0.117 ns), in run
fast_r1 (sections 12.3 and 12.4). The weight table path and the gain stage,
which miss when release 1.1's layout is timed at 8.016 ns, meet once the
layout is built for that clock.

12.3 SRAM read and the early SRAM clock
---------------------------------------

The SRAM's clock to DOUT in its Liberty is 7.30 to 7.71 ns at the slow
corner over the whole table, and 2.68 to 2.79 ns at the fast corner. With
the late derate the slow arc is up to 7.93 ns at the loads of the layout.
No pipeline stage can split it, because DOUT goes straight to the capture
register. The read therefore needs the SRAM clock to arrive early on its own
capture registers. Each clock path also takes 5% of derate, late on the
SRAM's and early on the register's, less the pessimism credit of their
common trunk (about 0.035 ns, because the branch leaves the tree near its
root). With SRAM and register latencies of about 1.7 and 2.1 ns at the slow
corner the lead, measured between the mean arrivals, must be

  lead >= 7.93 + 0.33 (setup) + 0.29 (uncertainty) - 8.016
          + 0.05 x (1.7 + 2.1) - 0.035 = 0.68 ns

and the capture registers of one SRAM spread by about 0.1 ns around their
mean. The tree script sets the lead to 0.90 ns at the slow corner, against
the mean clock arrival of the registers that each SRAM's DOUT drives, and
tunes every branch to it after the tree and again after global routing
(section 7.1). The global-route stage reports the read slack of every SRAM
and stops when one is negative, because no later repair can mend it. The
branch is built from tree buffers, so at the fast corner the lead scales
with the tree's delay to about 0.3 to 0.45 ns.

The lead moves the other SRAM checks as follows.

- Hold at the capture registers, fast corner. DOUT changes no sooner than
  0.95 x 2.68 = 2.55 ns after the SRAM clock, so the capture registers hold
  while the fast lead stays below 2.55 - 0.05 - 0.05 = 2.45 ns.
- Setup of the SRAM inputs (address, enables, data and mask of both ports).
  Their setup is at most 0.97 ns at the slow corner, and the lead takes
  0.90 ns from their budget, which leaves 8.016 - 0.90 - 0.97 - 0.29 =
  5.9 ns from the launching register. The read address comes from the row
  timing at the west end of the channel, across up to 2.5 mm of wire.
- Hold of the SRAM inputs. The inputs need up to 1.38 ns of hold at the
  slow corner and 0.64 ns at the fast one (the address). The early clock
  adds the lead to their hold slack at both grades, so the delay cells at
  the pins get fewer.
- The write port is clocked by the same branch and takes the same lead.

The macro's Liberty gives a minimum pulse width of 0.40 ns on each clock
and no minimum cycle time. The fast grade therefore rests on the access arc
and the input checks alone. No cycle-time limit of the macro is checked at
either grade, which is a known weakness of the fast grade.

12.4 Blend decision
-------------------

The blend gate of each lane takes its enable from the E4 decision
(section 7.2). The gate's clock pin is 0.6 to 0.8 ns ahead of the
registers behind it, and its enable setup is 0.37 ns, so the decision has
about 5.5 ns at 8.016 ns. Release 1.2's decision subtracts the black level
from the high-gain code, indexes the mask of table entries equal to 32 by
the result's top five bits, compares the result with the knee, adds the
clip flag and ends in the four-input enable, about 6.2 ns in series.

Two values of the decision depend on the active set alone, so the
configuration unit loads them from the shadow set at frame start, at the
edge that loads the active set.

=======================  ==========  ==================================================
Register                 Bits        Value
=======================  ==========  ==================================================
``blend_free``           32          table entry i equals 32
``knee_black``           4 x 13      black level of the high gain plus the knee, per color
``knee_zero``            1           knee equals 0
=======================  ==========  ==================================================

Each register takes its value from the shadow set at frame start and its
reset value from the active set's reset value: ``blend_free`` all ones,
``knee_black`` 4095 for every color and ``knee_zero`` 0. An assertion of
the configuration unit holds the three registers equal to the values of
the active set in every cycle.

The lane then forms the decision from parallel terms. The knee term is the
13-bit comparison of the high-gain code with ``knee_black`` of its color,
held off when ``knee_zero`` is set. The mask term takes two entries,
indexed by the top five bits of the code less those of the black level and
by that index less one, and selects one by the borrow of the low seven
bits. Where the whole 12-bit code is below the black level it takes entry
0. A borrow of the top five bits alone is not the same condition: with code
0, black level 1 and only entry 31 equal to 32 it would take entry 31. The clip flag is unchanged.
No register is added in the datapath, so the latency and the stage plan of
section 5 are unchanged, and the decision equals release 1.2's at every
sample of every frame. The gate assertion of the lane keeps the rule in
terms of the code, table and knee.

12.5 Placement by lane pair
---------------------------

Each lane pair is held to a region of the channel in front of the SRAM pair
that it reads, between the two capture strips, as the following table
gives. Lane pair 4 takes the current row and stands at the channel centre
below the gap. The transport registers of each pair go with their lane
pair, and so does every logic cell whose fan-out reaches that pair's
registers alone. The fused samples rise into the arm through the gap.

================  ==================================  ========================
Lane pair         Region, x                           Region, y
================  ==================================  ========================
0                 pair 0's SRAM span                  channel, south part
1                 pair 1's SRAM span to the centre    channel, south part
4                 660 um about the gap's centre       channel, south part
2                 the centre to pair 2's span         channel, south part
3                 pair 3's SRAM span                  channel, south part
================  ==================================  ========================

The south part of the channel runs from 5 um beyond the south capture strip
to 85 um short of the north one. The band of 80 um along the north side of
the channel holds no region. The configuration sets, whose active set
reaches every pair, and the write path to the SRAMs are placed there. With
the configuration sets in the gap instead, about 340 bits of the active set
turned at the gap's corners towards both ends of the channel, and global
routing overflowed there (runs record "Release 2.0 fast grade"). The active
set is loaded at frame start only, but its paths to the lanes are timed in
every cycle, and the repair buffers them like any other net.

12.6 Hand-off
-------------

The layout views (GDS, LEF, netlist, SPEF) serve both grades. The timing
views and constraints are written for each grade, mode and corner, in a
session of their own. The integration notes give which view serves which
grade.

13 Memory self-test
===================

13.1 Function
-------------

A self-test controller runs a March C- test on all eight SRAMs in parallel,
once with a solid data background and once with an alternating-bit
background, and reports one sticky fail bit for each SRAM. The chip's test
controller starts it with ``mbist_run`` at production test and at power-up,
and reads ``mbist_done`` and ``mbist_fail``. The ports, the cycle timing and every change of mode are
given in the interface datasheet, section 12.

The test covers words 0 to 959 and bits 23:0 of every SRAM, which are
exactly the words and bits that the function writes and reads (section 4).
Bits 31:24 and words 960 to 1023 are never read by the function, so a defect
there cannot change an output pixel, and testing them would reject parts
that work. Testing bits 31:24 would also need eight more capture registers
on each SRAM's DOUT, on the path with the least margin at the fast grade.

The test has the six elements of March C-, with 10 operations a word, in the
following table. In the table a run up the addresses goes from word 0 to
word 959, and a run down from 959 to 0. Every element is run with the solid
background and then, in full, with the alternating-bit background.

=======  =========  ================  ==========
Element  Order      Operations        Clocks
=======  =========  ================  ==========
M0       up         write 0           960
M1       up         read 0, write 1   1,920
M2       up         read 1, write 0   1,920
M3       down       read 0, write 1   1,920
M4       down       read 1, write 0   1,920
M5       up         read 0            960
=======  =========  ================  ==========

A value of 0 or 1 stands for a 24-bit word, the same at every address.
With the solid background 0 is 0x000000 and 1 is 0xFFFFFF. With the
alternating-bit background the even and the odd bits of a word hold
opposite values, 0 is 0xAAAAAA and 1 is 0x555555. It is not a
checkerboard, which would also alternate from one address to the next.

The backgrounds are defined on logical bits and addresses. The macro has a
column mux of 2 and no published bit map, so it is not known which
physical cells are neighbours, or whether the cell beside a bit belongs to
the same word. The coupling faults between two cells that the test reaches
are therefore stated for logical bits and words, for unlinked faults, as
follows:

- Between two words, March C- with the solid background runs every bit
  through the sequence of a bit-oriented memory, so it reaches inversion,
  idempotent and state coupling faults in both directions, wherever the two
  cells lie.
- Inside a word, aggressor and victim are written in the same operation.
  Such a fault is reached only if it acts on the victim after that write.
  With the solid background both bits always hold equal values, so a state
  coupling fault that forces the victim to the aggressor's value, and an
  idempotent coupling fault that forces it to the value just written to
  both, is not sensitized. The opposite polarity and inversion coupling
  faults are sensitized.
- The alternating-bit background gives an even and an odd bit opposite
  values, so it sensitizes the state and idempotent coupling faults between
  them that the solid background leaves out. Two even or two odd bits hold
  equal values in both backgrounds, and those faults between them are not
  reached.

Linked faults and faults that need three or more cells are not claimed.
The bench plants stuck-at and address faults alone (verification plan,
section 7.1), so the statements above follow from the March C- sequence
and were not simulated.

The controller issues one operation a clock, in the order of the table, so a
read and the write of the same word are one clock apart, writes go to port A
and reads to port B, as in the function. A port never reads and writes one
address in one clock. The two backgrounds take 2 x 9,600 = 19,200
operations. With the pipeline of section 13.3, ``mbist_done`` rises 19,209
cycles after ``mbist_run`` is first presented high, 184.8 us at 103.95 MHz
and 154.0 us at 124.75 MHz.

13.2 Mode changes
-----------------

While the test runs, the function is held in its reset. The controller holds
the internal reset of every functional register asserted from the cycle
after ``mbist_run`` is registered until the BIST enables have been low for
two cycles. The hold is a register of the controller that gates the output
of the reset synchronizer, which keeps the synchronizer's two stages as they
are. The registers behind the output stream and the three status outputs
take the synchronizer's output without the hold as their reset, and the
hold's next value from the controller as a synchronous clear, so that they
fall at the edge at which the hold rises. The timer leaves preset and clear
arcs out, so a port that the hold cleared through a clear arc would be
timed by nothing. Their clear is a register path to the ports, which the
output budget bounds. The SRAM's datasheet allows no read or write in the
cycle before, the cycle of, or the cycle after a change of A_BIST_EN or
B_BIST_EN, and the
hold leaves such a quiet cycle on both sides of every change. So a
test started in mid-frame, in blanking or right after a reset always begins
from the same state, and no functional SRAM enable is high while a BIST
enable changes. Stream beats presented in that time are not accepted, the
output stream and the status outputs are low, and the configuration
registers return to their reset values. When the hold is released the block
is in the state that a release of ``rst_n`` gives, so the first frame after
the test is bit-exact whatever the SRAMs hold. Its first output rows read
the pairs that hold the test's words, but the window never selects them,
because the first output row of a frame mirrors rows 1 and 2 of that frame
(interface datasheet, section 9). A configuration packet must be sent
again before the first frame, if the reset values do not serve.

``mbist_run`` falling ends the test at any point, finished or not. The
controller stops issuing operations, drops the BIST enables once the last
operation has reached the SRAMs, then releases the hold. A reset during the
test clears the controller, the memory enables under test and the fail bits
at once with every other register. The BIST enables have no clear of their
own and fall through two registers on the free clock at the second edge of
the reset, a cycle after the last access. When ``mbist_run`` is still high
after the reset is released, a new test starts from its first element. In
scan test mode the test does not run and the BIST enables are held low at
every SRAM, so a scan load never switches an SRAM to its BIST inputs.

13.3 Structure
--------------

The controller ``dms_mbist`` stands in the gap of the south SRAM row, above
its ports on the south edge. It
holds the port registers, the sequencer (background, element, operation and
address), the hold of the functional reset and the result registers. It
broadcasts one command a clock to the four SRAM pairs: the BIST enable, a
write strobe, a read strobe, a 10-bit address and two data bits, one for the
even and one for the odd bit positions of the word. The same address serves
both ports, because only one port is used in each clock.

Each SRAM pair holds a ``dms_mbist_pair`` beside its capture registers in the
channel. It registers the command, then drives the BIST inputs of both SRAMs
of the pair. The BIST enable passes two registers in the pair, so the
controller raises it one edge ahead of the rest of the command. The data background is built beside each macro from the two
data bits, the masks (bits 23:0 written, bits 31:24 not) and the unused port
inputs (A_BIST_REN, B_BIST_WEN, B_BIST_DIN, B_BIST_BM) are tied locally, so
only the 15 command bits cross the channel. The SRAM wrapper ANDs both BIST
memory enables with the inverse of ``scan_en``, as it does the functional
enables.

A read under test is captured by the existing capture register of its SRAM,
one clock after the SRAM edge, as in the function, and compared a clock
later. The pair logic opens the capture gate of the pair for the read,
carries the expected data bits and a compare strobe along, and sets the fail
bit of an SRAM on the first word whose bits 23:0 differ from the expected
value. No register is added on DOUT, so the SRAM read path of section 12.3
keeps its load. The fail bits return to the controller, which registers them
at the ports.

The pipeline of one operation is given in the following table, for a command
registered by the controller at edge e.

==========  ===============================================================
Edge        Step
==========  ===============================================================
e           controller command register
e+1         pair command register, which drives the BIST inputs
e+2         SRAM edge of the operation
e+3         capture register (reads)
e+4         compare into the sticky fail bit of the SRAM
e+5         ``mbist_fail`` port register
==========  ===============================================================

13.4 Clocks and power
---------------------

The controller's registers run on a clock gate whose enable is high while
``mbist_run`` is registered high or the controller is not idle. Each pair's
registers run on a gate of their own, enabled from a register beside it that
follows the controller's busy state. While ``mbist_run`` is low only the port
register of ``mbist_run``, the four pair gate enable registers and the two BIST
enable registers of each pair are clocked, so
the power targets of section 2 hold. The BIST clock pins are described in
section 7.1.

13.5 Timing
-----------

The pair command registers drive the BIST inputs across a short distance,
against the same early branch that clocks the functional inputs. The BIST
inputs need the same hold as the functional ones (section 10.4), which the
early clock and delay cells at the pins cover, and sign-off times their setup
and hold at both corners at both grades. The macro's Liberty gives A_BIST_EN
and B_BIST_EN a capacitance and no timing check. Their changes are kept a
quiet cycle away from every access (section 13.2), so the functional
constraints bound the path from the pair's enable register to these pins by
one period, which shows a bad route in timing. The command crosses
the channel from the controller to the farthest pair, about 2 mm, in a full
clock. The compare is a 24-bit XOR and an OR of its bits into the fail bit
in one clock, from the capture register, which launches at the registers'
mean arrival and not at the SRAM's early clock.

13.6 Test and scan
------------------

Every register of the controller and the pair logic is a scan register in
the chains. The controller's and pairs' clock gates take ``scan_en`` as their
test enable like every other gate. Assertions check the order of the mode
changes: no functional and no BIST memory enable of an SRAM is high in the
cycle before, the cycle of, or the cycle after a change of its BIST enable,
no functional enable is high while the BIST enable is, one operation is
issued a clock, and the controller raises the BIST enables only under the
hold.

14 Spare cells
==============

14.1 Purpose
------------

Groups of spare gates are placed through the logic, so that a later change
can be made as a metal-only change on a routed database. Such a change
finds gates near any register it touches and needs new wiring alone.
Release 2.2 made its change so on the database of release 2.1 (section 15).
From release 2.3 that change is part of the RTL, and no spare is in use.
Spare flip-flops stand in the groups that lie near the ungated clock tree,
where one can join the clock with a short wire. Spares drive nothing, so
the function, the equivalence proofs and the timing of the design do not
see them. The spare flops draw clock power, which section 14.6 gives.

14.2 Group content
------------------

Every group holds the gates that a small logic change most often needs,
and some groups a flip-flop, as the following table gives. The cell names
carry the prefix ``spare_``, the region, the group's number and the kind
(``spare_arm_0_mux2``).

==========  ===================  ===================  ==========================================
Kind        Cell                 Count                Inputs
==========  ===================  ===================  ==========================================
inv         sg13g2_inv_2         1                    tied
nand2       sg13g2_nand2_1       1                    tied
nor2        sg13g2_nor2_1        1                    tied
aoi         sg13g2_a21oi_1       1                    tied
oai         sg13g2_o21ai_1       1                    tied
mux2        sg13g2_mux2_1        1                    tied
xor2        sg13g2_xor2_1        1                    tied
buf         sg13g2_buf_4         1                    tied
flop        sg13g2_dfrbpq_1      1 in 26 of 80        D tied low, RESET_B tied high, CLK on a
                                 groups               net of the ungated clock tree
tie0        sg13g2_tiehi         1                    drives RESET_B and seven gate inputs, or
                                                      eight gate inputs
tie1, tie2  sg13g2_tielo         2                    drive the other inputs
==========  ===================  ===================  ==========================================

The 17 or 19 inputs of a group need three tie cells, because each tie
cell keeps the kit's fanout limit of 8. Every output is left open. The
gates and tie cells are fixed after legalization and marked dont_touch,
with their tie nets, so that repair, fill and the router leave them. The
flip-flop is neither fixed nor marked. Its clock pin leaves ``clk`` before
the tree is built and joins a net of the finished tree (section 14.4), so
a change that uses it needs no new clock branch.

14.3 Number of groups
---------------------

The rule is that every register has a group centre within 100 um. The
registers fill the channel over its whole length of 3,072 um and a height
of about 350 um, from the south capture strips to the north ones. Discs of
100 um radius cover such a band in three rows, each 117 um high, whose
centres can stand 2 x (100\ :sup:`2` - 58\ :sup:`2`)\ :sup:`1/2` = 163 um
apart, which is about 19 groups a row and 57 for the channel. The logic in
the arm (about 800 x 550 um) and in the gap takes about 29 more, so a
uniform spread of registers would need about 86 groups. A group of eight
gates and three ties is 108.9 um\ :sup:`2`, and a flop adds 49.0
um\ :sup:`2`.

The registers are not spread evenly, and the cover of section 14.4 needs
79 groups on the placement of run spare_r9_beside. An integer program of
the same cover found 68, with a lower bound of 65, in a run outside the
flow that took four minutes. About 1% of the placed cells (about 435
gates and flops, 52 groups) would reach every register only at about
130 um, by the same steps run outside the flow. The reach of 100 um is
kept.

Each region plans one group for every 150 of its registers, so that every
region has groups in proportion to its logic even where its neighbours'
groups would reach it. The groups of run spare_r9_beside by region are
given in the following table. Every region but ``memory_test`` met its
plan from the cover alone.

==============  ===========================================  =========  =======  ======  =====  ===============  ====
Region          Logic, by instance name                      Registers  Planned  Groups  Flops  Gates and flops  Ties
==============  ===========================================  =========  =======  ======  =====  ===============  ====
lane_pair_0     lane pair 0, SRAM pair 0's capture,          537        4        11      1      89               33
                transport and enable registers, pair 0's
                self-test logic
lane_pair_1     the same for pair 1                          537        4        7       1      57               21
lane_pair_2     the same for pair 2                          537        4        11      2      90               33
lane_pair_3     the same for pair 3                          537        4        11      1      89               33
lane_pair_4     lane pair 4 and the current row at E4        463        4        6       2      50               18
configuration   configuration staging, shadow and active     1,144      8        13      8      112              39
memory_test     memory self-test controller                  48         1        1       1      9                3
input_write     input, write path, current row, row timing,  376        3        5       3      43               15
                reset synchronizer
arm             window, direction scoring, interpolation,    1,419      10       15      7      127              45
                output
Total                                                        5,598      42       80      26     666              240
==============  ===========================================  =========  =======  ======  =====  ===============  ====

The 666 gates and flops are 1.5% of the 43,503 cells of the final layout
(fill aside), and the 906 cells with their ties take 9,983 um\ :sup:`2`,
1.4% of the cell area (run spare_r9_beside). A new unit gets a line of
its own in the region list of the flow settings, and the stage stops on a
register that no region takes.

14.4 Placement
--------------

The groups are created after global placement and scan stitching, and
before legalization and the clock tree. Each register's place on the
global placement is a candidate centre. The next group goes to the
uncovered register that the fewest candidates reach, at the candidate
that reaches the most registers not yet reached, until every register is
reached. A group that the others make redundant is dropped. Two groups
are then merged into one centre wherever that centre reaches every
register that only those two reached, until no pair merges. A group
belongs to the region of the register at its centre. A region with fewer
groups than planned gets more, each at its register farthest from every
group. All gates and ties of a group start at the centre and
legalization spreads them. A cell that starts inside a placement region
(a lane pair or a capture strip) joins that region, because the legalizer
keeps other cells out of it.

A group holds a flop only where a register or clock gate of the ungated
clock stands within 75 um of its centre, and the flop starts beside that
sink. The placement improvement pass can carry a flop away, since it has a
clock pin alone, so after the last legalization a flop beyond 75 um of every
sink goes back beside the nearest one. After the tree is built, each flop
joins the nearest leaf net of the ungated tree that has room for a load
under the fanout limit of 8. A leaf net is driven by a tree buffer and has a
register or clock gate among its loads, and the SRAM branches are not used.
Where no such leaf lies within 75 um, the flop joins the nearest branch net
of the ungated tree instead, which shifts the arrival of that subtree by a
few picoseconds. No clock buffer is added. In run spare_r9_beside 12 flops
joined a leaf of their own region, 10 a leaf of another region and 4 a
branch net, and the farthest flop is 120.6 um from its net.

On the placed layout of run spare_r9_beside the farthest register is
105.9 um from a group centre. Legalization put a group's cells up to
11.5 um from its centre on average and moved a group centre by up to
13.3 um from its register (run spare_r3), so the floorplan check allows
15 um over the rule, 115 um in all. A register is at most 628 um from a
spare flop, and 76% of the registers are within 200 um of one.

14.5 Scan
---------

The spare flops are not in the scan chains. They are created after the
chains are stitched, and a change that uses a spare flop rewires its D and
Q, so a chain through it would have to be stitched again. A spare drives
nothing, so its untested faults hide no functional fault. A flop that a
change takes into use is untested until the next full layout.

14.6 Checks and power
---------------------

The floorplan check counts the groups of each region against its plan and
fails a region with registers and no group, or fewer groups than planned.
It holds every register within 115 um of a group centre on the placed
layout, and checks each group's content, its fixed gates and ties, its
open outputs and its inputs on its own tie cells, and that no spare cell
is on a chain. It holds every spare flop on the ungated clock, with its
clock wire starting within 90 um at another pin of its net. The final
stage stops if a group has lost a cell, a tie net reaches another cell or
a spare flop has no clock, and writes the list of spares with the
hand-off views. The placed netlist with its spares is proved equal to the
RTL.

The spare gates do not switch. A spare flop on the ungated clock draws
2.25 uW in every window at 103.95 MHz, and its clock wire about as much
again for every 100 um. The ungated tree of this block is small and
reaches the ends of the channel only through gated subtrees, so a flop in
every group would need long wires or branches of its own. The power
ratios are compared in the following table (standard cells, typical
corner, 103.95 MHz). Run spare_r5 has a flop in each of 94 groups built
into the tree, run spare_floor the same flops with their clock pins tied
low, and run spare_r9_beside the layout of this section.

============================  ===================  ===========  ===========  ===============
Figure                        release_2_0_rebuild  spare_r5     spare_floor  spare_r9_beside
============================  ===================  ===========  ===========  ===============
Full load                     29.762 mW            30.589 mW    30.061 mW    29.590 mW
Vertical blanking             1.847 mW             2.904 mW     2.146 mW     2.149 mW
Dark scene                    13.841 mW            14.658 mW    14.003 mW    13.787 mW
Blanking ratio                6.21%                9.50%        7.14%        7.26%
Dark-scene ratio              46.50%               47.92%       46.58%       46.59%
============================  ===================  ===========  ===========  ===============

The memory self-test raised the floor of the blanking ratio from 6.18%
(run spare_r4_clock_tied) to 7.14%, so 94 flops would take 0.21 mW with
no wire at all, where the limit of 7.69% leaves 0.17 mW. The ratio of
run spare_r9_beside is 7.26% at both grades. Full load moves by up to
1.5 mW between layouts of one RTL, so a ratio carries about 0.3 points of
noise from one layout to the next.

15 Packet format check
======================

15.1 Requirement
----------------

From release 2.2 the configuration parser checks bits 31:8 of a packet's
header beat. Bits 15:8 carry the packet format version, which is 0 for this
block, and bits 31:16 are reserved and must be 0. A header with any of
these bits set is a wrong header, and its packet is rejected at its tlast
as one with a wrong tag or length, with the shadow set unchanged. Every
packet whose header has bits 31:8 at 0 is handled exactly as in release
2.1. The check is needed because a block of this release must never apply
the fields of a later packet format, which it would read differently. The
cycle timing and the outcome of a packet that is also cut, overlong or
short are given in the interface datasheet, sections 3.3 and 8.

15.2 Implementation
-------------------

From release 2.3 the check is part of the RTL. The header comparison of
``dms_config`` holds the term ``(data_e0[31:8] == FORMAT_FIELDS)``, with
``FORMAT_FIELDS`` at 0, beside the comparisons of the tag and the length.
The register ``header_good`` takes the whole comparison at the first beat
of a packet. The rejection therefore comes at the same beat and in the same
cycle as that of a wrong tag or length, and no register, stage or port is
added. The check, its bits and its outcome are those of release 2.2.

Release 2.2 implemented the same term as a metal-only ECO on the routed
database of release 2.1 (commit ``53f1181``), as the NOR of header bits
31:8 built from the placed spare gates of section 14 and wired on Metal1 to
Metal3. Every cell kept its master and place, and the masks from Via3
upwards were reused. The RTL, model and bench changes were patches applied
to a copy of the tree. The gates, the database edit, the timing and the
verification of that ECO are given in "Dannevirke-DMS release 2.2 ECO",
sections 2 to 6, in doc/ of commit ``bfd93e8``.

16 Layout recovery
==================

16.1 Starting point
-------------------

Release 2.3 is a new layout of the release 2.2 function, with the header
check of section 15 in the RTL and the boundary of release 2.2. Release 2.1
added 492 hold buffers over release 2.0 and 34,000 um2 of cell area, and
release 2.2 kept both. The hold buffers of a layout are counted by
``make hold-count``, which follows each buffer of the hold repair to the
pins that it delays and sorts the buffers by the class of those pins. The
count of the release 2.2 layout is given below. A buffer whose pins fall in
two classes is counted once, under "mixed".

=========================================  ========  =====
Class of the delayed pins                  Buffers   Pins
=========================================  ========  =====
Configuration shadow set, D                241       323
Configuration scan inputs                  117       205
Both of the above (mixed)                  75
Other scan links                           93        98
Input register, D                          31        22
``m_axis_tdata``, ``tlast``, ``tuser``     26        26
Memory test, BIST pins and registers       10        10
Other, and other mixed classes             64        62
Total                                      657
=========================================  ========  =====

16.2 Causes
-----------

Three causes were found in the paths and the tree's reports, and a fourth
in the cell counts.

1. The repair held a margin of 0.10 ns on the placement's estimate after
   the tree, and repaired again on the global routes. That estimate parts
   from sign-off's hold slack on the same endpoint by up to 0.17 ns either
   way. Before the repair only 3 endpoints missed hold, and 359 were under
   the margin. The global routes read up to 0.13 ns more skew at the fast
   corner than the extraction, and a repair there with no margin took 611
   buffers (run hold_r1). The router's hold repair also pads endpoints
   that meet the margin narrowly: 314 buffers for 42 endpoints (run
   hold_r2).
2. The staging, shadow and active sets each have a clock gate, and each
   set passes its values to the next with no logic between them. The tree
   builder balances the three gated branches coarsely, and their order
   changes from one layout to the next. In release 2.2 the shadow set was
   clocked 0.017 ns ahead of the staging set, and in run hold_r3 the
   shadow gate landed 0.08 ns ahead of the other two, which cost 309
   buffers at the active set's D pins.
3. The scan chains were stitched by place alone, so neighbouring registers
   of different gated branches followed each other in a chain. Scan data
   passes from Q to the scan input with no logic, so a link from a branch
   clocked early to one clocked late misses hold.
4. The tie repair leaves one tie cell on each of the 1,712 constant SRAM
   pins (the unused write port's data and masks, the unused bits, and the
   delay pins), 11,000 um2 of cell area, while it merges the ties of
   standard cells up to the fanout limit.

16.3 Changes
------------

Hold is closed once, on the routed extraction. The repair after the tree
takes only the endpoints that miss hold outright, the global-route stage
repairs setup alone, and the repair on the routed layout aims at 0.09 ns
at the endpoints under it and pads no others. The margin covers the worst
difference seen between the flow's extraction and sign-off at endpoints
under 0.12 ns: 0.088 ns on the layout of run hold_r5, from leaf skew that
sign-off reads larger and from the port budgets' reference register. The
routed stage reads its constraints after the parasitics, so that the port
budgets count from the mean arrival on the extracted wires. Read the other
way round, the input register's hold read 0.047 ns better there than at
sign-off.

The shadow and the active gates are moved after the tree to tree nets that
clock their set a step of 0.04 ns ahead of the set that feeds it, as mean
arrivals at the fast corner, where hold is closed. The staging gate keeps
its place on the tree. Each move is tried on up to 8 tree nets with room,
within 400 um of the gate, and the nearest to the target stays. Every
transfer then launches at or after its capture edge, and its setup path has
a whole period with no logic. A form with delay buffers in front of the
shadow and staging gates gave steps of 0.17 and 0.23 ns at the slow
corner, one buffer driving 275 um of clock wire, and made the entry into
the staging set the largest-skew scan link, so it was not kept.

The scan stitch keeps its three regions and snake tour, and within each
region it stitches the registers of one clock branch together, visiting
the branches by their centres. The configuration sets are stitched as one
branch in the order staging, shadow, active, so that each link between
them runs from a later clock to an earlier one. The branches are read
before the tree, so links between leaves of the ungated clock keep the
tree's skew, and the routed repair mends those that need it.

Runs of neighbouring constant SRAM pins of one value within 30 um along
the pin edge share one tie cell, up to the kit's fanout limit of 8, which
leaves 288 ties. The shared ties and their nets are held as dont_touch,
because the later repairs split them again otherwise.

The SRAM branches of section 12 are tuned as before, but a branch that lands
late counts ten times its miss against one that lands early. A late branch
costs the read setup of the fast grade, where the lead has 0.22 ns over its
floor, and an early one takes from the setup of the SRAM inputs, which have
about 5.9 ns to spare, and from the capture registers' fast hold, which
allows a fast lead of 2.45 ns (section 12.3). The tuning gets 16 trials. The
global-route stage also stops when the slow-corner lead of any SRAM falls
under the 0.68 ns that section 12.3 derives.

The clock tree's leaves aim at a register slew of 108 ps, the worst that
the tree of release 2.2 reached. The tree builder's own aim of 83.6 ps gave
twice the 8x buffers of release 2.2 (474 against 236) and 5% more
standard-cell power in the self-test, mostly in the gated branches of the
shadow and active sets and of the memory-test pairs, which the held reset
opens during the test (run make_signoff_release_2_3_rehearsal). With the
aim of release 2.2 the tree takes 342 2x, 588 4x and 161 8x buffers (run
hold_r17).

The hand-off constraints of each mode are written in a session that loads
both corners, so that the register that the port budgets take as their
reference lies at the mean clock arrival of each corner. Written from the
slow corner's session, the reference lay 0.029 ns after the fast corner's
mean.

The routed DEF is read back in OpenROAD, whose antenna check and
extraction sign-off shares. The router's own check passed an SRAM BIST
address pin at an antenna ratio of 257 against 200, and its extraction
joined a spare tie net whose two pins behind a stacked via on a routing
patch OpenROAD's extraction cuts off. The routed repair puts an antenna
diode beside each pin that the read-back finds, routes each split net
anew on Metal2 alone, and the final layout must read back with no finding.

The port hold budgets are the limits' own, with the input and output
delays' minimum at 0 ns from the mean clock arrival. The input register and
the output registers keep any buffers that their place on the tree needs,
since a budget of 0 ns leaves them no slack for a later clock.

16.4 Unchanged
--------------

The outline, pins and pin order, SRAM placement, power grid, routing
layers, the spare kinds and their reach, the SRAM clock branches and their
lead of 0.90 ns, the clock gates and the logic are those of release 2.2.
The number of spare groups follows the cover of the placed registers, as in
release 2.1.
