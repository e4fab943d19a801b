.. ============================================================================
.. plan.rst
.. Specification, floorplan, clocking and budgets
.. ============================================================================

=================================
Awasa-XIP implementation plan
=================================

1 Design
========

Awasa-XIP is the decrypting execute-in-place flash cache of a secure wireless
microcontroller, built as one flat hard block on IHP SG13G2 at 120 MHz. Two
AHB-Lite read ports share one lookup per core cycle into a 32 KiB four-way
cache with 32-byte lines, held in nine single-port SRAM macros. Missing lines
are read from an octal DDR flash through the flash PHY, in the PHY's own
50 MHz clock, and decrypted with AES-128 in counter mode on their way into the
cache. Keys, address windows and flush commands arrive as packets on a 32-bit
valid/ready configuration stream. The behaviour at the ports is specified in
the Awasa-XIP interface document, and the messages between the two clock
domains in the Awasa-XIP core to PHY protocol document.

The block has one implementation level, ``awasa_xip``. The ECO level,
``awasa_xip_eco``, is the frozen database after the late kit update.

The targets of the specification are listed below. All hold at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold checks also at the fast corner.

.. table:: Targets

   ==================================  ==========================================
   item                                target
   ==================================  ==========================================
   core clock ``clk``                  120 MHz, setup uncertainty 250 ps, hold 50 ps
   PHY clock ``phy_clk``               50 MHz, asynchronous, setup uncertainty 600 ps
   modes                               ``func``, ``shift`` (both clocks 25 MHz)
   AHB port delays                     3.3 ns in and out
   configuration port delays           4.2 ns in and out
   flash PHY port delays               9.0 ns in and out
   outline                             3:2, AHB and configuration north, PHY south
   routing layers                      Metal1 to TopMetal1
   utilization at RTL freeze           56%
   static IR drop                      2% per rail
   hold buffers                        under 8% of cell area
   hit latency                         at most 5 core cycles
   miss latency                        at most 6 core cycles after the PHY delivers
                                       the critical word
   ==================================  ==========================================

2 Units
=======

Each unit is one module in one file. The table gives the function of each.
Cell and flop counts are those of the first full synthesis (section 13).

.. table:: Units

   ==========================  ===================  ================================================
   unit                        module               function
   ==========================  ===================  ================================================
   AHB port (x2)               ``xip_ahb_port``     address capture, stream buffer, lookahead,
                                                    read data and ERROR responses
   window map                  ``xip_window_map``   window match and remap of the granted request
   configuration               ``xip_cfg_parser``   packet parser, window registers, key slots,
                                                    key staging, flush requests
   lookup                      ``xip_lookup``       arbiter, SRAM control, array output registers,
                                                    tag check, way select, tag sweeps
   replacement                 ``xip_plru``         tree pseudo-LRU, 3 bits for each of 256 sets
   miss sequencer              ``xip_miss_seq``     fill queue, prefetch, fill buffer, critical-word
                                                    forwarding, line install
   AES engine                  ``xip_aes_ctr``      AES-128, one round per cycle, on-the-fly key step,
                               ``xip_aes_sbox``     two-block keystream buffer
   flash sequencer             ``xip_flash_seq``    29-cycle read transaction, abort, PHY domain
   crossings                   ``xip_async_fifo``   command and data FIFOs with Gray pointers,
                               ``xip_sync``          synchronizers, reset status of the other domain
                               ``xip_reset_sync``
   wrappers                    ``xip_sram_512x64``   macros with BIST pins tied off and ``A_DLY`` high,
                               ``xip_sram_256x64``   clock gate on ``sg13g2_slgcp_1``
                               ``xip_clock_gate``
   ==========================  ===================  ================================================

3 Memories
==========

The cache is 256 sets of four ways. Each way has two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, one for the even and one for the
odd doublewords of its lines. A data macro is addressed by the set index and
address bit 4, so one lookup reads the aligned 16-byte half-line of every way.
One ``RM_IHPSG13_1P_256x64_c2_bm_bist`` holds the four 16-bit tags of each
set. The pseudo-LRU bits are kept in flip-flops, since the tag word has no
spare bits.

The macro sizes and read timing, from the kit's LEF and slow-corner Liberty,
are given below.

.. table:: Macros

   ===================================  ==================  =======  ====================
   macro                                size (um)           count    clock to A_DOUT, slow
   ===================================  ==================  =======  ====================
   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34     8        6.42 to 6.56 ns
   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78     1        6.4 to 6.6 ns
   ===================================  ==================  =======  ====================

The nine macros cover 8 x 150,100 + 93,180 = 1,293,980 um2.

3.1 Reads in the workload
-------------------------

Half-line h of a line in set s and way w lies at address {s, h} of way w's
even and odd macros. Every port lookup therefore reads all eight data macros,
and every port lookup and prefetch probe reads the tag macro. In the
testbench's workload run (run W1), the ports delivered 7,789 words with 5,334
port lookups and 859 probes, as given below. Powers are estimates from the
clock pin energies of the macros' typical-corner Liberty. The power at the
clock pins adds writes, edges without enable and leakage to the reads.

.. table:: SRAM reads in the workload

   ====================================  ================
   item                                  value
   ====================================  ================
   words delivered (OKAY reads)          7,789
   words per port lookup                 1.46
   tag reads per word                    0.795
   data macro reads per word             5.478
   read energy, data and tag macro       68.90, 49.63 pJ
   SRAM read power                       5.20 mW
   SRAM power at the clock pins          6.33 mW
   sign-off macro power (run R4)         6.46 mW
   ====================================  ================

A port's lookup of the other half of the line that it last hit could read
only the hit way's two data macros and no tag. In the workload 698 lookups (13% of the port lookups) qualify, each hitting in the
remembered way. Skipping their six data reads and one tag read would save an
estimated 0.52 mW, or 0.46 mW if the tag is still read. The change needs the
last hit's line, half and way for each port, cleared by every configuration
change and by an install's first tag write to that set and way, and a compare
at L1 in front of the SRAM enables. Without the tag read, the forced hit in
L3 lengthens the worst setup path. It is not built. The record of run W1
gives the counts and the interface rules that the change would have to keep.

4 Hit pipeline
==============

A lookup takes the stages below. Edge 1 is the rising edge of ``clk`` that
ends the address phase.

.. table:: Lookup stages

   =====  ======  ==========================================================  ===================
   stage  cycle   work                                                        registered at
   =====  ======  ==========================================================  ===================
   L0     0       address phase, stream-buffer check from ``haddr``           edge 1
   L1     1       arbitration, window match and remap, SRAM address           edge 2 (SRAM clock)
   L2     2       SRAM access                                                 edge 3, at the pins
   L3     3       parity and tag compare, way select, stream-buffer and       edge 4
                  ``hrdata`` load
   L4     4       data phase completes with ``hreadyout`` high                 edge 5
   =====  ======  ==========================================================  ===================

A cache hit completes 4 edges after the address phase, and 5 after a lost
arbitration. In L3 the array output registers of the eight data macros fan
into the way select and both ports. Each macro's registered word is gated by
its way's hit next to the macro and ORed with its neighbour's in the same pin
channel, so 64 bits leave each channel for the spine.

5 Miss, fill and decryption
===========================

A miss allocates a pseudo-LRU victim and enters the two-entry fill queue. The
miss sequencer issues fills to the flash in order, each as one wrap burst that
starts at the critical word and holds the flash for 29 ``phy_clk`` cycles. The
AES engine builds the line's two keystream blocks in 22 core cycles, while the
flash runs the 13 command, address and dummy cycles (31 core cycles).

