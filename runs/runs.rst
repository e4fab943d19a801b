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
                                      (clk)                                                                 from congestion at a channel mouth
   P5    916502d   detailed place     -1.657     -14.06     -0.031     170       .      .           59.6%   P2 with scan chains stitched
   P6    f7a0ad9   global place,      -0.337     -7.282     -0.076     .         .      670,818     55.8%   2,325 x 1,550 um outline, 4 windows;
                   scan stitched                                                                            chains 8 x 581 and 242
   P7    f7a0ad9   detailed place     -0.017     -0.024     -0.062     0         .      636,020     54.8%   P6 continued; global-route WNS -0.357;
                                                                                                            worst path AHB input to lookahead address
   P8    85fa71a   global route       -0.066     -0.097     +0.022     0         .      706,261     56.8%   after the clock tree and repair; SRAM
                   after clock tree                                                                         branch 0.663 ns early (slow); 49 hold
                                                                                                            buffers, 356 um2 (0.05% of cell area);
                                                                                                            clk skew 0.308 ns slow; 30 diodes
   P9    76cd694   global route       -0.573     -9.325     +0.030     0         .      707,674     56.9%   RTL frozen (739994a); stitched placement
                   after clock tree                                                                         667,735 um2 (55.7%); 67 diodes, 4 antenna
                                                                                                            faults left
   R1    76cd694   detailed route,    .          .          .          .         1,873  .           .       P9; stalled over the macros after 14
                   stopped                                                                                  iterations (record below)
   R2    53bd031   detailed route,    -0.573     .          .          0         1,274  .           .       P9 with Metal4 obstructed over the
                   stopped            (grt)                                                                 macros; stopped at iteration 5
   P10   34704cd   global route       -0.058     -0.122     +0.017     0         .      705,442     57.1%   2,317.5 x 1,545 um outline of RTL freeze;
                   after clock tree                                                                         placed 56.07%; clock tree WNS +0.008,
                                                                                                            SRAM branch 0.740 ns early (slow)
   P11   34704cd   global route,      .          .          .          not       .      .           .       P10 with Metal4 to TopMetal1 obstructed
                   stopped                                             cleared                              over the macros
   P12   ee5b2d4   detailed route     -0.167     -1.958     +0.030     0         0      707,520     57.2%   P10 with Metal5 and TopMetal1 at half
                                      (grt)      (grt)      (grt)                                           capacity over the macros; 0 violations
                                                                                                            after 20 iterations, 153 diodes, 1
                                                                                                            antenna fault left
   P13   ee5b2d4   detailed route,    -0.183     -2.605     +0.022     0         10005  736,322     58.0%   P12 with soft blockages over the pin
                   stopped            (grt)      (grt)      (grt)                                           channels (not committed); stopped at
                                                                                                            iteration 2 once P12 had converged
   T1    9a1410f   repair on P12,     .          .          .          .         .      .           .       changed cells locked in legalization;
                   stopped                                                                                  DPL-0033 (record below)
   T2    9a1410f   repair on P12,     -1.313     .          .          .         .      .           .       incremental global route; GRT-0703
                   stopped            (extr.)                                                               inside repair_timing
   T3    9a1410f   repair on P12,     .          .          .          .         .      .           .       extraction in the session; DRT-1010
                   stopped                                                                                  on the rewritten wires
   T4    9a1410f   repair and         -0.989     -4.035     +0.057     0         0      710,387     57.3%   one round at unit capacitance
                   antennas on P12    (extr.)
   T5    54ac787   repair on P12,     -0.217     -2.493     +0.043     0         0      .           .       three rounds, capacitance by corner;
                   3 rounds           (extr.)                                                               48 slew and capacitance misses left
   G1    54ac787   global route       -0.359     -1.279     +0.031     0         .      709,882     .       P12 stitched placement, fitted RC, one
                                                                                                            thread (read-data record)
   G2    54ac787   global route       -0.166     -1.437     +0.033     0         .      706,711     .       G1 with result and hrdata registers
                                                                                                            moved to their loads (fix 1a)
   G3    54ac787   global route       -0.126     -0.910     +0.037     0         .      707,616     .       G1 with fix 1b; worst path now an AHB
                                                                                                            input
   E1    b26bd7a   ECO level, GDS,    -1.002     -14.0      +0.028     0         0      .           57.5%   late kit update on S1's database (P12),
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         two rounds, 2.43% of cells changed,
                                                                                                            619 hold buffers; FAIL on slack and
                                                                                                            electrical (plan section 14)
   C1    f2e9824   GDS, whole         -0.104     -0.407     +0.080     0         0      718,510     57.5%   clean build: fitted RC, three repair
                   sign-off           (extr.)    (extr.)    (extr.)                                         rounds; placed 55.4%, global route
                                                                                                            -0.016 ns, routed -0.21 ns before
                                                                                                            repair; 0 antenna faults
   G4    d0e707c   global route       -0.054     -0.136     +0.030     0         .      713,956     57.4%   AHB pins over the spine (24-40%, 60-76%),
                   after clock tree                                                                         not committed in that state; worst path
                                                                                                            ahbs_haddr to hrdata, now logic-bound
   G5    36d6c3f   global route       +0.015     0.000      +0.031     0         .      714,785     57.4%   G4 with a useful-skew target of 0.25 ns:
                   after clock tree                                                                         73 skew buffers, 47 at hrdata registers;
                                                                                                            initial -1.621 ns (C1 -1.273)
   E2    d0e707c   ECO level on C1's  -0.484     -9.972     +0.050     0         0      .           .       two rounds, 0.63% of cells changed;
                   database, whole    (extr.)    (extr.)    (extr.)                                         worst path ahbc_haddr[9] to hrdata as in
                   sign-off                                                                                 C1; from registers -0.03 ns
   R1    36d6c3f   GDS, both levels,  +0.132     0.000      +0.077     0         0      717,029     57.5%   release run from a clean clone: G5's
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         placement, routed +0.073 ns before
                                                                                                            repair; ECO rounds -0.356 and -0.440 ns
                                                                                                            (record: release runs R1 and R2)
   R2    9acdc63   GDS, both levels,  +0.132     0.000      +0.077     0         0      717,029     57.5%   release run: every frozen stage equal to
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         R1's; ECO rounds -0.356 and -0.440 ns,
                                                                                                            0.392% of cells changed
   E3    73b8b67   ECO level on R1's  -0.253     -0.337     +0.070     0         0      .           57.5%   updated kit from the frozen level's
                   database, whole    (extr.)    (extr.)    (extr.)                                         Liberty: start -0.273, round 1 -0.185 ns
                   sign-off
   E4    707e327   ECO level on R1's  -0.272     -0.384     +0.061     0         0      .           57.5%   E3 with a 0.30 ns setup margin and the
                   database, whole    (extr.)    (extr.)    (extr.)                                         clock-slew repair; 0.637% of cells
                   sign-off                                                                                 changed, no new hold cell
   E5    657e678   ECO level on R2's  +0.248     0.000      +0.064     0         0      719,392     57.5%   weak drivers buffered, no pin swaps,
                   database, whole    (extr.)    (extr.)    (extr.)                                         SRAM slew guard: round 1 +0.222 ns;
                   sign-off                                                                                 0.635% of cells changed, no new hold cell
   R3    657e678   GDS, both levels,  +0.132     0.000      +0.077     0         0      717,029     57.5%   release run: frozen stages equal to
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         R2's; ECO database equal to E5's
                                                                                                            (+0.248 ns, hold +0.064 ns)
   R3b   657e678   final database,    .          .          .          0         .      .           .       rebuild at R3's commit beside R4 (make
                   both levels                                                                              eco, 8 threads on cores 0-6); final
                                                                                                            databases, DEFs and netlists the same
                                                                                                            files as R4's; no sign-off run
   R4    e5a8e96   GDS, both levels,  +0.132     0.000      +0.077     0         0      717,029     57.5%   release 1.2: every stage report and both
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         final databases equal to R3b's; ECO
                                                                                                            level +0.248 ns, hold +0.064 ns
   K1    16251db   global route       +0.035     0.000      +0.031     0         .      703,898     57.1%   clock tree trials on R4's placement
                   after clock tree                                                                         (record: clock trees planned for power):
                                                                                                            builder's leaves buf_4, branches buf_8;
                                                                                                            clock power estimate 5.36 mW
   K2    16251db   global route       +0.035     0.000      +0.031     0         .      703,898     57.1%   K1 with -delay_buffer_derate 0; no cell
                   after clock tree                                                                         changed
   K3    16251db   global route       -0.970     -3.352     +0.029     0         .      714,427     57.4%   builder's leaves buf_4 only; 5.56 mW
                   after clock tree
   K4    16251db   clock tree         -0.166     -1.250     -0.180     .         .      668,527     56.1%   subtrees by script below the gates;
                                                                                                            skew 1.47 ns, 397 hold buffers; 3.93 mW
   K5    16251db   global route,      +0.035     0.000      +0.026     42        .      663,639     55.9%   stand-ins for the ungated registers,
                   stopped            (cts)                 (cts)                                           taps; 3.61 mW
   K6    16251db   global route,      -0.453     -1.353     +0.029     .         .      662,771     55.9%   K5 without buf_16 in the top tree;
                   stopped            (cts)                 (cts)                                           clock gate enables miss; 3.26 mW
   K7    16251db   clock tree         -0.480     -1.355     +0.028     .         .      661,305     55.9%   K6 with the taps removed; 2.72 mW
   K8    16251db   global route,      +0.035     0.000      +0.026     3         .      663,639     55.9%   K5 with 50 congestion iterations
                   stopped            (cts)                 (cts)
   K9    16251db   global route,      +0.026     0.000      +0.024     2         .      661,879     55.9%   K8 with the taps removed; 3.05 mW
                   stopped            (cts)                 (cts)
   K10   16251db   global route,      .          .          .          .         .      .           .       K9 with a second sizing pass; stopped
                   stopped                                                                                  once K11 replaced it
   K11   c459f07   global route,      +0.009     0.000      +0.034     4         .      664,252     56.0%   clusters within macro-bound regions;
                   stopped            (cts)                 (cts)                                           3.11 mW
   K12   c459f07   global route,      +0.161     0.000      +0.037     2         .      663,461     55.9%   K11 with the gates in their placed
                   stopped            (cts)                 (cts)                                           places; SRAM advance 0.581 ns; 2.88 mW
   K13   c459f07   global route,      +0.009     0.000      +0.034     4         .      664,252     56.0%   K11 with 60 um top-tree clusters; the
                   stopped            (cts)                 (cts)                                           same tree as K11
   K14   c459f07   global route       -0.256     -0.256     +0.031     0         .      665,564     56.0%   K12 with 5% of Metal3 held back in
                   after clock tree                                                                         global route; rst_n crossing path
   K15   d742ba3   global route       -0.075     -0.075     +0.031     0         .      665,640     56.0%   K14 with the SRAM delay buffer only
                   after clock tree                                                                         beyond the tolerance: advance 0.731 ns,
                                                                                                            no delay buffer; 2.87 mW
   R5    62be0b1   GDS, frozen        +0.396     0.000      +0.070     0         0      667,356     56.1%   release run with K15's tree; frozen
                   sign-off, stopped  (flow)                (flow)                                          sign-off FAIL on one slew (2.77 ns, a
                                                                                                            logic driver routed round the macros);
                                                                                                            17.53 mW, clock 2.95 mW; ECO round 1
                                                                                                            sized 3 subtree drivers; stopped in DRC
   K16   8c1e58d   post-route repair  .          .          .          .         .      .           .       R5's routed database: the driver buffered
                   rounds 1 and 2                                                                           in round 1, no logic driver left in round 2
   R6    8c1e58d   global place,      .          .          .          .         .      .           .       stopped once R5's ECO round had shown the
                   stopped                                                                                  sized subtree drivers
   K17   7e9911a   clock tree         +0.044     0.000      +0.041     .         .      .           56.0%   subtrees sized to 120 ps at the slow
                                                                                                            corner; one middle buffer left at 0.244 ns
   R7    7e9911a   global place,      .          .          .          .         .      .           .       stopped for K17's middle buffer
                   stopped
   K18   8ccf1f2   global route       -0.034     -0.050     +0.030     0         .      .           56.1%   sizing until no buffer changes; SRAM
                   after clock tree                                                                         advance 0.807 ns on the root's output;
                                                                                                            11 hold buffers; 2.97 mW
   R8    8ccf1f2   post-route         +0.073     0.000      +0.075     0         0      .           .       release run with K18's tree; stopped in
                   repair round 3     (extr.)               (extr.)                                         repair round 3 by a top-level return in
                                                                                                            the round's early exit
   R9    73408ca   GDS, both levels,  +0.073     0.000      +0.080     0         0      670,276     56.1%   release 2.0, R8's build folder continued:
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         frozen level signed off, 17.61 mW (clock
                                                                                                            3.03 mW); ECO level +0.230 ns, failed on
                                                                                                            clock edges and one SRAM output load
   R10   21348b6   ECO level on R9's  +0.230     0.000      +0.066     0         0      .           56.2%   release 2.0's ECO level with the SRAM
                   database, whole    (extr.)    (extr.)    (extr.)                                         output guard: 0.685% changed, 17.97 mW
                   sign-off                                                                                 (clock 3.14 mW); clock edges 156.16 ps
   K22   5e32469   global route       -0.403     .          +0.030     0         .      .           56.2%   bounded subtrees, enable-kept gates
                   after clock tree                                                                         (clock tree record, section 4)
   K26   2a1d385   global route       .          .          .          1         .      .           .       driver 200 um from its gate; 130 top-tree
                   after clock tree                                                                         sinks, 4.27 mW on the estimate
   K30   b4b62bc   global route       .          .          .          1         .      .           56.1%   driver bound 1,400 um, split drivers;
                   after clock tree                                                                         109 sinks, 3.45 mW; Metal5 overflow
   K32   0a56d1a   global route       -0.336     -1.712     +0.031     0         .      .           56.2%   K30 with nothing held back on Metal5;
                   after clock tree                                                                         11 iterations
   R11   0a56d1a   GDS, both levels,  +0.108     0.000      +0.080     0         0      676,359     56.3%   release 2.1 from an empty folder: frozen
                   whole sign-off     (extr.)    (extr.)    (extr.)                                         level signed off, 18.20 mW (clock
                                                                                                            3.60 mW); ECO level signed off, 18.60 mW
                                                                                                            (clock 3.74 mW), 0.861% changed
   D1    0ea2106   first repair       -0.906     -6.521     +0.028     2         .      .           56.8%   94 spare clusters; the first repair round's
                   round              (grt)      (grt)      (grt)                                           global route overflowed at the east channel
                                                                                                            mouth on cluster 26's tie nets (spare record)
   D2    adae8b3   GDS, three         +0.009     0.000      +0.080     0         0      696,035     56.9%   91 clusters kept off the macros and channel
                   levels, whole      (extr.)    (extr.)    (extr.)                                         mouths; frozen 20.28 mW (clock 5.22 mW)
                   sign-off                                                                                 over the goals; ECO -0.101 ns, 20.76 mW,
                                                                                                            two clock drivers sized; metal-only patch
                                                                                                            on 19 spares, lock paths +0.340 ns
   D3    77f1b22   GDS, frozen and    +0.111     0.000      +0.051     0         0      690,942     56.7%   flops in the 37 control clusters, 0.25 ns
                   ECO levels;        (extr.)    (extr.)    (extr.)                                         post-route margin; frozen 18.44 mW (clock
                   metal-only route                                                                         3.67 mW), port skew 17 ps over; ECO setup
                   stopped                                                                                  met, one capacitance miss, one clock buffer
                                                                                                            sized; metal-only route two Metal2 faults
   R12   48470ef   GDS, frozen        +0.093     0.000      +0.059     2         0      695,122     56.8%   release 3.0 from an empty folder (first
                   sign-off, stopped  (flow)                (flow)     (rnd 1)                              start at f4e539a stopped in the clock
                                                                                                            tree stage); continued at 72f9838 and
                                                                                                            3ebe2b5 in repair round 1; frozen
                                                                                                            sign-off failed parasitics on one spare
                                                                                                            tie net read in pieces; LVS passed
   R13   0387571   GDS, three         +0.093     0.000      +0.059     0         0      695,122     56.8%   R12's folder to its third repair round;
                   levels, whole      (extr.)    (extr.)    (extr.)                                         frozen and ECO levels signed off (ECO
                   sign-off                                                                                 +0.026 ns, 0.708% changed); metal-only
                                                                                                            level failed the frozen check on Via4
                                                                                                            and Metal5 of a released neighbour
   R14   d39390d   GDS, frozen and    +0.272     0.000      +0.070     0         0      712,167     57.3%   SRAM pin diodes (3,123) from an empty
                   ECO sign-off       (extr.)    (extr.)    (extr.)                                         folder; started at 48380c7, stopped and
                                                                                                            went on at 0b26b48 and d39390d, ECO
                                                                                                            rounds at 3830c0a; strict antenna check
                                                                                                            clean (release run record, section 12)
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
   B6    2fb9251   lock, design, bench, coverage,   all pass in 5 min 43 s on 4 cores; coverage 99.6% of lines,
                   mutants                          99.4% of branches; 29 of 30 and 19 of 20 mutants caught, 2
                                                    survivors argued equivalent; miss latency 6 only where a PHY
                                                    edge meets a clk edge
   B7    cbfe562   lock, design, bench, coverage,   all pass with the locked testbench's key-write bound of
                   mutants; metal-only level:       44 + 1 + 256 + 4 cycles; coverage 99.57% of lines, 99.46% of
                   lock, design, bench              branches; 29 of 30 and 19 of 20 mutants caught; hit 5, miss 5
                                                    (6 at most), 0.9966; metal-only bench pass; order-bench pass
                                                    and its self-test fails the unmended RTL as expected
   W1    cb74e5c   workload activity                bench pass; 94.1% of clk and 70.7% of phy_clk flops behind a
                   (``make workload-report``, R4's  gate; SRAM reads 5.20 mW, an estimated 0.52 mW less when the
                   final netlist)                   second half of a hit line skips the tag and other ways
                                                    (record below)
   ====  ========  ===============================  ===========================================================

