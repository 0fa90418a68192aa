.. ===========================================================================
.. eco_release_1_2.rst
.. Release 1.2 ECO rounds on the routed database
.. ===========================================================================

==============================
Release 1.2 ECO
==============================

1 Rounds
========

Each round started from release 1.1's routed database (``6_final.odb``,
rebuilt by ``make`` from commit ``1056f9b``'s frozen files, DEF identical to
the release's) and ran the ECO stage (``eco/clip_weight.tcl``) at eight
threads, followed by the frozen extraction and repair stages of the release
flow on the ECO's folder. Slack in this table is the flow's own report at
the slow corner (setup, hold) and fast corner (hold), with the release
flow's extraction. The rounds are listed in the following table.

=================  ==========================================================  =====  ========  ======  =================================================
Round              Content                                                     Added  Setup     Slew    Outcome
=================  ==========================================================  =====  ========  ======  =================================================
eco_netlist_r0     the router's own netlist update with the synthesized        311    not run   -       rejected: 1,291 cells removed, all 5,365
                   patch                                                                                registers resized (scan registers back to
                                                                                                        plain ones), 11,277 nets with other pins
eco_r1             19 cells a lane, two clip gates of 7 loads, each new cell   190    -1.896    4       5 cells legalized more than 12 rows away (up
                   at the centre of every cell that it connects                                         to 137.8 um); the release repair stage then
                                                                                                        reworked 77 nets
eco_r2             each new cell at the centre of its loads                    190    not run   -       13 cells more than 20 um from their loads, up
                                                                                                        to 352.8 um: the centre fell on an SRAM row
eco_r3             loads split into groups with a buffer each, NOR3_2 flag     210    +0.641    8       root slew 2.81 ns against 2.51 ns on lanes
                   beside the code registers                                                            (4,1) and (2,1); the repair stage resized 2
                                                                                                        cells and added 2 buffers
eco_r4             NOR3_1 flag and a BUF8 driver beside the code registers     220    +0.625    0       every new cell within 20 um of its target; no
                                                                                                        router or antenna violation; nothing to repair
eco_keepout_a      r4 with routing keep-outs on Metal2 to Metal5 wherever      220    not run   -       stage failed: 5 NAND4 pins without an access
                   release 1.1's abstract has no obstruction (13,519)                                   point (DRT-0073)
eco_keepout_b      keepout_a with new cells kept off the Metal2 keep-outs      220    not run   -       9,556 router violations after 7 rounds (7,757
                                                                                                        shorts, 6,535 on Metal2), 91 antenna
                                                                                                        violations; rejected
eco_r4_names       r4, new nets named without a bracketed index                220    +0.625    0       hand-off read-back failed before (3 SPEF nets
                                                                                                        not in the netlist) and passes
eco_r4_escaped     r4, new names with the lane's escaped brackets              220    +0.625    0       sign-off power and IR stopped before on 1,690
                                                                                                        SPEF lines; placement unchanged, wires
                                                                                                        partly rerouted (section 5)
=================  ==========================================================  =====  ========  ======  =================================================

2 Causes and fixes
==================

The router's own netlist update pairs the routed design with the patched
netlist register by register. The synthesized patch has plain registers and
no scan or tree, so the update took back scan and resized every register.
It cannot keep the start cells, and the edit is written from the RTL change
instead.

Round r1 failed setup on the blend gates. The worst path ran from the
active set (``u_config.active[13]``) through the blend decision of lane
(2,1) to its gate::

    rebuffer11021/X (sg13g2_buf_4)          0.237 pF  0.386 ns slew   8.391
    _29922_/Y (sg13g2_nand2b_1)             0.231 pF  2.145 ns slew  10.322
    u_lane.clip_enable/X (sg13g2_or2_1)     0.226 pF  1.163 ns slew  11.811
    u_blend_gate.u_cell/GATE                                         11.882
    slack (VIOLATED)                                                 -1.896

The OR on the gate had been placed at the centre of all the cells it
connects, which includes the clip gates beside the code registers in the
channel below, so the old enable and the new one each crossed about
0.35 mm. A lane's E5 registers stand on both sides of an SRAM row (lane
(2,1): y from 541 to 692 um and from 1,172 to 1,433 um), and its code
registers at y 438 to 472 um. Round r2 put each cell at the centre of its
loads, which for the clip gates lay on the SRAM row. Round r3 places each
OR and the NOR2B on its load, splits the 14 loads into groups of at most
eight within 300 um, each with a buffer, and keeps the clip detection at
the code registers. Its single NOR3_2 then drove up to four group buffers
about 1 mm apart with 2.81 ns of slew. Round r4 adds a BUF8 driver beside
the NOR3, and the release repair stage found nothing to repair.

