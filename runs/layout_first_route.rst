.. ===========================================================================
.. layout_first_route.rst
.. First routed layout, from clock tree to hand-off views
.. ===========================================================================

======================================
First routed layout and hand-off views
======================================

1 Run
=====

The flow ran from synthesis to the hand-off views (``make route finish
handoff``) on the netlist with two scored directions: 33,141 cells, 5,065
registers, 15 clock gates and eight SRAMs. The stages after placement are
the clock tree (``5_cts``), global route (``6_grt``), detailed route
(``6_route``), the ECO stage (``7_eco``) and the final layout (``6_final``).
Timing in the flow uses both corners, slow_1p08V_125C and fast_1p32V_m40C
with the SRAM's slow and fast views, and the routed stages read their own
extraction with the wire capacitance scaled to each corner. The whole run
takes under a minute at eight threads, and two runs from the same netlist
gave the same final DEF.

The stage reports give the following figures.

========================  ==========  ==========  ==========  ==========
Stage                     Setup WNS   Setup WNS   Hold WNS    Hold WNS
                          slow (ns)   fast (ns)   slow (ns)   fast (ns)
========================  ==========  ==========  ==========  ==========
Placement (ideal clock)   0.591       2.837       -0.588      -0.236
Clock tree and repair     0.675       2.719       0.210       0.100
Global route              0.902       2.925       0.225       0.096
Detailed route            1.029       3.082       0.253       0.062
Final, one corner each    1.362       3.665       0.253       0.062
========================  ==========  ==========  ==========  ==========

No stage has a negative total slack. The global route left no gcell edge
over capacity, the router left no violation and no antenna fault, and the ECO stage found nothing below its margins (0.02 ns
setup, 0.03 ns hold) and passed the routed database on unchanged.

2 Clock tree
============

The tree is built on the registers and clock gates alone, with at most
eight loads on every net and a skew bound of 0.10 ns, and its buffers are
sg13g2_buf_2 to sg13g2_buf_16. It has 1,103 buffers on nine levels. The
register arrivals are given in the following table.

==================  ===================  ==========  ==========
Stage and corner    Insertion (ns)       Mean (ns)   Skew (ns)
==================  ===================  ==========  ==========
Clock tree, slow    1.688 to 1.814       1.757       0.126
Clock tree, fast    0.767 to 0.866       0.820       0.099
Routed, slow        1.521 to 1.760       1.654       0.239
Routed, fast        0.622 to 0.709       0.673       0.087
==================  ===================  ==========  ==========

Routing widened the slow-corner spread from 0.126 to 0.239 ns. Sign-off
reads 0.220 ns of skew and 0.121 ns between the port registers and the
mean, against its bar of 0.5 ns for a block with macros.

A tree with a buffer distance of 160 um, as the sign-off command's closing
notes suggest for the root on IHP, was compared with the tree builder's own
root buffering on the netlist of the first placement (34,035 cells), with
the SRAMs still on the tree.

===============================  ======  ========  ====================  =========
Tree                             Levels  Buffers   Latency, slow (ns)    Skew (ns)
===============================  ======  ========  ====================  =========
Skew bound 0.15 ns               10      1,085     1.752 to 1.896        0.144
Same, buffer distance 160 um     24      1,302     2.954 to 3.105        0.151
Skew bound 0.10 ns, buf_16 root  10      1,054     1.767 to 1.874        0.107
===============================  ======  ========  ====================  =========

The buffer distance added 1.2 ns of latency and 14 levels without a gain in
skew, because the tree builder already buffers its long root wires. The
flow therefore sets no buffer distance.

3 Early SRAM branch
===================

The SRAM clock pins are taken off the clock net before the tree is built
and are hung on an early branch afterwards, 0.40 ns ahead of the register
mean at the slow corner. Each SRAM gets a tap buffer (sg13g2_buf_8) beside
the driver of a tree net and a buffer (sg13g2_buf_4) in front of its clock
pins, so the tree sees one load and no long wire.

The first version hung one buffer per SRAM straight on the tree net
nearest in arrival. The channel beside pair 3 holds few registers, so no
tree net with a free load lay within 400 um of its pins, and one leaf net
took three SRAM buffers. The registers behind it then arrived late, and the
slow-corner skew rose from 0.090 to 0.210 ns. The two-buffer branch
removed both faults.

With the branch tuned on placement estimates alone, the SRAMs at the ends
of the longest trunks (pair 0 high and pair 3 low, about 1.35 mm) arrived
0.43 ns earlier once routed, against 0.09 ns for the register mean, because
the router took the trunks to the upper layers. The leads at the final
layout were 0.41 to 0.74 ns, and the fast-corner hold slack at the SRAM
inputs fell to 0.019 ns.
The global route stage now measures every branch on its routes and tunes
again each one that misses the target by more than 0.10 ns.

