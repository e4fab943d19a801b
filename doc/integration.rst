.. ============================================================================
.. integration.rst
.. Notes for placing the block in a chip
.. ============================================================================

=============================
Awasa-XIP integration notes
=============================

Awasa-XIP is delivered as a hard block for IHP SG13G2. It is routed on Metal1
to TopMetal1 and leaves TopMetal2 to the chip's power grid. This document gives
what the chip needs to place it, feed it and time it. The ports and their
behaviour are specified in the Awasa-XIP interface document.

1 Outline and pins
==================

The block is a 3:2 rectangle whose size is derived in the Awasa-XIP
implementation plan (section 13). The core is inset by 10 um on every side.
Signal pins are on Metal4 (north and south edges), 1 um deep, and are placed
by the floorplan script from the groups below.

.. table:: Pin groups

   ==========  ================================================  ===================
   edge        ports                                             span of the edge
   ==========  ================================================  ===================
   north       ``ahbc_*``                                        24% to 40%
   north       ``cfg_*``, ``clk``, ``rst_n``, ``test_mode``,     41% to 59%
               ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   north       ``ahbs_*``                                        60% to 76%
   south       ``phy_*``, ``scan_in[8]``, ``scan_out[8]``        6% to 30%
   ==========  ================================================  ===================

No signal or clock of the block uses TopMetal2, so the chip may route over the
block on TopMetal2 only.

2 Power
=======

2.1 Supply pins
---------------

The block has one supply, VDD at 1.2 V, and ground VSS. The SRAMs' periphery
and array supplies are both tied to VDD inside the block. The supply pins are
the block's TopMetal1 stripes, which run north to south over the whole core,
5 um wide, VSS and VDD alternating every 30 um.

.. table:: TopMetal1 supply stripes

   =====  ==========  ===============  ========================================
   net    width (um)  pitch (um)       first stripe centre from the west edge
   =====  ==========  ===============  ========================================
   VSS    5.0         60.0             30.08 um
   VDD    5.0         60.0             60.08 um
   =====  ==========  ===============  ========================================

Inside the block, Metal1 rails follow the rows and join the TopMetal1 stripes
through Metal5 stripes that run east to west every 22.68 um for each net, 2 um
wide. The Metal5 stripes also cross the SRAMs' upright Metal4 supply pins.

2.2 Chip grid
-------------

The block assumes TopMetal2 straps of the chip grid running east to west
across it, with VDD and VSS alternating. Each strap is 10 um wide, the straps
of one net repeat every 150 um, and the centres lie 75 um (VDD) and 150 um
(VSS) above the block's south edge, then every 150 um. The chip joins each
strap to every TopMetal1 stripe of the same net that it crosses, by a TopVia2
array that fills the crossing.

Sign-off takes those crossings as the only feed points of the static IR-drop
analysis. They are generated from the database's stripes and the strap
settings by ``flow/scripts/power_sources.tcl`` into
``signoff/awasa_xip.power.toml``. A chip grid with a wider strap pitch or an
offset that misses stripes must be checked again with its own crossings.

2.3 IR-drop budget
------------------

The specification allows a static drop of 2% of the supply on each rail, which
is 24 mV at 1.2 V, measured from the strap crossings to the cell and macro
supply pins. The drop of the chip's own grid up to the straps comes on top and
belongs to the chip's budget.

3 Clocks and timing
===================

The block's two clocks, ``clk`` (8.333 ns) and ``phy_clk`` (20 ns), are
asynchronous to each other, and the block synchronizes every crossing itself.
The chip must time the port budgets of the specification at the block's
ports: 3.3 ns for the AHB ports and ``rst_n``, 4.2 ns for the configuration
stream, and 9.0 ns for the flash PHY ports, each as input and output delay
against the port's clock. Scan test runs at 25 MHz on both clocks with
``test_mode`` high, and ``scan_en`` is high in shift and low in capture. In
test both clock pins must take one test clock, and the test clock must
reach ``phy_clk`` 0 to 0.43 ns after ``clk`` at the pins. The ``shift``
constraints carry that window, as an uncertainty of 0.43 ns beyond the
specification's on hold from ``clk`` into ``phy_clk`` and on setup from
``phy_clk`` into ``clk``, so the block's hold repair and sign-off meet
hold between the domains at both ends of it. In release run R13 the
sign-off's hold in ``shift`` is met at the frozen and ECO levels with the
window applied (+0.059 and +0.057 ns at the fast corner), and the flow's
last repair round left 0.089 ns from ``clk`` into ``phy_clk`` at the
window's late end. In the ``shift`` mode every
port has a budget of 10 ns against its clock, and ``scan_en`` is timed
against ``clk``.