The abstract of the finish stage follows the routed shapes, so round r4's
wires change its obstructions (section 4). Rounds keepout_a and keepout_b
tried to keep every new wire inside release 1.1's obstructions, so that
its abstract would still describe the block. The free parts of the
abstract cover 2.3 to 4.3 mm2 a layer in 13,519 rectangles, and their
edges run at the spacing of existing wires: new cells lost their pin
access, and with cells kept off the free Metal2 parts the router could not
close. Both were given up.

The last two rounds changed names only. The netlist writer took nets named
``clip_buffer[0]`` as bits of buses, which the parasitics named otherwise,
and the sign-off netlist read cell names with plain brackets in the lane's
name as hierarchy. Both were found by a check that then failed (the
hand-off read-back, sign-off's power and IR) and pass after the fix.

3 ECO figures
=============

The figures of the final round are given in the following table, from the
ECO stage report and sign-off's frozen check.

==================================  ===================================================
Figure                              Value
==================================  ===================================================
Cells added                         220 (30 NAND4, 10 NOR3, 10 BUF8, 30 BUF2, 130 OR2,
                                    10 NOR2B)
Cells removed, moved, resized       0, 0, 0
Nets with new pins (wires removed)  480
Nets rerouted (sign-off)            552
Fill                                165,347 before, 165,265 after, 164,674 at their old
                                    places and names
Global-route overflow               none left (the incremental route rerouted 44 tracks
                                    of overflow with the nets around it)
Router and antenna violations       0 and 0
ECO stage time                      3 to 4 s at eight threads (edit, placement, routing)
==================================  ===================================================

4 Abstract
==========

``eco/compare_lef.py`` on the final round: all 2,401 lines outside the
obstructions are equal (class, size, site, every pin and its shapes), and
the obstructions change as in the following table (um2).

==========  ==========  ==========  ======  =======
Layer       Release     ECO         Added   Removed
==========  ==========  ==========  ======  =======
Metal2      3,592,543   3,593,971   1,760   332
Metal3      3,567,584   3,571,163   4,046   467
Metal4      3,437,482   3,442,555   10,011  4,937
Metal5      1,605,086   1,609,367   12,291  8,010
==========  ==========  ==========  ======  =======

Metal1, TopMetal1 and the overlap polygon are unchanged. A parent that
routes over the block on Metal2 to Metal5 must take the ECO's abstract.

5 Sign-off
==========

The final round's names changed the order in which the router takes the
nets, so some wires of the lanes differ from the round before. Sign-off of
the round with plain brackets (run so_eco_slack1, before the escape) gave
+0.693 ns into the blend gates. The final layout gives +0.634 ns, on lane
(4,1) from the current row's parity register through the black-level
select. The figures of the release run, make_signoff_release_1_2, are given
in the following table against release 1.1 in the same run.

=================================  ===============================  ===============================
Figure                             ``dms`` (release 1.1)            ``dms_eco`` (release 1.2)
=================================  ===============================  ===============================
Verdict                            SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed
Setup, functional, slow            +0.541 ns (weight path)          +0.575 ns (the same path)
Into the blend gates, slow         +0.736 ns, lane (0,1)            +0.634 ns, lane (4,1)
Hold, functional, slow / fast      +0.268 / +0.069 ns               +0.267 / +0.070 ns
Shift setup / hold                 +25.93 / +0.069 ns               +25.93 / +0.070 ns
Cell area                          667,618 um2                      669,813 um2
Wire length                        2.486 m                          2.507 m
Workload power, SRAMs included     36.53 mW                         36.58 mW
Frozen                             n/a                              6 of 6 kept; 220 added, 0 moved,
                                                                    removed or resized, 552 rerouted
Equivalence                        n/a                              5,365 registers proved against the
                                                                    synthesized patch and the RTL
=================================  ===============================  ===============================

The weight path of release 1.1 gained 34 ps, because the router moved a
neighbouring wire of it. The build of release 1.1 from the RTL to its
hand-off views took 52 s, and the ECO from the patches to its views
38 s, of which the ECO stage itself took 3 s (4 s in earlier runs).

