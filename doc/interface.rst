.. ============================================================================
.. interface.rst
.. Ports, packets and visible behaviour of the block
.. ============================================================================

=============================
Awasa-XIP interface
=============================

Awasa-XIP is a decrypting execute-in-place flash cache. It serves instruction
and data reads from two AHB-Lite ports out of a 32 KiB four-way cache and
fetches missing lines from an octal DDR flash through the flash PHY, decrypting
them with AES-128 in counter mode. Keys, address windows and flush commands
arrive as packets on a configuration stream. This document gives everything
that is seen at the ports, to the level needed to verify the block from it.
Where two requests can meet on one address or resource, it gives the outcome
or states that the order is free.

The document covers two revisions of the block. The base revision is built
as the levels ``awasa_xip`` and ``awasa_xip_eco``. The metal revision is the
level ``awasa_xip_meco``, which adds the key lock of section 7.4 by a
metal-only change and is otherwise identical.

1 Ports
=======

The ports are listed below by interface. All inputs of the core domain are
sampled at the rising edge of ``clk``, and all inputs of the PHY domain at the
rising edge of ``phy_clk``. Every output is driven from a flip-flop.

.. table:: Port list

   ===================  =====  ======  =========  =============================================
   port                 dir    width   clock      function
   ===================  =====  ======  =========  =============================================
   ``clk``              in     1       .          core clock, 120 MHz
   ``rst_n``            in     1       clk        core reset, active low
   ``phy_clk``          in     1       .          flash PHY clock, 50 MHz, asynchronous to clk
   ``phy_rst_n``        in     1       phy_clk    PHY reset, active low
   ``ahbc_hsel``        in     1       clk        code bus: slave select
   ``ahbc_haddr``       in     32      clk        code bus: address
   ``ahbc_htrans``      in     2       clk        code bus: transfer type
   ``ahbc_hwrite``      in     1       clk        code bus: write
   ``ahbc_hsize``       in     3       clk        code bus: transfer size
   ``ahbc_hready``      in     1       clk        code bus: bus ready
   ``ahbc_hreadyout``   out    1       clk        code bus: transfer done
   ``ahbc_hresp``       out    1       clk        code bus: ERROR response
   ``ahbc_hrdata``      out    32      clk        code bus: read data
   ``ahbs_*``           .      .       clk        system bus, the same signals as ``ahbc_*``
   ``cfg_valid``        in     1       clk        configuration word valid
   ``cfg_data``         in     32      clk        configuration word
   ``cfg_ready``        out    1       clk        configuration word taken
   ``cfg_error``        out    1       clk        one-cycle pulse for a malformed packet
   ``phy_cs_n``         out    1       phy_clk    flash chip select, active low
   ``phy_tx_data``      out    16      phy_clk    command and address, two bytes a cycle
   ``phy_tx_oe``        out    1       phy_clk    drive enable of ``phy_tx_data``
   ``phy_rx_data``      in     16      phy_clk    read data, two bytes a cycle
   ``phy_rx_valid``     in     1       phy_clk    ``phy_rx_data`` holds a halfword
   ``test_mode``        in     1       clk        test mode, low in operation
   ``scan_en``          in     1       clk        scan shift enable, low in operation
   ``scan_in``          in     9       .          scan chain inputs, 0 to 7 clk, 8 phy_clk
   ``scan_out``         out    9       .          scan chain outputs, 0 to 7 clk, 8 phy_clk
   ===================  =====  ======  =========  =============================================

The size of the block is set by the parameter ``NUM_WINDOWS``, the number of
address windows, which is fixed at synthesis (section 4).

2 Clocks and resets
===================

2.1 Clocks
----------

``clk`` runs at 120 MHz and ``phy_clk`` at 50 MHz, with no phase relation.
Both clocks must run whenever either reset is asserted or released. Either
clock may be stopped, low, once no read, packet or sweep has been in progress
and ``phy_cs_n`` has been high for 200 ``clk`` cycles. In scan shift both run
at 25 MHz.

2.2 Resets
----------

Each reset is asserted asynchronously and released synchronously to its own
clock by the system. A reset must be held low for at least the length in the
table below, which covers the two-flop status crossing into the other domain
and the clear that follows it.

.. table:: Minimum reset lengths

   ==============  =====================================  ======================
   reset           minimum length                         at nominal clocks
   ==============  =====================================  ======================
   ``rst_n``       12 ``clk`` cycles and 5 ``phy_clk``    100 ns
                   cycles, whichever is longer
   ``phy_rst_n``   10 ``phy_clk`` cycles and 24 ``clk``   200 ns
                   cycles, whichever is longer
   ==============  =====================================  ======================

