.. ===========================================================================
.. interface.rst
.. Ports, stream formats, configuration and status of dms
.. ===========================================================================

===================================
Dannevirke-DMS interface datasheet
===================================

1 Overview
==========

The block ``dms_top`` fuses the high and low conversion-gain planes of a
binned RGGB sensor and demosaics the result. It takes two binned pixels per
clock at both gains on a 48-bit AXI4-Stream and returns two RGB pixels per
clock on a 96-bit AXI4-Stream. Neither stream has ``tready``. There is one
clock, ``clk``, at 103.95 MHz (9.62 ns), and one reset, ``rst_n``.

Time is counted in rising edges of ``clk``. A signal presented in cycle n is
stable before edge n+1, which samples it. Every figure in clocks below counts
such cycles.

2 Ports
=======

The ports are listed in the following table. All are synchronous to ``clk``
except ``rst_n``, whose assertion is asynchronous.

====================  =====  ======  ================================================
Port                  Dir    Width   Function
====================  =====  ======  ================================================
clk                   in     1       core clock, 103.95 MHz (25 MHz in scan shift)
rst_n                 in     1       reset, asserted low
s_axis_tdata          in     48      input beat (section 3)
s_axis_tvalid         in     1       input beat present
s_axis_tuser          in     2       bit 0 start of frame, bit 1 configuration beat
s_axis_tlast          in     1       end of row, or end of configuration packet
m_axis_tdata          out    96      output beat (section 4); zero when not valid
m_axis_tvalid         out    1       output beat present
m_axis_tuser          out    1       start of frame, on beat 0 of output row 0
m_axis_tlast          out    1       end of row, on beat 959 of every output row
sts_cfg_rejected      out    1       one-cycle pulse per rejected packet
sts_cfg_applied       out    1       one-cycle pulse per frame start that loads a new set
sts_format_error      out    1       one-cycle pulse per malformed input event
scan_en               in     1       scan shift enable; 0 in functional mode
test_mode             in     1       scan test mode; 0 in functional mode
scan_in               in     8       scan chain inputs
scan_out              out    8       scan chain outputs
mbist_run             in     1       memory self-test: high runs it, low ends it (section 12)
mbist_done            out    1       memory self-test finished, until ``mbist_run`` falls
mbist_fail            out    8       sticky fail bit of each SRAM (section 12)
====================  =====  ======  ================================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and
``mbist_run`` is held at 0 outside the memory self-test. The RTL ties
``scan_out`` low. Scan stitching after synthesis connects the chains.

3 Input stream
==============

3.1 Pixel beats
---------------

A pixel beat has ``s_axis_tvalid`` = 1 and ``s_axis_tuser[1]`` = 0. It
carries pixels 2b and 2b+1 of one row, both gains, as 12-bit codes.

======  ================================
Bits    Content
======  ================================
11:0    high-gain code of pixel 2b
23:12   low-gain code of pixel 2b
35:24   high-gain code of pixel 2b+1
47:36   low-gain code of pixel 2b+1
======  ================================

A row is 1,920 pixels, so 960 beats (b = 0 to 959), presented on 960
consecutive cycles. ``s_axis_tlast`` marks beat 959. ``s_axis_tuser[0]``
marks beat 0 of row 0 of a frame. The color filter is RGGB at row 0,
column 0: even rows hold R (even column) and Gr (odd column), odd rows Gb
(even column) and B (odd column).

3.2 Row timing
--------------

The block processes each row as a run of 961 steps. Step s (0 to 959) takes
beat s of the row. Step 960 completes the row at its right border and takes
no beat. A run starts in the cycle of the pixel beat that starts it and
advances one step per cycle. The interval between the starts of consecutive
runs is the row period T.

