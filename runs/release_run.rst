.. ============================================================================
.. release_run.rst
.. Run record: release runs R1 to R4 of both levels
.. ============================================================================

==================================================
Run record: release runs R1 to R4 of both levels
==================================================

1 Changes since clean run C1
============================

Clean run C1 (commit f2e9824) missed setup by 0.163 ns at the slow corner in
``func`` on 17 paths from ``ahbc_haddr`` into ``ahbc_hrdata``, and five
``scan_out`` ports had no buffer. The paths were read on C1's final database
with sign-off's SPEF:

- Every failing path started at an AHB address input. The worst started at
  ``ahbc_haddr[9]``, whose pin net took 0.79 ns at 1.04 ns of slew into an
  ``sg13g2_buf_16`` input buffer. The code port's address pins stood at 4% to
  15% of the north edge, above the west macro column, and their first
  buffers sat 600 to 1,180 um away, next to the read-data logic in the spine.
- From registers, the worst path into ``hrdata`` had +0.18 ns. The
  ``hrdata`` registers' own outputs had over 2.2 ns to their ports.
- The ECO of run E2 on C1's database left the same input path at -0.484 ns,
  and paths from registers at -0.03 to +0.10 ns.

Three changes followed, each judged at global route before the release run:

.. table:: Changes and their trials at global route (slow-corner setup)

   =====  ==================================================  ==============  ==============
   run    change                                              global route    initial WNS
   =====  ==================================================  ==============  ==============
   C1     (commit f2e9824)                                    -0.016 ns       -1.273 ns
   G4     AHB pins over the spine: code port 24% to 40% of    -0.054 ns       -2.011 ns
          the north edge, system port 60% to 76%,
          configuration group 41% to 59%
   G5     G4 and useful skew for every register under         +0.015 ns       -1.621 ns
          0.25 ns of slack after the tree, not only for
          failing ones
   =====  ==================================================  ==============  ==============

In G4 the pin nets were short (the worst input buffer 0.50 ns, driving its
own wire), and the worst path became logic-bound: ``ahbs_haddr[18]``
through the stream-buffer compare and the word select into ``hrdata``, 4.3
ns of cells and wire against a 4.78 ns budget. G5 added 73 skew buffers in
front of 80 registers, 47 of them ``hrdata`` registers, and its worst paths
at global route were +0.02 to +0.04 ns. Commit 36d6c3f holds both changes
and the ``make signoff`` that signs off both levels in one call.

2 Run R1
========

Run R1 ran ``make signoff RECORD=1 CORES=0-7 THREADS=8 ECO_CORES=8-14
ECO_THREADS=7`` at commit 36d6c3f on a fresh clone with the locked limits
beside it and an empty build folder. Its placement and global route equal
trial G5's figure for figure.

.. table:: Stages of run R1 (8 threads)

   ===============  ===========  ====================================================
   stage            time (s)     result
   ===============  ===========  ====================================================
   synthesis        46           40,077 cells
   global place     130          .
   detailed place   527          55.35% utilization
   clock tree       176          73 useful-skew buffers, 49 hold buffers; clk skew
                                 0.479 ns slow; SRAM branch 0.627 to 0.655 ns early
   global route     308          +0.015 ns setup, no overflow
   detailed route   1,380        0 violations; extracted +0.073 ns before repair
   repair rounds    363, 287,    +0.073, +0.049 and +0.131 ns before rounds 1 to 3;
                    282          electrical misses 18, 10, 1; 365 and 71 cells changed
   antennas,        .            0 antenna faults; +0.132 ns, hold +0.077 ns
   finish, stream
   ===============  ===========  ====================================================

The frozen level's sign-off passed every check except slack and electrical,
and those two failed only with "nothing fails under the pending row ...:
remove the row", on the rows that signoff/pending then held for C1. Its
verdict was therefore SIGNOFF FAIL. The figures were:

.. table:: Frozen level in run R1 (sign-off command)

   ===============================  ===========================
   figure                           value
   ===============================  ===========================
   setup, slow, func                +0.1315 ns
   hold, fast, func and shift       +0.0765 ns
   setup, slow, shift               +2.897 ns
   setup, typical / fast, func      +1.726 / +2.548 ns
   clock latency, skew (slow)       2.089 ns, 0.489 ns
   cells, cell area                 45,356, 717,029 um2
   utilization                      57.47%
   wire                             3.374 m, no TopMetal2
   power                            21.29 mW
   static IR drop                   0.05% (0.594 mV)
   DRC, LVS                         0 violations (1,922 s), pass
   hit latency, miss latency,       5, 5 to 6, 0.9966
   words per cycle
   ===============================  ===========================

The own checks all passed on R1's final database: floorplan (57.47%,
9 macros, 242 ports, chains of 8 x 581 and 242 flops), scan shift of all
nine chains and its bad case, 194 hold cells (0.196% of cell area) and both
bad cases, and the four-state reset run (88 output bits) and its bad case.

The ECO rounds ran beside the sign-off on cores 8 to 14. The frozen database
read -0.483 ns on the updated kit. The first round repaired to an estimate
of +0.050 ns and routed to -0.356 ns, the second repaired to +0.040 ns and
routed to -0.440 ns, with one electrical miss left. The worst path runs from
``result_flash_addr[24]_reg`` into ``ahbc_hrdata[14]_reg``, and 1.98 ns of
it is one ``sg13g2_a22oi_1`` driving the 430 um net that joins the west
column's two pairs (``_33435_``). That net reads 0.121 pF in the frozen
sign-off, 0.134 pF on the updated kit, and 0.160 and 0.164 pF after the two
rounds had routed it again; each round's repair saw only the estimate of the
new route.

R1's ECO sign-off did not run to its end. Its make ran both ECO rounds again,
because the sign-off's make ran on other threads and a stage's stamp holds
the thread count; R1 was stopped there, since R2 was already running.

