.. ============================================================================
.. clock_tree_power.rst
.. Run record: clock trees planned for power
.. ============================================================================

==============================================
Run record: clock trees planned for power
==============================================

1 Starting point
================

Release run R4 signed off both levels with 21.29 mW of workload power at the
typical corner, 6.68 mW of it in the clock network. Its tree had 1,490
``sg13g2_buf_16`` among 1,571 clock buffers. Plan section 10.5 gives the
cause from R4's clock tree log. The tool's tree builder inferred its sink
and characterization buffer with the capacitance limit derated to 1%::

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

The sign-off power report of R4 splits the clock power as below. Buffers at
the full clock rate are those on nets above the clock gates.

.. table:: Clock power of release run R4 (sign-off, extracted)

   ====================================  =====  =========
   cells                                 count  power
   ====================================  =====  =========
   top-tree leaves, full rate            82     1.89 mW
   delay padding, full rate              40     1.10 mW
   other tree buffers, full rate         46     1.61 mW
   tree buffers behind the gates         1,318  1.35 mW
   SRAM branch                           11     0.30 mW
   useful skew                           73     0.23 mW
   clock gates                           100    0.19 mW
   ====================================  =====  =========

2 Trials
========

Each trial ran the clock tree stage, and the global route stage where the
tree looked worth it, on R4's placed database with 4 threads (trials K1 to
K15, commits 16251db to d742ba3 and their working copies; K17 and K18 on
R5's placed database, which equals R4's placement, commits 7e9911a and
8ccf1f2). ``make
clock-report`` estimated each tree's capacitance and power on the placement
estimate at the typical corner, with the workload activity of R4's sign-off
run. On R4's own databases the estimate gives 6.55 mW of clock power after
the tree and 6.57 mW on the final database, against 6.68 mW signed off.

.. table:: Clock tree trials

   =====  ==========================================  =====  =====  =====  =======  ======  =======  =====  =======  ============
   trial  change                                      buf    buf    buf    pin/     clock   setup /  skew   hold     global route
                                                      16     8      4      wire pF  mW      hold ns  ns     buffers
   =====  ==========================================  =====  =====  =====  =======  ======  =======  =====  =======  ============
   R4     release 1.2                                 1,491  5      75     41/49    6.55    +0.034   0.479  49       +0.015 ns
                                                                                            +0.029
   K1     builder's leaves ``buf_4``, tree            886    547    222    36/49    5.36    -0.003   0.772  256      +0.035 ns
          ``buf_8``, full capacitance limit                                                 +0.025
   K2     K1 without delay buffers                    .      .      .      .        .       as K1    .      .        as K1
          (``-delay_buffer_derate 0``)
   K3     builder's leaves ``buf_4`` only             1,419  5      216    41/49    5.56    +0.021   0.713  146      -0.970 ns
   K4     subtrees by script below the gates,         105    193    677    21/40    3.93    -0.166   1.471  397      not run
          builder's tree to gates and registers                                             -0.180
   K5     K4 with stand-ins for the ungated           67     202    829    21/41    3.61    +0.035   0.739  53       overflow 42
          registers, taps, same depth everywhere                                            +0.026
   K6     K5, builder without ``buf_16``              35     234    819    21/41    3.26    -0.453   0.745  50       overflow
   K7     K6 with the taps removed                    35     234    722    21/41    2.72    -0.480   0.749  47       not run
   K8     K5, 50 global route iterations              67     202    829    21/41    3.61    as K5    0.739  53       overflow 3
   K9     K8 with the taps removed                    67     202    711    21/41    3.05    +0.026   0.741  49       overflow 2
                                                                                            +0.024
   K11    K9, clusters within macro-bound regions     63     200    862    21/43    3.11    +0.009   0.711  81       overflow 4
   K12    K11, gates left in their placed location    57     206    848    21/45    2.88    +0.161   0.580  53       overflow 2
   K13    K11, top-tree clusters 60 um (same tree)    .      .      .      .        .       as K11   .      .        overflow 4
   K14    K12, 5% of Metal3 held back in global       .      .      .      .        .       as K12   .      .        -0.256 ns,
          route (was 10%)                                                                                            no overflow
   K15    K14, SRAM delay buffer only beyond the      57     206    846    21/45    2.87    +0.019   0.580  53       -0.075 ns,
          tolerance                                                                         +0.037                   no overflow
   K17    K15, subtrees sized to 120 ps (was 150)     93     393    612    22/45    2.98    +0.044   0.519  72       not run
                                                                                            +0.041
   K18    K17, sizing until no buffer changes         94     392    609    22/45    2.97    +0.013   0.528  11       -0.034 ns,
                                                                                            +0.032                   no overflow
   =====  ==========================================  =====  =====  =====  =======  ======  =======  =====  =======  ============

Setup is at the slow corner and hold at the fast corner, after the repairs
of each stage. Skew is the spread of register arrivals at the slow corner,
useful-skew buffers included. Trial K10 ran K9's script with a second sizing
pass and was stopped during global route, since K11 replaced it.

3 What the trials showed
========================

