.. ===========================================================================
.. bench_release_2_1.rst
.. Bench, coverage and mutants of the memory self-test
.. ===========================================================================

===================================================
Bench, coverage and mutants of the memory self-test
===================================================

1 Runs
======

The bench run ``mbist`` and the project's SRAM model were checked on the
release 2.1 RTL with sign-off's bench, gatesim, coverage and mutant checks.
The runs are listed in the following table.

================  =======  ==================================================  ===========================================
Run               Commit   Content                                             Figures
================  =======  ==================================================  ===========================================
bench_mbist_1     593dd18  bench check, twelve runs                            15 of 15 items pass; 20.4 s, mbist 7.3 s
gatesim_mbist_1   593dd18  gatesim check, synthesized netlist                  12 of 12 runs pass from 4 starts
mutants_mbist_1   8d8d0a5  coverage and mutant checks                          29 of 30 and 18 of 20 caught
bench_mbist_2     538fff6  bench check, with the test-mode part of ``mbist``   15 of 15 items pass; 25.0 s, mbist 9.3 s
gatesim_mbist_2   538fff6  gatesim check, synthesized netlist                  12 of 12 runs pass from 4 starts
mutants_mbist_2   538fff6  coverage and mutant checks                          30 of 30 and 18 of 20 caught; lines 99.3 %,
                                                                               branches 98.4 %
================  =======  ==================================================  ===========================================

2 Survivor
==========

Run mutants_mbist_1 reported one survivor in the self-test's modules:

.. code-block:: text

   survivor 0 (all): rtl/dms_mbist.sv:52: '!test_mode' stuck at 1, in the logic of u_mbist.run

No run raised ``mbist_run`` with ``test_mode`` high, where the interface
datasheet, section 12.4, has it ignored. ``mbist`` now holds ``mbist_run``
high for a full test's length in test mode and requires both result ports
low and the function running. On a copy of the RTL with the mutant applied
every fail bit rose in that part, and run mutants_mbist_2 catches it.

3 Not checked
=============

The gatesim check fails its final-netlist half in both gatesim runs,
because no layout of release 2.1 existed (``files.def`` missing). Only the
synthesized netlist was simulated. The power of the self-test was not
measured.
