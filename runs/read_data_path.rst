.. ============================================================================
.. read_data_path.rst
.. Run record: read-data path after routing
.. ============================================================================

==============================
Read-data path after routing
==============================

1 Symptom
=========

After routing and repair on extracted parasitics, the worst setup paths at
the slow corner still run from the lookup result registers through the tag
compare, the way-select AND-OR next to each data macro, the column OR and
the word mux of a port into ``ahbc_hrdata`` or ``ahbs_hrdata``. In the
second repair round on the placement of run P12 the worst of them misses by
0.359 ns, and setup repair stops with the usual warning.

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
          -0.36   slack (VIOLATED)   result_flash_addr[17]_reg -> ahbc_hrdata[31]_reg

The path passes five weak buffers that global placement inserted on the hit
net of way 0 (``sg13g2_buf_4``, ``buf_2``, ``buf_2``, ``buf_1``,
``buf_1``, 2.45 ns together), an ``sg13g2_a22oi_1`` of 1.02 ns and an
``sg13g2_nand2_2`` of 0.82 ns. On the extraction of run S1 the same class
of path misses by 2.112 ns.

2 Placement of the path
=======================

The floorplan of run P12 gives the regions below, in um from the die
origin. Every data macro is 784.5 um wide, so the 64 ``A_DOUT`` pins of a
macro are spread along its whole channel edge at about 11.2 um pitch
(bit 0 of an even macro at x 20.8, bit 63 at x 783.8).

.. table:: Regions of the floorplan

   =======================  ======================  ===================
   region                   x                       y
   =======================  ======================  ===================
   even (west) column       10.1 to 794.6           270.1 to 1,255.5
   spine                    794.6 to 1,522.9        below 1,255.5
   odd (east) column        1,522.9 to 2,307.4      270.1 to 1,255.5
   upper pin channel        each column             964.1 to 1,064.1
   lower pin channel        each column             461.5 to 561.5
   tag macro, pins north    766.5 to 1,551.0        71.3 to 190.1
   north band               whole die               above 1,255.5
   ``ahbc_hrdata`` pins     357 to 610              north edge
   ``ahbs_hrdata`` pins     1,887 to 2,139          north edge
   =======================  ======================  ===================

The table gives each stage of the worst path of the second repair round,
with its cell, location, stage delay (extracted, slow corner) and the
routed length of the net that it drives.

.. table:: Worst path of repair round 2, ``result_flash_addr[17]_reg`` to ``ahbc_hrdata[31]_reg``

   ==========================  ==========  ================  ===================  ======  ======
   stage                       cell        location          region               ns      net um
   ==========================  ==========  ================  ===================  ======  ======
   launch register             sdfrbpq_1   (1,377, 1,018)    spine, upper level   0.48    114
   buffer                      buf_4       (1,277, 1,015)    spine                0.44    969
   buffer                      buf_2       (1,095, 278)      spine, south mouth   0.50    225
   tag compare (6 gates)       to nor2_2   (973-1,021, 251)  spine, south mouth   1.15    384
   select buffer 1             buf_4       (1,100, 527)      spine                0.58    802
   select buffer 2             buf_2       (810, 981)        west upper mouth     0.61    545
   select buffer 3             buf_2       (491, 988)        west upper channel   0.48    214
   select buffer 4             buf_1       (590, 985)        west upper channel   0.43    166
   select buffer 5             buf_1       (574, 988)        west upper channel   0.36    63
   way-select AND-OR           a22oi_1     (576, 985)        west upper channel   1.02    479
   column OR                   nand2_2     (800, 739)        spine, west edge     0.82    441
   buffer                      buf_4       (1,235, 739)      spine centre         0.45    257
   word mux (6 gates)          to o21ai_1  (1,351-1,376,     spine centre         0.65    12
                                           743-754)
   buffer                      buf_8       (1,346, 750)      spine centre         0.24    618
   ``ahbc_hrdata[31]_reg``     sdfrbpq_1   (1,346, 1,366)    north band           .       .
   ==========================  ==========  ================  ===================  ======  ======

The mux cell takes ``rdata[31]`` of ``u_data_w0_even`` at (369, 1,064)
through its array output register. The worst path of run S1
(``result_flash_addr[21]_reg`` to ``ahbs_hrdata[16]_reg``, -2.112 ns) has
the same shape on the east side. Its way-select AND-OR sits in the east
lower channel at (1,977, 535) beside ``rdata[16]`` of ``u_data_w2_odd``,
and its output crosses the macro pair to the column OR in the east upper
channel at (1,911, 973) on a 1,498 um net (Metal4 511, Metal5 554,
TopMetal1 413 um) driven by an ``sg13g2_buf_1`` (1.66 ns). The column OR,
an ``sg13g2_nand2_1``, drives 862 um to the word mux in the spine at
(1,357, 829) (2.95 ns), and the word mux drives 662 um back to the
register, which global placement put in the east upper channel at
(1,856, 1,023).