The miss latency is derived as follows. The PHY edge that delivers the second
halfword of the critical word writes it into the data FIFO and advances the
Gray write pointer, whose path to the first synchronizer flop is bounded to
3 ns. The first flop therefore captures the new pointer at the first or second
core edge after the PHY edge, the third flop two edges later, at the third or
fourth. In the next cycle the FIFO read, the keystream XOR and the word select
go in one register stage into the port's ``hrdata`` register (fourth or fifth
edge), and the read completes at the following edge, at most 6 edges after the
PHY edge. The third synchronizer stage costs one edge against the plan's
two-flop figure of 5. It makes the reset status of the PHY domain, which
crosses through two flops, arrive no later than a pointer change caused by
that reset.

6 Clocks, resets and crossings
==============================

The two clocks are asynchronous. Only the crossings below pass between them.
Each is bounded by ``set_max_delay -ignore_clock_latency`` with its hold check
cut.

.. table:: Crossings

   ==================================  ====================  ======  ==============
   crossing                            scheme                stages  bound
   ==================================  ====================  ======  ==============
   command FIFO write pointer          Gray pointer          3       8.333 ns
   command FIFO read pointer           Gray pointer          3       8.333 ns
   command FIFO entries                held data, qualified  .       8.333 ns
   data FIFO write pointer             Gray pointer          3       3.0 ns
   data FIFO read pointer              Gray pointer          3       8.333 ns
   data FIFO entries                   held data, qualified  .       8.333 ns
   abort toggle                        synchronizer          2       8.333 ns
   abort transaction number            held data, qualified  .       8.333 ns
   sampled ``phy_rst_n`` into ``clk``  reset status          2 + 2   8.333 ns
   ``rst_n`` into ``phy_clk``          reset status          2       8.333 ns
   ==================================  ====================  ======  ==============

Each reset is asserted asynchronously and released synchronously to its own
clock by the system, so ``rst_n`` and ``phy_rst_n`` are timed as inputs
(recovery and removal) at their interface's budget. ``phy_rst_n`` is sampled by
two ``phy_clk`` flops before it crosses, because its 9 ns input budget alone is
longer than the 8.333 ns crossing bound, and the PHY side of both FIFOs is
cleared by that sampled reset at a clock edge. A domain's flops are reset
asynchronously by that domain's reset only. The other domain's reset reaches a
domain only as data, through ``xip_reset_sync``, and acts as a synchronous
clear of that domain's side of both FIFOs and of its fill state. This keeps
every flop of a running clock domain out of asynchronous clears from the
other domain.

The minimum reset lengths of the interface document follow from the status
crossing. ``rst_n`` clears the core's pointers at once. The PHY domain sees
the status two or three ``phy_clk`` edges later, clears its own side, and its
three-stage copies of the core's pointers read zero within about 80 ns, so
5 ``phy_clk`` cycles (100 ns) cover it. ``phy_rst_n`` takes longer, because it
is sampled by two ``phy_clk`` flops before it crosses. In the worst case the
sampled reset falls 60 ns after the pin, the core sees it about 25 ns later
and clears its pointers one edge after that, and the PHY domain's three-stage
copies of those pointers read zero up to 90 ns later, about 180 ns after the
fall. The PHY side keeps its clear for at least 20 ns after the pin rises, so
10 ``phy_clk`` cycles (200 ns) are required. A shorter PHY reset was seen in
simulation to let a command queued before the reset be issued after it.

7 Timing budgets
================

The main budgets at the slow corner with 5% OCV are derived below.

.. table:: Budgets

   ==================================  =====================================  ==============================
   path                                budget                                 use
   ==================================  =====================================  ==============================
   AHB input to register               8.333 - 3.3 - 0.25 = 4.78 ns           stream-buffer compare, word
                                                                              select into ``hrdata``
   AHB register to output              8.333 - 3.3 - 0.25 = 4.78 ns           registered outputs only
   configuration input                 8.333 - 4.2 - 0.25 = 3.88 ns           registered at the port
   PHY input and output                20 - 9 - 0.6 = 10.4 ns                 registered outputs; inputs
                                                                              into the data FIFO entries
   SRAM read (L2)                      8.083 - 1.05 x 6.56 = 1.19 ns, plus    capture flops at the pins
                                       the early SRAM clock (section 10)
   AES round                           (8.333 - 0.25 - 0.33) / 1.05 - 0.4     S-box, MixColumns,
                                       = 7.0 ns                               AddRoundKey, key step
   SRAM input hold                     1.05 ns on ``A_DIN`` and ``A_BM``,     covered by the early SRAM
                                       0.87 ns on ``A_ADDR``                  clock branch
   crossings                           8.333 ns, data FIFO write pointer      ``set_max_delay``
                                       3.0 ns
   ==================================  =====================================  ==============================

8 Floorplan
===========

The trial outline was 2,250 um by 1,500 um (3:2), with the core inset by
10 um. The outline at RTL freeze is 2,317.5 um by 1,545 um, which gives 56%
utilization, counted as standard-cell area plus macro area over core area
(section 13). The
scripts find each macro by query and place it relative to the core edges, so
the same script serves the final outline.

The macro placement for the trial outline is given below, in um from the die
origin. On the current outline the same rules from the core edges apply.

.. table:: Macro placement

   ===================================  ===========  ===================================
   macros                               orientation  placement
   ===================================  ===========  ===================================
   tag                                  MX, pins     (732.76, 70.00), 80 um channel above
                                        north
   even ways 0 and 1, west column       R0 over MX   x 10, y 771.46 to 1,254.14
   even ways 2 and 3, west column       R0 over MX   x 10, y 268.78 to 751.46
   odd ways 0 to 3, east column         as west      x 1,455.52, same rows
   ===================================  ===========  ===================================

The pairs in a column stand 20 um apart back to back, and that gap is a
placement blockage. Each pair faces a 100 um pin channel that holds its array
output flops and the hit gating. The 661 um spine between the columns holds
the logic, and its north end opens onto a 236 um band across the die, so the
wide traffic between the ports and the spine is not squeezed past a macro. The
AHB and configuration pins stand over the spine's north end: the code port's
from 24% to 40% of the north edge, the configuration, clock, reset and test
pins from 41% to 59%, and the system port's from 60% to 76%. The code port
lies in the north-west of that band and the system port in the north-east,
each below its pins, with the arbiter, window map, configuration parser and
key store between them at the top of the spine. The AHB pins first spanned 4%
to 30% and 70% to 96%, above the macro columns. In clean run C1 the code
port's address inputs then met their first buffers 600 to 1,180 um from the
pins, next to the read-data logic in the spine, and the pin net of
``ahbc_haddr[9]`` took 0.79 ns on the worst setup path into ``hrdata``. The
miss sequencer and fill buffer lie in the middle of the spine, the AES engine
and the core side of the data FIFO in the lower spine. The tag macro sits at
the south end of the spine with its pins facing north, so its output flops and
the tag compare lie at the spine's south mouth. The PHY-domain logic lies in
the south band west of the tag macro, below the PHY pins, and the 60 um under
the tag macro is kept for routing.

Every SRAM input pin has an antenna diode (``sg13g2_antennanp``) in the rows
just off its pin edge, held in the nearest free site while the other cells
are legalized round it, and every standard-cell input that an SRAM output
drives has one beside it. They are placed before the first global route, so
that no gate behind an SRAM pin depends on the route that reaches it: the
SRAM abstracts give the gate area behind a pin but not the macro's own wire
to it, nor where the macro's output drivers join their pins, so
``check_antennas`` cannot judge those nets. Every later edit that moves an
SRAM pin or an SRAM's load to a new net gives it a diode again, and the
stages stop on a pin with no diode within 20 um of it.

9 Power grid
============

Metal1 rails follow the rows. Metal5 stripes run east to west over the whole
core, macros included, and cross the SRAMs' vertical Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). TopMetal1 stripes run north to south and
are the block's supply pins. TopMetal2 is not used. The chip grid's TopMetal2
straps cross the TopMetal1 stripes, and those crossings are the feed points
given to sign-off. The chip grid assumed for them is given in the Awasa-XIP
integration notes.

