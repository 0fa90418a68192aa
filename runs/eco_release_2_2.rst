.. ===========================================================================
.. eco_release_2_2.rst
.. Release 2.2 ECO rounds on the routed database
.. ===========================================================================

==============================
Release 2.2 ECO
==============================

1 Rounds
========

Every round started from release 2.1's routed database, rebuilt by ``make``
from the frozen files of commit ``53f1181`` (its ``6_final.def`` is byte
for byte the one of run make_signoff_release_2_1), and ran at eight
threads. Rounds eco_r1 to eco_r9 edited one spare group by hand, with two
header bits and an inverter, to find a way of routing that keeps every
layer from Via3 upwards. Rounds eco_r10 onwards ran the ECO stage with the
full term. The outcome of each round is given in the following table.

============  =================================================  ==========================================================
Round         Content                                            Outcome
============  =================================================  ==========================================================
eco_r1        touched nets held to Metal2-Metal3 by net          the router took ``data_e0[9]``, which has wire on Metal4
                                                                 and Metal5, as wire above its range and routed it anew:
                                                                 13 Metal4, 4 Metal5, 14 Via3 and 4 Via4 shapes gone
eco_r2        routing layers Metal2-Metal3 for the whole         8,849 nets routed anew, 141,925 router violations;
              design                                             rejected
eco_r3        Metal4 and Metal5 closed to the global router      old wire kept, but the branch of ``data_e0[9]`` joined it
              (adjustment 1.0), no layer range on the nets       on Metal4: 4 Metal4, 3 Metal5, 2 Via3 and 2 Via4 shapes
                                                                 added
eco_r4        old wire of the tapped net as fixed shapes of      the held shapes shorted to the pins that had left the net
              the same net, other pins left open                 (8 violations), and the copy of the old wire was lost in
                                                                 the route
eco_r5-r9     ways of keeping a copy of the old wire through     the router clears the wire of a net without pins, and a
              the route (net without pins, special net,          special net's wire stands in the route as another net's;
              detached wire)                                     a detached wire keeps no data. The wiring is taken from
                                                                 the start's DEF instead (section 2)
eco_r10       full term, 31 spares, only the touched nets'       the router moved 45 nets beside the new wire, some on
              own wire held                                      Metal4 (``_25376_``: 4 Metal4 and 2 Via3 shapes added);
                                                                 the splice stopped
eco_r11       every other net held (42,985 nets); shapes beside  48 router violations on the spliced layout: the branch made
              the kept pin left free                             its own way into the kept pin beside the start's via (16
                                                                 cut shorts on Via1, 24 overlaps)
eco_r12       eco_r11 with the kept pin's via as the net's       the branch joins the start's wire at the pin; 1 tie left
              only wire and the shapes beside it held on the     (``data_e0[10]``, a branch that joins beside the via);
              net itself                                         sign-off frozen 15 of 15, routing 6 of 6, antenna 1 of 1
                                                                 (run eco_try1)
============  =================================================  ==========================================================

2 Causes and fixes
==================

The router keeps the sound wire of a net whose pins change and adds what is
missing, but it takes the shortest way to the old wire, which lies on Metal4
or Metal5 for 23 of the 24 header bits, and a net given a layer range is
routed anew when any of its wire lies above it. It also moves the wire of
nets beside a new route to make way. Both change the masks from Via3
upwards, which the ECO must keep.

The stage therefore holds everything that it does not route. Every net
that the edit does not touch becomes a special net for the route, with its
wire as fixed shapes. A net that gains a pin keeps its old pins on a
separate special net with the old wire, and only the new pins and one old
pin, with that pin's Via1, stay on the net, which the router may route on
Metal2 and Metal3 alone. After the route the stage writes a DEF, and a
script takes the start's DEF and replaces only the nets of the edit: new
nets and nets that lost a pin come from the route, and a net with a branch
keeps its start wiring and gains the branch. Every other net comes from the
start text unchanged. The spliced DEF becomes the stage database, and the
release flow's own finish, extraction, GDS and view stages run on it.

3 Result
========

The release run (make_signoff_release_2_2, a clean clone of commit
``bfd93e8`` with an empty build folder) made round eco_r12 again from the
patches, with the same mapping, nets and figures. The ECO stage itself took
24 s, the whole ECO from the patches to its hand-off views 122 s, and the
flow of release 2.1 from the RTL to its views 111 s.

3.1 Spares
----------

Of 640 free spare gates the mapping used 31 in 9 groups. They are given by
kind in the following table, with the reach of each, the farthest pin that
one of its nets joins (for a net that existed, the nearest pin of it).

=======  ====================  =====  =========================
Spare    Function              Used   Reach (um), least to most
=======  ====================  =====  =========================
nor2     NOR2                  8      17.4 to 421.6
aoi      NOR2, A2 on tiehi     8      48.4 to 575.2
aoi      AOI21                 1      193.9
nand2    NAND2                 4      14.4 to 160.9
oai      NAND2, A2 on tielo    3      15.7 to 275.4
inv      INV                   2      143.1 to 270.6
buf      buffer of a net       5      315.2 to 575.2
         over 300 um
=======  ====================  =====  =========================

3.2 Wiring and checks
---------------------

The edit made 31 new nets, routed 19 again (the old D net and 18 tie nets)
and added a branch to 25 (the 24 header bits and not-first-beat), with
42,985 nets held. The route ended with 53 violations, all on the held nets
around the pins that had left them, which the splice leaves behind. The
changes by layer, from ``make eco-layers``, are given in the following
table.

=========  ============  ==============  ===================  ============
Layer      Shapes added  Shapes removed  Area changed (um2)   Nets changed
=========  ============  ==============  ===================  ============
Metal1     39            9               0.000                75
Via1       39            9               1.522                75
Metal2     590           124             386.518              75
Via2       217           16              8.411                61
Metal3     429           29              946.523              61
Via3 up    0             0               0.000                0
=========  ============  ==============  ===================  ============

The following table gives the checks before and after the ECO, each from
run make_signoff_release_2_2 (``dms`` before, ``dms_eco`` after, and the
fast grade's setup from ``dms_fast`` and ``dms_fast_eco``).

==============================  ===============  ===============
Check                           Before           After
==============================  ===============  ===============
Setup, 9.62 ns                  +1.761 ns        +1.761 ns
Setup, 8.016 ns                 +0.157 ns        +0.157 ns
Hold                            +0.091 ns        +0.091 ns
Router violations (sign-off)    0                0
DRC (sign-off)                  0                0
Antenna (sign-off)              pass             pass
Wire length                     3,400,547 um     3,406,818 um
==============================  ===============  ===============

The stage's own check of the spliced layout found 1 router violation and
1 wiring fault, both the tie at the branch join on ``data_e0[10]``, and no
antenna violation. Sign-off's frozen check passed 15 of 15 items (0 cells
added, removed, resized or moved; 75 nets rerouted), and its routing check
6 of 6.