1. Naming the leaf buffer and the full capacitance limit (K1, K3) took the
   leaves to ``sg13g2_buf_4``, but the builder kept ``sg13g2_buf_16`` for its
   branches and its padding grew to 61 delay buffers. The delay buffer
   derate did not change a cell (K2), since it applies to hard macros only.
   Without ``buf_8`` in the branches, K3 lost 0.97 ns at global route.
2. Building the trees below the gates by script (K4) removed 596 buffers,
   but the builder's tree then reached the 275 ungated registers a subtree's
   delay ahead of the gated ones, with a skew of 1.47 ns and 397 hold
   buffers. Stand-ins with the same four stages as a gated subtree (K5)
   brought the skew back to that of R4 plus the useful skew.
3. The builder took a clock gate for a sink only while registers shared its
   net (K5's first attempt found 6 sinks on ``clk``), so each root has a tap
   buffer while the builder runs. Left in (K5), the 107 taps at the full
   rate cost 0.56 mW; K9 removes them once the top tree is built.
4. A top tree without ``sg13g2_buf_16`` (K6, K7) saved 0.3 mW but failed
   setup by 0.45 ns at the clock gates' enables, whose registers launch one
   subtree later than the gate's clock.
5. From K5 on, global route ended with an overflow of 2 to 42 at one spot,
   the mouth of the east channel between the odd macros of ways 2 and 3
   (x 1,584 um, y 468 to 561 um), horizontal on Metal3 and Metal5. The
   subtrees cross the channel mouths less often than R4's tree (12 clock
   nets against 19), but their leaves run along the channel. Clustering
   within regions (K11), gates in their placed places (K12) and narrower
   top-tree clusters (K13) left 2 to 4. Holding back 5% of Metal3 in place
   of 10% (K14) routes without overflow after 9 extra iterations.
6. K12 left the SRAM branch 0.58 ns early: a delay buffer of 0.13 ns took it
   from 0.756 ns below the window. K15 adds one only beyond the tolerance
   and keeps 0.731 ns, on the first-level top-tree net.

K15's global route misses setup by 0.075 ns on one endpoint, the ``rst_n``
crossing into the PHY-side reset status synchronizer, after the diodes and
slew repair of the antenna step. The post-route repair takes such a path.
K15 went into release run R5.

7. In R5 (release run record, section 9), the ECO's clock-slew step sized
   three subtree drivers from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, each
   at 0.140 ns at the typical corner on the updated kit against its limit
   of 0.135 ns. Their routes run round the macros and came out about 30%
   over the placement estimate that the sizing used. K17 sizes the
   subtrees to 120 ps at the slow corner on the estimate.
8. K17 still left one middle buffer, ``clktree_46_mid_0``, as an
   ``sg13g2_buf_8`` at 0.244 ns: its six leaves span 940 um of the spine,
   and they grew in the first rounds, so the three rounds of sizing ended
   before it. K18 sizes until no buffer changes. Every subtree buffer then
   meets 120 ps on the estimate, or is an ``sg13g2_buf_16`` (seven drivers,
   leaves and middle buffers of the AHB stream buffer gates and of the L2
   request gate, 0.145 to 0.197 ns), which the ECO's step cannot size
   further.
9. K18's SRAM branch stays on the root buffer's output: its advance of
   0.798 ns lies inside the window, and 0.807 ns once the tree is repaired,
   without a delay buffer.
10. Trial K16 tried the post-route rule that R5's slew miss called for
    (section 9 of the release record) on R5's routed database: round 1
    buffered ``_37392_/Y`` with an ``sg13g2_buf_8``, and round 2 started
    with SRAM input pins alone among its electrical misses.

K18 is the clock tree of release 2.0 (plan section 10).

4 Bounded subtrees for release 2.1
==================================

Release 2.0's ECO level failed on two clock pins whose leaf,
``clktree_4_leaf_19``, spanned 1,382 um (plan section 10.2). Trials K20 to
K32 ran the clock tree stage, and the global route stage where the tree
passed, on R5's placed database at commits 5e32469 to 0a56d1a and their
working copies, with 4 or 8 threads (K20 to K30) and 7 or 8 (K31, K32).
The clock figures are ``make clock-report``'s on the clock tree stage's
database at the typical corner, on the placement estimate and with the
activity of release run R9. The new report gives K18's figures again to
the figure: 94, 392 and 609 buffers, 22.50 and 44.59 pF, 2.97 mW.

