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

The figures of the stage on the layout of the release run are given in the
release's own section below, once the clean-clone run has been made.
