.. ===========================================================================
.. integration.rst
.. Chip integration notes for dms
.. ===========================================================================

=====================================
Dannevirke-DMS integration notes
=====================================

1 Views
=======

``make handoff`` writes the views of the block into build/dms/handoff/, as
listed in the following table.

=====================  ===============================================================
File                   Content
=====================  ===============================================================
dms_top.gds            layout, standard cells and SRAMs merged, top cell dms_top
dms_top.lef            abstract: the L outline, pins, obstructions clipped to the L
dms_top.v              final netlist, without fill cells
dms_top_slow.lib       timing model at slow_1p08V_125C, written alone in its session
dms_top_fast.lib       timing model at fast_1p32V_m40C, written alone in its session
dms_top_slow.spef      parasitics at the slow corner (maximum RC)
dms_top_fast.spef      parasitics at the fast corner (minimum RC)
dms_top.sdc            functional constraints without the port driving cells
=====================  ===============================================================

Each timing model is written with one corner loaded, because with several
corners the fast view takes the slow corner's clock-to-output and hides hold
misses at the parent. The models are functional-mode views, written with
``scan_en`` and ``test_mode`` held at 0, so those two pins carry no arc and
the scan ports are timed only inside the block.

``make handoff-readback`` reads the views back as a parent would, one
corner a session. A parent netlist with one instance of the block and every
port brought out is linked against the block's Liberty view alone, the LEF
and Liberty pins are compared with the netlist's ports, and the parent is
timed with the specification's port budgets taken at the block's clock pin.
Its run on the layout of this release (run record "Sign-off after the
saturation flag change", section 4) gave the following figures.

======  ==========  ==========  ==========================================
Corner  Setup (ns)  Hold (ns)   Worst paths
======  ==========  ==========  ==========================================
slow    +2.287      +0.448      s_axis_tuser[1] setup, s_axis_tdata hold
fast    +3.792      +0.166      s_axis_tuser[1] setup, s_axis_tdata hold
======  ==========  ==========  ==========================================

These differ from the block's own port slack because the block counts its
budgets from the mean register clock arrival, and the parent from the clock
pin with the tree's insertion delay inside the model.

2 Outline and pins
==================

The block is an L. Its bounding box is 3,081.60 by 1,927.80 um, and the
notch, which holds the serializer, is the north-east corner from
(2,003.04, 1,156.68) um. The abstract leaves every layer of the notch free,
TopMetal2 included, and gives the L on the overlap layer. The pin groups
are placed as the following table gives.

==========================  ===================================  =========
Pins                        Edge                                 Layer
==========================  ===================================  =========
s_axis_*                    west, at channel height               Metal3
sts_format_error            west, below the input stream          Metal3
m_axis_*                    notch's west-facing edge              Metal3
clk, rst_n, sts_cfg_*       south, between south SRAMs 1 and 2    Metal2
scan_*, test_mode           south, between south SRAMs 1 and 2    Metal2
VDD, VSS                    TopMetal1 straps over the whole L     TopMetal1
==========================  ===================================  =========

The output pins run from north to south in the serializer's order
(interface datasheet, section 4), at a pitch of 7.14 um. They stop 0.21 um,
one Metal3 spacing, inside the notch edge, so the serializer's wires must
reach 0.21 um into the block to meet them.

3 Power
=======

The block's supply pins are TopMetal1 straps, 3 um wide at a 90 um pitch.
The chip grid joins them from TopMetal2, which the block leaves free. The
block's own static drop is 0.06% with its pins held at the supply, so the
chip grid and package have the rest of the 3% limit. The eight SRAMs take
their supply from Metal5 straps inside the block.

4 Clock and reset
=================

The clock tree starts at the ``clk`` pin. The insertion delay to the
registers is 1.41 to 1.63 ns at the slow corner and 0.59 to 0.68 ns at the
fast one, and the timing models carry it. The port budgets count from the
mean register arrival. ``rst_n`` is timed against its input budget, so its
release must meet 4.8 ns like the stream. Its assertion is asynchronous.

5 Test
======

There are eight scan chains of 635 or 636 registers, from ``scan_in[k]``
to ``scan_out[k]``, shifting on ``clk`` at 25 MHz with ``scan_en`` and
``test_mode`` high. The chain order is written by the layout flow to
build/dms/layout/scan_chains.txt. In test mode the reset synchronizer is
bypassed, and the SRAM enables are held off while ``scan_en`` is high.