The table gives where the whole read-data path of run P12 is placed.

.. table:: Read-data cells of run P12 by region

   ==================================  =====  ==================================================
   cells                               count  regions
   ==================================  =====  ==================================================
   array output registers              512    in their pin channels (497), spine (15), median
                                              69 um from their ``A_DOUT`` pin
   way-select AND-OR (a22oi)           256    next to their registers (247), spine (9)
   column OR (nand2 on the a22oi)      125    upper channels (78), lower channels (28),
                                              spine (19)
   tag output registers                128    spine south of y 562, at the tag macro
   lookup result registers (15)        15     spine, y 490 to 1,210
   their compare loads                 about  spine, y 225 to 330
                                       17
                                       each
   word mux of each port               64     spine centre, x 1,315 to 1,578, y 595 to 1,007
   ``ahbc_hrdata`` registers           32     spine (25), north band (7)
   ``ahbs_hrdata`` registers           32     spine (20), east upper channel (10), north (2)
   ==================================  =====  ==================================================

3 Cause
=======

The geometry gives five long nets on every read-data path.

- The lookup result registers that the tag compare reads
  (``result_flash_addr[24:13]``, ``result_key_slot``,
  ``l3_expected[15]``) sit 250 to 1,360 um north of every one of their
  functional loads. They are halfway along the chain from the L2 registers
  in the north band to the compare at the south mouth of the spine, and
  wirelength does not prefer any point of that chain. Synthesis merged the
  compare's own ``l3_expected`` register with these, so only the parity bit
  is left of the copy beside the tag macro that the plan asks for. This
  costs 0.8 to 1.4 ns.
- Each of the four hit nets goes from the compare at the south mouth to two
  pin channels, one in each column, 128 loads over about 2,300 um by
  700 um. The trees that global placement built on the platform's RC are 5.3
  to 6.1 mm of wire with up to seven levels of ``buf_1`` and ``buf_2``.
- The column OR of a bit is placed in one channel, mostly the upper one, so
  the other channel's AND-OR output crosses the macro pair. Metal2 to Metal4
  are closed over the macros, so the net climbs to Metal5 and TopMetal1 or
  goes round. In each run 101 to 112 of the 256 AND-OR output nets are over
  500 um long.
- Every column OR drives both word muxes and both stream buffers in the
  centre of the spine, 1,050 um on median, because each ``hrdata`` bit takes
  two even words from the west column and two odd words from the east.
- Global placement left some ``hrdata`` registers at the pins or in a pin
  channel, up to 1,325 um from the word mux that drives them.

The AHB pins also lie 700 to 1,100 um from the port logic in the spine, so
the input paths from ``ahbc_haddr`` to ``hrdata`` (budget 4.78 ns) are the
next to fail once the read-data paths move up.

4 Fixes
=======

The fixes below follow from section 3, and the first was tried.

.. table:: Fixes considered

   ===  ============================================  ==================================================
   #    fix                                           note
   ===  ============================================  ==================================================
   1    move the lookup result registers to the       placement only; tried (section 5)
        median of their loads, the ``hrdata``
        registers to their word mux, and remove the
        buffers in between before repair
   2    keep ``l3_expected`` in synthesis as its own  synthesis attribute on a register that the RTL
        register beside the tag macro                 already writes; 14 scan flops, about 0.1% of
                                                      cell area, one more chain length to balance;
                                                      RTL or synthesis change after freeze
   3    remove the placement buffers of the four hit  not run; repair_design would rebuild them on
        trees and rebuild them with repair_design     the fitted RC, with -max_wire_length of about
        and a wire length limit                       400 um
   4    a region at each spine edge between the two   not run; bounds the a22oi-to-OR net to the
        channels of a column for its column OR cells  channel length plus 250 um in the open
   5    move the AHB pins towards the north end of    not run; changes the pin order handed to the
        the spine                                     chip top
   ===  ============================================  ==================================================

Fix 1 is a settings change (``registers_to_loads``, ``registers_to_driver``,
``pull_scan_distance`` and ``pull_scan_buffer`` in the placement settings)
and a step at the start of the detailed placement stage. The step walks
each register's output through buffers to its functional loads (scan inputs
left out), or its data input back through buffers to the first gate, moves
the register to the median of those pins, removes the buffers in between,
and leaves the rest to repair and legalization. The first version (fix 1a)
left the scan connections of a moved register where scan stitching had put
them, so a 700 to 1,000 um scan wire hung on the moved register's output.
The second (fix 1b) puts a ``sg13g2_buf_1`` at the driver of each scan
connection of a register moved more than 100 um. ``remove_buffers`` removes
every buffer of the design when its list comes through empty, so the step
checks the buffer count after it.

