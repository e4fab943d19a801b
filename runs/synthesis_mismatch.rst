.. ============================================================================
.. synthesis_mismatch.rst
.. Run record: the RTL as Yosys reads it missed a resident line
.. ============================================================================

=====================================================
Run record: tag write mask read differently
=====================================================

1 Symptom
=========

The first mutant check (run B2) stopped before drawing any mutant, because
the bench failed on the unmutated RTL as Yosys reads it, while every run
passed on the RTL in Verilator:

.. code-block:: text

   ERROR mutants  0 of 1 items passed
     error run: with no mutant on, run test=basic,seed=1 of awasa_xip_tb does
     not pass on the RTL as Yosys reads it: ... hit after 144 edges, limit 5

2 Diagnosis
===========

Port traces of both simulations split at one read of a resident line, which
hit in the RTL and missed in the Yosys reading. Replacing one unit at a time
by its Yosys reading located the difference in ``xip_lookup``, and within it
in the tag write mask of the install. The mask was built by a full assignment
followed by a variable part-select write inside a combinational block, which
synthesis read as a different mask. Synthesis uses the same front end, so
the netlist would have carried the difference too; no gate-level run was made
to show it.

3 Fix and result
================

The mask is written out per way. The check then passed (run B4): lock,
design, bench, coverage and mutants, with 7 survivors within the bars.