The effect of each reset alone is given below. Both together clear the whole
block.

.. table:: Effect of each reset

   ==============================  ===============================================  ===============================================
   item                            ``rst_n`` low                                    ``phy_rst_n`` low
   ==============================  ===============================================  ===============================================
   AHB ports                       no transfer taken; ``hreadyout`` 1, ``hresp``    keep working; hits are served
                                   0, ``hrdata`` 0
   configuration stream            ``cfg_ready`` 0, ``cfg_error`` 0                 keeps working
   windows, keys, nonces           cleared: every window disabled, keys and         kept
                                   nonces zero
   key lock (metal revision)       cleared                                          kept
   cache tags                      all invalid after the sweep that follows         kept
                                   release
   stream buffers, fill queue      emptied                                          fill queue emptied, see below
   reads waiting for a fill        (the port is in reset)                           complete with ERROR
   new misses                      .                                                complete with ERROR while the PHY side is in
                                                                                    reset as seen in the core domain
   flash transaction in progress   ended: ``phy_cs_n`` high at most 4               ended: ``phy_cs_n`` high at once
                                   ``phy_clk`` edges after ``rst_n`` falls
   ``phy_cs_n``, ``phy_tx_oe``,    1, 0, 0 from at most 4 ``phy_clk`` edges after   1, 0, 0 at once
   ``phy_tx_data``                 the fall until a new command is issued
   ``phy_rx_valid``                ignored                                          ignored
   ==============================  ===============================================  ===============================================

When ``phy_rst_n`` falls, the core domain sees it at most 8 ``clk`` edges
later (two ``phy_clk`` edges to sample it, then two ``clk`` stages). From
then on the fill in flight and the queued fills are dropped and are never
installed, and every read that waits for one of them completes with the
two-cycle ERROR response within 3 ``clk`` edges. A read that waits for a free
queue entry is looked up again and is answered as a new miss, which gets ERROR
while the PHY side is in reset. A read that completes before the reset is seen
completes normally with correct data. A read never completes with OKAY and
wrong data. After ``phy_rst_n`` rises, misses are served again from at most 8
``clk`` edges later; a miss whose lookup falls in those 8 cycles may get ERROR.

When ``rst_n`` falls, the PHY side sees it at most 3 ``phy_clk`` edges later,
raises ``phy_cs_n`` at the next edge, discards every halfword that is still
delivered, and clears its side of both FIFOs. Data of that transaction never
reaches the core side.

2.3 First access after a reset
------------------------------

An AHB read in the first ``clk`` cycle after ``rst_n`` rises is taken. Its
data phase holds ``hreadyout`` low until the tag sweep that follows every
release of ``rst_n`` has ended (at most 260 cycles). The read is then looked
up, misses, and, since every window is disabled after ``rst_n``, completes
with ERROR unless a window has been written in the meantime. A write or a
transfer wider than 32 bits in that cycle gets its ERROR after 2 edges, as in
section 3.2. The configuration stream takes no word until the sweep ends. A
configuration word may be offered in the first cycle after release and is
taken once ``cfg_ready`` rises.

After ``phy_rst_n`` rises, a miss is served normally from the ninth ``clk``
edge on.

3 AHB read ports
================

3.1 Transfers
-------------

The two ports behave alike and independently, except where they meet in the
cache (section 8). A transfer is taken at a rising edge of ``clk`` when
``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers, and cycles with ``hsel`` low, get a zero-wait OKAY response.

Every taken transfer is answered as below. ERROR is the two-cycle response of
AHB-Lite: ``hresp`` high with ``hreadyout`` low for one cycle, then ``hresp``
high with ``hreadyout`` high.

.. table:: Responses

   =========================================================  ==============================================
   transfer                                                    response
   =========================================================  ==============================================
   read, ``hsize`` 0 to 2, address in an enabled window        OKAY with the decrypted word
   read, ``hsize`` 0 to 2, address in no enabled window        ERROR
   write (``hwrite`` high)                                     ERROR, nothing is written
   ``hsize`` above 2 (wider than 32 bits)                      ERROR
   read that waits for a fill that the PHY reset dropped       ERROR
   miss while the PHY side is in reset                         ERROR
   fill that ended without all of its data (section 9.3)       ERROR for the reads whose word has not arrived
   =========================================================  ==============================================