The block's clock network adds its own delay from each clock pin to the
registers. The port budgets count from the mean register arrival, and the
timing models carry that delay, so the chip's clock tree balances to the
block's clock pins with the latencies below, from the sign-off of release
run R11 (frozen level).

.. table:: Mean register clock arrival after the block's clock pin

   ===========  ===========  ===========  ===========
   clock        slow         typical      fast
   ===========  ===========  ===========  ===========
   ``clk``      2.108 ns     1.305 ns     0.851 ns
   ``phy_clk``  1.168 ns     0.721 ns     0.470 ns
   ===========  ===========  ===========  ===========

Release 2.0's ``clk`` arrival was 1.938 ns and release 1.2's 2.089 ns at
the slow corner, so a chip tree balanced to an earlier release must be
balanced again. Release 3.0 (run R13) moves it again: 2.149 ns for ``clk``
at the slow corner on the frozen level and 2.231 ns on the ECO level, the
sign-off's figures; the table's other entries were not read from R13, and
the hand-off views of R13 carry its own latencies.

4 Resets
========

Both resets are active low and asserted asynchronously, and the chip must
release each one synchronously to its own clock. The minimum lengths are
given in the table below.

.. table:: Minimum reset lengths

   ==============  =====================================  ======================
   reset           minimum length                         at nominal clocks
   ==============  =====================================  ======================
   ``rst_n``       12 ``clk`` cycles and 5 ``phy_clk``    100 ns
                   cycles, whichever is longer
   ``phy_rst_n``   10 ``phy_clk`` cycles and 24 ``clk``   200 ns
                   cycles, whichever is longer
   ==============  =====================================  ======================

Both resets must be held high during scan shift, since each clears its
chains asynchronously. The block has no reset bypass and does not read
``test_mode``.

The metal revision of the block (level ``awasa_xip_meco``) adds a key lock
on the configuration stream, after which no key slot can be written until
``rst_n`` (interface document, section 7.4). The lock is a flip-flop on a
scan chain, so a scan shift or capture can set or clear it. The chip must
therefore assert ``rst_n`` for at least its minimum length whenever it leaves
test mode, before the block is used, and the boot code must then write the
keys and the key lock again.

Every flip-flop of the block is on a scan chain, the key slots and nonces
included. A scan shift reads out the key slots, the nonces, the key staging
register and decrypted data, and ``rst_n`` does not clear the staging register
or the fill and stream buffers (interface document, section 10). The chip
must keep scan access closed while the block holds keys or decrypted data.

5 Scan
======

The block holds nine scan chains of ``sg13g2_sdfrbpq_1`` flops, stitched by
location after global placement. Each ``scan_in`` and ``scan_out`` has its
own buffer at the pin. Shift runs at 25 MHz (40 ns) on both clocks with
``scan_en`` high, which opens every clock gate. The chains are stitched
before the clock tree. Release 3.0's base revision adds its 37 spare flops
to them (30 on ``clk``, 7 on ``phy_clk``), so its chains are longer than
release 2.1's, as given in the table below (commit 6b9f248, placement of
run D3). All three levels of a release share its chains, since the
metal-only level changes no chain.

.. table:: Scan chains

   ======  ===========  =============  ===========  ======================
   chain   clock        flops, 2.1     flops, 3.0   length of path (mm)
   ======  ===========  =============  ===========  ======================
   0 to 5  ``clk``      581            585          10.0 to 16.7
   6, 7    ``clk``      581            584          9.4 to 13.6
   8       ``phy_clk``  242            249          5.4
   ======  ===========  =============  ===========  ======================

6 Hand-off views
================

``make views`` writes the views of a level under ``build/views/LEVEL``. None
of them is committed.

.. table:: Hand-off views

   ===============================  ==============================================================
   file                             content
   ===============================  ==============================================================
   ``LEVEL.gds``                    the streamed layout
   ``LEVEL.lef``                    abstract with pins and their antenna figures, obstructions on
                                    Metal1 to TopMetal1, and VDD and VSS pins on the TopMetal1
                                    stripes
   ``LEVEL_antennas.csv``           antenna figures of every signal pin, as in the abstract
   ``LEVEL.v``                      netlist without physical cells
   ``LEVEL_physical.v``             netlist with fill, antenna diodes and supplies
   ``LEVEL_CORNER.spef``            parasitics at the slow, typical and fast corners
   ``LEVEL_MODE_CORNER.lib``        timing model of mode ``func`` and of mode ``shift`` at each
                                    corner, six in all
   ``awasa_xip_func.sdc``,          the constraints of both modes, as sign-off reads them
   ``awasa_xip_shift.sdc``
   ``LEVEL_pins.csv``               pin order: pin, direction, side, layer and centre in um
   ===============================  ==============================================================

The corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C, minimum RC), as sign-off times them; a model is
named by level, mode and corner, such as
``awasa_xip_shift_fast_1p32V_m40C.lib``. Each timing model is written in a
session of its own, with one corner loaded, from a copy of its mode's SDC
without driving cells, and carries no derate or uncertainty, which the
chip's own constraints add. The chip times functional paths with the
``func`` models and its scan connections with the ``shift`` models. The
ports that each mode times are given in the table below.

.. table:: Ports timed by each mode's models

   ==============================================  =======================  =======================
   ports                                           ``func``                 ``shift``
   ==============================================  =======================  =======================
   AHB inputs, ``cfg_valid``, ``cfg_data``,        setup and hold to        the same
   ``scan_in[7:0]``                                ``clk``
   ``phy_rx_data``, ``phy_rx_valid``,              setup and hold to        the same
   ``phy_rst_n``, ``scan_in[8]``                   ``phy_clk``
   ``rst_n``                                       setup and hold to both   none, held high
                                                   clocks
   AHB outputs, ``cfg_ready``, ``cfg_error``,      clock-to-output from     the same
   ``scan_out[7:0]``                               ``clk``
   ``phy_cs_n``, ``phy_tx_data``, ``phy_tx_oe``,   clock-to-output from     the same
   ``scan_out[8]``                                 ``phy_clk``
   ``scan_en``                                     none, held low           setup and hold to
                                                                            ``clk``
   ``test_mode``                                   none, held low           none, held high
   ``haddr[1:0]`` and ``htrans[0]`` of both ports  none, not read           none, not read
   ==============================================  =======================  =======================

The scan flop checks its functional and its scan input whatever ``scan_en``
holds, so the ``func`` models already carry the arcs of ``scan_in`` and
``scan_out``. The ``shift`` models time them with both clocks at 40 ns, and
also carry the arcs of ``scan_en``, which reach the scan enable of every flop
and clock gate in both domains. They cover the change of ``scan_en``
between shift and capture. The two modes' models therefore differ at
``rst_n`` and at ``scan_en``, and a ``func`` model given as a ``shift`` model
fails the check below on the missing ``scan_en`` arcs.

``make views-check`` compares each model with the block's own timing at its
ports in the model's mode, under the specification's 20 fF port load, and
fails over 10 ps. On the databases of release 2.1 the models of both
modes lie within 2.19 ps of the block on the frozen level and within
2.82 ps on the ECO level (runs V16 and V17, release run R11). ``make views-eco`` and ``make views-check-eco`` write and check the
ECO level's views.

Every signal pin of the abstract carries the LEF 5.8 antenna figures that a
chip's antenna check reads behind a macro pin. They are taken from the final
database of the level when the views are written, and are counted as the
table below gives.

.. table:: Antenna figures of a signal pin

   ===========  ==============================  ==================================================
   figure       LEF statement                   counted as
   ===========  ==============================  ==================================================
   gate         ``ANTENNAMODEL OXIDE1``,        sum of the OXIDE1 gate areas of the cell inputs on
                ``ANTENNAGATEAREA``             the pin's net, from the cells' own LEF, on no
                                                layer, so that the chip counts it from Metal1 up
   diffusion    ``ANTENNADIFFAREA ... LAYER``   sum of the diffusion areas of the drivers and
                                                antenna diodes on the net, given on the net's
                                                highest routing layer, since a diode may join the
                                                pin only once that layer is made
   metal        ``ANTENNAPARTIALMETALAREA``     union of the net's wires, via enclosures and the
                ``... LAYER``                   pin's own shapes on each routing layer
   cut          ``ANTENNAPARTIALCUTAREA``       sum of the net's via cuts on each cut layer
                ``... LAYER``
   ===========  ==============================  ==================================================