3 Run R2
========

Commit 9acdc63 removes the frozen level's pending rows for slack and
electrical and the ECO level's record row, and changes no stage input. Run
R2 ran ``make signoff RECORD=1 CORES=7-14 THREADS=8 ECO_CORES=0-6
ECO_THREADS=7`` at that commit on a fresh clone, the locked limits beside it,
on an empty build folder.

Every stage of the frozen level equals R1's: the stage reports of placement,
clock tree and the three repair rounds are the same files, the final
picture is the same, and of the 93 figures of the frozen sign-off only the
RTL simulation's wall time differs. The frozen level's verdict is **SIGNOFF
PASS** (30 checks passed; frozen, levels, faults and record not applicable,
the record being written by ``RECORD=1``). Its own checks passed: the
floorplan check (57.47%), the scan shift of all nine chains and its bad
case, 194 hold cells (0.196% of cell area) and both bad cases, and the
four-state reset run (88 output bits, released after 12 ``clk`` and 5
``phy_clk`` edges) and its bad case.

The ECO rounds ran twice in R2's one make. The first pass ran beside the
frozen sign-off on cores 0 to 6 with 7 threads. Once the frozen level was
signed off, the ECO sign-off's make found the rounds' stamps stale, since it
ran with ``THREADS=8`` and a stage's stamp holds the thread count, and ran
both rounds again; the ECO level's database and figures come from that
second pass. Its first round routed to -0.356 ns and its second to -0.440
ns, as in R1. The ECO changed 178 instances (0.392% of 45,356), added 16
hold cells (210 in all, 0.212% of the cell area) and left 57.50%
utilization.

The ECO level's verdict is **SIGNOFF FAIL**:

- slack (open): -0.440 ns at the slow corner in ``func``, 3 of 10,627
  endpoints, from ``result_flash_addr[24]_reg`` into ``ahbc_hrdata[14]_reg``;
- clocks (fail): 158.0 ps of slew at ``u_ahbc.buffer_data[130]_reg/CLK`` at
  the typical corner against 150 ps, in both modes;
- electrical (fail): nothing failed under the pending row that commit
  9acdc63 had kept for it.

Every other check passed, DRC (1,825 s), LVS, frozen and the goals among
them, and the record was written. The ECO level's own checks passed: the
floorplan check (57.50%), the scan shift of all nine chains, the four-state
reset run, the kit test with its four bad kits, and the census checks with
their five bad cases (0.392% of the instances changed, no banned cell, 210
hold cells at 0.212%, no pin or macro changed). Run R2 took 164 minutes from
the clone to the last check, and ``make signoff`` failed on the ECO level's
verdict.

4 Liberty of the two levels
===========================

The frozen level is built and signed off with the flow platform's
standard-cell Liberty (revision 0.1.3). The updated kit of commit 36d6c3f
was written from the kit's own Liberty (revision 0.1.4), whose input pins
have rise and fall capacitance ranges. On R1's final database with its
sign-off SPEF at the slow corner, the later revision alone reads -0.08 ns
(TNS -0.48 ns) against +0.13 ns. A fifth of the ECO level's start miss
therefore came from the revision and not from the update. Commit 73b8b67
writes the updated kit from the platform's Liberty.

5 ECO trials E3 and E4
======================

Both trials ran ``make eco-stream`` on R1's final database (``FROZEN_DB``
given, 7 and 5 threads on cores 0 to 6) from clones at their commits, and
the sign-off command on the result with ``-D`` naming R1's flow folder.

.. table:: ECO trials on R1's frozen database (slow-corner setup, extracted)

   =====  ========  ===============================  ========  ========  ========  ================================
   run    commit    change                           start     round 1   round 2   sign-off
   =====  ========  ===============================  ========  ========  ========  ================================
   E3     73b8b67   kit written from the frozen      -0.273    -0.185    -0.253    FAIL: clocks, record; open: slack
                    level's Liberty                                                (-0.253 ns, 4 endpoints),
                                                                                   electrical (6 SRAM A_DIN
                                                                                   slews, worst 0.618 ns against
                                                                                   0.595 ns); DRC and LVS pass
   E4     707e327   E3, a 0.30 ns setup margin and   -0.273    -0.278    -0.272    FAIL: frozen (the sized
                                                                                   clock buffer), record; open:
                                                                                   slack (-0.272 ns, 2
                                                                                   endpoints), electrical (4
                                                                                   SRAM A_DIN slews); clocks
                                                                                   pass; DRC and LVS pass
                    the clock-slew repair
   =====  ========  ===============================  ========  ========  ========  ================================

E3's sign-off failed its clock check at 158.7 ps against 150 ps at the
typical corner on ``u_ahbc.buffer_data[130]_reg/CLK``, whose ``sg13g2_buf_8``
also drives five antenna diodes. No pending row covers that check, so the
verdict is FAIL; the record failed too, since the trials ran without
``--record`` and runs/signoff.csv then held no row of the ECO level. In E4 the new clock-slew step found that one net (0.160 ns
at the typical corner) and sized its driver to ``sg13g2_buf_16``. The 0.30
ns margin let the second round repair to +0.300 ns in its estimate, but the
routed result stayed on the same ``sg13g2_a22oi_1`` at 2.01 ns. E4 changed
289 instances (0.637% of 45,356) and added no hold cell: hold at the fast
corner is +0.061 ns. Its own ECO checks pass (no banned cell, 194 hold cells
at 0.196%, 57.53% utilization, no pin or macro changed).

The ECO level's views of E3 pass the model check at every corner (run V4,
record "Run record: hand-off views and their timing check").

6 Trial E5 and release run R3
=============================