======================================  ==========================
Rule                                    Value
======================================  ==========================
Minimum row period T                    962 clocks
Maximum row period T                    65,534 clocks
Rows of a frame                         evenly spaced, period T
Minimum frame height                    4 rows
Minimum vertical blanking               3 T, from beat 959 of the last row to the next start of frame
Nominal timing (1080p60)                T = 1,540 clocks, 1,125 row periods a frame
======================================  ==========================

A run covers the cycles from its start to its start plus 960. A pixel beat
presented 961 or more cycles after the start of a run, inside a frame and
before the flush rows, starts the next row. The period is measured from the
starts of the last two rows of the frame.
When no row starts T clocks after the last one, the frame has ended, and the
block runs two flush rows from its own timer, starting T and 2T clocks after
the last row start. They produce the last two output rows of the frame. The
timer is armed from the start of row 1 of a frame, so a frame of one row ends
only at the next start of frame. A pixel beat presented exactly T cycles
after the last row start is on time and starts a row. From the first flush
row's start to the end of the second flush row's step 960, the gap between
them included, every pixel beat is ignored. A row
may start earlier than T after the previous one (not below 962), and the
newest interval is then the period.

3.3 Configuration beats
-----------------------

A configuration beat has ``s_axis_tvalid`` = 1 and ``s_axis_tuser[1]`` = 1.
Consecutive configuration beats form a packet, ended by the beat with
``s_axis_tlast``. ``s_axis_tuser[0]`` is ignored on configuration beats.
Packets arrive in vertical blanking. A packet has exactly 10 beats:

======  ============================================================================
Beat    Content
======  ============================================================================
0       header: bits 47:32 = 0xCF61, bits 31:16 reserved (0), bits 15:8 packet
        format version (0), bits 7:0 = 10 (packet length)
1       high-gain black levels: R 11:0, Gr 23:12, Gb 35:24, B 47:36
2       low-gain black levels, same layout
3       gain ratio 11:0 (unsigned 4.8), knee 23:12; others ignored
4       direction margin 15:0, direction limit 31:16; others ignored
5       weight entries 0 to 7, entry j of the beat at bits 6j+5:6j
6       weight entries 8 to 15
7       weight entries 16 to 23
8       weight entries 24 to 31
9       CRC-16 in bits 15:0, with ``s_axis_tlast``; others ignored
======  ============================================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR; the check value of the ASCII string "123456789" is
0x29B1). It covers the 54 bytes of beats 0 to 8, each beat sent as six bytes
from bits 47:40 down to bits 7:0.

A packet is accepted when it has exactly 10 beats, the header's bits 47:32,
31:8 and 7:0 are 0xCF61, 0 and 10, and the CRC matches. Its values are then
written to the shadow set, and the shadow set is copied to the active set
when a frame starts (section 5). A header with any other value in these
bits is a wrong header, and its packet is rejected as section 8 gives. A
packet whose last beat is presented before the start-of-frame beat, even in
the cycle just before it, is applied at that frame start. Every lane,
direction and interpolation step of a frame uses that frame's active set.

The check of header bits 31:8 is new in release 2.2, and release 2.3 makes
the same check in its RTL. Release 2.1 ignores these bits, and every
release handles a packet whose header has them at 0 alike. A header with any of bits 31:8 set is rejected at its packet's
tlast with one ``sts_cfg_rejected`` pulse, in the cycle in which a wrong tag
or length is rejected, and the shadow set is unchanged. A packet that
is also cut, overlong or short is rejected once, at the beat that section 8
gives for that cause. The check keeps a block of this release from applying
the fields of a later packet format, which it would read differently.

4 Output stream
===============

Output row c of a frame (0 to H-1, for a frame of H rows) is produced while
input row c+2 arrives, or during a flush row for the last two. Each output
row is exactly 960 beats on consecutive cycles. ``m_axis_tdata`` is zero in
every cycle in which ``m_axis_tvalid`` is 0.

======  ================================
Bits    Content
======  ================================
15:0    R of pixel 2b
31:16   G of pixel 2b
47:32   B of pixel 2b
63:48   R of pixel 2b+1
79:64   G of pixel 2b+1
95:80   B of pixel 2b+1
======  ================================

