.. ===========================================================================
.. release_notes.rst
.. Release notes of dms
.. ===========================================================================

================================
Dannevirke-DMS release notes
================================

1 Release 1.0
=============

Release 1.0 is commit ``0141d97`` of level ``dms`` (top ``dms_top``),
in IHP SG13G2 at 103.95 MHz, with two scored directions. It is signed off:
``make signoff`` in a clean clone of that commit, with an empty build
folder, gave **SIGNOFF PASS dms: 30 passed**, and every own check that followed passed
(run make_signoff_release, record "Release 1.0 sign-off"). The tag ``v1.0``
is set on the commit that records the run.

2 Delivered
===========

``make handoff`` builds the following views from the committed files,
described in the integration notes, section 1.

=================================================  =============================================
View                                               Modes and corners
=================================================  =============================================
GDS (``dms_top.gds``)                              layout, standard cells and SRAMs merged
LEF (``dms_top.lef``)                              the L on the overlap layer, pins as placed
Netlist (``dms_top.v``)                            final netlist, scan chains stitched
SPEF (``dms_top_slow.spef``, ``_fast``)            slow and fast extraction
Liberty (``dms_top_slow.lib``, ``_fast``)          functional mode, slow and fast
Liberty (``dms_top_shift_slow.lib``, ``_fast``)    scan shift, slow and fast
SDC (``dms_top.sdc``, ``dms_top_shift.sdc``)       functional and scan shift
Scan chain order (``scan_chains.txt``)             eight chains, scan_in to scan_out
=================================================  =============================================

The repository also holds the RTL, the reference model, the testbench and
its cases, the constraints, the layout flow, the sign-off configuration and
the documents: the specification, the interface datasheet, the design
review, the verification plan and the integration notes.

3 Figures
=========

The figures of run make_signoff_release are given in the following table.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, functional, slow        +1.442 ns, TNS 0
Hold slack, functional, slow / fast  +0.245 / +0.078 ns
Shift setup / hold slack             +25.81 / +0.088 ns
Synthesized cells                    31,527
Cell area                            635,359 um\ :sup:`2`
Die area                             5,940,708 um\ :sup:`2` (at most 5,940,709)
Static IR drop, VDD / VSS            0.104% (1.25 mV) / 0.044% (0.53 mV)
Row clocks, latency, spread          960, 3,097, 0 clocks
Blanking power ratio                 7.69% (2.61 of 33.91 mW)
Dark-scene power ratio               54.28% (18.41 of 33.91 mW)
Scan chains                          8 of 635 or 636 registers
DRC, LVS                             0 markers, clean
===================================  ==========================================

4 Changes since the first sign-off
==================================

* A sample is flagged saturated only where its low-gain code clips
  (design review, row S1).
* The outline is fixed at its freeze numbers (row T4).
* Every clock-gate enable is specified and asserted in every bench run
  (row T1).
* The ``resets`` run checks every output beat, and status pulses near a
  reset follow the datasheet (row T3).
* Liberty views and constraints of the scan shift mode are delivered, and
  every view is read back in its mode at both corners.

5 Open items and known limitations
==================================

* The dark-scene ratio meets its 55% limit by 0.72 points. The engine used
  matches the Liberty tables (power record, section 3).
* The right-border mirror select of the window's row 0, column 4 register
  survives the mutant check. It was proved to change no output after the
  release (section 6).
* The block's own shift constraints hold ``scan_en`` at 1, so its switch
  between shift and capture is timed only at the parent with the shift
  views.
* The IR drop is the block's share with ideal supplies at its TopMetal1
  pins. The chip grid and package take the rest of the 3% limit.
* The block has no metal fill, so the density rules were not checked.
* The SRAMs are outside the scan chains and have no test access from the
  block's ports.

6 After release 1.0
===================

No design, constraint or layout input has changed since ``0141d97``.

* ``make mutant-proof`` proves that the mirror-select mutant changes no
  output of ``dms_top`` at two scored directions in the functional mode,
  and finds two mutants that change outputs (run mutant_proof; verification
  plan, section 4.1).