``hrdata`` carries the whole aligned word that holds the address
(``haddr[1:0]`` is ignored), in little-endian order: ``hrdata[7:0]`` is the
byte at the word's lowest address. Narrow transfers take their bytes from the
usual byte lanes. ``hrdata`` is zero in every cycle that does not complete an
OKAY read.

3.2 Latency
-----------

Latency is counted in ``clk`` edges from the edge that ends the address phase
to the edge at which ``hreadyout`` is seen high.

.. table:: Read latency

   =====================================================  ==================================
   case                                                    latency in ``clk`` edges
   =====================================================  ==================================
   hit in the port's stream buffer                         1 (no wait state)
   hit in the cache                                        4
   hit in the cache after a lost arbitration               5
   miss or join, the read's word                           at most 6 after the ``phy_clk``
                                                           edge that delivers its second
                                                           halfword, or after the address
                                                           phase if that is later
   write or size ERROR                                     2
   address in no enabled window                            at most 6, counted from the end of
                                                           a sweep that the request meets
   =====================================================  ==================================

A cache hit never takes more than 5 edges. A request that finds the other port
granted waits exactly one cycle and is then granted. Tag sweeps (after
``rst_n`` and for a flush or key write) have priority over both ports, but a
request that meets a sweep is looked up when the sweep ends and then misses,
so no hit waits for a sweep.

3.3 Stream buffers
------------------

Each port keeps the last two 16-byte half-lines that it looked up, tagged by
bus address. A read that falls in either completes with no wait state. When a
port takes the word at offset 0 of a half-line (``haddr[3:2]`` = 0), it looks
up the next half-line (bus address plus 16) in the background, so a port that
reads sequential words completes one word per cycle. A background lookup that
misses or falls in no enabled window is dropped; it never starts a fill and
never gives ERROR. With both ports reading sequential words that hit, each
port completes at least 0.99 words per cycle.

A window write, a key write, a flush and ``rst_n`` empty both stream buffers.
A lookup or fill that was in flight at that moment may still answer the read
that waits for it, but it never leaves data in a stream buffer.

4 Address windows
=================

There are ``NUM_WINDOWS`` windows, numbered from 0. A window maps a naturally
aligned block of bus addresses onto the 32 MiB flash space and names the key
slot that decrypts it. Its fields are listed below.

.. table:: Window fields

   ==============  =====  =========================================================
   field           bits   meaning
   ==============  =====  =========================================================
   enable          1      the window takes part in matching
   size code       4      window size 2^(13 + code) bytes, code 0 (8 KiB) to 12 (32 MiB)
   base            19     bus address bits 31 to 13, aligned to the size
   offset          12     flash address bits 24 to 13, aligned to the size
   key slot        2      key slot 0 to 3
   ==============  =====  =========================================================

A bus address A matches window w when w is enabled and A and the base agree in
every bit at or above the window size. Where several windows match, the lowest
number wins. The flash address is the offset ORed with the bits of A below the
window size, taken to 25 bits. The set index (address bits 12 to 5) is
therefore the same in the bus and the flash address. ``NUM_WINDOWS`` is 4 in
this design (window numbers 0 to 3). The parameter accepts 4 to 12 at
synthesis, and the value was chosen from the first full synthesis
(Awasa-XIP implementation plan, section 13).

5 Cache
=======

5.1 Organization
----------------

The cache holds 256 sets of four ways with 32-byte lines, 32 KiB in all. A
line is identified by its flash address bits 24 to 5 and its key slot, so the
same flash line read through two key slots is held as two lines, and a window
write never makes a cached line wrong. A tag entry holds flash address bits 24
to 13, the key slot, a valid bit and an even parity bit over the other 15 bits.
A tag whose parity is wrong counts as invalid. A lookup hits when the tag of
one way in the set is valid, its parity is right, and its address and key slot
equal those of the request.

5.2 Replacement
---------------

Each set has a tree pseudo-LRU of 3 bits. Bit 0 chooses between ways 0 and 1
(0) and ways 2 and 3 (1); bit 1 chooses between way 0 (0) and way 1 (1); bit 2
between way 2 (0) and way 3 (1). The victim is found by following the bits
from bit 0. Every lookup that hits and every allocation is an access, which
sets the bits on its way's path to point away from it. If a victim equals the
way already allocated in the same set by the other fill in the queue, its
sibling (way number XOR 1) is taken instead. Invalid ways are not preferred.

5.3 Line install
----------------

