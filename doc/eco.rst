.. ===========================================================================
.. eco.rst
.. Release 1.2 functional ECO on the routed database
.. ===========================================================================

=======================================
Dannevirke-DMS release 1.2 ECO
=======================================

1 Change
========

This document describes release 1.2, commit ``87d6e7e``, whose ECO files
stand in ``eco/`` at that commit. Release 2.0 takes the same change from
the RTL and holds no ECO level.

Release 1.2 keeps a clipped high-gain code out of the blend. A sample whose
high-gain code H is 4095 takes weight 0, so its fused value is Ls, whatever
the knee and the weight table hold. In release 1.1 this held only when the
configuration kept the knee at or below 4095 - black_high[k]. With a higher
knee, a clipped H was blended with its table weight, or passed as H' through
the blend bypass at weight 32, and the highlight came out too dark, by a
different amount in each color.

The fusion rule (interface datasheet, section 5.1) becomes:

#. H' = max(H - black_high[k], 0) and L' = max(L - black_low[k], 0).
#. Ls = (L' x ratio + 128) >> 8.
#. w = weight[H' >> 7]. When H' >= knee or H = 4095, w = 0.
#. fused = clamp(Ls + ((w x (H' - Ls) + 16) >>> 5), 0, 65535).

The saturation flag (L = 4095) is unchanged. A sample needs the blend
(interface datasheet, section 11.1) unless weight[H' >> 7] is 32, H' is
below the knee and H is not 4095.

Every frame whose configuration keeps the knee rule gives the same output as
release 1.1 for every beat whose content the datasheet specifies. With knee
<= 4095 - black_high[k], a clipped sample has H' = 4095 - black_high[k] >=
knee, so release 1.1 already gave it weight 0 and no bypass, and unclipped
samples do not see the change. The beats of a frame that are still in the
pipeline when an early frame start loads a different active set are not
specified (datasheet, section 8). For them, the E4 decision and the E6 knee
can come from two sets, and the two releases can differ even where both
sets keep the knee rule.

The same change is made in the interface datasheet (sections 5.1 and 11.1)
and the specification (sections 7.2 and 10.1), each marked as release 1.2.

2 Implementation
================

2.1 RTL
-------

The change stays inside ``dms_fusion_lane`` at stage E4. The lane forms the
clip flag c = (H == 4095) from the raw high-gain code. The E4 decision keeps
its unclipped H' and is cleared by c, so a clipped sample is not bypassed
and the blend gate opens for it. The E5 register of H' takes 4095 for a
clipped sample. A full-scale H' is never below a 12-bit knee, so the E6
knee comparison gives the sample weight 0, and the blend term
(0 x (4095 - Ls) + 16) >>> 5 is 0, so E9 takes Ls. The H' that a clipped
sample carries is read nowhere else: the E9 bypass uses it only for a
bypassed sample, and scoring reads only the fused value and the saturation
flag.

No register is added, so the clock tree and the eight scan chains stay as
they are. The blend gate's enable becomes (not (b4 and b5 and b6 and b7)) or
c, where bk is the bypass decision of the sample at Ek, because b4 now holds
"and not c".

2.2 Gates
---------

In a lane, the E5 registers of H' stand on both sides of an SRAM row in some
lanes, up to about 0.9 mm apart, and the high-gain code registers lie in
the channel below. The edit therefore detects the clip once beside the code
registers and drives the flag to groups of loads, each with a buffer of its
own. A group spans at most 300 um (x plus y) and holds at most eight loads.
Each lane gets the following cells.

==========================================  ==========  ==============================================
Function                                    Cells       Placed beside
==========================================  ==========  ==============================================
NAND4 of code bits 3:0, 7:4, 11:8           3           their four code registers
NOR3 of the three (clip flag)               1           the code registers
Driver of the flag (BUF8)                   1           the code registers
Group buffer (BUF2)                         2 to 4      the centre of the group's loads
OR2 of H' bit i and c (i = 0 to 11)         12          the E5 register of bit i (D pin)
OR2 of the old blend enable and c           1           the blend gate (GATE pin)
NOR2B: old bypass and not c                 1           the E5 bypass register (D pin)
==========================================  ==========  ==============================================

The ten lanes take 220 cells (30 group buffers), beside 32,700.

2.3 Timing
----------

The OR on the GATE pin lengthens every path into the blend gate by one gate:
from the code registers through the black-level subtraction, and from the
active set through the knee comparison, the black level and the blend mask.
Release 1.1 left +0.736 ns on the worst of them at the slow corner. The OR
on each D pin of the E5 H' register follows the subtraction, which has
several nanoseconds to spare. The flag itself arrives through four cells and
the buffered wire, well ahead of the subtraction.

The new short paths run from the code registers (line-buffer pair or
current-row gate) through four cells to the E5 registers and the blend gate
(lane-pair gate). They are no shorter than the two-gate paths that release
1.1 already has from the code's top bit to the same D pins. The worst path
of release 1.1 (+0.541 ns, active weight table through the blend mask to a
lane's weight register) does not pass the new cells.

3 Database edit
===============

3.1 Start
---------

The start is release 1.1's routed database (``6_final.odb``), rebuilt by
``make`` from the frozen RTL, constraints, flow and synthesis script. The
ECO stage writes the ECO's own ``6_route.odb``. There is no new synthesis of
the layout, floorplan or clock tree.

3.2 Netlist edit
----------------

The patched RTL is synthesized on its own, with the release script, to give
the netlist that sign-off and the equivalence checker compare the ECO
against. The edit itself is written from the RTL change: for each of the
ten lanes, found by the lane's instance names, the script creates the cells
of section 2.2, takes the 14 pins (12 D pins of the E5 H' register, the
bypass register's D pin and the blend gate's GATE pin) off their old nets,
and connects them as the table says. Every old net keeps its driver and its
other loads. No cell is removed and none is resized.

3.3 Placement
-------------

Fill is taken out. Every existing cell is locked, each new cell is put at
its target of section 2.2, and the detailed placer legalizes only the new
cells. Fill is placed again before routing, as in the release flow, and a
fill cell that lands where one of its master stood takes that one's name
back. Fill is not a start cell of the frozen placement comparison. The stage
fails if a start cell moved or changed master.

3.4 Routing
-----------

Each net whose pins changed (the ten lanes' 12 code nets, the old H',
bypass and enable nets, and the new nets) loses its wires. Global routing
runs incrementally and the detailed router routes them. The router may move
neighbouring wires, which sign-off counts as nets rerouted. The stage fails
on any router or antenna violation.

3.5 Repair and final views
--------------------------

The frozen flow then runs on the ECO's folder: extraction, the repair stage
of the release (which removes fill before any repair and places it again
after), the finish stage, the GDS merge and the timing views. A repair that
it makes is recorded as an ECO round.

3.6 Abstract
------------

The abstract written by the finish stage follows the block's routed shapes,
so the ECO's new wires change its obstructions on Metal2 to Metal5. Its
class, size, site, pins and outline stay equal to release 1.1's, which
``eco/compare_lef.py`` checks line by line. Keeping the new wires inside
release 1.1's obstructions, so that its abstract would still describe the
block, was tried twice and did not route (runs record "Release 1.2 ECO").

4 Sign-off
==========

``signoff/dms_eco.toml`` includes the locked ECO limits (the same as level
``dms``), names the patched copy's design description and bench, its
synthesized netlist as ``files.synth``, and the ECO's DEF and GDS. Its
``[frozen]`` table starts from release 1.1's routed DEF and keeps ports,
pins, pin order, outline, placement and clock tree. Its own goals are 0 cells
moved and 0 removed, with cells added, resized and nets rerouted recorded.

``make signoff`` rebuilds release 1.1 and signs off ``dms``, then applies the
patches, synthesizes the patched RTL, runs the ECO stage and signs off
``dms_eco``. The own checks (scan shift through every chain, four-state
simulation, floorplan check, power ratios, hand-off read-back) run on both
final netlists, and the ECO's abstract is compared with release 1.1's.

5 Tests
=======

* Directed case ``clip``, generated by the patched model into the copy's
  cases: the knee above 4095 - black_high[k] in each color, with weight 32
  and with lower weights, the knee at 4095 - black_high[k] and one above,
  black level 4095 with knee 1 and 0, black level 0, H = L = 4095, and one
  clipped sample among bypassed dark samples in each of the ten lanes, at
  run steps 0 and 959.
* The blend gate assertion follows the new rule, with the clip taken from
  the lane's input code, and the copy's ``make gate-faults`` plants a fault
  in the new term.
* Mutants of the patched RTL meet both bars.
* The patched RTL runs against the locked cases too. Every beat that differs
  must come from a clipped sample under a configuration that breaks the knee
  rule, as the two models show, and the count is recorded.
* Equivalence of the ECO netlist with the synthesized patch (sign-off's
  equiv), and with the patched RTL (sign-off's rtl check). The synthesized
  patch is proved against the patched RTL by the equivalence checker.
* A scene at full-load timing in which every sample needs the blend gives the
  block's highest standard-cell power, measured on the ECO layout.
