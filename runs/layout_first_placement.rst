.. ===========================================================================
.. layout_first_placement.rst
.. First placement of the synthesized netlist
.. ===========================================================================

=====================================
First placement of the full netlist
=====================================

1 Run
=====

The flow ran from the floorplan to detailed placement and the placement
report (``make layout-report``) on the synthesized netlist of the complete
RTL: 34,035 cells, of which 4,955 registers, 15 clock gates and eight SRAMs.
Timing is at the slow corner with ideal clocks, the functional constraints
(0.29 ns setup uncertainty, 5 % derates) and wires estimated from the
placement. The floorplan check passed on the result, all 78 items.

The outline came out as follows.

=================================  ==================================
Figure                             Value
=================================  ==================================
Bounding box W x H                 3,081.60 x 1,927.80 um (W/H 1.599)
Notch corner                       (2,003.04, 1,156.68) um
L area                             5,109,009 um2
Cells with scan registers          591,719 um2
SRAMs                              2,113,338 um2
Starting utilization               52.95 %
Gap between north-row pairs 1, 2   290.04 um
=================================  ==================================

The placement report reads:

.. code-block:: text

   Setup worst slack 0.719 ns
   Setup total negative slack 0.000 ns
   Failing endpoints 0
   Electrical: 0 slew, 0 capacitance, 0 fanout violations
   Setup worst slack after global route 0.721 ns

The worst path runs from the window (``u_window.g_row[1].column[3][0]``)
to a gradient register of direction scoring. The stage limit of the design
review (R11, placed slack within 5 % of the period, -0.48 ns) is met.

2 Capture registers at the SRAM pins
====================================

On an earlier netlist the timing-driven placement pulled the DOUT capture
registers into the channel centre, up to about 1 mm from the SRAM of pair 3,
and the worst path ran from that SRAM's read port to its capture register
(``g_pair[3].high_e3[22]``, 0.557 ns). DOUT is valid 7.41 to 7.55 ns after
the SRAM clock, so every bit of wire on this path comes out of the stage.

The global placement now holds the registers that DOUT drives to a strip
30 um deep along their SRAM's pin edge, just outside the halo (one inclusive
region per SRAM, found by connectivity). The worst SRAM read path is then
the macro's own clock-to-output plus one buffer.

Four placement seeds were run with and without the strips on the current
netlist. The following table gives the worst slack of the paths from the
SRAMs and of the whole design.

======  ====================  ====================  ====================  ====================
Seed    SRAM paths, no strip  SRAM paths, strips    Design, no strip      Design, strips
======  ====================  ====================  ====================  ====================
1       1.044 ns              1.004 ns              0.892 ns              0.719 ns
2       0.418 ns              1.012 ns              0.418 ns              1.012 ns
3       1.040 ns              1.021 ns              0.917 ns              0.796 ns
4       0.927 ns              1.041 ns              0.795 ns              0.978 ns
======  ====================  ====================  ====================  ====================

Without the strips one seed in four lost 0.6 ns on the SRAM read path. With
them the path stays between 1.004 and 1.041 ns, and the design's worst
slack moves to logic paths, whose spread from seed to seed is the placer's.

3 Output pins on the notch edge
===============================

The router's own checker reads the notch as an obstruction. With the output
pins touching the notch's west-facing edge it marked all 99 of them as
shorts, and with the pins set in by one manufacturing grid step as spacing
faults. The pins are now set in by the Metal3 minimum spacing (0.21 um),
taken from the technology by query, and the checker finds nothing on the
placed design.

4 Density and congestion (design review R2)
===========================================

The placement report gives the following figures.

.. code-block:: text

   Density peak 0.80 in 50 um bins, 1 of 1170 bins above 0.80
   Channel cut at x 690 um: 264 nets, 900 tracks a layer
   Channel cut at x 1396 um: 381 nets, 900 tracks a layer
   Channel cut at x 2371 um: 112 nets, 900 tracks a layer
   Global route: 2 gcell edges at or over capacity, overflow 2 tracks

The cut at x 690 um lies beside pair 0, where the review counted about 820
wires against about 826 tracks a layer. It now carries 264 nets, because
the west end keeps only the input registers and their neighbours. Metal3
and Metal5 both run east-west, so each cut has 900 tracks on each of two
layers.

The density by region, from the report's 50 um grid, is given in the
following table.

==========================  ======  ============  ============
Region                      Bins    Mean density  Peak density
==========================  ======  ============  ============
Channel beside pair 0       98      0.10          0.80
Channel beside pair 1       98      0.45          0.66
Channel centre              42      0.55          0.64
Gap in the north row        48      0.55          0.68
Channel beside pair 2       91      0.30          0.67
Channel beside pair 3       105     0.04          0.27
South pocket                48      0.04          0.38
Arm                         640     0.19          0.69
==========================  ======  ============  ============

The logic gathers around the channel centre, the gap and the east half of
the arm, which is the shortest way from the SRAM rows to the output pins.
The peak beside pair 0 is the input registers at the west pins. The map is
``layout_first_placement_density.png`` beside this record.

5 Not checked here
==================

Hold is not judged, since the clocks are ideal until the clock tree exists.
The static drop in the report (1.50 % on VDD, 0.93 % on VSS) rests on an
even toggle rate of 0.2 for every net and on clock gates that still drive
their registers without a tree, so it is an estimate only. With the
timer's own propagated activities an earlier estimate read 6.78 %, because
the activity it carried through the multiplier XOR trees rose to over 100
toggles a clock. The SRAM timing rests on the kit's Liberty model of the
macro.
