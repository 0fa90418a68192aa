.. ===========================================================================
.. eco.rst
.. Release 2.2 metal-only ECO on the routed database
.. ===========================================================================

=======================================
Dannevirke-DMS release 2.2 ECO
=======================================

1 Change
========

Release 2.2 checks the format of a configuration packet's header. Bits
15:8 of the header beat carry the packet format version, which is 0 for
this block, and bits 31:16 are reserved and must be 0. A header with any of
bits 31:8 set is a wrong header. Its packet is rejected at its tlast with
one ``sts_cfg_rejected`` pulse, in the cycle in which release 2.1 rejects
a wrong tag or length, and the shadow set is unchanged. A packet that is
also cut, overlong or short is rejected once, as before. A packet whose
header has bits 31:8 at 0 is handled exactly as in release 2.1. A block of
this release therefore never applies the fields of a later packet format,
which it would read differently.

The interface datasheet, section 3.3, and the specification, section 15,
give the rule. No case of release 2.1 sends a header with these bits set,
so every one of them gives the same output and status, beat for beat.

The change is made as a metal-only ECO on the routed database of release
2.1 (commit ``53f1181``). Every cell keeps its master and place, fill
included, and the masks from Via3 upwards are reused. The new logic is
built from the placed spare gates of specification section 14 and wired on
Metal1 to Metal3 through Via1 and Via2.

2 Logic
=======

2.1 RTL
-------

The header comparison of ``dms_config`` gains one term. The header is good
when bits 47:32 are 0xCF61, bits 31:8 are 0 and bits 7:0 are 10. The
register ``header_good`` takes that comparison at the first beat of a
packet and holds it to the CRC beat, so nothing else changes. The patch
stands in ``eco/`` and is applied to a copy of the RTL under the build
folder. The reference model and the testbench get the same change as
patches.

2.2 Gates
---------