The latency is fixed. Output beat b of output row c is presented b + 17
cycles after the start of the run of input row c+2, or of its flush row.
With rows T apart this is 2T + 17 cycles after input beat b of input row c
was presented, for every beat, row and frame, flush rows included. With
T = 1,540 this is 3,097 clocks, within the specification's 2T + 20.

The serializer's pin order, used for the output pins on the notch edge, runs
from north to south: ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``, then ``m_axis_tdata[0]`` to ``m_axis_tdata[95]``.

5 Function
==========

5.1 Fusion
----------

Each sample of each row is fused as it enters the 5 by 6 window, with the
active set of the frame. All rounding is half-up. For a sample with
high-gain code H and low-gain code L, of color k:

#. H' = max(H - black_high[k], 0) and L' = max(L - black_low[k], 0).
#. Ls = (L' x ratio + 128) >> 8, a 16-bit value.
#. w = weight[H' >> 7], a 6-bit value (0 to 63; 32 selects the high-gain
   sample). When H' >= knee, or when H is 4095, w = 0, so the fused value is
   Ls.
#. fused = clamp(Ls + ((w x (H' - Ls) + 16) >>> 5), 0, 65535), where >>> is
   an arithmetic shift of the signed product.

A sample is saturated when its low-gain code L is 4095. The knee does not
mark a sample saturated, because above the knee the fused value is Ls, which
stays valid until the low-gain code itself clips.

A clipped high-gain code (H = 4095) takes weight 0 from release 1.2 on,
whatever the knee and the table hold. In release 1.1 it did so only when the
knee was no higher than 4095 - black_high[k], and a higher knee blended the
clipped code with its table weight. Both releases give the same output for
every configuration that keeps the knee at or below 4095 - black_high[k].

5.2 Window and borders
----------------------

The window holds 5 rows (c-2 to c+2) and 6 columns (2b-2 to 2b+3) of fused
samples, with their saturation flags, around output pixels 2b and 2b+1 of
output row c. Rows and columns outside the frame are mirrored about the
border sample: row -1 reads row 1, row -2 row 2, row H reads row H-2, row
H+1 row H-3; column -1 reads column 1, -2 column 2, 1920 column 1918, 1921
column 1917. Mirroring keeps the color of every position.

5.3 Direction scoring
---------------------

For each output pixel at window position (0, 0), with F(i, j) the fused
sample i rows below and j columns right of it, and \|a - b\| counted as 0 when
either sample is saturated, the gradients are:

====  ============  ==========================================================================
Code  Direction     Gradient
====  ============  ==========================================================================
0     horizontal    \|F(0,-1) - F(0,1)\| + \|F(0,-2) - F(0,0)\| + \|F(0,2) - F(0,0)\|
1     vertical      \|F(-1,0) - F(1,0)\| + \|F(-2,0) - F(0,0)\| + \|F(2,0) - F(0,0)\|
2     diagonal 45   \|F(-1,1) - F(1,-1)\| + \|F(-2,2) - F(0,0)\| + \|F(2,-2) - F(0,0)\|
3     diagonal 135  \|F(-1,-1) - F(1,1)\| + \|F(-2,-2) - F(0,0)\| + \|F(2,2) - F(0,0)\|
====  ============  ==========================================================================

Gradients are 18-bit. The design parameter ``NUM_DIRECTIONS`` (2 to 4) sets
how many are scored, from code 0 up. Both pixels of the output pair are
scored, and the pair's score in each direction is the sum of its two
pixels' gradients (19-bit). One decision is taken for the pair. The best
direction has the smallest score, the lower code winning a tie. The
runner-up is the smallest of the others. Interpolation falls back to
bilinear when the runner-up minus the best is below the direction margin,
or when the best is above the direction limit, both compared as 19-bit
values. The decision acts at the pair's R or B site, since the G site's
missing colors have one estimate each.