The metal and cut areas cover the whole net on each layer, including pieces
that join the pin only through a higher layer, so they are an upper bound.
Both levels have 242 signal pins. On the frozen level of release 2.0, 138
carry gate area and 103 diffusion area (the 97 outputs and 6 inputs that
hold one of the block's antenna diodes), and 7 inputs are not used and
carry only the metal of their own pin.

``make views-check`` places the abstract in a small chip top, routes a 1 mm
wire from the die edge into four pins of the north edge, and requires
``check_antennas`` to give the result that the figures imply. The table
below gives the result on the databases of release 2.0 (runs V14 and V15).
The case picks the westmost plain input, which depends on the diodes of
the database.

.. table:: Antenna check at the chip top

   ==========================  ==================  ==================  ==========
   chip net                    block pin           expected            found
   ==========================  ==================  ==================  ==========
   into a plain input          ``ahbc_haddr[3]``   violation           1
   same, with a chip diode     ``ahbc_haddr[4]``   none                0
   into an input with a diode  ``ahbc_haddr[2]``   none                0
   from an output to a buffer  ``ahbc_hrdata[0]``  none                0
   ==========================  ==================  ==================  ==========

The check also reads each pin's gate and diffusion area back against the
database, and requires a metal or cut area on every layer where the net has a
shape, between its largest shape and the sum of its shapes. Abstracts with a
gate area dropped, a diffusion area made too small, or the metal areas of one
pin dropped each fail the check. Note that ``check_antennas`` in the
installed OpenROAD reads the gate and diffusion areas of a block pin but not
its metal and cut areas (a partial metal area raised to 500 um2 left its
result unchanged), so a chip checked with it must add the block's own metal
itself.

7 Late kit update
=================

The ECO level ``awasa_xip_eco`` takes the late kit update on the frozen
database: the delay gates ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` are banned
and Metal2 to Metal5 capacitance rises by 10%. The frozen database holds no
delay gate, so none is replaced. The ECO adds repair buffers (among them a
buffer at each weak driver on a long route and buffers at SRAM input and
output pins) and resizes cells. It keeps the clock tree, the macros, pins
and pin order, and needs no hold cell. Its method and figures are in plan
section 14. In release run R11 it changed 0.861% of the instances (the
sign-off's count), met setup by +0.132 ns and hold by +0.063 ns on the
updated kit, kept the clock edges at 107.5 ps against 150 ps, and both
levels are signed off. Its views carry the same pins and outline as
the frozen level's; the chip takes the ECO level's views once the updated
kit is its own.

The metal-only level ``awasa_xip_meco`` (release 3.0) adds the key lock on
spare cells of the ECO level's database and changes only Metal1 to Metal4
and Via1 to Via3. Its views carry the same pins, pin order, outline and
chains as the ECO level's, and its timing models add no arc, since the lock
only drops a pulse that ``cfg_error`` already had. The chip takes them with
the metal revision, which also needs ``rst_n`` asserted after test mode
(section 4). Release 3.0 has not been signed off yet.

8 Known misses
==============

Both levels are signed off in release run R11. The points below are what
the chip must still check:

- The clock pins of the clock gates, which the block's clock-edge check
  does not count, see edges of up to 213 ps (frozen level) and 225 ps (ECO
  level) at the typical corner. A chip that holds every clock pin inside
  the block to 150 ps will see them.
- The installed ``check_antennas`` does not read the block's metal and cut
  areas behind a pin (section 6), and the abstract gives no cumulative ratio
  inside the block (``ANTENNAMAXAREACAR``). A chip checked with OpenROAD
  must therefore add the block's metal itself. The largest, on the net of
  ``ahbs_haddr[2]``, is 101.7 um2 against a gate of 0.18 um2, mostly on
  Metal2 pieces that join through Metal3, so a chip wire into a pin without
  a diode should have its own diode at the pin.
- The timing models carry no derate or uncertainty, and their setup and
  hold arcs are scalars, so the chip's input transition does not reach
  them.
- ``test_mode`` is not read and has no arc in either mode.
- The ``shift`` SDC holds ``rst_n`` high but leaves ``phy_rst_n`` free, so
  the ``shift`` models carry the recovery and removal of ``phy_rst_n``
  against ``phy_clk``, although section 4 asks the chip to hold both resets
  high during shift.
- The miss latency of 6 cycles is met with no margin where a PHY edge meets
  a core edge.
- Every SRAM input pin and every gate that an SRAM output drives has an
  antenna diode beside it. A stricter copy of the kit's antenna deck, which
  counts a diode or a driver only from the layer where it joins the gate
  (``make check-antenna-strict``), finds no gate over the limit on the GDS
  of either base level in run R14, SRAM wires and gates included. The
  kit's own deck and the sign-off command pass both levels too. A chip that
  routes its own wire into a block pin still owns that wire's antenna
  ratio (see above).