.. table:: Trials of the bounded subtrees (clock tree stage)

   =====  ============================================  ======  =====  =======  =====  =======  =====  ===========
   trial  change                                        gates   clk    setup /  clock  longest  hold   result
                                                        and     top    hold ns  mW     leaf /   cells
                                                        clones  sinks                  mid um
   =====  ============================================  ======  =====  =======  =====  =======  =====  ===========
   K18    release 2.0                                   100     96     +0.013   2.97   1,382 /  11     ECO clock
                                                                       +0.032          1,412           slew miss
   K20    leaf bound 400 um, middle 600 um, gates at    100     .      +0.026   .      376 /    .      7 drivers
          the centre of their registers                                +0.031          589             over 120 ps
   K21    K20, gates cloned beyond 1,000 um             146     .      -0.643   .      376 /    .      enable
                                                                       .               589             misses
   K22    K21, enable nets repaired, a gate under       123     .      +0.135   .      376 /    131    1 driver
          1.0 ns kept, bound 1,200 um                                  +0.030          589             of 1,699 um
   K24    K22, enable margin 0.25 ns                    132     .      -0.324   .      .        .      enable
                                                                       .                               misses
   K25    K22, gates moved part of the way              132     .      +0.098   .      376 /    12     1 driver
                                                                       +0.034          589             0.124 ns
   K26    K25, driver at most 200 um from its gate      132     130    +0.101   4.27   371 /    103    5-level
                                                                       +0.030          530             top tree
   K27    K26, hold repair in ``shift``                 132     130    +0.101   4.27   371 /    137    as K26
                                                                       +0.030          530
   K28    K27, driver bound 1,400 um                    113     109    +0.093   3.43   371 /    116    4 drivers
                                                                       +0.030          530             over 120 ps
   K29    K27, top-tree cluster size 10                 132     130    as K27   .      .        .      same tree
   K30    K28, a driver over the limit split in two     113     109    +0.093   3.45   371 /    119    passes
                                                                       +0.030          530
   =====  ============================================  ======  =====  =======  =====  =======  =====  ===========

Setup is at the slow corner and hold at the fast corner after the stage's
repairs. The longest nets are half perimeters from the stage's subtree
report. Dots mark figures that were not taken.

.. table:: Global route of the trials

   =====  ===========================================  =========  ==========  ==============================
   trial  clock tree and setting                       setup ns   iterations  overflow
   =====  ===========================================  =========  ==========  ==============================
   K22    K22                                          -0.403     10          0
   K25    K25                                          -0.617     48          0
   K26    K26                                          .          50          1, Metal4, x 1,591 um
   K26b   K26, 5% on Metal4                            .          50          3, Metal5, x 1,584 um
   K30    K30, 5% on Metal4                            .          50          1, Metal5, x 1,584 um
   K31    K30, 100 iterations                          -0.932     79          0
   K32    K30, nothing held back on Metal5             -0.336     11          0
   =====  ===========================================  =========  ==========  ==============================

5 What the bounded trials showed
================================

1. Halving a cluster until it keeps within the bound takes the longest leaf
   from 1,382 um to 376 um and the longest middle net from 1,412 um to
   589 um, for 40 more leaves and 28 more middle buffers (K20). The drivers
   were then the long nets: up to 1,699 um below the stream buffer gates,
   whose 156 registers each spread over the spine.
2. Moving every gate to its registers without looking at the enable (K21)
   left the key slot gates at -0.643 ns after the tree, because the enable
   nets had no buffers for the new places and the gate's clock passes none
   of the subtree's three stages that its enable's launching registers
   pass. Repairing the enable nets after the move and keeping a gate that
   then has less than 1.0 ns before the tree (K22) gave +0.135 ns, but a
   kept stream buffer gate left one driver net of 1,699 um. A margin of
   0.25 ns (K24) left -0.324 ns at the fill buffer gates, so the margin
   stays at 1.0 ns and gates that miss it move half or a quarter of the
   way (K25).
3. A gate moved part of the way left its driver 0.124 ns as an
   ``sg13g2_buf_16``; K26 stands the driver up to 200 um toward its middle
   buffers and passes every check. Its clones, 32 at a bound of 1,200 um,
   took ``clk`` to 130 top-tree sinks. The tool's H-tree then takes five
   levels (67 ``sg13g2_buf_16`` at the full clock rate against K18's 30),
   and the clock power estimate rose to 4.27 mW, over the goal of 4.0 mW.
   A larger top-tree cluster size changed nothing (K29).
4. A driver bound of 1,400 um (K28) took the clones to 13, the sinks to 109
   and the clock power to 3.43 mW, but four drivers read 0.122 to 0.133 ns
   as ``sg13g2_buf_16``. K30 splits such a driver in two beside its root,
   which keeps the subtree's depth, and passes at 3.45 mW.
5. More clock nets below the SRAM pin edges left one overflow at the mouth
   of the east channel between the third and fourth way's odd macros, on
   Metal4 and then on Metal5 (K26, K30), which 100 iterations did not clear
   in 79 (K31). Metal5 carries 7% of its capacity over the core, and with
   nothing held back there global route ends without overflow after 11
   iterations (K32).
6. Global route's worst path in K22 to K32 is the fill data from
   ``u_miss_seq.halfword_valid[7]_reg`` through a chain of ten
   ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from placement to the ``A_DIN``
   pins of the odd data macros, -0.336 ns in K32 against release 2.0's
   worst of -0.034 ns. The post-route repair rounds rebuffer and size it
   (release run R8 took -0.272 ns to +0.073 ns).
7. The shift-mode hold repair (K27) inserted 34 buffers and took the
   worst hold from ``phy_clk`` to ``clk`` in ``shift`` from -0.273 ns to
   +0.039 ns, with the functional constraints read back unchanged.

K30's tree with K32's global route settings went into release run R11.