A complete line is installed in four SRAM write cycles, in this order: the
victim's tag is written invalid, half-line 0 is written (its even and odd
doublewords into the way's two macros), then half-line 1, and the tag is
written valid. From the first of these writes
the victim line no longer hits. Install writes use only cycles in which
neither port has a request, so they never delay a hit. The fill keeps
answering lookups of its line until every lookup that read the old tag has
completed, so a line is never fetched twice.

A fill is not installed if a key write, a flush or a PHY reset took effect in
or after the cycle in which its lookup allocated it, or if it ended without
all its data. A flush takes effect in the cycle after its last word, a key
write in the cycle after its copy.

6 Decryption
============

Flash contents are the plaintext encrypted with AES-128 (FIPS-197) in counter
mode. Each 16-byte block of flash, at flash address F (F aligned to 16), is
decrypted with the keystream block E(K, C), where K is the key of the window's
key slot and the counter block C is, most significant bit first: the slot's
64-bit nonce, 43 zero bits, and F bits 24 to 4. Keystream byte 0 (the first
byte of the AES output) decrypts the byte at F, byte 15 the byte at F + 15.

A fill is decrypted with the key and nonce that its slot holds when its
keystream starts, with one exception. If a window write, key write or flush
took effect during or after the lookup that allocated the fill, and a key write
to the fill's slot is then copied, in or after the cycle of that allocation but
before the fill's keystream starts, the fill is decrypted with the key and
nonce that the slot held before that copy. Such a fill is never installed
(section 5.3). A key write is copied into its slot only between two lines'
keystreams, so no line is decrypted with a mixture of keys.

7 Configuration stream
======================

7.1 Packets
-----------

The stream carries packets of 32-bit words. A word is taken at a rising edge
of ``clk`` at which ``cfg_valid`` and ``cfg_ready`` are high. A packet is a
header word followed by its payload words. The header fields are given below.

.. table:: Header word

   =========  ==========  ===================================================
   bits       field       meaning
   =========  ==========  ===================================================
   31 to 28   opcode      1 window write, 2 key write, 3 flush, 4 key lock
                          (metal revision only)
   27 to 24   index       window number or key slot
   23 to 16   length      number of payload words that follow
   15 to 0    reserved    must be zero
   =========  ==========  ===================================================

The packets are described below.

.. table:: Packets

   ============  ======  ======  ==================================================================
   packet        index   length  payload
   ============  ======  ======  ==================================================================
   window write  0 to    2       word 0: bits 31 to 13 base, bit 7 enable, bits 5 and 4 key slot,
                 N - 1           bits 3 to 0 size code, other bits zero.
                                 word 1: bits 24 to 13 offset, other bits zero
   key write     0 to 3  6       words 0 to 3: key bits 127 to 96, 95 to 64, 63 to 32, 31 to 0;
                                 words 4 and 5: nonce bits 63 to 32, 31 to 0
   flush         0       0       none
   key lock      0       0       none (metal revision only)
   ============  ======  ======  ==================================================================

The key is in FIPS-197 byte order: key bits 127 to 120 are key byte 0.

7.2 Malformed packets
---------------------

A packet is malformed if its opcode is not 1, 2 or 3, its length is not that
of its opcode, its index is out of range, a reserved or "other" bit is set, its
size code is above 12, or its base or offset has a bit set below the window
size. A malformed packet is taken whole (the header and ``length`` payload
words) and dropped, and ``cfg_error`` is high for exactly one cycle, the
cycle after the edge that takes its last word. Nothing else changes.

These rules are those of the base revision, in which opcode 4 is therefore
malformed. The metal revision also accepts opcode 4 as a key lock, and a key
write whose header is taken after a key lock is malformed there
(section 7.4).

7.3 Effect of a packet
----------------------

A window write takes effect within 2 cycles after its last word is taken.
A key write first waits until the AES engine is between two lines' keystreams
(at most 44 cycles), is then copied into its slot in one cycle, and flushes the
whole cache. A flush sweeps the 256 sets of tags invalid in 256 cycles. A
window write, a key write and a flush empty both stream buffers when they take
effect. A fill allocated before a key write or flush takes effect still
answers the reads that wait for it but is not installed.

``cfg_ready`` is low at the 2 ``clk`` edges that follow the edge that takes the
last word of a window write, at the 258 that follow it for a flush, and at 259
plus the wait for the AES engine for a key write. It is high at every other
edge once the sweep that follows ``rst_n`` has ended. After a key write,
``cfg_ready`` also stays low until every fill that keeps its slot's previous
key (section 6) has had its keystream, because the slot is written only then,
between two lines' keystreams, and the new key waits meanwhile in the key
staging register, which takes the payload of the next packet. At the clocks
of section 2.1 this ends before the key write's sweep does, so the figures
above hold.