Commit 657e678 gives the ECO's repair stage three rules (plan section
14.3): every stage over 1.0 ns at the slow corner on the extracted routes of
a path within the 0.30 ns setup margin gets an ``sg13g2_buf_4`` at its
output (or, for a buffer of one or two drives, is sized to it) before timing
repair; timing repair swaps no pins; and an SRAM input within 90% of its
slew limit at any corner gets its pin-channel buffers. The cause was read on
E4's databases: the column-join net ``_33435_`` has two pins, ``_36985_/Y``
(``sg13g2_a22oi_1``) and one ``sg13g2_nand2_2`` input 427 um south. Its
placement estimate is 0.101 pF at the slow corner, its route on the updated
kit 0.134 pF, and E4's rounds swapped the load pin from ``A`` to ``B`` and
back, so that it was routed again twice, at 0.167 and 0.168 pF. Over the
490 nets that E4's first round routed again, the routed capacitance was
0.83 to 0.90 of the estimate (median in each of four size classes), so the
estimate is not low in general; the nets that miss are single long nets of
weak drivers.

Trial E5 ran ``make eco`` at that commit on R2's final database
(``FROZEN_DB`` given, 8 threads on cores 0 to 7), then ``make eco-stream``
and the sign-off command with ``-D`` naming R2's flow folder, and ``make
views-check-eco`` on the result (run V5):

.. table:: Rounds of trial E5 (slow-corner setup in ns)

   ======  ==========  ===============  ===========  ===========================================
   round   start       repair estimate  routed       changes of the round
   ======  ==========  ===============  ===========  ===========================================
   1       -0.273      +0.302           +0.222       14 weak drivers buffered, 9 weak buffers
                                                     sized, 38 SRAM pin buffers (20 nets over
                                                     the guard), 1 clock buffer sized; 97 cells
                                                     added, 133 resized, 29 moved
   2       +0.222      +0.300           +0.248       no weak driver; 4 SRAM pin buffers (2 nets);
                                                     15 cells added, 12 resized, 5 moved
   ======  ==========  ===============  ===========  ===========================================

E5's sign-off passed every check but the record, which it ran without
``--record`` (30 passed; lock not applicable, since the clone had no limits
beside it): setup +0.2477 ns and hold +0.0636 ns, the electrical, clock and
frozen checks met, DRC in 1,699 s and LVS passed. The routes of E5 took 378
and 169 s against E4's 1,131 and 354 s.

Run R3 ran ``make signoff RECORD=1 CORES=7-14 THREADS=8 ECO_CORES=0-7
ECO_THREADS=8`` at commit 657e678 on a fresh clone, the locked limits beside
it, on an empty build folder. The ECO rounds ran once, beside the frozen
sign-off, and the ECO sign-off's make found their stamps current.

- Frozen level: all 93 stage reports equal R2's, and the final DEF is the
  same file. The GDS differs from R2's only in the stream's time stamps
  (1,596 bytes, all in the library and structure dates). The verdict is
  **SIGNOFF PASS** (30 passed; frozen, levels, faults not applicable;
  record written), with DRC in 1,531 s. Its own checks passed, each with its
  bad cases.
- ECO level: the final DEF and netlist are the same files as E5's, and the
  stage reports of both rounds are the same files as E5's (84 reports). The verdict is **SIGNOFF
  PASS** (31 passed; levels and faults not applicable; record written): setup
  +0.2477 ns at the slow corner in ``func`` and +2.917 ns in ``shift``, hold
  +0.0636 ns at the fast corner in both modes, static IR drop 0.05% (0.62
  mV) at 21.69 mW, DRC in 1,709 s, LVS, the frozen check with its one
  exception, the electrical and clock checks, and the goals (0.628% of the
  cells changed, as the goal counts them without diodes). Its own checks
  passed: the floorplan check (57.53%), the scan shift of all nine chains
  and its bad case, the four-state reset run, the kit test with its four
  bad kits, and the census checks with their five bad cases (288 instances
  changed, 0.635% of 45,356; no banned cell; 194 hold cells at 0.196%; no
  pin or macro changed).
- The run took 114 minutes from the clone to the last check (R2: 164), and
  ``make signoff`` ended with status 0. runs/signoff.csv is the one that R3
  wrote.

7 Stricter antenna deck on R3's GDS
===================================

The kit's antenna deck passes a gate whose net reaches a diode only through
a higher metal. A copy of that deck which counts no such diode (the kit's
``antenna.drc`` with the diode terms set to zero by ``sed``, written under
the build folder and not committed) was run by hand with KLayout on both
GDS files of R3, one core each, 13.8 and 13.3 minutes. It flags gates
that lie inside SRAM macros, at cumulative ratios just over the limit of
200:

.. table:: Stricter antenna deck, release run R3

   ======  ==========================================  ==================  ==============
   level   macro (gate position, um)                   layers flagged      worst ratio
   ======  ==========================================  ==================  ==============
   frozen  ``u_lookup.u_tag`` (994.3, 183)             Metal3 to TM2       200.27
   frozen  ``u_lookup.u_data_w1_odd`` (1683.2, 957)    Metal4 to TM2       200.24
   frozen  ``u_lookup.u_data_w0_even`` (645.4, 1070)   Metal5 to TM2       200.76
   ECO     ``u_lookup.u_tag`` (994.3, 183)             Metal3 to TM2       200.27
   ======  ==========================================  ==================  ==============

The kit's own deck, run by the sign-off command's DRC, and the sign-off
command's antenna check pass both levels. The probe is not part of ``make
signoff``, has no bad case, and its findings were not traced to the nets.