===========================  ======================  ======================
Final layout                 Tuned on placement      Tuned again on routes
===========================  ======================  ======================
Lead, slow (ns)              0.407 to 0.744          0.368 to 0.432
Lead, fast (ns)              0.170 to 0.307          0.140 to 0.173
Hold at SRAM inputs, slow    0.171 ns                0.283 ns
Hold at SRAM inputs, fast    0.019 ns                0.062 ns
Setup WNS, slow              1.538 ns                1.362 ns
===========================  ======================  ======================

The global route log reads:

.. code-block:: text

   branch   slow  u_line_buffer.g_pair\[0\].u_high.u_macro     from 0.979 ns to 1.361 ns, target 1.335 ns
   branch   slow  u_line_buffer.g_pair\[0\].u_low.u_macro      from 1.141 ns to 1.313 ns, target 1.335 ns
   branch   slow  u_line_buffer.g_pair\[2\].u_low.u_macro      from 1.142 ns to 1.307 ns, target 1.335 ns
   branch   slow  u_line_buffer.g_pair\[3\].u_low.u_macro      from 0.935 ns to 1.320 ns, target 1.335 ns

The SRAM data and mask inputs need 1.03 ns of hold at the slow corner and
0.40 ns at the fast one (design review R10). The clock tree stage repairs
hold with a margin of 0.10 ns at both corners, which took 112 hold buffers,
and the global route stage added 124 after the branches were tuned again.
The lead shrinks to 0.14 to 0.17 ns at the fast corner, where the wire
delay of the trunks counts for more.

4 Global route
==============

With the layer adjustments that the sign-off command's closing notes give
for IHP at size (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15) the
global route left gcell edges over their adjusted capacity on every netlist
tried. They lie at the south-east corner of north-row SRAM 1, where the
wires from the channel turn into the gap, and in the channel beside pair 1,
and each still had free tracks. The die uses about 10% of its routing
tracks, so the room that those figures keep for a crowded detailed route
buys nothing here. A flat adjustment of 0.20 on Metal2 to Metal5 left no
edge over capacity on any of the three netlists. The following table gives
the edges over capacity, with the tracks missing in brackets.

================================  ================  ================  ================
Adjustments, Metal2 to Metal5     34,035 cells      33,947 cells      33,141 cells
================================  ================  ================  ================
0.65, 0.50, 0.15, 0.15            13 (14)           15 (21)           28 (29)
0.30, 0.30, 0.20, 0.20            0                 1 (1)             not run
0.20 on every layer               0                 0                 0
================================  ================  ================  ================

The stage fails on any edge over capacity. The detailed route cleared its
violations in three passes with the first adjustments and in six with the
flat ones, in about 3 s either way. Signals stay on Metal2 to Metal5. The
placement report still estimates congestion with the first adjustments.

5 Sign-off groups
=================

``signoff run signoff/dms.toml --only slack,electrical,clocks,placement,
macros,grid,routing,antenna,corners,parasitics,sdc,constrained,exceptions,
equiv,structure --out build/signoff/route`` passed every item.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 67 s
   PASS  slack        42 of 42 items passed, 67 s
   PASS  clocks       10 of 10 items passed, 110 s
   PASS  routing      6 of 6 items passed, 148 s
   figures: die_area_um2=5.9407e+06 core_area_um2=5.899e+06 cell_area_um2=6.3964e+05
   wire_length_um=2.3033e+06 period_ns=9.62 setup_slack_ns=1.336 hold_slack_ns=0.068414

Sign-off's worst hold (0.068 ns, fast) and setup (1.336 ns, slow) lie
within 30 ps of the flow's final figures. The drc and lvs groups ran
separately on the same layout (``--out build/signoff/route_decks``), with
the kit's main and extra rules.

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1846 s
           note: density was not checked

6 Hand-off views
================

``make handoff`` writes the views to ``build/dms/handoff``: the GDS with
the kit's cell layouts merged and each pin on its layer's pin datatype
with a label, the netlist without fill cells, the LEF abstract, the SPEF of
each corner, the constraints with the port budgets counted from this
layout's mean clock arrival, and one Liberty view for each corner, each
written in a session that loads that corner alone and reads the
constraints without their port driving cells. The abstract keeps the
block's own obstructions, so TopMetal2 stays free for the chip's grid, and
gives the L on the overlap layer with the notch left clear for the
serializer.

7 Not checked here
==================

The ECO stage had nothing to repair. Its repair path was run once on a
copy of the routed four-direction layout with its hold margin raised to
0.08 ns: 57 endpoints took 557 hold buffers, 1,122 nets were routed again, and the
router and antenna checks found nothing. Power and static drop, the
gate-level simulations, the RTL and crossing checks, the density rules and
the stricter antenna deck were not run. The hand-off views (LEF abstract, the Liberty views of both
corners, SPEF and SDC) were written but not read back by a parent design.
The SRAM timing rests on the kit's Liberty models of the macro.
