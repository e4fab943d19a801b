.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

====================
Awasa-XIP runs
====================

1 Flow runs
===========

Each flow run is listed below with the stage it reached and its figures at
the slow corner (setup) and the fast corner (hold), with placement wire
estimates unless the note says otherwise. Runs P1 to P5 were made on RTL that
was not yet committed in that state; the commit named is the nearest one.
Areas are standard-cell areas without macros (1,294,000 um2).

.. table:: Flow runs

   ====  ========  =================  =========  =========  =========  ========  =====  ==========  ======  =========================================
   run   commit    stage reached      WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (um2)  util.   note
   ====  ========  =================  =========  =========  =========  ========  =====  ==========  ======  =========================================
   P1    84a70ae   detailed place     -1.207     -1.631     -0.036     0         .      684,500     60.0%   trial outline; worst path phy_rst_n
                                                                                                             crossing (first record below)
   P2    84a70ae   detailed place     -1.657     -15.441    -0.044     111       .      707,191     60.7%   later RTL; global-route WNS -5.221
   P3    81bced9   detailed place     -1.284     -6.455     -0.027     0         .      697,980     60.5%   global-route WNS -1.287; phy_rst_n path
   P4    81bced9   detailed place     -0.31      .          .          91        .      .           60.5%   clk group only; global-route clk -3.81
                                      (clk)                                                                  from congestion at a channel mouth
   P5    916502d   detailed place     -1.657     -14.06     -0.031     170       .      .           59.6%   P2 with scan chains stitched
   P6    f7a0ad9   global place,      -0.337     -7.282     -0.076     .         .      670,818     55.8%   2,325 x 1,550 um outline, 4 windows;
                   scan stitched                                                                             chains 8 x 581 and 242
   P7    f7a0ad9   detailed place     -0.017     -0.024     -0.062     0         .      636,020     54.8%   P6 continued; global-route WNS -0.357;
                                                                                                             worst path AHB input to lookahead address
   P8    85fa71a   global route       -0.066     -0.097     +0.022     0         .      706,261     56.8%   after the clock tree and repair; SRAM
                   after clock tree                                                                          branch 0.663 ns early (slow); 49 hold
                                                                                                             buffers, 356 um2 (0.05% of cell area);
                                                                                                             clk skew 0.308 ns slow; 30 diodes
   ====  ========  =================  =========  =========  =========  ========  =====  ==========  ======  =========================================

2 Function runs
===============

The runs of the sign-off command's function checks are listed below.

.. table:: Function runs

   ====  ========  ===============================  ===========================================================
   run   commit    checks                           result
   ====  ========  ===============================  ===========================================================
   B1    6bf566a   lock, design, bench              pass; hit 5, miss 6, 0.9966 words per cycle
   B2    6bf566a   coverage, mutants                coverage pass; mutants error: the bench failed on the RTL as
                                                    Yosys reads it (second record below)
   B3    19f41ba   lock, design, bench, coverage,   bench fail: ``reset_phy`` OKAY with wrong data after the PHY
                   mutants                          reset change (first record below)
   B4    85fa71a   lock, design, bench, coverage,   all pass; hit 5, miss 5, 0.9966; 7 mutants survive within the
                   mutants                          bars
   B5    739994a   lock, design, bench, coverage,   all pass after the prefetch conversion fix that the new
                   mutants                          prefetch checks called for; 3 mutants survive
   ====  ========  ===============================  ===========================================================

3 Records
=========

Runs that decided something have a record in this folder: "Run record: PHY
reset crossing against its bound" (P1 to P3, B3, B4) and "Run record: tag
write mask read differently" (B2, B4).