Reads relate to a packet as follows. A read whose address phase ends before
the edge that takes the packet's last word is answered under the old
configuration or, if it is still waiting in its data phase when the packet
takes effect, under either the old or the new one, never a mixture. A read
whose address phase ends after ``cfg_ready`` is next high is answered under the
new configuration only. After a flush or key write such a read misses and is
fetched again. A read whose address phase ends between those two edges is
answered under the old or the new configuration. Across several packets, a
read is answered under one configuration that the block held while it waited.

7.4 Key lock (metal revision)
-----------------------------

The key lock stops every later change of the key slots until ``rst_n``. It
is the single header word ``32'h4000_0000`` (opcode 4, index 0, length 0,
reserved field zero) and is taken in one word. A header with opcode 4 and any
other index, length or reserved bit is malformed under section 7.2, is taken
whole with its ``length`` payload words, and sets no lock.

From the edge that takes a key lock, every key write whose header is taken
later is malformed. It is taken whole (the header and six payload words) and
dropped, and ``cfg_error`` is high for one cycle, the cycle after the edge
that takes its last word. The key slots keep their keys and nonces and the
cache is not flushed, so a line fetched after the key write, or after a later
flush, is decrypted with the old key. The key lock itself changes nothing else,
as the table below gives.

.. table:: Behaviour after a key lock

   ==============================  ================================================================
   item                            behaviour
   ==============================  ================================================================
   key lock                        accepted without ``cfg_error``, with ``cfg_ready`` high at the
                                   next edge
   key write                       malformed, for every slot, index and payload
   window write, flush             taken and take effect as in section 7.3
   second key lock                 accepted without ``cfg_error``, changes nothing
   stream buffers, cache tags      kept, since the key lock is no flush
   AHB ports, flash PHY            unchanged, and no port shows the lock
   ``phy_rst_n``                   the lock is kept
   ``rst_n``                       the lock is cleared with the keys (section 2.2)
   ==============================  ================================================================

The lock can therefore be seen only through a later key write, which pulses
``cfg_error``, and through reads after a flush, which are still decrypted
with the old keys.

A key lock is recognized only as a header, at the same point of the packet
sequence as every other header. A payload word equal to ``32'h4000_0000`` is
part of its packet and never sets the lock, whether the packet is well formed
or malformed. A key lock offered right behind the last word of another packet
takes effect. After a malformed packet it is taken at the next edge, and after
a window write, key write or flush once ``cfg_ready`` is high again. A key
lock offered in the first cycle after ``rst_n`` rises is taken when
``cfg_ready`` rises at the end of the tag sweep (section 2.3) and takes
effect as well. A key write whose header is taken at the edge after the key
lock is malformed.

The lock is held in a flip-flop on a scan chain, so a scan shift changes it
like any other flip-flop. The chip must assert ``rst_n`` for at least its
minimum length (section 2.2) when it leaves test mode, so that the block
starts with no lock and with cleared keys, and the keys and the key lock are
then written again.

8 Requests that meet
====================

The block serves one lookup a cycle. The cases in which requests meet on one
line, set or resource are listed below with their outcome.

.. table:: Conflicts

   ==============================================  ================================================================
   case                                             outcome
   ==============================================  ================================================================
   both ports request a lookup in one cycle         one is granted, the other waits exactly one cycle; a request
                                                    that lost is granted next; the order between the ports is free
   both ports miss on one line                      one fill serves both; each read completes when its word arrives
   a port misses on a line whose fill is queued     the read joins that fill
   or in flight
   a lookup of another way in a set being filled    served normally
   a lookup of the victim line during its install   misses from the install's first write on, and then joins the fill
                                                    if it is for the victim's address and key, or starts a new fill
   a lookup of the line being installed             joins the fill until the install ends, then hits
   two queued fills in one set                      never the same victim way (sibling rule, section 5.2)
   a miss with the fill queue full                  waits in its data phase until an entry frees, and is then
                                                    looked up again
   a demand miss while a prefetch is queued         the prefetch is dropped
   a demand miss while a prefetch is served (its    the prefetch is aborted; its data is discarded and not installed
   command issued and its last halfword not yet
   received)
   a demand for a line whose prefetch is queued     the prefetch becomes a demand fill and is not aborted
   or in flight and not yet aborted
   a demand for a line whose prefetch abort has     a new fill is queued for it
   been sent
   a lookup during a tag sweep                      waits, is looked up when the sweep ends, and misses
   install writes and lookups                       lookups win; installs use cycles with no request
   a packet during a sweep                          not taken until the sweep ends
   two packets back to back                         take effect in order
   a key write whose header follows a key lock      malformed (metal revision, section 7.4)
   a payload word equal to a key-lock header        part of its packet, never a key lock
   a window write, key write or flush during        section 7.3; no old data is left in a stream buffer
   lookups and fills
   ``phy_rst_n`` during a fill                      section 2.2
   ``rst_n`` during a flash transaction             section 2.2
   ==============================================  ================================================================