The stripes are sized below. The Metal5 pitch of six rows keeps at least one
VDD and one VSS stripe across the 38.8 um periphery supply pins of every
SRAM, and the TopMetal1 pitch of 60 um leaves about two thirds of that layer
to signals. The drop limit then sets no tighter bound: at the measured power
of 21.3 mW (17.8 mA at 1.2 V, bench workload, run S1) the worst static drop
from the strap crossings is 0.62 mV on VDD and 0.52 mV on VSS, 0.05% of the
supply against the limit of 2% (24 mV). A drop that grows linearly with
current would stay within the limit up to about 40 times that power.

.. table:: Supply stripes

   ===========  =========  ==========  =====================================
   layer        width      pitch       direction and role
   ===========  =========  ==========  =====================================
   Metal1       0.44 um    3.78 um     rails along the rows
   Metal5       2.0 um     22.68 um    east to west, VDD and VSS 11.34 um
                                       apart, across macros and cells
   TopMetal1    5.0 um     60.0 um     north to south, block supply pins
   ===========  =========  ==========  =====================================

10 Clock trees and scan
=======================

Both clock networks keep to the fanout limit of 8 of the kit's Liberty and
are planned for the workload's power. Each has a top tree from the clock port
to about 100 roots, and below every root a register subtree of the same
depth. The roots are the clock gates and, for the registers that no gate
serves, stand-in buffers. The nine SRAM clock pins hang on a branch of their
own, and useful-skew buffers sit in front of a few registers.

10.1 Sinks
----------

The sinks of both clocks are given below. Registers behind a gate see its
clock only when the gate is open, which in the workload is under 9% of the
edges for all but the AES state and round key (section 10.7).

.. table:: Clock sinks

   ===========  =====  ===============  ===============  ==========  =====
   clock        gates  gated registers  ungated          SRAM clock  total
   ===========  =====  ===============  ===============  ==========  =====
   ``clk``      91     4,373            275              9           4,657
   ``phy_clk``  9      171              71               .           242
   ===========  =====  ===============  ===============  ==========  =====

10.2 Register subtrees
----------------------

A subtree is built by script before the top tree. The registers of a root
are split by location into leaf clusters of at most 8, within each region
that the macros bound (the spine, and each channel of a macro column), so
that no leaf or middle net crosses a macro. A cluster whose registers span
more than the leaf bound is halved again along its longer side, so a
cluster may hold fewer than 8 registers but never spreads beyond the bound.
A leaf buffer stands at the centre of its cluster. The leaves are split the
same way into groups of at most 8 under middle buffers, within the middle
bound, and a driver near the root feeds the middle buffers. Every subtree
therefore has four stages from its root's input (root, driver, middle,
leaf), so the top tree alone balances the registers. The ungated registers
of each clock are split into groups of at most 64 within the driver bound,
and each group hangs below an ``sg13g2_buf_4`` stand-in at its centre,
whose delay takes the place of a gate's.

A clock gate whose registers spread beyond the driver bound is cloned, one
clone for each group of its registers within the bound, all on the gate's
enable and test enable. Each gate and clone then moves to the centre of its
registers, and the enable nets are repaired for the new places. The gate's
own clock passes neither the driver, middle nor leaf stage, so after the
tree its enable is launched about 0.8 ns later at the slow corner than
before it. A gate whose enable keeps less than 1.0 ns of setup slack before
the tree therefore moves half way, then a quarter of the way, and else
stays at its placed location and takes back its clones' registers. The
driver of a gate stands toward the centre of its middle buffers, at most
200 um of wire from the gate, which has a single drive strength. A driver
that misses the slew limit as an ``sg13g2_buf_16`` is split in two beside
the root, each half taking the middle buffers on one side, which keeps the
depth and adds no top-tree sink. The top tree's H-tree takes one more level,
about 32 more ``sg13g2_buf_16`` at the full clock rate, once ``clk`` has
more than 128 sinks: with a driver bound of 1,200 um the clones brought
130 sinks and 4.27 mW of clock power on the estimate (trial K26), and with
1,400 um and split drivers 109 sinks and 3.45 mW (trial K30).

The bounds follow from the slew limit of 120 ps at the slow corner on the
placement estimate and the capacitance at which each buffer size reaches
it, read from release 2.0's tree (trial K18) and given below, together with
the wire capacitance per um of a net's half perimeter. Eight scan-flop
clock pins load a leaf with 22 fF, and eight leaf inputs load a middle
buffer with 36 to 68 fF (``sg13g2_buf_8`` to ``sg13g2_buf_16``). The
kit-update ECO raises the Metal2 to Metal5 capacitance by 10% and may size
no clock buffer, so a net must meet the limit as an ``sg13g2_buf_16`` with
its wire 10% higher.

.. table:: Subtree net capacitance at 120 ps, slow corner (trial K18)

   =================  ===========  ======  =============  ===============
   buffer             capacitance  net     wire per um    90th percentile
   =================  ===========  ======  =============  ===============
   ``sg13g2_buf_4``   62 fF        leaf    0.26 fF        0.31 fF
   ``sg13g2_buf_8``   125 fF       middle  0.18 fF        0.23 fF
   ``sg13g2_buf_16``  225 fF       driver  0.17 fF        0.18 fF
   =================  ===========  ======  =============  ===============

.. table:: Span bounds

   ======  =======  =========================================================
   net     bound    derivation
   ======  =======  =========================================================
   leaf    400 um   typical wire 104 fF plus 22 fF of pins fits an
                    ``sg13g2_buf_8``; the densest, 125 fF of wire, is
                    160 fF with the ECO's 10%, 71% of the ``sg13g2_buf_16``
                    limit
   middle  600 um   the densest, 135 fF of wire plus 68 fF of pins, is
                    217 fF with the ECO's 10%, within the ``sg13g2_buf_16``
                    limit
   driver  1400 um  on the registers' spread, where a gate is cloned; a
                    driver over the limit is split, and the stage's slew
                    check at the largest size binds
   ======  =======  =========================================================

Every subtree buffer starts as an ``sg13g2_buf_4`` and is sized up, one
size at a time, until no load sees more than 120 ps at the slow corner on
the estimate and no buffer changes. The limit leaves about 30% for routes
that go round the macros: with 150 ps, three drivers routed so came out at
140 ps at the typical corner on the updated kit, over the ECO's own limit of
135 ps, and the ECO sized them (run R5). The clock tree stage fails, naming
the net, where a leaf, middle or driver net exceeds its bound or a subtree
buffer exceeds 120 ps as an ``sg13g2_buf_16``, and it reports the longest
nets of each stage. Subtree drivers, whose nets are the longest, are sized
up at 100 ps: in run D2 the ECO sized two drivers that stood at
``sg13g2_buf_8`` under 120 ps on the estimate. A driver is split, and the
stage fails, only over 120 ps, since a lone driver load 846 um away reads
103 ps even as an ``sg13g2_buf_16`` (run D3).

In release 2.0 the count-based halving bounded no cluster's span. A leaf of
the code port's second stream buffer gate, ``clktree_4_leaf_19``, drove two
registers at the north-west of the spine and six 700 um away (1,382 um of
half perimeter), as an ``sg13g2_buf_16`` at 0.177 ns on the estimate. It
read 143.0 ps at the typical corner on the frozen level (run R9) and
156.2 ps on the ECO level (run R10), 9.2% more, against the limit of
150 ps. The frozen level therefore needs its worst clock-pin slew at the
typical corner under 137 ps (150 / 1.092) to leave the ECO its room.

10.3 Top tree and SRAM branch
-----------------------------

