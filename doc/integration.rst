.. ===========================================================================
.. integration.rst
.. Chip integration notes for dms
.. ===========================================================================

=====================================
Dannevirke-DMS integration notes
=====================================

1 Views
=======

These notes describe release 2.4 of the block, a new layout of the boundary
of release 2.2. In release 2.4 the output stream and status registers take
the memory self-test's hold as a synchronous clear, so the ports fall at a
clock edge within the output budget (section 1.1). The block rejects a
configuration packet whose header sets any of bits 31:8 (interface
datasheet, section 3.3). Release 2.2 added that check as a metal-only change
of the release 2.1 layout (section 1.3), and from release 2.3 it is part of
the RTL, with its bits and outcome unchanged. Release 2.1 added the memory
self-test (section 11) and spare cells (section 10) to release 2.0. One
layout is signed off at two speed grades, 103.95 MHz (9.62 ns) and 124.75
MHz (8.016 ns), whose functional constraints differ in the clock period
alone. Scan shift at 25 MHz serves both grades. Synthesis and layout take
the 124.75 MHz grade's constraints.

Against release 2.2 the outline, the pins, their order and layers, and the
abstract's shapes and obstructions stay as they are, and only the pins'
antenna figures follow the new routing (``make lef-compare``). No spare
cell is in use, and the hand-off spare list matches the final layout
(``make spare-list``).

Every figure names the run that gave it. Run make_signoff_release_2_4
wrote the views of release 2.4 with ``make handoff`` from the routed
database of the release 2.4 flow, in a clean clone of the release commit
(``c1047cf``), and read them back with ``make handoff-readback``. Figures
that name a run of an earlier release describe the layout of that release
and were not measured again on the layout of release 2.4.

``make handoff`` writes the views of the block into build/dms/handoff/, as
listed in the following table.

=======================  ==========  ==========  ======  ===========================================================
File                     Mode        Grade       Corner  Content
=======================  ==========  ==========  ======  ===========================================================
dms_top.gds              all         both        n/a     layout, standard cells and SRAMs merged, top cell dms_top
dms_top.lef              all         both        n/a     abstract: the L on the overlap layer, pins as placed,
                                                         Metal1 to Metal5 and Via1 to Via4 blocked over the L
                                                         apart from the pin holes (section 2.2)
dms_top.v                all         both        n/a     final netlist, without fill cells
dms_top_slow.spef        all         both        slow    parasitics for flat timing (maximum RC)
dms_top_fast.spef        all         both        fast    parasitics for flat timing (minimum RC)
dms_top_slow.lib         functional  103.95 MHz  slow    timing model, slow_1p08V_125C
dms_top_fast.lib         functional  103.95 MHz  fast    timing model, fast_1p32V_m40C
dms_top_125mhz_slow.lib  functional  124.75 MHz  slow    timing model, slow_1p08V_125C
dms_top_125mhz_fast.lib  functional  124.75 MHz  fast    timing model, fast_1p32V_m40C
dms_top_shift_slow.lib   scan shift  both        slow    timing model, slow_1p08V_125C, scan ports with their arcs
dms_top_shift_fast.lib   scan shift  both        fast    timing model, fast_1p32V_m40C, scan ports with their arcs
dms_top.sdc              functional  103.95 MHz  both    block constraints, 9.62 ns, budgets counted from the mean
                                                         register clock arrival
dms_top_125mhz.sdc       functional  124.75 MHz  both    block constraints, 8.016 ns, budgets as in dms_top.sdc
dms_top_shift.sdc        scan shift  both        both    block constraints of scan shift at 25 MHz
scan_chains.txt          scan shift  both        n/a     register order of each chain, from scan_in to scan_out
spare_cells.txt          all         both        n/a     spare cells for a metal-only change, with cell, place and
                                                         region (section 10)
=======================  ==========  ==========  ======  ===========================================================

The 103.95 MHz views keep the names of release 1.2, so an integration that
used them needs no change of names. In run make_signoff_release_2_0 the Liberty
views of the two grades differed in the library name alone, and the two
functional SDC files in the clock period alone.

Each timing model is written in a session that loads one corner and one
mode alone, because with several corners loaded the fast view takes the
slow corner's clock-to-output and hides hold misses at the parent. The
models are written without the port driving cells, whose delay would
otherwise be counted into every arc. The hand-off SDC files keep the
driving cell (``sg13g2_buf_4``) and the 20 fF output load that the block
was signed off with. They hold only plain SDC commands and read in an STA
session with the kit's Liberty and the block's netlist and parasitics.

The parent uses the views of each mode as follows.

* Functional mode. The parent times the block with ``dms_top_slow.lib``
  and ``dms_top_fast.lib`` at 103.95 MHz, or with
  ``dms_top_125mhz_slow.lib`` and ``dms_top_125mhz_fast.lib`` at
  124.75 MHz, and holds ``scan_en`` and ``test_mode`` at 0 by case
  analysis. These two pins carry no arc in the functional views.