::

   registers moved: 79, buffers removed: 48, scan buffers: 71
   result_flash_addr\[17\]_reg   to loads  ( 1360.3,  1015.6) -> ( 1036.6,   273.8)  1065 um  2 buffers
   ahbc_hrdata\[0\]_reg          to driver (  471.6,  1267.6) -> ( 1324.8,   887.8)  1233 um  1 buffers

5 Result at global route
========================

Each run starts from the stitched database of run P12 and goes through
detailed placement, clock trees and global route with the committed
settings and the fitted layer RC, on one thread. Run G1 ("base") has no
change, so it separates the fix from the placement, and runs G2 and G3
carry fix 1a and fix 1b. Clean run C1 has its
own synthesis and global placement on the fitted RC, so it differs from
all three in more than the fix.

.. table:: Global route, slow corner, fitted RC

   =====================================  ========  ========  ========  ========
   figure                                 base      fix 1a    fix 1b    C1
   =====================================  ========  ========  ========  ========
   setup WNS (ns)                         -0.359    -0.166    -0.126    -0.016
   setup TNS (ns)                         -1.279    -1.437    -0.910    -0.019
   worst, result registers to hrdata      -0.359    0.030     0.041     0.032
   worst, result registers to buffers     0.179     0.428     0.670     0.531
   worst, AHB inputs to hrdata            -0.002    -0.166    -0.126    -0.016
   hrdata endpoints under 0.6 ns          64        64        64        64
   hrdata endpoints under 0.3 ns          63        61        59        62
   setup WNS before repair on routes      -2.287    -3.423    -2.434    -1.273
   setup WNS after clock trees (ns)       -0.412    0.009     0.012     0.004
   useful-skew buffers at clock trees     81        20        14        9
   hold buffers at clock trees            211       27        14        38
   cells                                  44,713    44,458    44,506    44,995
   cell area (um2)                        709,882   706,711   707,616   714,814
   hold WNS, fast (ns)                    0.031     0.033     0.037     0.030
   =====================================  ========  ========  ========  ========

The next table gives the global-route length of the read-data nets by role.
A role's length is the sum over the nets from a driver through its buffers
to the first gates, with buffers that feed only scan inputs left out.

.. table:: Read-data nets at global route (um)

   =================================  ======  ======  ======  ======
   role, figure                       base    fix 1a  fix 1b  C1
   =================================  ======  ======  ======  ======
   result register to loads, median   1,404   749     526     1,382
   result register to loads, total    19.4    15.1    10.5    19.3
   (mm)
   hit tree, median of 4              5,540   5,576   5,616   5,332
   a22oi to column OR, median         400     389     400     396
   a22oi to column OR, over 500 um    107     112     110     101
   column OR to word mux, median      1,058   1,051   1,051   1,026
   column OR to word mux, over 500    128     128     128     128
   um
   word mux to hrdata, median         79      14      14      43
   word mux to hrdata, max            1,325   43      36      1,253
   =================================  ======  ======  ======  ======

On the path that fails worst in the base run (``ahbs_hrdata[6]_reg``), the
data path is 0.70 ns shorter with fix 1b (7.46 against 8.16 ns from the
launch clock pin): 0.30 ns at the launch register and the rest in the
sizing that repair could then afford. The capture clock arrives 0.35 ns
earlier, because the clock tree stage no longer saw a miss there and added
no useful-skew buffer.

Fix 1b moves the worst path at global route off the read-data path. The
paths from the result registers end at +0.041 ns, against -0.359 ns in the
base run, and the clock tree stage adds 14 useful-skew and 14 hold buffers
instead of 81 and 211. It shortens the nets it addresses, the result
registers to their loads by 880 um on median and the word mux to its
register from up to 1,325 um to at most 36 um. It does not shorten the hit
trees, the a22oi-to-OR nets or the OR-to-word-mux nets, which make most of
the wire and of the 0.6 ns that the estimate still misses on these nets.
Repair on global routes stops at zero slack, so every ``hrdata`` endpoint
is left with less than 0.6 ns in every run, and none of them would be
expected to pass on extraction. The worst path of fix 1b is now
``ahbc_haddr[7]`` to ``ahbc_hrdata[25]_reg`` (-0.126 ns), where the moved
registers capture on an earlier clock than the base run gave them, and the
input net from a pin at x 129 to the port logic at x 1,222 remains. Fix 1b
does not reach the clean run's -0.016 ns.

6 Not run or not checked
========================

- Detailed route, extraction and repair on extraction were not run on
  fix 1b, so the gap on these nets is taken from the earlier record
  (about 0.6 ns), not measured.
- Fixes 2 to 5 were not run. Fix 1 was not applied to the clean run's own
  placement, where the result registers are as far from their loads
  (1,382 um median).
- The scan chains of fix 1b were not simulated. The scan buffers are plain
  buffers on the existing chain order, and the floorplan check was not run.
- Global placement was not run again, so fix 1 acts on a placement made
  with the platform's RC and its buffer trees.
- Every run used one thread on one core, and the figures come from one run
  each, with no repeat to show the spread between runs.
