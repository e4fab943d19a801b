.. ============================================================================
.. phy_reset_crossing.rst
.. Run record: the PHY reset crossing could not meet its bound
.. ============================================================================

====================================================
Run record: PHY reset crossing against its bound
====================================================

1 Cause
=======

Every placement of the first complete RTL (runs P1 to P4 of the runs table)
ended with the same worst path, from the ``phy_rst_n`` port into the first
flop of ``u_phy_rst_status`` in the ``clk`` domain. The port carries the PHY
interface's 9.0 ns input delay, and the crossing is bounded to 8.333 ns, so
the path fails by about a nanosecond whatever the placement does. The tool's
lines from run P2, slow corner:

.. code-block:: text

   9.00    9.00 ^ input external delay
   ...
   8.33    8.33   max_delay
  -0.19    8.15   library setup time
          -0.85   slack (VIOLATED)        (trial in OpenSTA)
          -1.207  setup_wns_ns            (placed, run P1)

2 Fix
=====

``phy_rst_n`` is now sampled by two ``phy_clk`` flops (``u_phy_rst_sample``)
before it crosses, so the crossing starts at a register. The same sampled
reset clears the PHY side of both FIFOs at a clock edge, which keeps the
status ahead of any pointer change. The first version of this fix still let
the PHY domain's own copy of the core reset status, which ``phy_rst_n``
reset asynchronously, clear the PHY side's pointers two edges early; the
``reset_phy`` bench run then returned OKAY with wrong data (run B3). That
status flop now has no reset, and the minimum ``phy_rst_n`` length became
10 ``phy_clk`` cycles.

3 Result
========

The table compares the worst slow-corner setup path before and after.

.. table:: Before and after

   ================================  ==========  ==============================
   item                              before      after
   ================================  ==========  ==============================
   worst path                        phy_rst_n   AHB input to ``hrdata``
   placed WNS, slow corner           -1.207 ns   see run P6
   bench ``reset_phy``               pass        fail (B3), then pass (B4)
   ================================  ==========  ==============================