The tool's tree builder builds the top tree from the port to the clock gates
and stand-ins (109 sinks on ``clk`` and 11 on ``phy_clk`` in release 2.1,
96 and 11 in release 2.0), with ``sg13g2_buf_4``
leaves and ``sg13g2_buf_16`` for the long branches. It is told not to pad
the branches for the delay below the gates (``-no_insertion_delay``), since
every subtree has the same depth. The subtree nets are kept from the
builder, which otherwise follows buffers down to the registers. It takes a
clock gate for a sink only beside registers on the same net, so each root is
fed through a temporary tap buffer while the top tree is built, and the tap
is then removed.

The SRAM branch (root, column nodes and leaves, built as before) is tapped
high in the top tree. It first hangs on the root buffer's output and stays
there while its advance at the slow corner lies within 0.05 ns above the
target of 0.7 ns. Otherwise it moves to the latest top-tree net near its
root that still arrives early enough, and a delay buffer is added only
while the advance lies beyond the tolerance of 0.1 ns, because one
``sg13g2_buf_4`` moves it by about 0.13 ns. In trial K18 the branch hangs on
the root buffer's output with 0.798 ns, and 0.807 ns once the tree is
repaired, which keeps the advance of review finding DR10 without any delay
buffer. Trial K15 hung it on a first-level net (0.731 ns). In release run
R11 the branch again hangs on the root buffer's output, with 0.798 ns after
the tree.

10.4 Capacitance and power
--------------------------

Release 1.2's tree and those of release 2.0 (trial K18) and release 2.1
(trial K30) compare as given below, on the placement estimate at the
typical corner after the clock tree stage, with the workload activity of
release run R4 (R9 for release 2.1, which gives release 2.0's 2.97 mW
again) from ``make clock-report``. Clock power is that of the clock buffers and gates, as the
sign-off power check counts it. The README gives the signed-off figures.
The same report gives the five longest leaf, middle and driver nets of the
register subtrees, and at the typical, slow and fast corners, each read in
an OpenROAD session of its own, the worst clock pin slew, the register
clock arrivals and skew, and the setup and hold slack. On a global route
database it times the routes and reads the stage's overflow from its log.

.. table:: Clock network after the clock tree stage

   ===================================  ===============  ===============  ===============
   figure                               release 1.2      release 2.0      release 2.1
   ===================================  ===============  ===============  ===============
   clock buffers                        1,571            1,095            1,224
   ``sg13g2_buf_16``                    1,491            94               66
   ``sg13g2_buf_8``                     5                392              414
   ``sg13g2_buf_4``                     75               609              744
   clock gates and clones               100              100              113
   clock pin capacitance                41.3 pF          22.5 pF          22.8 pF
   clock wire capacitance               48.5 pF          44.6 pF          43.2 pF
   clock power, estimate                6.55 mW          2.97 mW          3.45 mW
   block power, estimate                21.05 mW         17.46 mW         17.96 mW
   ===================================  ===============  ===============  ===============

Release 2.1 (trial K30, release run R11) spends 0.48 mW more than release
2.0 on the estimate: 0.36 mW in the top tree, whose 38 ``sg13g2_buf_16``
against 30 serve 109 sinks on ``clk`` against 96, 0.03 mW in the 13 gate
clones, 0.04 mW in the drivers and 0.03 mW in the useful-skew buffers. The
bounded leaves and middle buffers take about what release 2.0's did
(1.15 against 1.16 mW), since shorter nets make up for 40 more leaves and
28 more middle buffers.

10.5 The buffers of release 1.2
-------------------------------

Release 1.2 left the choice of buffers to the tree builder. With no sink
buffer named, the builder infers root and sink buffers from the list with
the capacitance limit derated to 1%, which picks the strongest, so it used
``sg13g2_buf_16`` for every leaf and, as its characterization buffer, for
every branch and wire segment (1,444 buffers). It built each gated net as
its own tree from the gate's output, and then padded the ungated register
tree and the branches to the gates with 42 further ``sg13g2_buf_16`` delay
buffers to match the delay below the gates. The fanout clones and the
ECO's clock-slew step added one buffer each. The padding put six delay
buffers, about 0.6 ns at the slow corner, at the full clock rate in front of
the ungated register tree, and the SRAM branch took its advance from that
delay, hung on the root buffer's output with two delay buffers of its own.
The 40 delay buffers and 82 top-tree leaves at the full clock rate took
3.0 of the 6.68 mW of clock power.

10.6 Useful skew
----------------

After the tree, a register whose setup slack at the slow corner lies under
0.25 ns gets up to three ``sg13g2_buf_4`` levels (about 0.35 ns) in front of
its clock pin, where its own launch paths keep that time and 0.1 ns besides.
The 0.25 ns covers what the placement estimate at that stage leaves out:
clean run C1 went from +0.004 ns after the tree to -0.21 ns routed and
extracted. Register banks with an enable are clocked through
``xip_clock_gate``, whose test enable is ``scan_en``.

Every flop is on a scan chain. Chains 0 to 7 are in the ``clk`` domain and
balanced in length, and chain 8 is in the ``phy_clk`` domain. Flops are
swapped for scan flops before the power grid is built and stitched by
location after global placement. No chain ends on the first stage of a
synchronizer.

In scan test the chip drives one test clock onto both clock pins. The
``shift`` mode therefore times both clocks at 40 ns with the same waveform
and no exception between them, with ``test_mode`` and ``rst_n`` held high.
``scan_en`` is left free and timed as an input against ``clk`` at the
mode's 10 ns port budget, so that its change between shift and capture is
checked at every scan flop and clock gate of both domains, and the
functional inputs are timed at the test clock in capture.

In this mode the first stages of the synchronizers of the ``clk`` domain
that take a ``phy_clk`` register directly are timed for hold, while the
functional SDC leaves them false. The ``phy_clk`` tree reaches its
registers 0.3 to 0.7 ns before the ``clk`` tree, so these short paths need
hold buffers. The clock tree stage, each post-route round and the ECO
repair therefore follow their hold repair with one in ``shift``
(``repair_shift_hold``), with the same margins. It reads the shift SDC
after unsetting the functional exceptions, and afterwards reads the
functional constraints back from their written copy and stops if they
differ. The chip must deliver the test clock to ``phy_clk`` no earlier
than to ``clk`` and at most 0.43 ns later (integration notes, section 3).
The shift SDC adds the late end of that window to the uncertainty of the
crossings that it shortens (hold into ``phy_clk``, setup into ``clk``), so
the repair and sign-off time hold between the domains at both ends.

10.7 Clock gates in the workload
--------------------------------

The design has 100 clock gates, 91 on ``clk`` and 9 on ``phy_clk``. The flops
behind them, counted on the final netlist of release run R4, and the enable
rates in the testbench's workload run (run W1) are given below. The clocked
share is the part of a clock's flops that an average edge clocks.

.. table:: Flops behind clock gates

   ===========  =====  =====  =======  ===========  =============
   clock        gates  gated  ungated  gated share  clocked share
   ===========  =====  =====  =======  ===========  =============
   ``clk``      91     4,373  275      94.1%        8.7%
   ``phy_clk``  9      171    71       70.7%        32.9%
   ===========  =====  =====  =======  ===========  =============

The enable rates of the main groups, as shares of their clock's edges, are
listed below.

.. table:: Enable rates in the workload

   ===================================  =====  =====  ===============
   registers                            gates  flops  enable rate
   ===================================  =====  =====  ===============
   key slots and window registers       8      920    at most 3 edges
   pseudo-LRU groups                    16     768    0.20 to 0.33%
   stream buffer entries                4      624    0.68 to 0.70%
   fill buffer halfwords                32     512    0.56 to 0.59%
   AES state and round key              2      256    25.35%
   AES keystream buffer                 1      128    1.15%
   array output registers               9      576    7.12% (data),
                                                      8.27% (tag)
   L2 and L3 request registers          2      97     8.27%
   port address and lookahead           4      116    1.36 to 6.14%
   other ``clk`` banks                  13     376    0.01 to 1.15%
   data FIFO entries (``phy_clk``)      8      144    5.52 to 5.53%
   flash command (``phy_clk``)          1      27     2.77%
   ===================================  =====  =====  ===============

