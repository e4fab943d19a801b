.. ============================================================================
.. spare_cells.rst
.. Run record: spare cells and the metal-only key lock
.. ============================================================================

==========================================================
Run record: spare cells and the metal-only key lock
==========================================================

1 Starting point
================

Release 2.1 (run R11) has no spare cell, so a functional fix after tape-out
would need every mask. Release 3.0 adds spare clusters to a new base
revision (plan section 15) and takes the key lock of the configuration
stream (interface section 7.4) as a metal-only ECO level on the spares.
This record covers the development runs of this session: D1 and D2 build
the base revision from the RTL, and M1 to M4 try the metal-only flow on a
scratch database. None of them is a release run.

2 Run D1: spares in the channel mouth
=====================================

Run D1 (commit 0ea2106) placed 94 clusters: 44 on the 240 um grid, 37 in the
60 um squares of the control registers, and 13 from the cover pass. The
placed design and the clock tree matched R11's closely, as below.

.. table:: Run D1 against R11 before routing

   ===============================  ===========  ===========
   figure                           R11          D1
   ===============================  ===========  ===========
   cells after detailed placement   43,280       44,531
   utilization after placement      55.35%       55.83%
   setup slack after placement      +0.008 ns    +0.010 ns
   leaf nets of register subtrees   737          773
   longest leaf, middle, driver     376, 589,    376, 589,
   (half perimeter)                 1,155 um     1,154 um
   setup slack after the tree       +0.093 ns    +0.021 ns
   setup slack at global route      -0.336 ns    -0.906 ns
   global route overflow            0            0
   ===============================  ===========  ===========

The first repair round stopped in its global route with two overflows::

   Metal4               ...      0 /  1 /  1
   Metal5               ...      1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report named the tie nets of cluster 26 at the mouth of the
east channel between ways 3 and 2 (x 1,526 um, y 540 um)::

   violation type: Vertical congestion
       srcs: net:spare_26_low_0 net:spare_26_high_1
       bbox = (1526.4000, 540.0000) - (1533.6000, 547.2000)

The cluster's site was the centroid of its grid square's logic, which fell on
the edge of the way-2 macro, and legalization spread its cells along the
channel's mouth, where the same gcells had overflowed in trials K26, K30 and
K31 without spares. Commit adae8b3 keeps every cluster site 35 um from the
macros and 60 um from the mouths of the channels between stacked macros,
and moves a site that is closer to the nearest clear point.

3 Run D2: the base revision
===========================

Run D2 (commit adae8b3) placed 91 clusters (44 grid, 37 control, 10 cover)
and built the frozen level to its GDS with no overflow and no router
violation. The stage times on 8 threads were 11 s for the spares, 477 s
for detailed placement, 280 s for the tree, 172 s for global route, 1,173 s
for detailed route and 859 s for the three repair rounds and the antenna
round. The flow's final report gave setup +0.252 ns and hold +0.057 ns
(R11: +0.267 and +0.062 ns), 46,904 cells and 56.87% utilization.

The floorplan check passes on D2's final database: 91 clusters with the
mix of plan section 15.1, 273 tie nets of at most 8 loads, and the farthest
logic cell 156.8 um from a cluster. Two repair buffers (``wire31496`` and
``wire31465``) stand 238 and 235 um from a cluster, in the channel under
way 3's odd macro. The reach rule leaves buffers out, since the repairs
after placement stand them along long wires, and a metal change rewires
logic.

While D2's ECO rounds ran, a frozen-level sign-off started with other cores
and threads (``make signoff-frozen CORES=0-3 THREADS=4``) rebuilt the
floorplan, scan and power grid stages at 4 threads before it was stopped in
global placement. The final database, the ECO rounds and the sign-off run
were not affected, but the stage stamps of D2's folder no longer chain, so
the stage-checked report and picture targets were not run on D2. The
sign-off of D2's frozen level was then run directly with `signoff run`.

4 Metal-only trials M1 to M4
============================

Before a spare-equipped ECO database existed, the metal-only flow was built
and tried on a scratch copy of R11's ECO database with ten clusters placed
by script near the parser (not committed). The trials are listed below.

.. table:: Metal-only trials on the scratch database

   =====  ==============================  ============  ==========  ==================================
   trial  patch form                      equivalence   lock paths  note
                                                        (slow)
   =====  ==============================  ============  ==========  ==================================
   M1     error masked at                 FAIL          -0.120 ns   ``cfg_error_reg`` differs with two
          ``cfg_error_reg/D``, lock set                             state bits set at once
          from the decode nets
   M2     header share of the error       PASS          -0.250 ns   the malformed flag's OR and the
          masked, payload share kept                                mask add two gates to the header
                                                                    path
   M3     decode from the port bits       not run       -0.870 ns   eight gates deep on the error
          first, ``header_ok`` cleared                              path; flush and state paths fail
          through its NAND
   M4     error dropped at the port,      not run       not timed   the route left one Metal2 spacing
          locked key write marked at                                fault against a held tie net of
          its payload words                                         the scratch spares
   =====  ==============================  ============  ==========  ==================================

M1's counterexample set ``take``, state HEADER and state PAYLOAD at once
with a key-lock header. The base's error net is the OR of a payload term
and a header term, and the patched RTL's synthesis keeps the payload term
there, which M1 dropped with the header term. M2 drops only the header term
and passes equivalence. M2 and M3 show that the header decode, which is the
configuration input's critical path with about 0.1 ns to spare, takes no
added gate: M2's worst path was ``cfg_data[10]`` through the reserved decode
``_36029_`` (0.78 ns on its extra load) and two spares into
``u_cfg.malformed_reg``. M4 is the committed form (plan section 15.5). The
scratch database's spares were placed into a finished layout, so its route
fault says little about the base revision's, whose spares were routed with
the rest.