The probe was run again on both GDS files of release run R4 (section 8) with
a corrected copy of the deck: the kit's ``antenna.drc`` with its diode flag
set to zero and, on each layer, a gate's ratio counted as zero once a diode
of over 0.16 um2 joins it through the layers up to that one, so that a diode
counts from the layer where it is joined. The copy is written by ``sed``
under the build folder and not committed. It took 16.2 and 15.9 minutes on
one core each and flags the same gates at the same ratios as the table
above: 200.27 at (994.3, 183) from Metal3 up, 200.24 at (1683.2, 957) from
Metal4 up and 200.76 at (645.4, 1070) from Metal5 up on the frozen level,
and the first of them on the ECO level. Each flagged net has no diode
(``has_diode`` 0) and most of its area on Metal3, or on Metal2 and Metal3 for
the third.

8 Release run R4 (release 1.2)
==============================

Release 1.2 adds antenna figures to both levels' abstracts, timing models
of the ``shift`` mode and a corrected comment in the ``func`` SDC. The
comment is an input of every stage, so release run R4 rebuilt both levels.
It ran ``make signoff RECORD=1 CORES=7-14 THREADS=8 ECO_CORES=0-7
ECO_THREADS=8`` at commit e5a8e96 on a fresh clone, the locked limits beside
it, on an empty build folder, and then ``make views views-check
VIEWS_PREREQUISITES=`` and ``make views-eco views-check-eco
ECO_VIEWS_PREREQUISITES=`` on its build with 4 threads (runs V10 and V11 of
the hand-off views' record).

- Frozen level: **SIGNOFF PASS** (30 passed; frozen, levels, faults not
  applicable; record written), with DRC in 2,707 s. Setup +0.1315 ns at
  the slow corner in ``func``, +2.897 ns in ``shift``, hold +0.0765 ns at
  the fast corner, 0.594 mV of static drop at 21.29 mW. The own checks
  passed, each with its bad cases: floorplan (57.47%, 9 macros, 242
  ports, chains of 8 x 581 and 242 flops), scan shift of all nine chains,
  194 hold cells (0.196%), and the four-state reset run (88 output bits).
- ECO level: **SIGNOFF PASS** (31 passed; levels, faults not applicable;
  record written), with DRC in 2,183 s. Setup +0.2477 ns at the slow
  corner in ``func``, +2.917 ns in ``shift``, hold +0.0636 ns, 0.618 mV at
  21.69 mW. The own checks passed, each with its bad cases: floorplan
  (57.53%), scan shift, reset run, the kit test with its four bad kits and
  the census checks with their five (288 instances changed, 0.635%; no
  banned cell; 194 hold cells; no pin or macro changed). The ECO rounds ran
  once, beside the frozen sign-off.
- Views: both levels' views and their checks passed, with all seven bad
  cases failing as expected on each level.

``make signoff`` ended with status 0 after 176 minutes (R3: 114). The run
was slower because a second build, described below, ran beside it on cores
0 to 6 until the ECO rounds: detailed routing took 2,009 s against R1's
1,380 s, and DRC 2,707 s against R3's 1,531 s.

R3's build folder was no longer at hand, since the machine's cache had been
emptied. Two comparisons stand in for it:

- Run R3b: ``make eco CORES=0-6 THREADS=8`` at R3's commit 657e678 on a
  fresh clone and an empty build folder, beside R4. Its final database,
  DEF, netlist and power netlist of the frozen level are the same files as
  R4's, byte for byte, and so are the ECO level's final database, DEF,
  netlist and power netlist. All 92 stage reports of the frozen level that
  R3b wrote equal R4's (R4 has one more, the final picture, since R3b did
  not stream), and so do all 85 report, table and manifest files of the
  ECO rounds. The SPEF of the frozen finish stage differs only in its date
  line. R3b did not run the sign-off command or the stream step.
- Against R3's committed record: runs/signoff.csv written by R4 is the same
  file as R3's (17 figures of each level), every figure that this record
  gives for the frozen level of R1 and R2 (sections 2 and 3) and for both
  levels of R3 (section 6), run times aside, equals R4's, and the README's
  picture, drawn again from R4's final picture with the same command, has
  no pixel that differs from the committed one (ImageMagick ``compare
  -metric AE`` gives 0; the files differ in their time stamps).

R3's own stage reports, GDS and sign-off report were not compared, since
they were not at hand. R3b was built at R3's commit but is not R3's build;
that R3b equals R3 rests on the repeatable flow (R1, R2 and R3 gave the
same frozen database). Both levels' databases of R4 are therefore those of
R3b, stage for stage, and every sign-off figure recorded for R3 is R4's.

9 Release runs R5 to R8 (release 2.0)
=====================================

Release 2.0 rebuilds the clock network for power (plan section 10, trials
K1 to K18 in their own record), times ``scan_en`` in the ``shift`` mode
and adds power goals to both levels' sign-off configurations. Each release
run ran ``make signoff RECORD=1 CORES=0-7 THREADS=8 ECO_CORES=7-14
ECO_THREADS=8`` on a fresh clone, the locked limits beside it, on an empty
build folder.

9.1 Run R5
----------

R5 ran at commit 62be0b1. Its clock tree and global route gave trial K15's
reports to the figure. After detailed routing (0 violations, 149 diodes)
the first repair round started from -0.154 ns at the slow corner and ended
at +0.084 ns, and the flow's own timing of the final database read +0.396
ns of setup and +0.070 ns of hold. The sign-off power check gave 17.53 mW,
2.95 mW of it in the clock network. The frozen level's sign-off failed on
one slew::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst _37394_/A 2.768 ns
         (at most 2.507), _37392_/Y 2.764 ns (at most 2.507)