The ungated ``clk`` flops are mostly control bits, counters and synchronizer
stages. The largest ungated registers are the two ports' ``hrdata`` (32 flops
each), which hold their value at 92% to 94% of the edges and take 0.347 mW in
the sign-off power report of R4. A clock gate on them would save an estimated
0.3 mW, at the cost of an enable on the AHB input path. It is not built.

11 ECO readiness
================

The late kit update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
and ``sg13g2_dlygate4sd3_1`` and raises Metal2 to Metal5 wire capacitance by
10%. The ECO may change at most 6% of the standard-cell instances. With about
270 SRAM input nets needing about 0.6 ns of hold each, fixing them with delay
gates would use most of that allowance in the ECO, since a removed delay gate
takes five or six ``sg13g2_buf_1``. The early SRAM clock branch removes that
demand by design, and the frozen level closes with setup slack in hand at the
slow corner.

12 Verification
===============

The self-checking testbench is written from the interface document. It has a
flash and PHY model that encrypts with its own AES, two AHB masters and a
configuration master. Every run prints the figures below, and the sign-off
limits hold goals on them.

.. table:: Verification figures

   ==================================  =============================================  ==========
   figure line                         meaning                                        goal
   ==================================  =============================================  ==========
   ``FIGURE hit_latency_cycles N``     largest latency of a read that hit             at most 5
   ``FIGURE miss_latency_cycles N``    largest latency of a critical word after the   at most 6
                                       PHY edge that delivers it
   ``FIGURE hit_words_per_cycle X``    both ports stream 2,048 sequential hits;        at least
                                       the lower port's words per cycle                0.99
   ==================================  =============================================  ==========

The protocol models, their findings and what they leave out are described in
the Awasa-XIP protocol models document.

13 Sizes from synthesis
=======================

The first full synthesis of the complete RTL, at 8.333 ns against the
slow-corner Liberty, gave the counts below (8 windows, before the buffers that
ABC adds for delay are removed at the floorplan).

.. table:: First synthesis, 8 windows

   ===============================  ==========
   item                             count
   ===============================  ==========
   cells, macros included           40,937
   buffers added by ABC             about 8,200
   logic cells                      about 32,700
   flip-flops                       5,036
   clock gates                      104
   ===============================  ==========

A window costs about 170 cells (its share of the window map and its
configuration registers), so 4 to 12 windows span about 32,000 to 33,400 logic
cells. All of that range lies above the 31,000 cells of the specification, and
``NUM_WINDOWS`` is set to 4, the value that comes nearest. Synthesis at 4
windows gives 39,974 cells, of which 8,079 are ABC buffers, 2 ties and 9
macros: 31,884 logic cells, with 4,890 flip-flops and 100 clock gates. The AES engine
alone is about 10,250 cells, the pseudo-LRU 2,500 and the miss sequencer 3,400.

The outline follows from the placed area. At the trial outline of 2,250 by
1,500 um the stitched, placed design held about 671,000 um2 of standard cells
and 1,294,000 um2 of macros, 1,965,000 um2 in all. At 56% this needed a core of
3.51 mm2, and a 3:2 die with a 10 um inset gave 2,325 by 1,550 um. The macro
placement script places the columns against the core edges, so the spine
widened to 736 um and the north band to about 306 um.

The RTL was frozen at commit 739994a. From there on an RTL change needs a
reason from a report, a review or a failing test. Release 3.0 changes it
once, for review finding DR21 (the deferred key write, interface sections 6
and 7.3), which adds about 5,900 um2 at the floorplan and keeps the outline
below. The outline was derived
again from the frozen design, measured in the same way: the stitched design
after global placement (run P9), before the clock tree and the repairs that
follow it.

.. table:: Outline at RTL freeze

   ==============================================  ======================
   item                                            value
   ==============================================  ======================
   standard-cell area, stitched and placed         667,735 um2
   macro area (eight 512x64, one 256x64)           1,294,000 um2
   core area for 56%                               3,503,098 um2
   die, 3:2, core inset 10 um                      2,317.5 by 1,545.0 um
   core after rounding to the site and row grid    2,297.4 by 1,523.7 um
   utilization at that core                        56.0%
   ==============================================  ======================

The die height h solves (1.5 h - 20)(h - 20) = 3,503,098 um2, which gives
1,544.9 um, rounded up to 1,545 um. The clock trees, hold buffers and timing
repair add about 5% of cell area after this point, so the routed design
stands near 57%. The spine narrows to about 729 um and the north band to about
301 um.
14 Kit-update ECO
=================

The late kit update is taken as an ECO on the frozen database, and the
result is the second sign-off level, ``awasa_xip_eco``. The frozen level's
RTL, constraints and scripts stay as they are, so that the frozen database
still rebuilds from a clean checkout. The update changes no function, so the
ECO needs no RTL or test patch, and ``eco/`` holds none.

14.1 Updated kit
----------------

``make eco-kit`` writes the updated kit under the build folder from the
installed one (``flow/scripts/kit_update.py``). No kit file is committed. The
changes are the ones below, and every other line of each view is the
installed one. The standard-cell Liberty is the flow platform's, which the
frozen level is built and signed off with, so that the two levels differ only
by the update. Up to commit 36d6c3f it was the kit's own later revision, whose
input pins have capacitance ranges: on the final database of release run R1
that revision alone reads -0.08 ns at the slow corner against +0.13 ns
(runs: release runs R1 and R2).

.. table:: Kit update

   ===========================================  ==========================================================
   view                                         change
   ===========================================  ==========================================================
   standard-cell Liberty, slow, typical, fast   ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
                                                ``sg13g2_dlygate4sd3_1`` left out
   flow extraction rules (every IHP corner)     coupling and fringe capacitance of every Metal2 to
                                                Metal5 table raised by 10%, resistance unchanged
   platform layer RC (``setRC.tcl``)            Metal2 to Metal5 capacitance and the signal and clock
                                                wire capacitance raised by 10%
   layer RC files of the flow settings          the same rise on the same layers and on the wire RC
   ===========================================  ==========================================================

With the banned cells out of the Liberty, every repair of the ECO level
lacks them, and any instance left in a database fails to link to a timing
view at sign-off. The ECO stage also stops when one of its own cell lists
names a banned cell, or when one is left in the database. The SRAM Liberty is
unchanged and is copied with the same unit fix as in the frozen flow.
``make eco-kit-test`` holds the updated views to exactly these changes
against the installed ones and is seen to fail on four spoiled copies: a view
that keeps the delay gates, a changed cell area, raised Metal1 tables, and a
changed layer resistance.

14.2 Hold without the delay gates
---------------------------------

The four-stage delay gate is the cheapest hold cell of the kit per
nanosecond. At the fast corner with a light load, ``sg13g2_dlygate4sd3_1``
delays a signal by about 0.25 ns in 16.3 um2, while ``sg13g2_buf_1`` gives
about 0.04 ns in 7.3 um2, so a removed delay gate is replaced by five or six
buffers (about 40 um2) and costs six or seven changes. The design avoids that
demand in two ways. The frozen flow keeps the delay gates on its don't-use
list in every repair, hold repair included, so its hold cells are buffers,
and the early SRAM clock branch (section 10) covers the SRAM input hold
without hold cells, as design review finding DR10 required.

The frozen database of release runs R2 and R3 (the same) holds the figures in the table. It
contains no delay gate, so the ECO replaces none, and the hold demand that
the update adds is met with ``sg13g2_buf_1``. No hold cell of either level
drives an SRAM input. The early SRAM clock branch leaves the frozen level
194 hold cells (0.196% of the cell area), against 8% allowed, and in release
run R3 the update needs no new one: hold at the fast corner stays at +0.064
ns.