9 Flash PHY interface
=====================

9.1 Read transaction
--------------------

Each fill is one read transaction: a wrap burst of 32 bytes that starts at the
critical word, the word that the first waiting read asked for. A prefetch
starts at word 0 of its line. The block drives ``phy_cs_n`` low for exactly 29
``phy_clk`` cycles, as below, and then high for at least one cycle before the
next transaction. Flash cycle k lasts from edge k to edge k+1, where edge 1 is
the edge at which ``phy_cs_n`` goes low.

.. table:: Transaction cycles

   =============  ============  =====================================================
   flash cycles   ``tx_oe``     ``phy_tx_data``
   =============  ============  =====================================================
   1              1             read command, 16'hEE11
   2              1             address bits 31 to 16: seven zero bits, F bits 24 to 16
   3              1             address bits 15 to 0: F bits 15 to 2, two zero bits
   4 to 13        0             zero (dummy cycles)
   14 to 29       0             zero (data cycles)
   =============  ============  =====================================================

F is the flash address of the critical word. ``phy_tx_data`` is zero and
``phy_tx_oe`` low whenever ``phy_cs_n`` is high.

9.2 Read data
-------------

The flash drives halfword j of the burst (j = 0 to 15) in flash cycle 14 + j.
Halfword j holds the bytes at line offsets (F + 2j) mod 32 and (F + 2j + 1)
mod 32, the lower in ``phy_rx_data[7:0]``. The PHY delivers halfword j with
``phy_rx_valid`` high at edge 15 + j + L, where its return delay L is fixed
between 0 and 4. The block takes halfwords at edges 15 to 34 of a
transaction, until its 16th, and ignores ``phy_rx_valid`` at every other edge.

9.3 Abort and incomplete transactions
-------------------------------------

A prefetch can be aborted. The block then raises ``phy_cs_n`` at the next
edge and discards every halfword that arrives in the 6 edges after that, so
the latest halfword of the aborted burst is never taken as data of the next
one. A transaction whose 16th halfword has not arrived by edge 34 ends at that
edge, and another halfword delivered at edge 34 is discarded. The reads whose
word has not arrived then complete with ERROR.

10 Scan and test
================

``test_mode`` and ``scan_en`` are low in operation. With ``scan_en`` high, the
flip-flops form nine scan chains from ``scan_in`` to ``scan_out``, chains 0 to
7 on ``clk`` and chain 8 on ``phy_clk``. Every clock gate is open while
``scan_en`` is high. ``scan_out`` is defined only in shift. In operation
each ``scan_out`` shows the last flip-flop of its chain, which can be a data
register without reset, so its value after reset can be unknown.

Resets in test are given in the table below. The block has no reset bypass,
and ``test_mode`` is not read inside it, so the reset synchronizers are
ordinary scan flip-flops in the chains.

.. table:: Resets in scan shift and capture

   =============  =====================================================  =====================================================
   reset          scan shift (``scan_en`` high)                          capture (``scan_en`` low)
   =============  =====================================================  =====================================================
   ``rst_n``      held high, since it clears chains 0 to 7               held high, or pulsed to test the reset itself
                  asynchronously
   ``phy_rst_n``  held high, since it clears most of chain 8              held high, or pulsed to test the reset itself
                  asynchronously
   =============  =====================================================  =====================================================

The shift mode's timing holds ``rst_n`` high by case analysis, which removes
the functional crossing from ``rst_n`` into the PHY-side reset status.

Every flip-flop is on a scan chain, the key slots and nonces included. A scan
shift reads out the key slots, the nonces, the key staging register and
decrypted data, and ``rst_n`` does not clear the staging register or the fill
and stream buffers. The chip must keep scan access closed while the block
holds keys or decrypted data.

In the metal revision the key lock is one of the flip-flops of the chains, and
shift and capture can set or clear it (section 7.4).