* Scan shift. The parent uses ``dms_top_shift_slow.lib`` and
  ``dms_top_shift_fast.lib`` at either grade. They carry the arcs of
  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` and ``rst_n``.
  From release 2.1 the block's own shift constraints also leave
  ``scan_en`` free and time it with the shift budget, so its switch
  between shift and capture is timed inside the block as well
  (section 7). ``dms_top_shift.sdc`` holds only ``test_mode`` at 1.
* The block's own netlist is timed with ``dms_top.sdc`` or
  ``dms_top_125mhz.sdc`` (functional, by grade) or ``dms_top_shift.sdc``
  (shift) at either corner, with the kit's Liberty of that corner and the
  SPEF of that corner.

A single view without case analysis was not delivered, because a free
``test_mode`` gives ``rst_n`` the reset bypass arcs to every register
clear, which the parent's case analysis cannot remove from a model.

``make handoff-readback`` reads the views back as a parent would, in six
sessions, one for each mode, grade and corner. A parent netlist with one
instance of the block and every port brought out is linked against the
block's Liberty view alone. The LEF and Liberty pins are compared with the
netlist's ports, the LEF outline with the L and its notch, and the
abstract's obstructions with the target of section 2.2. The mode's arcs are
checked for every port that the mode needs, the parent is timed with the
specification's port budgets at the block's clock pin (4.8 ns in and
3.4 ns out at both grades, 10 ns in shift), and the hand-off SDC of the
mode and grade is read on the block's netlist. Run
make_signoff_release_2_4 gave the following figures.

==========  ==========  ======  ==========  ==========
Mode        Grade       Corner  Setup (ns)  Hold (ns)
==========  ==========  ======  ==========  ==========
functional  103.95 MHz  slow    +3.828      +0.600
functional  103.95 MHz  fast    +4.308      +0.200
functional  124.75 MHz  slow    +2.224      +0.600
functional  124.75 MHz  fast    +2.704      +0.200
scan shift  both        slow    +27.633     +0.600
scan shift  both        fast    +29.058     +0.200
==========  ==========  ======  ==========  ==========

The parent's figures differ from the
block's own port slack because the block counts its budgets from the mean
register clock arrival, and the parent from the clock pin with the tree's
insertion delay inside the model.

The same sessions that write the Liberty views also time the block's own
netlist with its parasitics and the view's constraints. Their final
reports gave the figures in the following table (run
make_signoff_release_2_4). They come from the layout flow's timer and are
not sign-off figures.

==========  ==========  ======  ===============  ============  ==============
Mode        Grade       Corner  Setup WNS (ns)   TNS (ns)      Hold WNS (ns)
==========  ==========  ======  ===============  ============  ==============
functional  103.95 MHz  slow    +1.874           0.000         +0.318
functional  103.95 MHz  fast    +3.762           0.000         +0.093
functional  124.75 MHz  slow    +0.270           0.000         +0.318
functional  124.75 MHz  fast    +2.158           0.000         +0.093
scan shift  both        slow    +26.923          0.000         +0.318
scan shift  both        fast    +28.550          0.000         +0.093
==========  ==========  ======  ===============  ============  ==============

The Liberty views model the paths through the ports alone, so the
block's internal paths do not show at the parent.

1.1 Changes of release 2.4 from release 2.3
-------------------------------------------

Release 2.4 is a new layout of the boundary of release 2.3, from RTL in
which the registers behind ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``, ``m_axis_tdata`` and the three status outputs take the
memory self-test's hold as a synchronous clear. The ports keep their
cycle timing (interface datasheet, section 12.3), and their fall at the
start of a self-test is a register-to-port path within the output
budget, where it was a clear arc before. The views change against release
2.3 as given in the following table.

=======================  ==============================================================================
File                     Change against release 2.3
=======================  ==============================================================================
dms_top.gds              new placement and wiring; outline, pins, SRAM places, grid and layers unchanged
dms_top.lef              equal to release 2.2's apart from 1,102 antenna figures on 184 pins, which
                         follow the new wiring (``make lef-compare``); outline, pins, pin order,
                         shapes and obstructions unchanged
dms_top.v                new netlist: output and status registers with a synchronous clear, 14 hold
                         buffers
SPEF, both corners       parasitics of the new wiring
Liberty, all six         same names and arcs, values of the new layout
dms_top.sdc,             same constraints and budgets, reference register of the new layout
dms_top_125mhz.sdc,
dms_top_shift.sdc
scan_chains.txt          new order; no chain ends on a register with a reset
spare_cells.txt          78 groups, 24 with a flop, none in use (882 listed)
=======================  ==============================================================================

A parent must take the new views, as for release 2.3, and generate its
scan patterns again from the new chain order.

1.2 Changes of release 2.3 from release 2.2
-------------------------------------------

Release 2.3 is a new layout of the boundary of release 2.2, so every view
that comes from placement or wiring changes. The views change against
release 2.2 as given in the following table.

=======================  ==============================================================================
File                     Change against release 2.2
=======================  ==============================================================================
dms_top.gds              new placement and wiring; outline, pins, SRAM places, grid and layers unchanged
dms_top.lef              equal to release 2.2's apart from 1,042 antenna figures on 182 pins, which
                         follow the new wiring (``make lef-compare``); outline, pins, pin order,
                         shapes and obstructions unchanged
dms_top.v                new netlist of the same function: 47 hold buffers, 288 SRAM tie cells
SPEF, both corners       parasitics of the new wiring
Liberty, all six         same names and arcs, values of the new layout
dms_top.sdc,             same constraints and budgets; the reference register is chosen with both
dms_top_125mhz.sdc,      corners loaded and lies within 0.005 ns of the mean clock arrival of each
dms_top_shift.sdc
scan_chains.txt          new order: each region's registers by clock branch, 699 or 700 to a chain
spare_cells.txt          77 groups, 25 with a flop, none in use (872 listed)
=======================  ==============================================================================

A parent must take the new LEF for its antenna check, or keep the old one
for placement and routing alone, and take the new Liberty views or the new
netlist and SPEF for its timing. A parent's scan pattern set must be
generated again from the new chain order.

1.3 Changes of release 2.2 from release 2.1
-------------------------------------------

Release 2.2 keeps every cell of release 2.1 in its place, fill included,
and every shape from Via3 upwards. The header check uses 31 spare gates
and buffers, wired on Metal1 to Metal3 ("Dannevirke-DMS release 2.2 ECO",
in doc/ of commit ``bfd93e8``), so the views that come from wiring change.
The views change against release 2.1 as given in the following table.

=======================  ==============================================================================
File                     Change against release 2.1
=======================  ==============================================================================
dms_top.gds              new wiring on Metal1 to Metal3 and Via1, Via2; every other layer unchanged
dms_top.lef              unchanged, byte for byte
dms_top.v                31 spare cells wired into the header check
SPEF, both corners       parasitics of the new wiring
Liberty, all six         same names and arcs, values of the new wiring
dms_top.sdc,             same constraints and budgets; the reference pin that stands for the mean
dms_top_125mhz.sdc,      clock arrival is another register, because the arrivals moved by picoseconds
dms_top_shift.sdc        with the new wiring
scan_chains.txt          unchanged
spare_cells.txt          the 31 spares in use are left out (875 listed)
=======================  ==============================================================================

A parent that took the release 2.1 abstract needs no change. Its timing
must take the new Liberty views or the new netlist and SPEF.

1.4 Changes of release 2.1 from release 2.0
-------------------------------------------

Release 2.1 builds a new layout from the RTL, so every view that comes from
the layout changes. The views change against release 2.0 as given in the
following table.

=======================  ==============================================================================
File                     Change against release 2.0
=======================  ==============================================================================
dms_top.gds              new layout, with the memory self-test and the spare cells
dms_top.lef              ten new pins on the south edge (``mbist_run``, ``mbist_done``,
                         ``mbist_fail[7:0]``); outline and obstruction rule as in release 2.0
dms_top.v                netlist of the new layout, with the spare cells
SPEF, both corners       parasitics of the new layout
Functional Liberty       same names, both grades, with the arcs of the three new ports
Shift Liberty            same names; ``mbist_run`` and the new outputs take the shift budgets
dms_top.sdc,             the one-period bound on the SRAMs' BIST enables, which sta drops with a
dms_top_125mhz.sdc       warning (section 11)
dms_top_shift.sdc        ``scan_en`` is timed with the shift budget, no longer held at 1
scan_chains.txt          chain order of the new layout, with the self-test's registers
spare_cells.txt          new
=======================  ==============================================================================

1.5 Changes of release 2.0 from release 1.2
-------------------------------------------

Release 1.2 was an ECO on release 1.1's routed database, with views of its
own in build/dms_eco/handoff/. Release 2.0 folds that change into the RTL
and builds a new layout, so every view that comes from the layout changes.
The views change against release 1.2 as given in the following table.

=======================  ==============================================================================
File                     Change against release 1.2
=======================  ==============================================================================
dms_top.gds              new layout
dms_top.lef              obstructions no longer follow the routed shapes. Metal1 to Metal5 and Via1 to
                         Via4 are blocked over the whole L, apart from a hole around each signal pin.
                         TopMetal1 is blocked as before, and TopMetal2 stays free. Pins as placed in
                         the new layout
dms_top.v                netlist of the new layout
SPEF, both corners       parasitics of the new layout
103.95 MHz Liberty       same names (dms_top_slow.lib, dms_top_fast.lib), values of the new layout
dms_top_125mhz_*.lib     new, the 124.75 MHz grade at the slow and fast corners
dms_top.sdc              same name and budgets at 9.62 ns, reference pin of the new layout
dms_top_125mhz.sdc       new, the 124.75 MHz grade at 8.016 ns
shift views and SDC      same names, values of the new layout
scan_chains.txt          chain order of the new layout
=======================  ==============================================================================

A parent must take the new abstract, because its gaps between the
block's wires on Metal2 to Metal5 are now closed.

2 Outline and keep-outs
=======================

2.1 Outline
-----------

The block is an L around the serializer, which holds the north-east notch.
The outline was fixed at RTL freeze, and its sizes and margins are derived
in the specification, section 8.1. The origin is the south-west corner of
the bounding box. The outline figures are given in the following table.

================================  ==========================================================
Figure                            Value
================================  ==========================================================
Bounding box                      3,081.60 x 1,927.80 um
Corners, clockwise from origin    (0, 0), (0, 1,927.80), (2,003.04, 1,927.80),
                                  (2,003.04, 1,156.68), (3,081.60, 1,156.68), (3,081.60, 0)
Notch corner                      (2,003.04, 1,156.68) um
Notch                             1,078.56 x 771.12 um
L area                            5,109,009 um\ :sup:`2`
Core margins, x and y             4.80 and 3.78 um (one row), on every edge of the L
================================  ==========================================================

The abstract gives the L as a polygon on the overlap layer, and every
obstruction in it is cut back to the L. Cells, rows and rails stay inside
the core margins. Only the signal pins with the wires that reach them, and
the ends of the TopMetal1 straps, come closer to the outline. The straps end
3.15 um from the south and north edges and 1.64 um below the notch. The SRAM
halos (10 um at the short edges, 15 um at the long ones) lie inside the core
and do not concern the parent.

2.2 Layers
----------

The block leaves the notch free on every layer. The floorplan check of
make_signoff_release found no cell, row or grid shape in it, and the
abstract of release 2.0 has no obstruction in it (run make_signoff_release_2_0).
Over the L, the layers are used and blocked as the following table gives.

==============  ============================================  ============================  =================
Layer           Use in the block                              Abstract over the L           Parent over the L
==============  ============================================  ============================  =================
Metal1          cells, rails and SRAMs                        blocked                       no
Metal2          signals, SRAMs, south-edge pins               blocked, 22 pin holes         no
Metal3          signals, SRAMs, west and notch-edge pins      blocked, 152 pin holes        no
Metal4          signals, SRAMs with their supply pins         blocked                       no
Metal5          signals, supply straps over the SRAMs         blocked                       no
Via1 to Via4    connections between Metal1 and Metal5         blocked                       no
TopMetal1       VDD and VSS straps, the block's supply pins   blocked from x = 23.30 to     no
                                                              3,041.30 um, straps included
TopMetal2       none                                          free                          yes
==============  ============================================  ============================  =================

Signals are routed on Metal2 to Metal5, within the specification's Metal1
to Metal5. The abstract blocks every layer that can carry the block's
signals, Metal1 to Metal5 and the cuts between them, over the whole L.
It therefore stays the same after any change of the block's wiring, and a
parent router finds no gap between the block's wires.

Each signal pin is left free on its own layer, with a hole of that
layer's minimum spacing (0.21 um on Metal2 and Metal3) around it. Every
hole reaches the outline, so a parent wire can enter it from outside the
L. A wire that ends on a pin runs at most 0.93 um beside the obstruction,
less than the 1 um parallel run at which the kit's wider spacing begins,
so the minimum spacing holds at the hole.

TopMetal1 holds the block's VDD and VSS straps, which are its supply pins,
and keeps the obstruction that the abstract writer gives it, cut back to
the L. The chip grid joins the straps from TopMetal2 (section 4.1), and a
parent routes no signal on TopMetal1 over the L.

TopMetal2 is free over the whole block. The abstract has no TopMetal2
obstruction, and the final layout of run make_signoff_release_2_0 holds no
TopMetal2 shape or track. The parent may route signals and the chip grid
on TopMetal2 anywhere over the L, and on every layer in the notch. The
block's timing views include no coupling to the parent's wires.

``make handoff-readback`` holds the abstract to this target in every
session. For each of Metal1 to Metal5 and Via1 to Via4, the obstructions
and the pin holes must together cover the L. No obstruction may enter the
notch, lie beyond the bounding box, cover a pin hole or sit on TopMetal2,
and every rectangle must lie on the 0.005 um manufacturing grid.

3 Pins
======

The signal pins lie on three edges. The stream inputs enter on the west
edge at the height of the channel between the SRAM rows, and the format
error output sits below them. The stream outputs leave on the notch's
west-facing edge, from north to south in the serializer's pin order
(interface datasheet, section 4), which the floorplan check of
make_signoff_release found in place for all 99 outputs. The clock, the
reset, the configuration status and the scan and test pins are on the
south edge, between south-row SRAMs 1 and 2.

The output pins stop 0.21 um, one Metal3 spacing, inside the notch edge,
so the serializer's wires must reach 0.21 um into the block to meet them.
The abstract leaves each pin free with a hole of one spacing around it,
which reaches the edge (section 2.2).
The tables are generated from the final DEF by ``make pin-table``.

.. include:: pins.rst

4 Supply
========

4.1 Supply pins
---------------

The block's supply pins are the VDD and VSS straps on TopMetal1. They run
north-south, 3.00 um wide at a 90.00 um pitch. The first VDD strap is
centred 20.00 um east of the core's west edge, at x = 24.80 um, and every
VSS strap lies half a pitch east of a VDD strap. The centres are therefore
at x = 24.80 + 90 k um for VDD and x = 69.80 + 90 k um for VSS
(k = 0 to 33). Straps west of the notch run the full height of the L, and
those south of the notch stop at its floor.

.. include:: supply_pins.rst

The chip grid must join the straps from TopMetal2, with straps that cross
them east-west and vias down to TopMetal1. The block's drop (section 4.2)
was computed with every one of the 34 straps of each net held at the
supply, so every strap must be reached.

4.2 Static drop
---------------

The specification's limit is 3% of the supply per rail. The block's own
drop was measured by the sign-off IR check, static and with ideal supplies
at its TopMetal1 pins, from the power of the ``workload`` run at the
typical corner (36.53 mW at 1.20 V). The results are given in the
following table.

======  ==========  =========  =======================================  ==================
Rail    Drop (%)    Drop (mV)  Worst instance                           Run
======  ==========  =========  =======================================  ==================
VDD     0.055       0.66       clkbuf_3_2__f_clk (892.28, 718.65)       make_signoff_release_1_1
VSS     0.058       0.69       clkbuf_leaf_1_clk (1,669.68, 896.25)     make_signoff_release_1_1
======  ==========  =========  =======================================  ==================

The drop of the chip grid and package up to the TopMetal1 pins adds to
the block's own, so the two share the limit. The block leaves 2.945% of
VDD (35.34 mV) and 2.942% of VSS (35.31 mV) to the chip.

4.3 SRAM supply
---------------

The eight SRAMs take their supply from Metal5 straps inside the block,
4.00 um wide at a 40.00 um pitch, which cross every Metal4 supply pin of
each SRAM (VDD!, VDDARRAY!, VSS!) and join the TopMetal1 straps above.
VDDARRAY! is tied to VDD, so the block has one supply domain. The
floorplan check of make_signoff_release found all 896 SRAM supply pin
shapes crossed by a strap of their net.

5 Clock
=======

One tree from the ``clk`` pin serves every register and the eight SRAMs.
The pin drives the root buffer (sg13g2_buf_16), and the slow Liberty view
gives it 19.5 fF. The SRAM clock pins hang on an early branch, ahead of the
register mean (specification, section 7.1). The tree figures at each corner
are given in the following table.

=====================================  ==================  ==================  =======================
Figure                                 Slow, 1.08 V 125 C  Fast, 1.32 V -40 C  Run
=====================================  ==================  ==================  =======================
Register insertion delay               1.410 to 1.633 ns   0.585 to 0.676 ns   make_signoff_release
Register insertion delay, mean         1.515 ns            0.631 ns            make_signoff_release
Register skew                          0.224 ns            0.091 ns            make_signoff_release
SRAM clock lead on the register mean   0.356 to 0.469 ns   0.146 to 0.200 ns   make_signoff_release
Mean register clock arrival, sign-off  1.554 ns            0.674 ns            make_signoff_release
Port register skew to that mean        0.118 ns            0.048 ns            make_signoff_release
=====================================  ==================  ==================  =======================

The first four rows come from the layout's final timing reports, and the
last two from the sign-off clock check, whose timer places the mean about
0.04 ns later. The clock slew at the register pins is at most 52.4 ps at
the typical corner (run make_signoff_release), against the sign-off limit of
150 ps.

The specification's port budgets (4.8 ns input delay, 3.4 ns output delay,
0 for hold) are counted from the mean register clock arrival of the
sign-off timer. Counted from the edge at the ``clk`` pin, they move by that
arrival, as the following table gives. The block was signed off to these
windows, with every input driven by sg13g2_buf_4 and every output loaded
with 20 fF.

==============================================  ========  ========
Window at the clk pin, after the clock edge     Slow      Fast
==============================================  ========  ========
Input valid, at the latest                      6.354 ns  5.474 ns
Input changes, at the earliest                  1.554 ns  0.674 ns
Output valid, at the latest                     7.774 ns  6.894 ns
Output changes, at the earliest                 1.554 ns  0.674 ns
==============================================  ========  ========

The Liberty views hold the insertion delay, so the parent times the ports
from the ``clk`` pin with them directly. With the specification's budgets
taken at the pin itself, the read-back of section 1 still met setup and
hold at both corners and both grades (run make_signoff_release_2_0).

6 Reset
=======

``rst_n`` is the only reset and is asserted low. Its assertion clears every
control register at once, and its release passes a two-flop synchronizer.
The behavior is specified in the interface datasheet, section 9, and its
figures are collected in the following table.

=======================================  ======================================
Figure                                   Value
=======================================  ======================================
Minimum reset pulse                      2 cycles
First accepted beat, release in cycle n  the beat presented in cycle n+2
First accepted beat, ``test_mode`` high  the beat presented in cycle n
``test_mode`` around a release           no change within two cycles of it
Outputs during reset                     low, until a new frame produces output
=======================================  ======================================

After a reset the block holds no frame, so every pixel beat is ignored
until a start-of-frame beat is accepted. A frame whose start-of-frame beat
falls in cycle n or n+1 of the release produces no output.

``rst_n`` is timed like the stream inputs, against the 4.8 ns input
budget. In functional mode the recovery slack at the synchronizer is
+3.646 ns at the slow corner, and the removal slack +0.453 ns at the slow
corner and +0.173 ns at the fast one (run make_signoff_release). A
release that misses the budget is still safe in functional mode, because it
passes the synchronizer, but the first accepted beat can then move by one
cycle. The sign-off crossing check lists ``rst_n`` with its reason and does
not verify it.

7 Scan
======

Every register of the block is a scan register in one of eight chains,
stitched by location after placement, apart from the spare flops
(section 10). No chain ends on a register with a reset, so no reset
reaches a scan output through a clear arc. The scan ports are listed in the following table.

=============  ===  ============================================================================
Port           Dir  Function
=============  ===  ============================================================================
scan_in[7:0]   in   input of chain k on bit k
scan_out[7:0]  out  output of chain k on bit k
scan_en        in   high to shift, with every clock gate held open and the SRAM enables held off
test_mode      in   high in scan test, when ``rst_n`` drives every clear past the synchronizer
=============  ===  ============================================================================

The chains shift on ``clk`` at 25 MHz with ``scan_en`` and ``test_mode``
high. In functional mode both are held at 0. The chain figures are given
in the following table.

====================================  ==============================================  =======================
Figure                                Value                                           Run
====================================  ==============================================  =======================
Chains                                8                                               make_signoff_release_1_1
Registers per chain                   671 in five chains, 670 in three, 5,365 in all  make_signoff_release_1_1
Shift setup slack, slow corner        +25.93 ns, ``rst_n`` to a clock-gate enable     make_signoff_release_1_1
Shift recovery slack, slow corner     +25.98 ns, ``rst_n`` to a register clear        make_signoff_release_1_1
Shift hold slack, fast corner         +0.069 ns                                       make_signoff_release_1_1
Shift simulation through every chain  7,381 shifts, 0 errors                          make_signoff_release_1_1
====================================  ==============================================  =======================

The shift constraints take a 40 ns period and 10 ns input and output
delays on every port, counted from the mean register clock arrival.
``scan_en`` is one of these inputs, with no case analysis, so its switch
between shift and capture is timed at 25 MHz to every scan register, the
test enable of every clock gate and the SRAM enables. The worst paths from
``scan_en`` on the release 2.1 layout (run so_slack_r3) are given in the
following table. The setup figures are the sign-off timing's own, and the
hold figures come from a session on its database, parasitics and
constraints.

======  ==========  ===============================================  ==========
Check   Corner      Endpoint                                         Slack (ns)
======  ==========  ===============================================  ==========
setup   slow        ``u_line_buffer.g_pair[0].u_low.u_macro/A_MEN``  +27.074
setup   fast        ``g_lane_pair[4].u_gate.u_cell/SCE``             +28.595
hold    slow        SCE of a lane pair 4 gain register               +0.397
hold    fast        SCE of a lane pair 4 gain register               +0.153
======  ==========  ===============================================  ==========

The layout flow writes the chain order, which the hand-off copies to
scan_chains.txt, one line a chain, holding the chain's index and then its registers from
scan input to scan output, named as in the final netlist. It goes to test
pattern generation with the other views of section 1.

The SRAMs are outside the chains. From release 2.1 they are tested by the
memory self-test of section 11, which drives their own BIST inputs. In
``test_mode`` the self-test does not run and the BIST enables are held
low, so scan patterns reach the SRAMs through their functional inputs
alone.

8 Clock gating
==============

The block contains 28 latch-based clock gates (sg13g2_slgcp_1), and
``scan_en`` is the test enable of every gate. Each datapath and
configuration gate has its enable from a register beside it. The input
data gate takes ``s_axis_tvalid``, the write-path and output data gates
take registered beat classes, and each lane's blend gate takes the lane's
blend decision, which is combinational at E4. The gates and the registers
behind them are listed in the following table, with the register counts of
make_signoff_release_1_1. The rule of each enable is given in the
interface datasheet, section 11, and every bench run asserts it.

==================================================  ==========  ============================================================
Gate                                                Registers   Clocks
==================================================  ==========  ============================================================
u_stream_in.u_data_gate                             48          input data, open with ``s_axis_tvalid``
u_line_buffer.u_write_gate                          106         row data at E1 and E2 and the write address
u_line_buffer.g_pair[k].u_gate, k 0-3               96 each     capture and transport registers of SRAM pair k
u_line_buffer.u_current_gate                        96          current-row delay registers
g_lane_pair[k].u_gate, k 0-3                        146 each    the high-gain path, flags and outputs of the two lanes of
                                                                SRAM pair k, and their blend gates
g_lane_pair[4].u_gate                               146         the same for the two lanes of the current row
g_lane_pair[k].g_lane[j].u_lane.u_blend_gate        134 each    a lane's low-gain and blend stages (E5 to E8), below the
                                                                lane pair's gate, ten in all
u_window_gate                                       406         the 5 by 6 window
u_backend_gate                                      912         direction scoring and interpolation
u_stream_out.u_data_gate                            96          output data, open with an output beat and the cycle before
u_config.u_staging_gate                             344         configuration staging set, open on configuration beats
u_config.u_shadow_gate                              344         shadow set, open on an accepted packet and during reset
u_config.u_active_gate                              344         active set, open at a frame start and during reset
==================================================  ==========  ============================================================

The other 215 registers run on the ungated clock. They hold the beat class
and the output sideband, the row timing, the packet parser, the SRAM write
enables, the reset synchronizer and the gate enables.

9 Power
=======

The power ratios are measured on the routed netlist with its nominal
extraction at the typical corner (1.20 V, 25 C), in the place-and-route
tool's power engine, each from a window of 20 simulated rows. SRAM power is
excluded from the ratios, as the specification defines them. The results
are given in the following table.

=========================  ==========  ==========  ======  ===========================
Window                     Power       Ratio       Limit   Run
=========================  ==========  ==========  ======  ===========================
Full load, T = 962         29.76 mW                        make_signoff_release_1_1
Vertical blanking          1.79 mW     6.01 %      15 %    make_signoff_release_1_1
Mostly dark scene          13.86 mW    46.56 %     55 %    make_signoff_release_1_1
=========================  ==========  ==========  ======  ===========================

On the release 1.2 layout the same windows give 29.87 mW, 1.79 mW (6.00 %)
and 13.89 mW (46.52 %), and the ``blend`` scene, at full-load timing with
every sample needing the blend, gives 37.31 mW, 124.9 % of full load (run
make_signoff_release_1_2). That scene is the block's highest standard-cell
power: every blend gate is open in every step of a run. It is 10 % above
release 1.0's full load (33.91 mW), as design review row P6 foresaw.

The full-load figure depends on the scene, because a lane's blend stages
hold for samples at weight 32 below the knee: 79 % of the full-load
samples and 99.8 % of the dark ones (specification, section 7.2). The
``workload`` run at T = 1,540 draws 36.53 mW in all at the typical corner,
SRAMs included, of which the SRAMs take 14.95 mW (run
make_signoff_release_1_1). Release 1.0 gave 33.91, 2.61 and 18.41 mW
(7.69 % and 54.28 %, run make_signoff_release).

10 Spare cells
==============

From release 2.1 the block holds groups of spare cells for a metal-only
change (specification, section 14). Each group has one inverter
(sg13g2_inv_2), NAND2, NOR2, AOI21, OAI21, MUX2, XOR2 and one buffer
(sg13g2_buf_4), with a tie-high and two tie-low cells that hold their
inputs. The groups that lie near the ungated clock tree also hold a
flip-flop with reset (sg13g2_dfrbpq_1), whose clock pin is on a net of that
tree. Every output is open, and the gates and ties are placed FIXED. The
number of groups follows the cover of the placed registers: release 2.1
and 2.2 held 80 groups, 26 with a flop, release 2.3 held 77, 25 with a
flop, and release 2.4 holds 78, 24 with a flop. The groups of release 2.4
by region are given in the following table (run make_signoff_release_2_4).

==============  ======  =====  ===============================================
Region          Groups  Flops  Logic reached
==============  ======  =====  ===============================================
lane_pair_0     10      0      lane pair 0 with SRAM pair 0's capture strips
lane_pair_1     7       2      lane pair 1 with SRAM pair 1's capture strips
lane_pair_2     7       2      lane pair 2 with SRAM pair 2's capture strips
lane_pair_3     13      1      lane pair 3 with SRAM pair 3's capture strips
lane_pair_4     7       2      lane pair 4, the current row
configuration   13      10     configuration staging, shadow and active sets
memory_test     1       1      memory self-test controller
input_write     4       4      input, write path, row timing, reset
arm             16      2      window, direction scoring, interpolation, output
==============  ======  =====  ===============================================

Every register has a group centre within 115 um on the final layout of
release 2.4 (farthest 109.1 um). In release 2.1 a register was at most
628 um from a spare flop, and 76% of the registers were within 200 um of
one; this was not measured again. ``spare_cells.txt`` lists each spare cell with
its master, the lower-left corner of its place in um and its region. The
group is the name without its last field (``spare_arm_0``).

A change uses a spare as follows.

* The group nearest the logic to be changed is taken from the list.
* Each input that the change needs is taken off its tie net and connected
  to the new net. Inputs left on a tie net keep their value, and a tie
  cell with no load may stay.
* The output is connected to its loads. A spare flop keeps its clock, and
  its RESET_B is moved to the reset of its neighbours where the change
  needs one.
* The dont_touch mark is lifted from the spare cells that are edited.
  Every net whose pins change loses its wires and is routed again, and
  the cells and the other wires stay where they are.

The spare flops are not in the scan chains, so a flop taken into use is
not reached by scan test. They are clocked in every cycle. With 26 flops
the blanking ratio is 7.26% (run spare_r9_beside), against 7.14% with the
flops' clock pins tied low (run spare_floor). A flop in each of the 94
groups of the first plan gave 9.50% (run spare_r5).

11 Memory self-test
===================

11.1 Ports and pins
-------------------

The block tests its eight SRAMs with a March C- test of 10 operations a
word, once with a solid and once with an alternating-bit background, over
the 960 words and 24 bits that the function uses (specification, section
13). The coupling faults that the two backgrounds reach are given in the
specification, section 13.1.
The chip's test controller drives it through the three ports in the
following table, on the south edge beside the scan pins (their places are
in the pin table of the pins document).

===============  ===  ========================================================================
Port             Dir  Function
===============  ===  ========================================================================
mbist_run        in   high for the whole test; low ends it, finished or not
mbist_done       out  high from the end of the test until ``mbist_run`` is low
mbist_fail[7:0]  out  sticky fail bit of each SRAM: bit 2k the high-gain SRAM of pair k, bit
                      2k+1 the low-gain SRAM of pair k
===============  ===  ========================================================================

The ports are synchronous to ``clk`` and carry the functional budgets of
the other ports (4.8 ns in, 3.4 ns out at both grades, 10 ns in shift), and
the functional Liberty views of both grades carry their arcs. The SRAMs' A_BIST_EN
and B_BIST_EN pins have no timing check in the macro's Liberty. The block's
functional SDC files bound the paths to them by one period, which the
layout's timer and sign-off apply, and which sta drops with warning 1551
("not a valid endpoint") on exactly those 16 pins when it reads the
hand-off SDC. A parent may see that warning.

11.2 Sequence
-------------

A test is run as follows.

#. ``mbist_run`` is raised and held high, with ``test_mode`` at 0. The
   block takes no stream beat from the next cycle on, its output stream and
   status outputs go low a cycle later, and its configuration returns to its
   reset values. The outputs fall at a clock edge from their registers,
   within the output budget like every other change of the ports.
#. ``mbist_done`` rises 19,209 cycles after the first cycle in which
   ``mbist_run`` is high: 184.79 us at 103.95 MHz and 153.98 us at
   124.75 MHz. With ``mbist_done`` high, ``mbist_fail`` at 0 is a pass and a
   set bit names the failing SRAM.
#. ``mbist_run`` is lowered. The block takes beats again 7 cycles later,
   and ``mbist_fail`` keeps the result until the next test or a reset.
#. The configuration packet is sent again in vertical blanking, and the
   first frame after it is bit-exact whatever the SRAMs hold.

Lowering ``mbist_run`` before ``mbist_done`` ends the test at once, with
``mbist_fail`` giving the reads compared so far. A reset ends the test and
clears the result; with ``mbist_run`` still high a new test starts after
the reset. The cycle-exact timing, including every change of mode, is in
the interface datasheet, section 12. The bench's ``mbist`` run measured
the length (``FIGURE mbist_clocks 19209``, with 19,200 operations, 2
backgrounds and 6 elements).

12 Known limitations
====================

The following limitations concern integration.

* The SRAM macro's Liberty gives no minimum cycle time, so the 124.75 MHz
  grade rests on the macro's access arc and input checks alone
  (specification, section 12.3).
* The clock, supply, scan, clock-gating and power figures of sections 4
  to 9 name runs of releases 1.0 to 1.2 and were not measured again on the
  layout of release 2.0 or later.

* The static drop of section 4.2 is the block's share alone, with ideal
  supplies at its TopMetal1 pins, at ``workload`` activity. On the first
  routed layout, an estimate outside the flow found that full load draws
  about 2.2 times the power of the ``workload`` run and gives 1.7 times its
  VSS drop (run record "Power ratios of the first routed netlist",
  section 4).
* The block has no metal fill, so the DRC density rules were not checked.
  Fill is left to chip assembly, and the block's extraction and timing do
  not include it.
* The sign-off DRC and LVS take the SRAMs as black boxes, so their inside
  was not checked with the block.
* The extraction rules are nominal only. The slow and fast parasitics, the
  SPEF views among them, are the nominal capacitance scaled by 1.12 and
  0.88.
* The dark-scene ratio meets its limit by 0.24 mW. The place-and-route
  tool's power engine was taken for the ratios because sta counts the
  flip-flops' clock pin power twice, and on the first routed layout sta
  gave a dark-scene ratio of 58.75 % (run record "Power ratios of the first
  routed netlist", section 2).
* The memory self-test covers the words and bits that the function uses,
  not words 960 to 1023 or bits 31:24 of each SRAM (section 11).