In the release 2.1 netlist the D input of ``header_good`` is one AO21:
D = (first_beat and match) or (not first_beat and header_good). The
patched register takes D' = D and (not first_beat or zero), where zero is
the NOR of header bits 31:8. When first_beat is 0, D' = D holds the
register, and when it is 1, D' = match and zero, which is the new
comparison. The existing nets carry every input: the data register outputs
``data_e0[31:8]``, the complement of first_beat (the AO21's A1 net) and D.

The term is synthesized from that expression, onto the spare kinds alone,
as a module with those inputs and D' as its output. Synthesis gives 26
gates: 16 NOR2, 7 NAND2, 2 INV and 1 AOI21, seven levels deep on bits 31:16.
It forms no single zero flag. Its AOI21 takes the flags of bits 31:16 and
15:8 with not-first-beat, and D' = NOR2(INV(D), AOI21), so three gates
stand at the register's end. The mapping then puts each gate on a free
spare. A gate can also stand on a spare of another kind whose remaining
input is already on a tie of the level that the function needs, as the
following table gives, so that no tie gains a load.

==========  ===================================================
Function    Spare and tie
==========  ===================================================
NOR2        nor2; aoi with A2 on the tiehi
NAND2       nand2; oai with A2 on a tielo
INV         inv; nand2 with B on the tiehi
AOI21       aoi
BUF         buf
==========  ===================================================

No spare flop is used.

2.3 Mapping
-----------

A spare is free while its output is open and every input is on a tie of
its group. The mapping places the gates in order from the inputs, each on
the free spare that gives the least wire to what is already placed, and
then moves and swaps gates while the total wire falls. A new load on a data
net joins the nearest existing pin of that net, and those nets reach
registers across the channel, so gates of the reduction can stand far from
the data registers. A new net longer than 300 um (half perimeter) is driven
through a spare buffer beside its driver.

On the release 2.1 layout the mapping uses 31 spares in 9 groups: 26 for
the gates (8 nor2 and 8 aoi as NOR2, 4 nand2 and 3 oai as NAND2, 2 inv, 1
aoi as AOI21) and 5 buffers. The farthest pin that a spare's nets join is
575 um away, on a buffered net. The stage report lists every spare with its
function, pins and reach.

3 Database edit
===============

3.1 Start
---------

The start is release 2.1's routed database, rebuilt by ``make`` from the
frozen RTL, constraints, flow and synthesis script. Its DEF is byte for
byte the one of the release run. The ECO stage reads its final database, so
the edit sits on the same layout that sign-off of dms and dms_fast reads.

3.2 Edit and routing
--------------------

The router keeps the sound wire of a net whose pins change, but it joins a
new pin to the nearest part of the old wire, which for 23 of the 24 data
nets lies on Metal4 or Metal5, and it routes a net anew when any of its
wire lies above the layer range that the net is given. It also moves wire
of neighbouring nets to make way. Each of these changes masks from Via3
upwards. The stage therefore holds everything that it does not route.

Each chosen spare's inputs leave their tie nets and join the nets of the
mapping, and D of ``header_good`` leaves its net for D'. The nets then fall
into the following classes.

==============================  ==========================================================
Net                             Routing
==============================  ==========================================================
New nets                        routed on Metal2 and Metal3 (pins on Metal1)
Nets that lose a pin            wires removed and routed again on Metal2 and Metal3; the
                                stage stops if one of them has wire on Via3 or above (the
                                old D net and the used tie nets have none)
Nets that gain a pin            a branch on Metal2 and Metal3; the old wire is kept
Every other net                 held as fixed shapes of its own for the route
==============================  ==========================================================

For a net that gains a pin, the old pins but one move to a held net that
carries the old wire, and the pin nearest to the new ones stays with its
Via1 as the net's only wire, so that the router adds the branch and joins
that via or the held shapes beside it. After the route the stage writes a
DEF. A script then takes the start's DEF and replaces only the nets of the
edit: new nets and nets that lost a pin take the routed wiring, and a net
with a branch keeps its start wiring and gains the branch and its new pins.
Every other line comes from the start unchanged, and the script stops if a
net outside the edit has other pins or if the cells, pins, rows or supply
wiring differ. The spliced DEF becomes the stage database, which the
router's checker, the wiring check and the antenna check must pass. A
branch that joins the held shapes beside the pin's via rather than the via
itself is read by both as a tie, and such ties are allowed on nets with a
branch alone, since sign-off's routing check traces the metal.

The release flow's own finish, extraction, GDS merge and view stages then
run on the ECO's folder. A layer comparison of the two GDS files and DEFs
reports the shapes and nets changed on each layer, and fails on any change
from Via3 upwards or in the cells.

3.3 Antennas
------------

The new wire lies on Metal3 and below, so every gate on a new net sees its
driver's diffusion once Metal3 is etched, and the long nets are driven by
buffers. A 780 um flag on Metal3 into an AOI21 input has a ratio of about
677 without a diffusion, against a limit of 200, but with the buffer's
diffusion joined the limit is about 28,000. No diode is added.

4 Timing
========

The new paths run from a data register through up to seven spare levels and
a buffer to D of ``header_good``. A spare level takes 0.7 to 1.5 ns at the
slow corner with its wire. The worst path into the register still starts
at ``config_e0`` and runs through first_beat, the AO21 and the term's last
two gates. Hold is not reduced, because D' is later than D. The slack of
both kinds of path at both grades and corners is recorded by the ECO's own
timing report.

5 Scan and test
===============

The used spares are combinational and join no chain. The chains and their
order stay as they are, and every wired spare input is controllable from
scan registers and observable at ``header_good``. A stuck-at fault is
planted on each wired spare input, at both levels, and must be caught by
the new bench case. An input that stays on its tie, or is joined to
another, carries faults that no test can see, and is left out.

6 Verification
==============

- The patched model writes a new case, ``header``, into the copy's cases:
  each of bits 8 to 31 set alone, all set, version 1 with a good CRC, and
  combinations with a cut, overlong and short packet, each followed by a
  good packet that is applied at the next frame start.
- The patched bench runs the 13 release cases unchanged and the new case.
- Sign-off of dms_eco and dms_fast_eco compares the ECO netlist with the
  patched RTL (equiv and rtl), and the equivalence checker proves it equal
  to the synthesized patch.
- The own checks (scan shift, four-state, floorplan with the spare groups,
  power ratios, hand-off read-back) run on the ECO netlist.