5.4 Interpolation
-----------------

The native color of each output pixel is F(0,0). With avg2(a, b) =
(a + b + 1) >> 1 and avg4(a, b, c, d) = (a + b + c + d + 2) >> 2:

=====================  ============  ================================================
Site and color         Decision      Value
=====================  ============  ================================================
G at R or B            horizontal    avg2(F(0,-1), F(0,1))
G at R or B            vertical      avg2(F(-1,0), F(1,0))
G at R or B            otherwise     avg4(F(0,-1), F(0,1), F(-1,0), F(1,0))
B at R, R at B         diagonal 45   avg2(F(-1,1), F(1,-1))
B at R, R at B         diagonal 135  avg2(F(-1,-1), F(1,1))
B at R, R at B         otherwise     avg4(F(-1,-1), F(-1,1), F(1,-1), F(1,1))
R at Gr, B at Gb       any           avg2(F(0,-1), F(0,1))
B at Gr, R at Gb       any           avg2(F(-1,0), F(1,0))
=====================  ============  ================================================

"Otherwise" includes the bilinear fallback.

6 Configuration registers
=========================

The shadow and active sets hold the fields below. Reset loads both with the
reset values.

==================  ======  ===========  =========================================
Field               Width   Reset value  Use
==================  ======  ===========  =========================================
black_high[4]       12      0            high-gain black level, per color
black_low[4]        12      0            low-gain black level, per color
ratio               12      0x100        gain ratio, unsigned 4.8
knee                12      4095         H' from which the blend weight is 0
dir_margin          16      0            minimum lead of the best direction
dir_limit           16      0xFFFF       largest best gradient for a directional choice
weight[32]          6       32           blend weight by H' >> 7
==================  ======  ===========  =========================================

7 Status outputs
================

Each status output pulses for one cycle, once per event, as listed below.

==================  ============================================================
Output              Event
==================  ============================================================
sts_cfg_rejected    a packet that is cut by a pixel beat, has more or fewer
                    than 10 beats, has a wrong header (section 3.3, header
                    bits 31:8 from release 2.2) or fails its CRC
sts_cfg_applied     a frame start after a packet was accepted since the
                    previous frame start or reset, even with equal values
sts_format_error    each malformed input event of section 8
==================  ============================================================

Each pulse is presented a fixed number of cycles after its event, as given
in the following table. Cycle t is the one in which the beat that causes
the event is presented.

=============================================  ==============================================
Event                                          Pulse presented in cycle
=============================================  ==============================================
Malformed run                                  the cycle after its step 960
Frame of fewer than 4 rows                     two cycles after its first flush row starts
Frame start that applies a set                 t + 3
Every other event                              t + 2
=============================================  ==============================================

A pulse not yet presented when ``rst_n`` falls is lost, the pulse of the
cycle in which it falls included.

8 Malformed input
=================

The block never stalls and never loses its fixed timing. The outcome of each
malformed input is given in the following table.

=============================================  ==========================================================================
Input                                          Outcome
=============================================  ==========================================================================
Run step 0 to 959 without a pixel beat         the step takes zeros for both pixels at both gains; the run is malformed
Pixel beat with tlast at a step below 959      the beat is taken; the run is malformed
Pixel beat at step 959 without tlast           the beat is taken; the run is malformed
Start-of-frame beat during a run               taken as an ordinary beat of that run; the run is malformed
Malformed run                                  one sts_format_error pulse in the cycle after its step 960; the run is written and used as it stands
Pixel beat at step 960 or during a flush row   ignored; one sts_format_error pulse
Pixel beat without start of frame, no frame    ignored; one sts_format_error pulse
Start of frame before the flush rows start     the pending flush rows are dropped, so the old frame loses its last two output rows; one sts_format_error pulse, whatever the old frame's height; the new frame starts
Frame of fewer than 4 rows                     one sts_format_error pulse when its flush rows start; its output rows are produced with the same timing, content not specified
Row later than T after the previous row        the frame has ended at T; the late beats fall in a flush row and are ignored as above
Configuration beat during a run                the step has no pixel beat, as above; the packet is parsed as usual
Packet cut by a pixel beat                     rejected at that beat, whether the beat is taken or ignored; the shadow set is unchanged
Packet of more than 10 beats                   rejected at beat 11; its later beats are ignored until tlast or a pixel beat
Packet of fewer than 10 beats                  rejected at its tlast
Wrong header or CRC                            rejected at its tlast; the shadow set is unchanged (header bits 31:8 checked from release 2.2, section 3.3)
=============================================  ==========================================================================

