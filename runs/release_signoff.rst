.. ===========================================================================
.. release_signoff.rst
.. Release 1.0 sign-off
.. ===========================================================================

====================
Release 1.0 sign-off
====================

1 Changes
=========

The locked limits gained the die-area goal of the outline fixed at RTL
freeze (at most 5,940,709 um\ :sup:`2`). The floorplan stage now takes the
outline from fixed numbers in the flow settings, and the floorplan check
holds the die to them. The RTL gained assertions of every clock-gate
enable, which synthesis ignores, the ``resets`` case checks every beat, and
the hand-off gained the views and constraints of the scan shift mode. The
synthesized netlist and the placed DEF came out byte for byte equal to
those of run make_signoff_saturation, so the layout is the same.

2 Sign-off
==========

``make signoff`` was run in a clean clone of commit ``0141d97`` with an
empty build folder (run make_signoff_release). It rebuilt the design from
the RTL to GDS and the hand-off views in 43 minutes 15 seconds (8 threads for the layout
stages). The sign-off command gave SIGNOFF PASS dms: 30 passed, with the die-area goal among
its goals and the record compared against runs/signoff.csv. The own checks
that followed all passed: scan shift through the 8 chains of 635 or 636
registers (6,996 shifts, 0 errors), the four-state simulation
(19,507 cycles, no unknown control output), the floorplan check on the
fixed outline, the power ratios (7.69% and 54.28%) and the hand-off
read-back of both modes at both corners. The verdict lines are in
runs/excerpts/make_signoff_release.txt.

The main figures are given in the following table.

===============================  ==========================
Figure                           make_signoff_release
===============================  ==========================
Synthesized cells                31,527
Cell area (um2)                  635,359
Die area (um2)                   5,940,708
Setup slack, func slow (ns)      +1.442
Hold slack, func slow (ns)       +0.245
Hold slack, func fast (ns)       +0.078
Setup slack, shift slow (ns)     +25.81
Hold slack, shift fast (ns)      +0.088
Workload power (mW)              40.05
Wire length (m)                  2.272
===============================  ==========================

3 Worst paths
=============

The worst path of each path group of the clock is given below, from the
sign-off timing reports of this run. The asynchronous group (``rst_n`` to
the reset synchronizer) has +3.646 ns of recovery slack at the slow corner
and +0.173 ns of removal slack at the fast one.

Functional setup, slow corner. The path is limited by the SRAM's
clock-to-output of 7.84 ns, which takes 81% of the period.

.. code-block:: text

   Startpoint: u_line_buffer.g_pair[3].u_low.u_macro
   Endpoint: u_line_buffer.g_pair[3].low_e3[4]$_DFF_P_
      0.1613    0.1760    0.9009 ^ u_line_buffer_g_pair_3_u_low_u_macro_clock_tap/X (sg13g2_buf_8)
      0.0602    0.3352    1.2361 ^ u_line_buffer_g_pair_3_u_low_u_macro_clock_buffer/X (sg13g2_buf_4)
      0.0720    7.8364    9.0735 ^ u_line_buffer.g_pair[3].u_low.u_macro/B_DOUT[4] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
      0.0469    0.0016   11.0965 ^ u_line_buffer.g_pair[3].low_e3[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                -0.3246   10.5161   library setup time
                           1.4421   slack (MET)

Functional hold, fast corner. The path is limited by the SRAM's address
hold time of 0.30 ns, against a register whose clock arrives 0.12 ns after
the SRAM's early clock.

.. code-block:: text

   Startpoint: u_line_buffer.write_address_e2[2]$_DFF_P_
   Endpoint: u_line_buffer.g_pair[2].u_high.u_macro
      0.0239    0.0031    0.6141 ^ u_line_buffer.write_address_e2[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      0.0658    0.0011    0.8907 ^ u_line_buffer.g_pair[2].u_high.u_macro/A_ADDR[2] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
      0.0285    0.0009    0.4943 ^ u_line_buffer.g_pair[2].u_high.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
                 0.3041    0.8126   library hold time
                           0.0781   slack (MET)

Shift hold, fast corner. The path is a scan link from an ungated register
to a register behind the lane-pair gate, whose clock arrives 0.11 ns
later. It is limited by that skew between the ungated tree and the gated
one.

.. code-block:: text

   Startpoint: u_row_timing.write_enable_e1[1]$_DFF_PP0_
   Endpoint: g_lane_pair[0].g_lane[0].u_lane.fused[13]$_DFF_P_
      0.0264    0.0046    0.5986 ^ u_row_timing.write_enable_e1[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
      0.0347    0.0007    0.7372 v g_lane_pair[0].g_lane[0].u_lane.fused[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
      0.0209    0.0016    0.7103 ^ g_lane_pair[0].g_lane[0].u_lane.fused[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                -0.0957    0.6496   library hold time
                           0.0875   slack (MET)

4 Not checked
=============

The DRC density rules were not run, since the block has no metal fill. The
right-border mirror select of ``dms_window`` remains an unproved survivor
of the mutant check (verification plan, section 4). After the release it
was proved to change no output (run mutant_proof; verification plan,
section 4.1); the sign-off mutant check still lists it as survived.