3 Sign-off runs
===============

Runs of the sign-off command are listed below, whole unless the database
column says otherwise. Each has a record in this folder.

.. table:: Sign-off runs

   ====  ========  ====================  ========  ==========================================================
   run   commit    database              verdict   open items
   ====  ========  ====================  ========  ==========================================================
   S1    21eff11   P12, routed and       FAIL      slack (setup -2.112 ns slow, hold -0.039 ns fast, shift
                   streamed                        setup -6.253 ns), electrical (48 slew, 60 capacitance),
                                                   antenna (1 net), record; every other failure was a pending
                                                   row with nothing under it
   S2    f2e9824   C1, clean build,      FAIL      slack (setup -0.163 ns at the slow corner in func, 17
                   routed, repaired and            endpoints), electrical (5 scan_out ports without a
                   streamed                        buffer); antenna and record failed only on pending rows
                                                   left from S1; DRC 1,962 s; runs/signoff.csv written
   E1    b26bd7a   ECO level on S1's     FAIL      slack (setup -1.002 ns at the slow corner in func),
                   database, two rounds            electrical (1 slew, 3 port loads, 5 scan_out ports);
                                                   coverage, mutants, rtl and record not run
   E2    d0e707c   ECO level on C1's     OPEN      slack (setup -0.484 ns at the slow corner in func, 32
                   database, two rounds            endpoints), electrical (A_DOUT[53] 64.83 fF against 64 fF,
                                                   5 scan_out ports); record not written; lock N/A (no
                                                   limits beside the clone); DRC 2,034 s
   R1    36d6c3f   R1, frozen level      FAIL      slack and electrical, only on pending rows left from C1,
                                                   with nothing failing under them; every other check
                                                   passed; ECO sign-off stopped (record below)
   R2    9acdc63   R2, frozen level      PASS      none; 30 checks passed, record written (RECORD=1)
   R2    9acdc63   R2, ECO level         FAIL      clocks (158.0 ps at the typical corner against 150 ps),
                                                   electrical (met, but its pending row stood); open: slack
                                                   (setup -0.440 ns, 3 endpoints); DRC (1,825 s), LVS and the own checks pass
   E3    73b8b67   E3, ECO level         FAIL      clocks (158.7 ps), record (run without --record); open:
                                                   slack (-0.253 ns), electrical (6 SRAM A_DIN slews)
   E4    707e327   E4, ECO level         FAIL      frozen (the sized clock buffer; passes with commit
                                                   b35f8fc's exception), record; open: slack (-0.272 ns),
                                                   electrical (4 SRAM A_DIN slews); clocks pass
   E5    657e678   E5, ECO level         FAIL      record only (run without --record); 30 checks passed,
                                                   setup +0.248 ns, hold +0.064 ns; lock N/A (no limits beside
                                                   the clone); DRC 1,699 s
   R3    657e678   R3, frozen level      PASS      none; 30 checks passed, record written (RECORD=1)
   R3    657e678   R3, ECO level         PASS      none; 31 checks passed, setup +0.248 ns, hold +0.064 ns,
                                                   record written (RECORD=1); DRC 1,709 s; own checks pass
   R4    e5a8e96   R4, frozen level      PASS      none; 30 checks passed, record written (RECORD=1), the
                                                   same runs/signoff.csv as R3's; DRC 2,707 s
   R4    e5a8e96   R4, ECO level         PASS      none; 31 checks passed, setup +0.248 ns, hold +0.064 ns;
                                                   DRC 2,183 s; own checks pass
   R5    62be0b1   R5, frozen level      FAIL      electrical (one slew, 2.77 ns against 2.51 ns); stopped
                                                   during DRC with 28 checks passed
   R9    73408ca   R9, frozen level      PASS      none; 30 checks passed, record written (RECORD=1); DRC
                                                   1,825 s; own checks pass
   R9    73408ca   R9, ECO level         FAIL      clocks (156.15 ps at the typical corner), electrical
                                                   (A_DOUT[17] 64.05 fF against 64 fF); 29 passed
   R10   21348b6   R10, ECO level        FAIL      clocks (156.16 ps at 2 of 4,890 pins), listed in
                                                   signoff/pending since; 30 passed, record written; DRC
                                                   2,088 s; own checks pass
   R11   0a56d1a   R11, frozen level     PASS      none; 30 checks passed, record written (RECORD=1); DRC
                                                   2,424 s; own checks pass
   R11   0a56d1a   R11, ECO level        PASS      none; 31 checks passed, record written; DRC 2,512 s; own
                                                   checks pass
   R11   0a56d1a   R11, frozen level,    PASS      none; 31 checks passed, the record compared with R11's
                   ``--release``                   rows
   R11   0a56d1a   R11, ECO level,       FAIL      record alone (started before R11 had written the ECO
                   ``--release``                   level's rows, compared with release 2.0's); 31 passed
   R11   04a4376   R11, ECO level,       PASS      none; 32 checks passed, the record compared with R11's
                   ``--release``, again            rows
   S3    f2c90b4   R9, frozen level,     FAIL      slack (shift hold -0.142 ns slow, -0.111 ns fast, 7 to 8
                   timing and crossing             synchronizer inputs from phy_clk into clk) with both
                   groups only                     clocks timed as one test clock; the fourth form of the
                                                   shift SDC, adopted with hold repair in shift for R11
   D2    adae8b3   D2, frozen level      FAIL      goals and record (20.28 mW against 18.6 mW, clock 5.22 mW
                                                   against 4.0 mW); 29 passed, setup +0.009 ns, hold
                                                   +0.080 ns; DRC 2,062 s; own checks pass (603 hold cells)
   D2    adae8b3   D2, ECO level         FAIL      slack (-0.101 ns, 9 endpoints), frozen (two clock drivers
                                                   sized), goals (20.76 mW) and record; 28 passed; DRC
                                                   1,973 s; own checks pass (1,183 spares unchanged, 1.053%
                                                   changed)
   MF1   203fcaf   metal-only level,     PASS      patched testbench on the patched RTL: bench, coverage
                   lock to mutants                 (99.6% of lines), mutants (29 of 30)
   D2    203fcaf   D2, metal-only        FAIL      slack and goals, as the ECO level's, and record; 29
                   level                           passed, among them frozen, equiv, rtl, DRC (2,946 s) and
                                                   LVS; own checks pass; views check fails on cfg_error
   D3    77f1b22   D3, frozen level      FAIL      clocks (port skew 0.517 ns against 0.5 ns) and record; 29
                                                   passed, 18.44 mW (clock 3.67 mW), setup +0.111 ns, hold
                                                   +0.051 ns; DRC 2,610 s; own checks pass (759 hold cells)
   D3    77f1b22   D3, ECO level         FAIL      electrical (306.7 fF against 300 fF), frozen (one
                                                   top-tree buffer sized) and record; 29 passed, setup
                                                   +0.066 ns, hold +0.058 ns, 18.86 mW (clock 3.82 mW),
                                                   0.973% changed
   ====  ========  ====================  ========  ==========================================================

4 Records
=========

Runs that decided something have a record in this folder: "Run record: PHY
reset crossing against its bound" (P1 to P3, B3, B4), "Run record: tag
write mask read differently" (B2, B4), "Run record: detailed routing over
the SRAM columns" (R1, R2, P11 to P13), "Run record: first whole sign-off"
(S1), "Global-route estimate against extraction" (P12, S1), "Run record:
repair on extracted parasitics after routing" (T1 to T5, C1, S2), "Read-data
path after routing" (G1 to G3), "Run record: hand-off views and their
timing check" (V1 to V17, S3), "Run record: release runs R1 to R4 of both
levels" (G4, G5, E2, R1, R2, E3 to E5, R3, R3b, R4), "Run record: clock
gate and SRAM activity in the workload" (W1), "Run record: clock trees
planned for power" (K1 to K32) and "Run record: spare cells and the
metal-only key lock" (D1 to D3, M1 to M4). The ECO run E1 is described in plan section 14.