.. table:: Hold cells

   ==============================================  ==============  ==============  ==============
   item                                            frozen (R3)     ECO (R2)        ECO (R3)
   ==============================================  ==============  ==============  ==============
   standard cells (fill excluded)                  45,356          45,433          45,471
   delay gates                                     0               0               0
   hold cells (``hold<N>``, all ``sg13g2_buf_1``)  194             210             194
   hold cell area                                  1,408 um2       1,524 um2       1,408 um2
   share of the standard-cell area                 0.196%          0.212%          0.196%
   hold cells at SRAM inputs                       0               0               0
   ==============================================  ==============  ==============  ==============

The last row was read once from each database, as the hold cells whose
output net reaches a macro input; no own check of the project counts it.

14.3 ECO stage
--------------

The ECO runs in two rounds (``make eco``). The first starts from the frozen
database and the second from the first round's result, so that the nets that
the first round changed are repaired again on their extracted routes. Each
round runs the steps below, each step a stage of its own that restarts from
the checkpoint of the one before.

1. Extraction of the start database with the updated rules and the cut
   resistances that sign-off sets, written once for each corner with
   sign-off's capacitance scale (1.12 slow, 1.00 typical, 0.88 fast).
2. Repair: fill removed, incremental global route started, banned cells
   taken out of their nets, then ``repair_design``, buffers at SRAM pins and
   stronger drivers where the extracted routes break slew or capacitance,
   a stronger driver for each clock net whose loads see over 0.135 ns of
   slew at the typical corner (the sign-off command wants 150 ps there),
   a strong buffer at each weak driver on a long extracted route (below),
   setup repair with a 0.30 ns margin and hold repair, neither swapping
   pins. The repairs see the three corners at once,
   with the functional SDC and the test controls left free, so that shift
   paths get their hold repair too. Unchanged cells are locked during
   legalization, the wires of every net whose pins changed or moved are
   removed, and the incremental global route is ended.
3. Detailed route, then antenna repair and detailed route in turns.
4. Fill, supply connection and the final views.
5. Extraction and timing of the result in each mode at every corner.

The second round's views are the ECO level's (``build/flow/eco/final``), and
``make eco-stream`` streams its GDS with the frozen level's stream step.

Four rules of step 2 keep the repair's estimate close to what the round
then routes, since the extraction of the start database is exact only for
the nets that the round leaves alone:

- Weak drivers. On the extracted routes, every stage over 1.0 ns at the
  slow corner on a path among the worst 1,000 endpoints that miss the setup
  margin is mended before timing repair: an ``sg13g2_buf_1`` or ``_2`` is
  sized to ``sg13g2_buf_4``, and any other cell gets an ``sg13g2_buf_4``
  beside its output that drives all its loads, so that only the buffer sees
  the route. Hold buffers, clock cells and macros are left alone.
- No pin swaps. A swap changes no cell, but both nets of the swapped pins
  are routed again, and only their estimate judges its gain.
- SRAM output guard. An SRAM output net whose extracted load at the slow
  corner exceeds 60.8 fF, 95% of the macros' 64 fF limit, gets its pin
  buffer too: run R9's ECO level left ``A_DOUT[17]`` of the lowest
  macro of the east column at 64.05 fF.
- SRAM input guard. An SRAM input net whose slew comes within 90% of the
  macro's limit at any corner (0.535, 0.428 and 0.342 ns at the slow,
  typical and fast corners) gets its pin-channel buffers, so that the
  reroute of a neighbour leaves it within the limit.

The ECO's repair needs room in the frozen level. On release 2.1's base it
repaired from -0.413 to +0.143 ns, but on run D2's base, repaired to
0.05 ns like release 2.1's, it stopped at -0.109 ns on the AHB address to
``hrdata`` paths. The frozen level's post-route repair therefore keeps
0.25 ns of setup margin since release 3.0, and on run D3's base the ECO
repaired from -0.152 to +0.060 ns.

14.4 Change budget
------------------

The ECO may change at most 6% of the frozen level's standard-cell instances.
Changes are counted in the classes of sign-off's frozen check, against the
frozen database and over both rounds: a standard cell added, removed, resized
(another master) or moved (another origin or orientation) counts once in
each class that applies, so a cell that was resized and moved counts twice.
Antenna diodes count as added cells, and fill is not counted. Macros and
pins may not change at all. ``make eco-checks`` counts the share from the two
databases. The sign-off configuration computes it from the frozen check's
figures as a goal, which leaves the diodes out and so reads slightly lower.

