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

The term is synthesized from the patched RTL's expression, onto the spare
kinds alone, as a module with those inputs and D' as its output. The
synthesis gives 26 gates (16 NOR2, 7 NAND2, 2 INV, 1 AOI21). The mapping
then assigns each gate to a free spare by kind and distance. A gate of the
netlist can also stand on a spare of another kind whose remaining input is
tied, which the following table gives, so that every group offers four
two-input gates.

==========  ===================================================
Function    Spare and tie
==========  ===================================================
NOR2        nor2; aoi with A2 high; oai with B1 high
NAND2       nand2; oai with A2 low; aoi with B1 low
INV         inv; nand2 or nor2 with both inputs joined
AOI21       aoi
OAI21       oai
BUF         buf
==========  ===================================================

The ties are the group's own tie cells. No spare flop is used.

2.3 Placement of the term
-------------------------

The 24 data registers lie at the west end of the channel, between x = 117
and 331 um and y = 646 and 688 um, about 750 um west of ``header_good``
(x = 1,017 um). Four groups stand within 175 um of them and one within
17 um. The reduction to one zero flag is built there, and a buf spare at
its end drives the flag east to the group beside ``header_good`` (39 um
from it), where the last two gates form D'. The mapping places each gate
at the free spare nearest to the centre of its fixed inputs and outputs,
in order from the inputs.

3 Database edit
===============

3.1 Start
---------

The start is release 2.1's routed database, rebuilt by ``make`` from the
frozen RTL, constraints, flow and synthesis script. The ECO stage reads
its final database, so the edit sits on the same layout that sign-off of
dms and dms_fast reads.

3.2 Edit and routing
--------------------

Each chosen spare's inputs leave their tie nets and join the nets of the
mapping, and D of ``header_good`` leaves its net for D'. Nets then fall
into three classes:

==============================  ==========================================================
Net                             Routing
==============================  ==========================================================
New nets                        routed on Metal1 to Metal3
Nets that lose a pin            wires removed and routed again; each lies on Metal1 to
                                Metal3 alone (the old D net and the used tie nets), which
                                the stage checks
Nets that gain a pin            existing wires kept; the router adds a branch on Metal1
                                to Metal3
==============================  ==========================================================

The router is limited to Metal1 to Metal3 for the changed nets. The stage
compares every shape on Via3 and above with the start and stops on any
difference, and it stops on a changed cell, a changed net outside the
list, or a router violation.

3.3 Antennas
------------

The zero flag runs about 750 um. The router cures antenna violations by
moving wire to a higher layer near the gate input, which here means
Metal3, since no diode may be added. A violation that is left is cured by
one more spare buffer near the load.

4 Timing
========

The new path runs from a data register through five gate levels and the
flag's wire to D of ``header_good``. At 8.016 ns it has several
nanoseconds to spare: the data registers are launched at the clock edge,
each spare level adds about 0.2 ns at the slow corner and the wire about
0.5 ns. Hold is not reduced, because D' is later than D. The sign-off
slack of this path at both periods is recorded.

5 Scan and test
===============

The used spares are combinational and join no chain. The chains and their
order stay as they are. A stuck-at fault on each input of the new logic is
planted in the ECO netlist and must be caught by the new bench case.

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