Each ignored pixel beat gives its own pulse. The reset itself gives no pulse
for the run, frame or packet that it cuts, and beats that arrive while the
block is still held in reset (section 9) are not seen at all. Idle cycles do not end a packet, and a packet already
rejected at beat 11 is not rejected again when a pixel beat follows. Output
beats of a frame that are still in the pipeline when the next frame starts
are produced on time, and their content is not specified if that frame start
loads an active set with different values.

The fused value cannot exceed 65,504 (L' = 4095 with the largest ratio), so
only the lower clamp of section 5.1 can act.

A frame starts at a start-of-frame pixel beat presented while no run is
active. Beats between the end of a frame's flush rows and the next start of
frame are ignored as "no frame". A row of a frame starts at any pixel beat
presented while no run is active.

9 Resets
========

``rst_n`` is the only reset. Asserting it clears every control register at
once: the row and frame state, the flush timer, the packet parser, the
status outputs and the output stream sideband and data. The shadow and active sets
return to their reset values. The line buffer is not cleared. The first
output rows of a frame read SRAM pairs that still hold older rows, but the
window never selects those words, because the first output row of a frame
mirrors rows 1 and 2 of that frame.

The minimum reset pulse is 2 cycles. The deassertion passes a two-stage
synchronizer, so if ``rst_n`` rises in cycle n, beats presented in cycles n
and n+1 are not seen (they give no status pulse) and the first beat that is
accepted is the one presented in cycle n+2. In ``test_mode`` the synchronizer is bypassed and the beat of
cycle n itself is accepted. ``test_mode`` must not change within two cycles
of a reset release. Output beats not yet presented when ``rst_n`` falls are lost,
the beat of the cycle in which it falls included, and the outputs are low
while ``rst_n`` is low and until a new frame produces output.

The memory self-test holds the same internal reset while it runs, with the
same effects (section 12.3). That hold lasts at least 6 cycles.

After a reset the block holds no frame, so every pixel beat is ignored as
"no frame" (section 8) until a start-of-frame beat is accepted. A frame cut
by a reset, or whose start-of-frame beat is not seen because it falls in
cycle n or n+1 of the release, therefore produces no output, and each of its
pixel beats from cycle n+2 on gives one ``sts_format_error`` pulse. The configuration registers return to
the reset values of section 6, so a frame that follows a reset without a new
packet uses those values.

10 Shared resources
===================

Where two requests meet on one resource, the outcome is fixed as follows.

==========================================  ==================================================================
Requests                                    Outcome
==========================================  ==================================================================
Line buffer write and read of one address   never in the same cycle: the write of step s lags its read by one cycle, and runs are at least 962 cycles apart
Functional and self-test access of an SRAM  never in the same cycle: the function is held in reset from before a BIST enable rises until after it falls (section 12.3)
Self-test read and write of one address     never in the same cycle: one operation a clock, port B reads and port A writes
Packet commit and frame start               a packet whose last beat is presented before the start-of-frame beat is applied at that frame start
Shadow write and active copy                cannot meet, since one beat is either configuration or pixel
Two packets before one frame start          the later accepted packet wins
==========================================  ==================================================================

11 Clock gates
==============

11.1 Enable rules
-----------------

The block has 33 clock gates, each a latch-based ``sg13g2_slgcp_1`` behind
``dms_clock_gate``, whose test enable is ``scan_en``. A gate passes the
rising edge that ends cycle c when its enable or ``scan_en`` is high in
cycle c. The registers behind it then load at edge c+1, and the gated clock
is high in the first half of cycle c+1. The blanking and dark-scene power
targets of the specification rest on these enables.

The datapath rules count cycles from the cycle n in which a run starts at
the ports (section 3.2). That is the cycle of the pixel beat that starts a
row, or T and 2T cycles after the last row start for the two flush rows.
Step s of the run belongs to cycle n+s, and stage edge Ek of step s (E0 is
the input register) is edge n+s+k+1. An output run is a run that produces
an output row (section 4), which is every row from row 2 of its frame on and
each flush row. Rows 0 and 1 of a frame read no SRAM and open none of the
read-side gates (line-buffer pairs, current row, lanes, window and back
end), while the input data and write-path gates take their beats. An output run reads all four SRAM pairs in each of its steps 0 to 959,
so the four pair gates open together whichever pair the row is written to.
Steps 0 to 960 pass the window and the back end, because step 960 loads the
right border.

The cycles in which each enable is high are given in the following table.
In every other cycle it is low. Runs start at least 961 cycles apart, so the
windows of consecutive runs abut or overlap and the gate stays open across
them.

========================  ==================================  ===============  ==================================================================
Gate                      Instance                            Stage edges      Enable high in cycles
========================  ==================================  ===============  ==================================================================
Configuration staging     ``u_config.u_staging_gate``         E1               n+1 for each configuration beat presented in cycle n and not lost
                                                                               to a reset, whether its packet is later accepted or not
Shadow set                ``u_config.u_shadow_gate``          E2               n+2 for each accepted packet whose last beat is presented in cycle
                                                                               n, and every cycle in which the internal reset is asserted
Active set                ``u_config.u_active_gate``          E2               n+2 for each start-of-frame beat presented in cycle n that starts a
                                                                               frame (section 8), and every cycle in which the internal reset is
                                                                               asserted
Line-buffer pair k        ``u_line_buffer.g_pair[k].u_gate``  E3, E4           n+3 to n+963 of each output run (k = 0 to 3, all alike), and
                                                                               cycle t+7+i for each read operation i of a memory self-test that
                                                                               starts in cycle t (section 12.2)
Current row               ``u_line_buffer.u_current_gate``    E3, E4           n+3 to n+963 of each output run that is not a flush row
Lane pair k               ``g_lane_pair[k].u_gate``           E5 to E9         n+5 to n+968 of each output run (k = 0 to 3, all alike)
Lane pair 4               ``g_lane_pair[4].u_gate``           E5 to E9         n+5 to n+968 of each output run that is not a flush row
Window                    ``u_window_gate``                   E10              n+10 to n+970 of each output run
Back end                  ``u_backend_gate``                  E11 to E14       n+11 to n+974 of each output run
Input data                ``u_stream_in.u_data_gate``         E0               every cycle in which ``s_axis_tvalid`` is high, in reset too
Line-buffer write path    ``u_line_buffer.u_write_gate``      E1, E2           m+1 for each pixel beat presented in cycle m and not lost to a
                                                                               reset, and n+2 to n+961 of each run that is not a flush row
Output data               ``u_stream_out.u_data_gate``        E15              p-1 and p for each output beat presented in cycle p
Blend, lane j of pair k   ``g_lane_pair[k].g_lane[j]``        E5 to E8         cycles in which the lane-pair gate is open and a sample at E4, E5,
                          ``.u_lane.u_blend_gate``                             E6 or E7 of the lane needs the blend (below)
Self-test controller      ``u_mbist.u_gate``                  controller       t+1 to m+6 of each memory self-test that starts in cycle t and
                                                                               ends in cycle m (section 12.2)
Self-test pair k          ``u_line_buffer.g_pair[k]``         pair commands    t+3 to m+7 of each memory self-test (k = 0 to 3, all alike)
                          ``.u_test.u_gate``                  and compare
========================  ==================================  ===============  ==================================================================

A sample needs the blend unless the weight of its table entry,
weight[H' >> 7], is 32, H' is below the knee and its high-gain code H is not
4095 (section 5.1; release 1.1 has no clause on H). The sample at
E4 of a lane is the code pair that the lane reads from its transport or
current-row register in that cycle, and the sample at Ek (k = 5 to 7) is the
one that the lane's stage-k registers hold. The blend gate is fed by the
lane-pair gate, so it passes only edges that the lane-pair gate passes, and
its registers hold their last values in every other cycle. For a sample
that does not need the blend, the lane's E9 register takes H' from the
high-gain path, which is the fused value of section 5.1 for every Ls.

For the configuration gates, n is the cycle of the beat named in the table,
and the stage edges count from that beat as for a run step. A packet whose
last beat is presented in cycle n has its ``sts_cfg_rejected`` pulse in
cycle n+2 when it is rejected, so the shadow gate opens in exactly the
cycle of that pulse when the packet is accepted instead.

11.2 Reset and scan
-------------------

The internal reset is asserted from the cycle in which ``rst_n`` falls. If
``rst_n`` rises in cycle m, the internal reset is deasserted from cycle m+2
on, or from cycle m in ``test_mode`` (section 9). The memory self-test also
asserts it from cycle t+2 to cycle m+6 of a test that starts in cycle t and
ends in cycle m (section 12). The self-test's own registers and gates take
the reset of ``rst_n`` alone.

The enables of the datapath gates, except the input data gate, are low in
every cycle in which the internal reset is asserted. The input data gate
follows ``s_axis_tvalid`` in reset too. Its register has no reader until a
beat is classified, which the reset prevents. The reset clears the run and the registers that
carry its steps to the gates, so a window that a reset cuts is not resumed
after the release. The next output run starts at row 2 of a new frame at the
earliest. The staging enable is the beat class of the input register, which
the reset clears. The shadow and active gates are open in every cycle in
which the internal reset is asserted, so that both sets also take their
reset values at the clock edges.

While ``scan_en`` is high every gate passes every edge, whatever its enable.
In ``test_mode`` with ``scan_en`` low the rules of section 11.1 hold, with
the internal reset taken from ``rst_n``. They assume a state that
functional operation reaches, so after a scan load they hold again from the
next reset.

12 Memory self-test
===================

12.1 Ports and results
----------------------

The memory self-test (specification, section 13) is run from three ports,
all synchronous to ``clk``. ``mbist_run`` is held high for the whole test and
low at all other times. The result bits map to the SRAMs as in the following
table.

================  ===========================================  ====================================
Bit               SRAM                                         Instance
================  ===========================================  ====================================
mbist_fail[2k]    high-gain SRAM of pair k (rows r mod 4 = k)  ``u_line_buffer.g_pair[k].u_high``
mbist_fail[2k+1]  low-gain SRAM of pair k                      ``u_line_buffer.g_pair[k].u_low``
================  ===========================================  ====================================

A fail bit is set by the first read under test whose bits 23:0 differ from
the expected word, and stays set until the next test starts or ``rst_n`` is
asserted. ``mbist_done`` high with ``mbist_fail`` at 0 is a pass. After a test
that ``mbist_run`` ended early, ``mbist_done`` stays low and ``mbist_fail``
gives the reads that were compared until then.

12.2 Sequence
-------------

A test starts in the first cycle n in which ``mbist_run`` is presented high
and the controller is idle in cycle n+1. The cycles that follow are given in the
following table. Operation i (i = 0 to 19,199) is the i-th operation of
the order in the specification, section 13.1.

=======================  ====================================================================
Cycle or edge            Event
=======================  ====================================================================
edge n+1                 ``mbist_run`` registered
cycle n+2 on             internal reset of the function asserted (the hold)
cycle n+4 on             A_BIST_EN and B_BIST_EN of every SRAM high
cycle n+5 on             ``mbist_fail`` at 0
edge n+7+i               SRAM edge of operation i, on every SRAM
cycle n+19,209 on        ``mbist_done`` high and the final ``mbist_fail``
=======================  ====================================================================

The test ends in the first cycle m, after n, in which ``mbist_run`` is
presented low, whether ``mbist_done`` is high or not. The controller then
goes through the steps in the following table.

=======================  ====================================================================
Cycle or edge            Event
=======================  ====================================================================
cycle m+2 on             ``mbist_done`` low, also where it would rise in that cycle; no further operation is issued
edge m+3                 last SRAM edge of an operation, at the latest
cycle m+5 on             A_BIST_EN and B_BIST_EN low
cycle m+6 on             final ``mbist_fail`` of an ended test
cycle m+7 on             internal reset of the function released, controller idle
=======================  ====================================================================

The internal reset released from cycle m+7 is the reset of section 9, so
the first beat that the block can accept is the one presented in cycle m+7,
and the first frame after the test starts with a start-of-frame beat
presented from cycle m+7 on. When ``mbist_run`` is presented high again
before cycle m+6, the next test starts as if it had been presented high in
cycle m+6. The shortest hold, for ``mbist_run`` high in cycle n alone, lasts
from cycle n+2 to cycle n+7, with the BIST enables high in cycles n+4 and
n+5 and no operation.

Every change of a BIST enable has a cycle with no functional and no BIST
memory enable of that SRAM before it and after it, as the SRAM's datasheet
requires: at the start no memory enable is high in cycles n+3 to n+5, and at
the end none in cycles m+4 to m+6.

12.3 During the test
--------------------

From cycle n+2 to cycle m+6 every functional register is held in its reset,
with the effects that section 9 gives for ``rst_n``. The hold clears the whole
functional state, so the effect of every earlier beat is lost with it:

- Stream beats presented in cycles n+1 to m+6 are not accepted and give no
  status pulse. A frame that the test cuts produces no more output. Its
  pixel beats after the test give ``sts_format_error`` as for a frame cut
  by a reset.
- The output stream and the three status outputs are low from cycle n+2 to
  cycle m+6. Output beats and status pulses due from cycle n+2 on are lost.
- The configuration registers return to their reset values (section 6).
  A packet accepted before the test is lost, including one that waits for a
  frame start, so the host sends its configuration again after the test.
- The functional SRAM enables are low, so no functional access meets a
  change of a BIST enable. The SRAM content is not kept.

The first frame after the test is bit-exact against the reference model
started from reset, whatever the SRAMs hold. Its first output rows read the
SRAM pairs that hold the test's words, but the window never selects them,
because the first output row of a frame mirrors rows 1 and 2 of that frame
(section 5.2).

12.4 Reset and scan
-------------------

``rst_n`` asserted during the test clears the controller, the memory
enables under test and the fail bits with every other register, in the cycle
in which it falls. The BIST enables fall at the second clock edge after it,
so that no change of them meets an access. The minimum reset length of
section 9 gives both edges.
When it rises in cycle r with ``mbist_run`` still high, the internal reset
is released from cycle r+2 as in section 9, and a new test starts as if
``mbist_run`` had been presented high in cycle r+2, so the function is held
again from cycle r+4. Beats presented in cycles r+2 and r+3 are accepted
and then lost to the hold.

While ``scan_en`` is high no SRAM is written or read, by the self-test or by
the function. In ``test_mode`` ``mbist_run`` is ignored, the BIST enables are
held low at every SRAM, and the internal reset comes from ``rst_n`` alone.
