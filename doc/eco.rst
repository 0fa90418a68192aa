.. ===========================================================================
.. eco.rst
.. Release 1.2 functional ECO on the routed database
.. ===========================================================================

=======================================
Dannevirke-DMS release 1.2 ECO
=======================================

1 Change
========

Release 1.2 keeps a clipped high-gain code out of the blend. A sample whose
high-gain code H is 4095 takes weight 0, so its fused value is Ls, whatever
the knee and the weight table hold. In release 1.1 this held only when the
configuration kept the knee at or below 4095 - black_high[k] (interface
datasheet, section 5.1). With a higher knee, a clipped H was blended with its
table weight, or passed as H' through the blend bypass at weight 32, and the
highlight came out too dark, by a different amount in each color.

The fusion rule of the interface datasheet, section 5.1, becomes:

#. H' = max(H - black_high[k], 0) and L' = max(L - black_low[k], 0).
#. Ls = (L' x ratio + 128) >> 8.
#. w = weight[H' >> 7]. When H' >= knee or H = 4095, w = 0.
#. fused = clamp(Ls + ((w x (H' - Ls) + 16) >>> 5), 0, 65535).

The saturation flag (L = 4095) is unchanged. A sample needs the blend
(section 11.1 of the datasheet) unless weight[H' >> 7] is 32, H' is below the
knee and H is not 4095.

Every frame whose configuration keeps the knee rule gives the same output as
release 1.1, bit for bit. With knee <= 4095 - black_high[k], a clipped sample
has H' = 4095 - black_high[k] >= knee, so release 1.1 already gave it weight
0 and no bypass. Unclipped samples are untouched by the change.

2 Implementation
================

2.1 RTL
-------

The change stays inside ``dms_fusion_lane`` at stage E4. The lane forms the
clip flag c = (H == 4095) from the raw high-gain code, and carries a clipped
sample's H' at full scale (4095) from E4 on. A full-scale H' is never below
any 12-bit knee, so:

* the E4 blend decision sees H' >= knee and does not bypass the sample, and
  the blend gate opens for it;
* the E6 knee comparison sees H' >= knee and loads weight 0 at E7;
* the blend term is (0 x (4095 - Ls) + 16) >>> 5 = 0, so the E9 register
  takes Ls.

The H' that a clipped sample carries is read nowhere else: the E9 bypass
uses it only for a bypassed sample, and scoring reads only the fused value
and the saturation flag. No register is added, so the clock tree and the
eight scan chains stay as they are.

In gates, each lane gets:

==========================================  ======  ==============================================
Function                                    Cells   Drives
==========================================  ======  ==============================================
NAND of high-gain bits 3:0, 7:4, 11:8       3       the two clip gates
NOR3 of the three NANDs (clip flag c)       2       7 loads each
OR2 of H' bit i and c (i = 0 to 11)         12      D pin of ``high_sample_e5[i]``
OR2 of the old blend enable and c           1       GATE pin of ``u_blend_gate``
AND of the old bypass and not c (NOR2B)     1       D pin of ``bypass_e5``
==========================================  ======  ==============================================

That is 19 cells a lane, 190 in the block, beside 32,700. The OR on the
blend enable equals the new rule, because not (b4 and not c and b5 and b6 and
b7) is (not (b4 and b5 and b6 and b7)) or c, where bk is the bypass decision
of the sample at Ek.

2.2 Timing
----------

The blend decision path, from the transport or current-row register to the
blend gate's latch, had +0.736 ns at the slow corner in release 1.1. The clip
flag arrives through two gate levels, well ahead of the black-level
subtraction and knee comparison, so the new OR adds one gate delay (about
0.15 to 0.25 ns at the slow corner) to that path. The D pins of
``high_sample_e5`` get the same OR behind the subtraction. The shortest new
path, register to NAND4, NOR3 and OR2 to a register of the same lane-pair
clock, is three gates long and is checked for hold at the fast corner.

The worst path of release 1.1 (+0.541 ns, active weight table through the
blend mask to a lane's weight register) is not touched by the edit.

3 Database edit
===============

3.1 Start
---------

The start is release 1.1's routed database (``6_final.odb``), rebuilt by
``make`` from the frozen RTL, constraints, flow and synthesis script. The
ECO stage writes a database of its own beside the ECO's netlist. There is
no new synthesis of the layout, floorplan or clock tree.

3.2 Netlist edit
----------------

The patched RTL is synthesized on its own, with the same script, to give
the netlist that sign-off and the equivalence checker compare against. The
edit itself is written from the RTL change: for each of the ten lanes, found
by the lane's instance names, the script creates the 19 cells of section
2.1, takes the 14 pins (12 ``high_sample_e5`` D pins, ``bypass_e5`` D and
the blend gate's GATE) off their old nets, and connects them as the table
says. Every old net keeps its driver and its other loads. No cell is
removed and none is resized.

3.3 Placement
-------------

Fill cells are taken out. Every existing cell is locked, each new cell is
put at the centre of the pins that it connects, and the detailed placer
legalizes only the new cells. Fill is then placed again, and a fill cell
that lands exactly where one of its master stood before gets its old name
back, so that only the fill under new cells counts as removed.

3.4 Routing
-----------

Each net whose pins changed (the ten lanes' 12 high-gain code nets, the old
H', bypass and enable nets, and the new nets) loses its wires. Global routing
runs incrementally, antennas are repaired on the new wires, and the detailed
router routes them. The router may adjust neighbouring wires, which the
record counts as nets rerouted. The stage then checks for router and antenna
violations and writes the final database, DEF, netlist, LEF and GDS as the
release flow does.

3.5 Repair
----------

No timing repair is planned. If the routed ECO misses setup or hold, a
second scripted round on the ECO's own routed database may resize or buffer
the new cells only, with each round recorded.

4 Sign-off
==========

``signoff/dms_eco.toml`` includes the locked ECO limits (the same as level
``dms``), names the patched copy's design description and bench, its
synthesized netlist as ``files.synth``, and the ECO's DEF and GDS. Its
``[frozen]`` table starts from release 1.1's routed DEF and keeps ports,
pins, pin order, outline, placement and clock tree. Its own goals are 0 cells
moved and 0 removed (fill aside), with cells added, resized and nets
rerouted recorded.

``make signoff`` rebuilds release 1.1 and signs off ``dms``, then applies the
patches, synthesizes the patched RTL, runs the ECO stage and signs off
``dms_eco``. The own checks (scan shift through every chain, four-state
simulation, floorplan check, power ratios, hand-off read-back) run on both
final netlists, and the ECO's abstract must equal release 1.1's.

5 Tests
=======

* Directed case with the knee above 4095 - black_high[k] in each color, with
  weight 32 and with lower weights, at and around the clip, generated by the
  patched model into the copy's cases.
* The blend gate assertion follows the new rule, with the clip flag taken
  from the lane's input code, and ``make gate-faults`` in the copy plants a
  fault in the new term.
* Mutants of the patched RTL meet both bars.
* The ECO design runs against the locked cases too. Every beat that differs
  must come from a clipped sample under a configuration that breaks the knee
  rule, as the two models show, and the count is recorded.
* Equivalence of the ECO netlist with the synthesized patch (sign-off's
  equiv and the equivalence checker), and of the ECO netlist with the patched
  RTL (sign-off's rtl check).
* A scene at full-load timing in which every sample needs the blend gives the
  block's highest standard-cell power, measured on the ECO layout.
