.. ============================================================================
.. signoff_first.rst
.. Run record: first whole sign-off of the routed design
.. ============================================================================

=====================================================
Run record: first whole sign-off
=====================================================

1 Run
=====

Run S1 is ``make signoff`` at commit 21eff11, with the final stage's wire
check and the regenerated feed points of the following commit. It read the
routed database of run P12 (detailed routing was not repeated, since the
global routes that a rebuild gave were the same to the cell and the
picosecond) and ran every check in ``func`` and ``shift`` at the slow,
typical and fast corners. It took 34 minutes on 8 cores, 2,040 s of it DRC.
The verdict was SIGNOFF FAIL.

.. code-block:: text

   SIGNOFF FAIL awasa_xip (not signed off): 11 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, routing, power, ir,
   drc, lvs, corners, parasitics, clocks; open: antenna, slack, electrical,
   record; not applicable: frozen, levels, faults

Each of the 16 failed checks passed every item of its own and failed only
because the list of open items still held a row for it, written before any
routed database existed. Those rows are removed. The open items are the real
misses.

2 Results
=========

The main figures of the run are listed below.

.. table:: Figures of run S1

   ================================  ===============================================
   figure                            value
   ================================  ===============================================
   die, core                         2,317.5 x 1,545 um, 2,297.3 x 1,523.3 um
   utilization                       57.21% (707,939 um2 of cells, 1,294,000 of
                                     macros)
   router violations, DRC, LVS       0, 0 (density not checked), clean
   setup slack, func                 -2.112 ns slow, +1.669 ns typical,
                                     +2.532 ns fast
   hold slack, func                  -0.022 ns slow, -0.012 ns typical,
                                     -0.039 ns fast
   setup slack, shift                -6.253 ns slow
   clock latency, skew, slew         2.221 ns, 0.565 ns, 101 ps (clk, slow)
   power                             21.3 mW (macros 6.5 mW, clock 7.0 mW)
   static IR drop                    0.62 mV (0.05%) VDD, 0.52 mV VSS
   coverage                          99.56% lines, 99.44% branches
   mutants                           96.7% caught, 95% in control logic
   bench figures                     hit 5, miss 6, 0.9966 words per cycle
   ================================  ===============================================

3 Open items by class
=====================

Setup. The worst path runs from ``result_flash_addr[21]_reg`` through the
read-data mux to ``ahbs_hrdata[16]_reg``. Along it a ``sg13g2_buf_1`` takes
1.49 ns and a ``sg13g2_nand2_1`` 2.64 ns, each driving a net that routing
sent round a macro column. The 159 failing endpoints share that cause. The
global-route estimate of the same design was -0.167 ns, so the routed wires
of the shared buses are far longer than the estimate.

Electrical. The same nets break slew (48 pins, worst 2.973 ns against
2.507 ns) and capacitance (60 pins, worst 431 fF against 300 fF), most of
them at SRAM ``A_DIN`` and ``A_ADDR`` pins, and one SRAM output drives 77 fF
against its 64 fF.

Hold. 21 endpoints at the fast corner miss by up to 0.039 ns. The report
lists the worst five, which are all scan-in (SCD) pins of flops whose scan
neighbour sits close by; the other 16 were not read.

Shift setup. The shift SDC keeps the functional 8.333 ns bound on the
``rst_n`` crossing against an input delay of 10 ns, which no path can meet.
The bound must follow the shift period there.

Antenna. One net, at ``A_DIN[46]`` of ``u_data_w0_odd``, has a Metal3 ratio
of 233 against 200 after three rounds of diode repair.

4 Not run or not judged
=======================

The kit's density rules were not checked, since the block carries fill cells
only and the chip's fill covers metal density. The SRAMs are black boxes to
DRC and LVS. Power activity comes from a run without cell delays, so glitch
power is left out. The project's own checks passed on the final database:
floorplan, scan shift through all nine chains, hold cells (266 cells,
0.273% of cell area) and the four-state reset run, each with its bad cases
failing as expected.

5 Next
======

A post-route ECO stage on this database: repair of slew, capacitance and
setup on the extracted parasitics, hold repair with margin, incremental
global and detailed route, and one more antenna round. Then the shift SDC's
reset bound, and a second whole run.