.. table:: Changes against the frozen database of R2 (R3's is the same)

   ======================  ==============  ==============  ==============
   class                   ECO (R2)        ECO (E4)        ECO (R3)
   ======================  ==============  ==============  ==============
   added                   77              82              115
   removed                 0               0               0
   resized                 91              171             141
   moved                   10              36              32
   total                   178 (0.392%)    289 (0.637%)    288 (0.635%)
   limit                   2,721 (6%)      2,721 (6%)      2,721 (6%)
   ======================  ==============  ==============  ==============

14.5 Sign-off of the ECO level
------------------------------

``signoff/awasa_xip_eco.toml`` includes the locked ECO limits unchanged,
reads the updated Liberty and extraction rules at each corner, and times both
modes at every corner. Its ``[frozen]`` table names the frozen database and
keeps the logic, the clock tree, the ports, the pins, the pin order and the
outline. Placement is not kept whole, because a cell that grows when it is
sized moves to the nearest free site. Those moves count against the change
budget, and the own checks hold every macro to its frozen place. No
exception is listed: since release 2.0 the clock subtrees are sized with
room for the updated kit (section 10.2), and the clock-slew step of
section 14.3 sized no clock buffer in runs R9 and R11. Its goals are the frozen
level's, the clock and block power goals of 4.1 and 19.0 mW, and two of its
own: the
change share (at most 6%) and the utilization (at most 58%).

``make signoff-eco`` runs the sign-off command on the ECO level and then the
own checks below, whatever the verdict. Each is seen to fail on a bad case in
``tests/cases``.

.. table:: Own checks of the ECO level

   ==================================  ==========================================  ==========================
   check                               rule                                        bad cases
   ==================================  ==========================================  ==========================
   updated kit (``eco-kit-test``)      only the update differs from the kit        4 spoiled kits
   instance changes (``eco-checks``)   at most 6% of the frozen standard cells,    7% of the cells moved,
                                       macros and pins unchanged                   a macro moved
   banned cells                        none left                                   a hold buffer swapped for
                                                                                   a delay gate
   hold cells                          under 8% of the standard-cell area          buffers past 9%
   utilization                         56% within 2 points                         cells past 58.5%
   ==================================  ==========================================  ==========================

14.6 Results
------------

The ECO has run on six different frozen databases. The table gives the slow-corner
setup in ``func`` as the flow extracts it with the updated rules, which
equalled the sign-off command's figure wherever both were read (E2, E3).
Hold is met at every corner in every run.

.. table:: ECO runs (slow-corner setup in ns, extracted)

   ======  ========  ======================  ==========  ==========  ==========  ====================================
   run     commit    frozen database         start       round 1     round 2     sign-off of the ECO level
   ======  ========  ======================  ==========  ==========  ==========  ====================================
   E1      b26bd7a   P12 (S1), -2.112        -3.012      -1.248      -1.002      FAIL: slack, electrical
   E2      d0e707c   C1, -0.163              -0.482      -0.487      -0.484      OPEN: slack, electrical, record
   R1      36d6c3f   R1, +0.132              -0.483      -0.356      -0.440      stopped (record: release runs)
   R2      9acdc63   R2 (= R1), +0.132       -0.483      -0.356      -0.440      FAIL: clocks (158.0 ps at the
                                                                                 typical corner, limit 150 ps),
                                                                                 electrical (met, but its pending
                                                                                 row stood); open: slack
   E3      73b8b67   R1, +0.132              -0.273      -0.185      -0.253      FAIL: clocks (158.7 ps), record
                                                                                 (no ``--record``); open: slack,
                                                                                 electrical
   E4      707e327   R1, +0.132              -0.273      -0.278      -0.272      FAIL: frozen (the sized clock
                                                                                 buffer; passes with the exception
                                                                                 of commit b35f8fc), record; open:
                                                                                 slack, electrical
   E5      657e678   R2 (= R1), +0.132       -0.273      +0.222      +0.248      record only (run without
                                                                                 ``--record``); 30 passed
   R3      657e678   R3 (= R2), +0.132       -0.273      +0.222      +0.248      **PASS** (31 passed); the same
                                                                                 database as E5
   R9      73408ca   R9, +0.073              -0.388      +0.089      +0.230      FAIL: clocks (156.15 ps),
                                                                                 electrical (A_DOUT[17] 64.05 fF)
   R10     21348b6   R9, +0.073              -0.388      +0.089      +0.230      FAIL: clocks (156.16 ps at 2 of
                                                                                 4,890 pins), listed as pending
   R11     0a56d1a   R11, +0.108             -0.413      +0.143      +0.131      **PASS** (31 passed); clock edges
                                                                                 107.5 ps
   ======  ========  ======================  ==========  ==========  ==========  ====================================

Four changes were tried against the setup miss that the update leaves,
each on the same frozen database:

1. Runs R1 and R2 take the method of sections 14.3 and 14.4 as it stood
   (setup margin 0.05 ns), on a frozen database with 0.13 ns in hand. The
   updated kit of that commit was written from the kit's later Liberty
   revision, which alone costs 0.21 ns (section 14.1).
2. Trial E3 writes the kit from the frozen level's own Liberty. The start
   falls from -0.483 to -0.273 ns, and the ECO reaches -0.185 ns after the
   first round and -0.253 ns after the second.
3. Trial E4 adds a setup margin of 0.30 ns and the clock-slew repair. The
   margin does not gain: the second round repairs to +0.300 ns in the
   estimate and routes to -0.272 ns.

In every run from R1 to E4 the worst path is the same: from
``result_flash_addr[24]_reg`` through the hit data of the west column into
``ahbc_hrdata[14]_reg``, with 2.0 ns of it in one ``sg13g2_a22oi_1``
(``_36985_``) that drives the 430 um net joining the column's two pairs. The
net reads 0.121 pF in the frozen sign-off and 0.134 pF on the updated kit.
In E4 each round swapped the pins of its load (``A`` to ``B``, then back),
so its wires were removed and it was routed again, and it came back at
0.160 to 0.167 pF, while the round's repair had seen only its placement
estimate of 0.101 pF.

4. Trial E5 (commit 657e678) adds the three rules of section 14.3: weak
   drivers on long extracted routes get a strong buffer before timing
   repair, timing repair swaps no pins, and SRAM inputs within 90% of
   their slew limit get their pin-channel buffers. The first round buffers
   14 weak drivers, ``_36985_`` among them, and sizes 9 weak buffers; it
   repairs to +0.302 ns in the estimate and routes to +0.222 ns. The second
   round starts there, buffers no further driver, and routes to +0.248 ns.
   No hold cell is added (194, as frozen), 288 instances change (0.635%),
   and utilization is 57.53%.

Release run R3 builds E5's ECO database again, file for file, from a clean
checkout, and signs the ECO level off: **SIGNOFF PASS**, 31 checks passed,
among them the slack, electrical, clock and frozen checks, function on the
final netlist, equivalence, rtl, crossings, placement, macros, grid,
routing, antenna, power, IR drop (0.05%), DRC (1,709 s), LVS, corners,
parasitics, SDC, constraints, exceptions, the goals and the record. Its own
checks pass: the floorplan check, the scan shift of all nine chains, the
four-state reset run, the kit test, and the census checks (288 changes,
0.635%; no banned cell; 194 hold cells, 0.196%; 57.53% utilization; no pin
or macro changed).

Release run R4 (commit e5a8e96, release 1.2) builds both levels again from
a clean checkout, with the same databases as a rebuild at R3's commit, file
for file, and the same sign-off figures as R3; both levels are signed off
(run record of the release runs, section 8).

In the earlier runs, apart from the open and failed items in the table, the
sign-off command passed every other check that it ran on the ECO level in
R2 and E4 (DRC in 1,825 s in R2 and 1,820 s in E4). E4 left four SRAM input
slews up to 0.614 ns against 0.595 ns, on ``A_DIN[15]`` of the east
column's upper pair (ways 0 and 1, odd), on a net that the pair shares; in E5
and R3 the slew guard gives that net its pin-channel buffers.
15 Spare cells and the metal-only ECO
=====================================

Release 3.0 opens a new base revision with spare cells, builds and signs off
the frozen and kit-update levels again on it, and takes one functional
change, the key lock on the configuration stream (interface, section 7), as a
third level that changes metal and via layers only. The RTL of the base
revision stays frozen, and the key lock is a patch in ``eco/``. The levels
are listed below.

.. table:: Sign-off levels of release 3.0

   ====================  ==============================  =============  ==========================================
   level                 start                           kit            change
   ====================  ==============================  =============  ==========================================
   ``awasa_xip``         RTL                             installed      spare clusters after global placement
   ``awasa_xip_eco``     ``awasa_xip`` final database    updated        kit-update repairs, spares untouched
   ``awasa_xip_meco``    ``awasa_xip_eco`` final         updated        key lock on spare cells, metal and vias
                         database
   ====================  ==============================  =============  ==========================================

15.1 Spare cluster
------------------

Each cluster holds the cells below. The gates cover the usual small fixes
of a metal change, an inversion, a gated term or a select. A flop serves a
changed register and stands only in the clusters around control logic
(section 15.4), where a change that adds state is likeliest. No four-stage
delay gate is a spare, since the updated kit bans them.

.. table:: Cells of one spare cluster

   ====================  =====  ==========  ===================================
   cell                  count  area (um2)  inputs tied
   ====================  =====  ==========  ===================================
   ``sg13g2_sdfrbpq_1``  1      63.5        ``D`` low, ``RESET_B`` high
   ``sg13g2_nand2_1``    2      14.5        high
   ``sg13g2_nor2_1``     2      14.5        low
   ``sg13g2_a21oi_1``    1      9.1         low
   ``sg13g2_inv_1``      1      5.4         low
   ``sg13g2_mux2_1``     1      18.1        low
   ``sg13g2_xor2_1``     1      14.5        low
   ``sg13g2_buf_4``      1      14.5        low
   tie cells             3      16.3        two ``sg13g2_tielo``, one ``sg13g2_tiehi``
   ====================  =====  ==========  ===================================

The 21 tied inputs of a cluster with a flop need three tie cells, because a
tie net may drive at most 8 pins (the Liberty fanout limit), and the other
clusters keep three as well. Gate outputs are left open. Gates, tie
cells and tie nets are ``dont_touch``, so that no repair sizes, moves or
buffers them. The flop is not, because the clock tree builder stops on a
``dont_touch`` sink.

15.2 Pitch and reach
--------------------

A spare that a metal change puts into a path adds the wire from the path to
the cluster and back. The weakest spare output is ``sg13g2_nor2_1``, whose
rising delay at the slow corner grows by 9.1 ps per fF (0.17 ns input slew).
Metal3 carries 0.199 fF per um at the typical extraction, times 1.12 at the
slow corner and 1.10 after the kit update, so 0.245 fF per um, and a spare
output wire costs 2.2 ps per um. A spare is to add at most 0.4 ns, about 5%
of the ``clk`` period, which allows 180 um of wire. Every logic cell must
therefore lie within 180 um of a cluster's centre. The clusters stand on a
240 um grid over the logic, about the reach times the square root of two, at
the centroid of each grid square's logic, and a cover pass adds a cluster
wherever a logic cell is left farther than 160 um from every site, which
keeps 20 um for legalization.

A change in control logic is often several gates deep on one path, so the
reach there is a quarter. Every 60 um square that holds a register of the
configuration parser's sequencer, the lookup control, the miss sequencer or
the flash sequencer gets a cluster of its own. Five spares in a row, each
within 42 um, then add about 0.5 ns.

15.3 Count and utilization
--------------------------

On run D3's placement the spare stage finds 44 grid sites, 37 squares
around control logic (9 at the parser, 11 at the lookup control, 10 at the
miss sequencer and 7 at the flash sequencer) and 10 cover sites, 91
clusters in all, with a flop in the 37 around control logic. Their cells
are listed below against that placed design (before the clock tree). On
release run R13's placement, with the RTL of finding DR21, it finds 44 grid
sites, 37 squares (11, 11, 9 and 6) and 11 cover sites, 92 clusters with
828 gates, 37 flops and 276 ties.

.. table:: Spare cells in the base revision

   ===============================  ========  ===========
   item                             count     area (um2)
   ===============================  ========  ===========
   spare gates                      819       8,256
   spare flops                      37        2,350
   tie cells of the spares          273       1,486
   all standard cells, placed       44,418    655,681
   utilization with spares          55.71%
   utilization without spares       55.36%
   ===============================  ========  ===========

The spare gates and flops are 1.9% of the standard cells of the final
release 2.1 database (45,666), and the ties another 0.6%. The spares add 0.35
points of utilization, within the one point allowed, and the outline stays.

15.4 Spare flops
----------------

A spare flop is a scan flop with asynchronous reset, ``D`` tied low and
``RESET_B`` tied high, and a metal change that uses it reconnects both. It
runs at the full clock rate on an ungated subtree. In run D2 every cluster
held one, and the 91 flops cost 2.1 mW of clock power: 0.44 mW in the flops,
and the rest in their subtrees and a top tree of 70 ``sg13g2_buf_16``
against release 2.1's 38, as 15 stand-ins for ungated registers took the
place of 7. With flops only around control logic, which is mostly ungated,
run D3's tree has 7 stand-ins and 109 top-tree sinks, as release 2.1's. Its
``CLK`` is placed on the clock port's net of the domain that most of its 24
nearest registers use, so the tree builder hangs it on an ungated register
subtree of that clock. The chain stitcher takes spare flops like any other
scan flop, and chains 0 to 7 stay within one flop of each other (585 or 584
flops, 249 on chain 8, run D3). A metal change then needs no new clock sink and no
chain change. The clusters around control logic take the lowest numbers.
The clock tree stage fails on a spare flop that sits behind a
clock gate, is clocked from another domain than its chain's, or is on no
chain, and the floorplan check holds the same rule on every level.

15.5 Key lock patch
-------------------

Synthesis keeps no ``header_ok`` net, and a cone of the patched RTL's own
synthesis would land on compound cells that have no spare. The key lock is
therefore written by hand as a gate-level patch (``eco/key_lock.gates``) on
nets that the base netlist keeps. They were found by simulating the parser's
decode cones of the synthesized netlist against each header field, and their
driver cells keep their synthesis names through the flow, since no stage
restructures logic.

The header decode is the configuration input's critical path. In the base it
ends about 0.1 ns inside the period at the slow corner (for ``cfg_error_reg``
and ``u_cfg.malformed_reg``), far from the 3.88 ns that the budget of section
7 left for it, because repair stops once a path meets. Two earlier forms of
the patch, which masked the error at ``cfg_error_reg/D`` and cleared
``header_ok`` for a key write through its NAND, added one to four gates to
that path and missed by 0.25 and 0.87 ns on a trial database. The patched
RTL and the patch therefore keep every gate off it:

- A key lock keeps the base's error of an unknown header, and a second flop,
  set in the cycle after a key lock, drops that pulse at the ``cfg_error``
  port. The port's output budget leaves about 1.4 ns for the added gate.
- A key write after the lock is marked malformed at its payload words, by
  the flag that the payload check already ORs into the next malformed flag
  (pin ``B1`` of ``_67980_``), rather than at its header. The ports see the
  same packet, dropped with one ``cfg_error`` pulse after its last word.
- The lock decode feeds only the two new flops.

The nets that the patch taps are listed below. The base netlist's decode
keeps no net for index bits 24 and 25 or opcode bits 30 and 31 alone, so
the patch takes those from the port buffers' outputs.

.. table:: Base nets that the key lock patch taps

   ===========================  ===============================================
   net (driver pin)             function
   ===========================  ===============================================
   ``_34868_/Y``                not (word taken and state HEADER)
   ``_34925_/X``                reserved bits 7 to 0 zero
   ``_34899_/Y``                reserved bits 15 to 8 zero
   ``_34886_/Y``                length bits 23 to 16 not all zero
   ``_34929_/Y``                index bits 27 and 26 zero
   ``_67932_/Y``                opcode bit 28 or 29 set
   ``_67977_/Y``                not a window packet
   ``cfg_data`` 24, 25, 30, 31  the port buffers' outputs
   ``cfg_error_reg/Q``          the error flag, ahead of the port buffer
   ``_67980_/B1``               the malformed flag into the next malformed flag
   ``rst_n`` leaf               the reset of the parser's registers
   ===========================  ===============================================

Nine gates decode a key-lock header taken in state HEADER. A multiplexer
holds the lock flop set until ``rst_n``, the second flop takes the decode
directly, a multiplexer at the port drops the error, and a NAND and a
multiplexer mark a locked key write malformed. The patch is 15 cells, as
below.

.. table:: Spares taken by the key lock patch

   ====================  =====  ===========================  ===============
   cell                  taken  within 180 um of the parser  in all clusters
   ====================  =====  ===========================  ===============
   ``sg13g2_nand2_1``    5      20                           182
   ``sg13g2_nor2_1``     5      20                           182
   ``sg13g2_mux2_1``     3      10                           91
   ``sg13g2_sdfrbpq_1``  2      10                           37
   ====================  =====  ===========================  ===============

Every type has at least twice the patch's count within reach of the parser's
decode cells (around x 945 um, y 1500 um), counted on run D3's placement. Equivalence of the final netlist
against the patched RTL's own synthesis proves the patch, which the first
form of the masking failed: the base's error net is the OR of a payload term
and a header term, and with two state bits set at once the patched
synthesis kept the payload term where that form dropped both. The patch no
longer touches that net.

15.6 Metal-only ECO flow
------------------------

``make meco`` applies the patch to the ECO level's final database. Every
reference is found before any edit, and each patch cell takes the nearest
free spare of its type to the parser's decode cells and to the cells it
connects, skipping a spare whose output has no room for a via under the
base's Metal2. Spare pins leave their ties for the patch nets, a tie net
may end with no load, and the script fails if a cell was added, removed,
resized or moved, or a net has more than 8 loads. The wires of every
touched net are removed, and the touched nets are routed in a session read
from the DEF, in which every other net is held as special wiring, so that
the router cannot move it. A held net that the router meets in a violation
with a touched net is released and routed with the touched nets in a new
session (a session that held a net cannot route it), at most twice and 8
nets in all, and listed; a net with wiring above Metal4 is never released,
since its new route would change those masks. Their routes are then written
into the patched database. Antennas may be mended only by layer changes and rerouting, as no
diode can be added. A check compares every untouched net's wires and vias
with the start and fails on any difference, and lists the layers on which
shapes changed. The base has no metal fill (its fill is filler cells, a base
layer), so no fill is redone. Extraction and timing follow as for the ECO
level's rounds.

The sign-off configuration's ``[frozen]`` table keeps the base layers,
placement, ports, pins, pin order and outline. Its ``layers`` key names the
layers that must stay unchanged, as the sign-off command reads it, so it
lists Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers
above those that the change uses.