``_37392_``, an ``sg13g2_a22oi_1`` of the read-data multiplexer in the
channel between the odd macros of ways 0 and 1, drives a
``sg13g2_nand2_1`` in the channel between ways 2 and 3, 442 um to the
south. The route goes round the macros and carries 0.19 pF extracted. In
R4 a repair buffer of the global route stage had split this net, and the
global route estimate of R5's route did not call for one. The post-route
repair rounds listed the miss before each round (2.77, 2.96 and 2.77 ns)
but ``repair_design``, which buffers on the placement estimate of the
straight route, did not take it, and no rule of the round mends a logic
driver. Commit 8c1e58d gives every standard-cell driver that the report
still names after ``repair_design`` a ``sg13g2_buf_8`` beside its output
that drives all its loads (trial K16 shows it on R5's routed database).

Beside the sign-off, R5's first ECO round sized three subtree drivers::

   clock slew: clktree_63_drv_clk 0.140 ns at typ, clktree_63_drv sized to sg13g2_buf_16
   clock slew: clktree_79_drv_clk 0.140 ns at typ, clktree_79_drv sized to sg13g2_buf_16
   clock slew: clktree_61_drv_clk 0.140 ns at typ, clktree_61_drv sized to sg13g2_buf_16

The second round sized none. The ECO level's frozen table excepts no clock
buffer, so its frozen check would have failed. Commit 7e9911a sizes the
subtrees to 120 ps at the slow corner on the estimate (trial K17).

R5 was stopped during the frozen level's DRC and the ECO's second round,
by a command meant for run R6 that matched both runs. By then the frozen
level's sign-off had passed every check but electrical and the unfinished
DRC (28 passed, among them slack, clocks, power, goals, IR drop, LVS,
equivalence, the bench, coverage and mutants; record, levels, faults and
frozen not applicable). The ECO level was not signed
off.

9.2 Runs R6 and R7
------------------

R6 (commit 8c1e58d) was stopped during global placement once R5's ECO
round had shown the sized drivers. R7 (commit 7e9911a) was stopped during
global placement when trial K17 left one middle buffer at 0.244 ns after
its three rounds of sizing (trial K18 and commit 8ccf1f2). Neither reached
a result.

9.3 Run R8
----------

R8 ran at commit 8ccf1f2. Its clock tree and global route gave trial K18's
reports to the figure. Detailed routing ended with no violation in 1,188 s.
The first repair round started from -0.272 ns at the slow corner, with 28
electrical misses, buffered one logic driver by the new rule and ended at
+0.073 ns. The second round mended six SRAM input pins. The third round
found nothing to mend, and its early exit, a top-level ``return`` that no
earlier run had reached, stopped the stage::

   Error: post_route.tcl, 64 invoked "return" outside of a proc.
   stage repair_3: failed with status 1 after 36 s

Commit 73408ca ends such a round with ``exit`` once its database is
written (trial K19 ran round 3 alone on R8's second-round database and
wrote it).

9.4 Run R9
----------

R9 ran ``make signoff RECORD=1 CORES=0-7 THREADS=8 ECO_CORES=7-14
ECO_THREADS=8`` at commit 73408ca on R8's build folder. Every stage up to
detailed routing was up to date, built by R8 at commit 8ccf1f2 from an
empty folder with inputs that commit 73408ca does not change. The repair
rounds ran again, since their script changed; the first gave R8's
database again, byte for byte, and the third found nothing to mend. The
flow's repair rounds read +0.073 ns of setup at the slow corner, as the
sign-off does.

- Frozen level: **SIGNOFF PASS** (30 passed; frozen, levels, faults not
  applicable; record written), with DRC in 1,825 s. Setup +0.073 ns at the
  slow corner in ``func`` (``u_aes.key_word[18]_reg`` to
  ``aes_keystream[230]_reg``), +3.120 ns in ``shift``, hold +0.080 ns at the
  fast corner, 0.70 mV of static drop. Power 17.61 mW, 3.03 mW of it in the
  clock network and 6.46 mW in the SRAMs; clock-pin slew 143.0 ps at the
  typical corner. The own checks passed, each with its bad cases:
  floorplan (56.13%, 9 macros, 242 ports, chains of 8 x 581 and 242
  flops), scan shift of all nine chains, 142 hold cells (0.154%), and the
  four-state reset run (88 output bits).
- ECO level: **SIGNOFF FAIL** (29 passed; clocks and electrical failed).
  The rounds took setup at the slow corner from -0.388 ns to +0.230 ns and
  sized no clock buffer, and the frozen check passed with no exception.
  Two clock pins reached 156.15 ps at the typical corner against 150 ps
  (``u_ahbc.buffer_tag[33]_reg/CLK``), and ``A_DOUT[17]`` of the east
  column's lowest macro carried 64.05 fF against 64 fF at the slow corner.
  The own checks passed: 0.691% of the instances changed, no banned cell,
  142 hold cells, 56.21% utilization.

While R9's sign-off ran, a ``make clock-picture`` on the same build folder
with another thread count than the flow's rebuilt the stages from the
floorplan to global routing with one thread, since a stage's digest holds
its thread count, and was stopped in detailed routing. It wrote no file
that the sign-offs read (the final database, GDS, netlists and SPEF date
from R9's finish and stream stages), but it replaced the intermediate
databases and their reports. The clock tree and global route figures of
this record therefore come from trial K18, whose reports R8 had repeated to
the figure, and the pictures were drawn with ``make -o stream``.

9.5 Run R10
-----------

R10 took the ECO level again on R9's frozen database, with the SRAM output
guard of commit 21348b6 (plan section 14.3): ``make eco-stream`` and then
``make signoff-eco RECORD=1``, both with ``CORES=0-7 THREADS=8
FROZEN_STAGE=``, at commit 21348b6 on a copy of R9's build folder without
its ECO rounds. The first round buffered one SRAM output net over the guard
and took setup at the slow corner from -0.388 ns to +0.089 ns; the second
ended at +0.230 ns. Neither sized a clock buffer.

- ECO level: **SIGNOFF FAIL** on clocks alone (30 passed; levels, faults
  not applicable; record written), with DRC in 2,088 s. Setup +0.230 ns at
  the slow corner in ``func``, +2.919 ns in ``shift``, hold +0.066 ns,
  0.73 mV of static drop. Power 17.97 mW, 3.14 mW of it in the clock
  network. Electrical now passes, and the frozen check passes with no
  exception. The own checks passed, each with its bad cases: floorplan
  (56.21%), scan shift, reset run, the kit test with its four bad kits and
  the census checks with their five (0.685% of the instances changed; no
  banned cell; 142 hold cells, 0.153%; no pin or macro changed).

The clock pins fail as in R9. Their leaf, ``clktree_4_leaf_19`` of the code
port's second stream buffer gate, drives two registers at the north-west of
the spine and six 700 um away at its centre, because the halving of the
gate's registers left the two far ones to the last cluster. As an
``sg13g2_buf_16`` it read 0.177 ns at the slow corner on the estimate after
the tree and 143.0 ps at the typical corner on the frozen level. The ECO's
10% more capacitance takes it to 156 ps, and no larger buffer exists. The
fix belongs to the frozen level, which would have to bound the span of a
cluster, and needs a new release run; signoff/pending lists the miss.

10 Release run R11 (release 2.1)
================================

R11 ran ``make signoff RECORD=1 CORES=0-7 THREADS=8 ECO_CORES=7-14
ECO_THREADS=8`` at commit 0a56d1a on a clean clone with an empty build
folder, from 03:17 with no stop, no continued folder and no copy. It brings
the register subtrees bounded in span, the gate moves, clones and split
drivers (plan section 10.2, trials K20 to K32 of the clock tree record),
the fourth form of the shift SDC with hold repair in ``shift`` (hand-off
views record, section 10) and global route with nothing held back on
Metal5.

.. table:: Stage times of R11

   ==============  ======  ==============  ======
   stage           time    stage           time
   ==============  ======  ==============  ======
   synthesis       43 s    repair round 1  609 s
   global place    193 s   repair round 2  304 s
   detailed place  618 s   repair round 3  259 s
   clock tree      354 s   antennas        284 s
   global route    254 s   finish          110 s
   detailed route  1643 s  stream          22 s
   ==============  ======  ==============  ======

The clock tree and global route stages gave trial K30's and K32's reports
to the figure: 113 clock gates with 13 clones, 109 top-tree sinks on
``clk``, setup +0.093 ns and hold +0.030 ns after the tree, 25 hold buffers
in ``shift``, and global route without overflow after 11 iterations at
-0.336 ns. Detailed routing ended with no violation. The first repair round
started at -0.193 ns, so the extracted routes came out 0.143 ns better than
global route's estimate, within the plan's 0.2 ns (R8: 0.238 ns). The
rounds added 19, 2 and 0 hold buffers in ``shift`` and took setup to
+0.105 ns at the slow corner after the third round.

- Frozen level: **SIGNOFF PASS** (30 passed; frozen, levels, faults not
  applicable; record written), with DRC in 2,424 s. Setup +0.108 ns at the
  slow corner in ``func`` (``u_aes.key_word[18]_reg`` to
  ``aes_keystream[231]_reg``), +25.098 ns in ``shift``, hold +0.080 ns at
  the fast corner in both modes, with the clocks' crossings timed for hold
  in ``shift``. Power 18.20 mW, 3.60 mW of it in the clock network and
  6.46 mW in the SRAMs, against goals of 18.6 and 4.0 mW. Clock-pin slew
  100.3 ps at the typical corner (``ahbs_hrdata[26]_reg/CLK``), 0.93 mV of
  static drop. The own checks passed, each with its bad cases: floorplan
  (56.30%, 9 macros, 242 ports, chains of 8 x 581 and 242 flops), scan
  shift of all nine chains, 537 hold cells (0.582% of the cell area), and
  the four-state reset run (88 output bits).
- ECO level: **SIGNOFF PASS** (31 passed; levels, faults not
  applicable; record written), with DRC in 2,512 s. The first ECO round
  started at -0.413 ns at the slow corner on the updated kit and ended at
  +0.143 ns, the second started at -0.022 ns; neither sized a clock buffer
  nor found a hold miss in ``shift``. Setup +0.132 ns at the slow corner in
  ``func`` (``ahbc_haddr[11]`` to ``ahbc_hrdata[22]_reg``), +25.099 ns in
  ``shift``, hold +0.063 ns at the fast corner, 0.98 mV of static drop.
  Power 18.60 mW, 3.74 mW of it in the clock network, against goals of 19.0
  and 4.1 mW. Clock-pin slew 107.5 ps at the typical corner, 7.1% over the
  frozen level's. The frozen check passed with no exception. The own checks
  passed, each with its bad cases: floorplan (56.41%), scan shift, reset
  run, the kit test with its four bad kits and the census checks with their
  five (0.906% of the instances changed; no banned cell; 538 hold cells,
  0.583%; no pin or macro changed). The sign-off counts 0.861% (155 added,
  186 resized, 51 moved).

``make signoff`` ended with status 0 at 06:04, 166 minutes after the
start.

.. table:: Clock-pin slew at the registers (``make clock-report`` on the sign-off's extraction)

   =============  =========  =========  =========  =========
   corner         R9         R11        R10 ECO    R11 ECO
   =============  =========  =========  =========  =========
   slow           194 ps     165 ps     211 ps     171 ps
   typical        143 ps     100 ps     156 ps     107 ps
   fast           112 ps     62 ps      122 ps     66 ps
   =============  =========  =========  =========  =========

10.1 Release bars
-----------------

``signoff run --release`` on R11's frozen level, with its own output
folder, gave **SIGNOFF PASS** (31 passed, among them the record compared
with R11's rows; frozen, levels, faults not applicable). A first run on the
ECO level was started while R11's ECO sign-off still ran and had not yet
written its rows, so it compared the ECO figures with release 2.0's and
failed on the record alone (exceptions 9 against 14, excepted endpoints
1,798 against 3,590, power 18.601 against 17.971 mW, changed cells 0.861%
against 0.680%); its 31 other checks passed. Run again once the rows were
written, ``--release`` on the ECO level gave **SIGNOFF PASS** (32 passed,
the record among them; levels, faults not applicable).

``make views views-eco views-check views-check-eco`` on R11's build folder
after the run (runs V16 and V17, 31 minutes) wrote both levels' views and
passed their checks: the models lie within 2.19 ps of the block on the
frozen level and 2.82 ps on the ECO level, at every corner in both modes,
and each level's eight bad cases failed as expected.


11 Release runs R12 and R13 (release 3.0)
=========================================

Release 3.0 brings the spare cells and the metal-only level of plan
section 15, the RTL change of review finding DR21 (a fill keeps its slot's
previous key after a packet and a later key write, interface sections 6
and 7.3), the test-clock window in the ``shift`` constraints (integration
notes, section 3) and the fixes of development runs D2 and D3
(runs/spare_cells.rst). Both runs used ``make signoff RECORD=1`` with the
frozen stages on 8 threads and the later levels on 7.

11.1 Run R12
------------

R12 started from a clean clone with an empty build folder at commit
f4e539a and stopped in the clock tree stage on the flow's own check that
the functional constraints come back unchanged after the hold repair in
``shift``::

   Error: cts.tcl, 186 the functional constraints differ after the shift hold repair

The new uncertainties between the clocks survived the change of mode,
since ``read_sdc`` of the functional SDC does not replace them; commit
48470ef unsets them. R12 started again from an empty folder at 48470ef and
stopped twice in the first repair round, each time continued in its folder
with the stages before it up to date:

- at 48470ef, on a Tcl error in the step that swaps overloaded buffers,
  whose size match had closed its command early since e7a44cc (fixed in
  72f9838);
- at 72f9838, on a global route overflow of 2 on Metal3 at the east
  column's mouth between the two lowest macros, among the 1,170 nets that
  the round had unrouted (``GRT-0116``). Since 3ebe2b5 a round's global
  route allows up to 10 of overflow and records it, and the detailed
  router's DRC count still stops the round.

At 3ebe2b5 the repair rounds started at -0.218, -0.940 and +0.109 ns at the
slow corner (round 1 changed 1,066 cells and added 22 hold buffers in
``shift``), round 1's route ended with overflow 2 and no DRC violation, and
the last stage left +0.093 ns of setup and +0.059 ns of hold in the flow's
timing at 56.84% utilization. The frozen sign-off then failed one item::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 46445 loaded nets have no or partial parasitics
         (unrouted or open?): spare_90_low_2

The spare tie net's extracted network came in two pieces (the tie and the
multiplexer on one, the buffer and the XOR on the other): two of its Metal2
paths end at one point with no junction in the wire, so the extractor does
not join them. The shapes touch, and R12's LVS passed (11 of 11). The flow's
own extraction reads the net the same way. Since 0387571 the last repair
stage extracts, routes again every net that extraction reads in pieces, at
most twice, and stops if one is left. Every other item of R12's frozen
sign-off that had ended passed (slack, clocks with the port skew now within
its bound, power, electrical, equivalence, gate simulation, coverage,
mutants, LVS); its DRC and ECO rounds were stopped for R13.

11.2 Run R13
------------

R13 is a copy of R12's build folder without its sign-off and ECO folders,
run at commit 0387571, so every stage up to the third repair round is R12's
(up to date by its digest), and the last repair stage and all later ones
ran in R13. The last repair stage found ``spare_90_low_2`` again, routed it
again once, and read every net whole on the second extraction.

The stage times of R13's last stages: the last repair stage 1,211 s (its
antenna round, one extraction, the one net routed again and a second
extraction), finish 134 s, stream 22 s; the ECO rounds 219 and 153 s of
repair and 625 and 378 s of routing.

- Frozen level: **SIGNOFF PASS** (30 passed; frozen, levels, faults and
  record not applicable, the record written), with DRC in 2,459 s. Setup
  +0.093 ns at the slow corner in ``func``, +24.97 ns in ``shift``, hold
  +0.059 ns at the fast corner in both modes. Power 18.29 mW, 3.52 mW of
  it in the clock network and 6.46 mW in the SRAMs, against goals of 18.6
  and 4.0 mW. Port skew 0.410 ns, clock-pin slew 89.1 ps at the typical
  corner, 0.53 mV of static drop. The own checks passed, each with its bad
  cases: floorplan (56.84%, 9 macros, 242 ports, chains of 586 or 585 and
  247 flops, 92 spare clusters with the farthest logic 162.1 um away), scan
  shift of all nine chains, 675 hold cells (0.707% of the cell area), and
  the four-state reset run (88 output bits, ``cfg_ready`` rising 258 cycles
  after ``rst_n``).
- ECO level: **SIGNOFF PASS** (31 passed; levels, faults and record not
  applicable, the record written), with DRC in 2,228 s. The first round
  started at -0.311 ns at the slow corner on the updated kit and ended at
  +0.063 ns in its own timing, sizing one ``sg13g2_buf_1`` for its load
  and no clock buffer; the second started at +0.028 ns. Setup +0.026 ns at
  the slow corner in ``func``, +24.76 ns in ``shift``, hold +0.057 ns at
  the fast corner. Power 18.66 mW, 3.64 mW of it in the clock network,
  against goals of 19.0 and 4.1 mW. Port skew 0.423 ns, clock-pin slew
  96.3 ps at the typical corner, 0.58 mV of static drop. The frozen check
  passed with no exception, and 0.708% of the instances changed (130
  added, 160 resized, 41 moved). The own checks passed, each with its bad
  cases: floorplan (56.93%), scan shift, reset run, the kit test with its
  four bad kits and the census checks with their six (0.753% changed, no
  banned cell, no pin or macro changed, 1,141 spare cells unchanged, hold
  cells at 0.709%).
- ``make views views-check`` and ``make views-eco views-check-eco`` on
  R13's folder after those sign-offs (``VIEWS_PREREQUISITES`` empty, so no
  stage ran again) wrote both levels' views and passed their checks: the
  models lie within 1.67 ps of the block on the frozen level and 1.85 ps on
  the ECO level, at every corner in both modes, and each level's bad cases
  failed as expected.

The metal-only level's first route in R13's ``make signoff`` met one
Metal2 spacing fault between the held ``net27990`` and the rerouted spare
tie net ``spare_7_high_1``, released the held net and routed again in the
same session, where the router stopped::

   [ERROR DRT-0218] Guide is not connected to design for net net27990

``make signoff`` therefore ended after the ECO level's own checks with
"metal-only ECO level: the patch or its route failed". Commit 0b9d31d runs
each release in a new session. R13's folder was moved to it and the
metal-only stages were run with ``make meco-stream meco-synth`` (cores 0
to 6, 7 threads): the first session released ``net27990``, the second
routed the 42 nets with no violation, and the applier's 15 spares lay
within 82.1 um of the decode cells. The wire check then listed Via4 and
Metal5 among the changed layers, since ``net27990`` had two Via4 and three
Metal5 shapes that its new route up to Metal4 removed. Since 16e38e4 a net
with wiring above Metal4 is not released (that form has not been run).

The metal-only sign-off, run directly with ``--record`` on R13's folder,
gave **SIGNOFF FAIL** (30 passed, frozen failed; levels, faults and record
not applicable, the record written)::

   FAIL  frozen       10 of 12 items passed
         fail layer/Via4: 1 changes: net27990 (Via4_YX gone from 866.88 1481.34)
         fail layer/Metal5: 1 changes: net27990 (Via4_YX gone from 866.88 1481.34)

Every other item passed: equivalence with the patched RTL's own synthesis,
the patched bench, gate simulation, coverage and mutants, setup +0.028 ns
at the slow corner and hold +0.057 ns at the fast corner, power 18.66 mW
(clock 3.64 mW), DRC in 2,512 s and LVS. In the flow's timing the lock
paths have +0.130 ns of setup at the slow corner and +0.170 ns of hold at
the fast corner. The level's own checks, run by their scripts on R13's
database, passed: floorplan (56.93%, 15 spares used), scan shift, the reset
run and the hold cells (0.709%).

12 Not run or not checked
=========================

- Release 3.0 has no single run from an empty build folder to the end: R12
  built the frozen stages from an empty folder up to its third repair round
  (after a first start that stopped in the clock tree stage), and R13 took
  a copy of that folder on. The metal-only stages of R13 ran outside its
  ``make signoff``, and its metal-only sign-off was run by the command
  directly (``signoff run`` with ``--record`` and the level's variables),
  since ``make signoff-meco`` on other cores would have routed the level
  again: the route stage's command held its cores inside a ``bash -c``
  string, which the stage digest does not strip (since 6d717f9 the shell is
  pinned as a whole).
- No level of R13 was run with ``signoff run --release``.
- The metal-only level's own checks were run by their scripts on R13's
  database (floorplan with 15 spares used, scan shift, reset run and hold
  cells, all passing); ``make meco-selftest``, the applier's and wire
  check's bad cases, was not run on R13. Its hand-off views were not written.
- The stricter antenna deck of section 7, ``make clock-report``, the clock
  picture and the workload report were not run on R13.
- Release 2.0 has no single run from an empty build folder to the end:
  R8 built the frozen level from an empty folder up to its third repair
  round, R9 finished it on R8's folder, and R10 took the ECO level on a
  copy of R9's folder. R9's and R10's ``runs/signoff.csv`` rows were
  written by those runs.
- R5's DRC and ECO sign-off and R6 to R8's sign-offs did not run.
- R9 and R10 were not run with ``signoff run --release``; signoff/pending
  holds the ECO level's two clock-slew rows.
- The stricter antenna deck of section 7 was not run on the GDS of R9,
  R10 or R11.
- The workload report (run W1) was not run again on R9's or R11's final
  netlist; the RTL and therefore the enable rates are unchanged, and the
  gate clones share their gates' enables.
- R11's own clock slew figures at the slow and fast corners come from
  ``make clock-report`` on the sign-off's extracted parasitics; the
  sign-off judges the typical corner alone.
- While R11's detailed routing ran, ``make clock-report`` read
  R11's clock tree and global route databases with the stage check, writing
  its reports outside the build folder. The pictures and the reports on the
  final databases were made after ``make signoff`` had ended.

- R1's ECO sign-off was stopped while it ran the rounds again; R1 has no ECO
  verdict.
- R2's ECO views were not built. Those of trial E3 (run V4), of E5 (run
  V5), of both levels of R3 (runs V6 to V9, after the run, on its build
  folder or copies of its databases) and of R4 (runs V10 and V11) were.
- R4 was not run with ``signoff run --release``; ``signoff/pending`` holds
  no row, so no open item could have changed the verdicts.
- Whether other thread counts give the same databases was not tried; R3b
  ran 8 threads on seven cores (0 to 6) and gave R4's databases.
- E3 and E4 are ECO-only runs on R1's database; run R3 covers their
  commits (73b8b67, 707e327, b35f8fc) together with E5's.
- E4's frozen check was run again alone at commit b35f8fc (``--only
  frozen``, its own output folder) and passed with the exception; E4's
  other checks were not run again.
- E4's floorplan, scan shift and reset checks on its ECO database were not
  run; its census checks (changes, banned cells, hold cells, utilization,
  pins, macros) were.
