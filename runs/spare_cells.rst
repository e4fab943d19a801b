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
D1 to D3 build the base revision from the RTL, and M1 to M4 try the
metal-only flow on a scratch database. None of them is a release run.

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

5 Run D2: the three levels
==========================

D2's kit-update ECO started at -0.388 ns at the slow corner and its first
round repaired to -0.109 ns, where ``repair_timing`` stopped::

   [WARNING RSZ-0062] Unable to repair all setup violations.

The second round ended at -0.103 ns. The sign-off of each level gave the
results below (the record check fails on every level, since no row of
release 3.0 has been written).

.. table:: Sign-off of run D2

   ===================  ==========  ==========  ==========  ============================================
   level                setup (ns)  hold (ns)   power (mW)  failed checks
   ===================  ==========  ==========  ==========  ============================================
   ``awasa_xip``        +0.009      +0.080      20.28       goals (power 18.6, clock 5.22 against 4.0)
   ``awasa_xip_eco``    -0.101      +0.068      20.76       slack, frozen (clock tree), goals
   ``awasa_xip_meco``   -0.101      +0.068      20.77       slack, goals (clock 5.43 against 4.1)
   ===================  ==========  ==========  ==========  ============================================

The ECO's worst path runs from ``ahbc_haddr[11]``, through the two hold
buffers that the frozen level put at the input, the lookup's address
decode and a chain of repair buffers, to ``ahbc_hrdata[30]_reg`` (9
endpoints). Its frozen check names two subtree drivers that the ECO sized::

   fail clock_tree: 2 changes: clktree_114_drv (was sg13g2_buf_8 ...,
   is sg13g2_buf_16 ...), clktree_125_drv (was sg13g2_buf_8 ...)

The ECO changed 1.006% of the instances (the sign-off's count; 1.053% in the
own census) and no spare: the census found all 1,183 spare cells unchanged.
Every own check passed on both levels.

On the metal-only level every check that the key lock answers for passed:
``frozen`` (base layers, placement, ports, pins, pin order and outline
kept), ``equiv`` against the patched RTL's own synthesis, ``rtl``, the
bench and gate simulation of the patched testbench, coverage, mutants,
structure, routing, antenna, DRC (2,946 s) and LVS. The patch took 19
spares within 78 um of the parser's decode cells and routed 45 nets with
46,662 others held; its shapes changed Metal1 to Metal4 and Via1 to Via3.
The lock paths have +0.340 ns of setup at the slow corner and +0.200 ns of
hold at the fast corner. Slack and power are the ECO level's. Of the own
checks, the floorplan check with the 19 used spares named, the scan shift,
the reset run, the hold cells and the applier's bad cases passed.

6 Run D3: the fixes
===================

Run D3 (commits 73a9812 to 77f1b22) builds the base again with a flop only
in the 37 clusters around control logic, 0.25 ns of post-route setup margin
and subtree drivers sized up at 100 ps. Its first tree stage stopped on a
lone driver load 846 um away that read 103 ps at ``sg13g2_buf_16``, so
drivers are split and judged at the common 120 ps. At the tree stage it has
7 stand-ins and 109 top-tree sinks, as release 2.1, and global route has no
overflow at -0.413 ns (R11: -0.336 ns).

The hand-off views of D2's metal-only level were written and checked
(``make views-meco views-check-meco``). Every port is within 10 ps of the
block but ``cfg_error``, whose earliest clock-to-output in the model is
later than the block's at every corner in both modes::

   FAIL: cfg_error clk earliest fall: model 2.79715 ns, block 2.73804 ns, +59.1 ps over 10 ps
   FAIL: cfg_error clk earliest fall: model 1.14953 ns, block 1.12743 ns, +22.1 ps over 10 ps

The key lock puts a multiplexer between ``cfg_error_reg``, the lock-taken
flop and the port, so two flops on different leaves meet there. Why the
model's earliest arc is the later one was not traced.

D3's frozen level gave about 18.44 mW of workload power (the sum of the
sign-off's power per instance), with 37 spare flops drawing 0.17 mW and the
top tree back to 37 ``sg13g2_buf_16`` and one ``sg13g2_buf_8``. Its
sign-off passed setup, hold, electrical, equivalence, power, gate
simulation and the rest that had run when this record was written, and
failed the clocks check::

   fail port_skew/func/slow_1p08V_125C/clk: 0.51683 ns (at most 0.5),
   c_demand_addr[17]_reg/CLK at 2.62, mean 2.104; 22 of 2534 port registers over

That register's clock passes ``clkbuf_4_1_0_clk``, the one top-tree buffer
left at ``sg13g2_buf_8``. D3's kit-update ECO started at -0.152 ns and
ended at +0.060 ns of setup in its own timing, so the post-route margin
gave it the room it lacked in D2, but its first round sized that same
buffer::

   clock slew: clknet_4_1_0_clk 0.250 ns at typ, clkbuf_4_1_0_clk sized to sg13g2_buf_16

The buffer was ``sg13g2_buf_16`` in D3's tree, global route and detailed
route databases, and ``sg13g2_buf_8`` from the first repair round on. That
round's electrical report named it over its fanout limit
(``clkbuf_4_1_0_clk/X 8 12 -4 (VIOLATED)``), and the round's step that
swaps overloaded buffers for the strong ``sg13g2_buf_8`` swapped it too,
from the larger size. Trial T40, D3's tree stage run again with a rule
that sizes every top-tree buffer up, found none to size, which pointed to
the later stage. Since commit e7a44cc that step swaps only a weaker buffer.
No routed run of the fix was made in this session.

D3's ECO level passed 29 checks, setup (+0.066 ns) and its power goals
(18.86 mW, clock 3.82 mW) among them, and failed three items. Besides the clock tree item above and the record, the
electrical check found one repair buffer over its capacitance limit on the
updated kit::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place26355/X 306.7 fF (at most 300)

D3's metal-only level stopped in its route. The lock flops' reset pins took
the reset leaf ``net30738`` (7 loads), whose wires the flow removes and
routes again whole, and with every other net held the router left two
Metal2 spacing faults against the held ``result_bus_addr[23]``::

   violation type: Metal Spacing
       srcs: net:net30738 net:result_bus_addr\[23\]
       bbox = (953.6600, 1468.0000) - (953.8600, 1468.2000) on Layer Metal2

D2's route of the same patch, on the same reset leaf, was clean, and trial
M4's fault was of the same kind. A held net that meets a
touched net cannot give way, so the metal-only route needs either a reset
tap whose net is short, or a held neighbour released and rerouted (and
listed) when the router cannot clear it.
