.. ============================================================================
.. protocol.rst
.. Core to PHY protocol and fill rules
.. ============================================================================

=====================================
Awasa-XIP core to PHY protocol
=====================================

The core domain and the PHY domain exchange fills through two asynchronous
FIFOs, one abort request and the reset status of each domain. Nothing else
crosses between the clocks. This document fixes the messages and the rules
that the miss sequencer (``xip_miss_seq``) and the flash sequencer
(``xip_flash_seq``) keep. It is the protocol that the protocol models check.

1 Messages
==========

The messages and their fields are listed below.

.. table:: Messages between the domains

   =================  ==============  ==========================================================
   message            path            fields
   =================  ==============  ==========================================================
   command            command FIFO,   transaction number (3 bits), prefetch flag, flash address
                      core to PHY     of the critical word (bits 24 to 2)
   data entry         data FIFO,      last mark, no-data mark, halfword (16 bits)
                      PHY to core
   abort request      toggle and      transaction number, held in a core register; the toggle
                      held number     flips once per abort
   reset status       one bit each    the other domain is in reset
                      way
   =================  ==============  ==========================================================

The command FIFO is 4 entries deep and the data FIFO 8 entries deep. Their
Gray pointers cross through three-flop synchronizers. The reset status crosses
through two flops, so a pointer change that the other domain's reset causes
is seen one cycle after the status at the earliest, and the status clear wins.

2 Transactions
==============

Every command is answered by exactly one data entry with the last mark, and
commands are answered in the order they were issued. A complete transaction
gives 16 data entries, the 16th with the last mark. An aborted or incomplete
transaction gives zero or more halfwords followed by one entry with both the
last and the no-data marks. Halfwords of an aborted transaction are discarded
by the core side and never installed.

The miss sequencer numbers its commands in order, modulo 8. It has at most two
fills queued, including the one that the flash serves.

3 Abort
=======

Only a command with the prefetch flag can be aborted. The miss sequencer sends
an abort by writing the transaction number into its abort register and
flipping the toggle. It sends at most one abort per transaction, holds the
register until the aborted transaction's last entry has arrived, and writes it
again no earlier than 10 ``clk`` cycles after the last flip, the longest time
the PHY side takes to see a flip. A demand miss that finds the register busy
or settling leaves the prefetch to complete; the prefetch is then installed
normally.

The flash sequencer keeps the newest abort request as pending. It aborts the
transaction that it serves, or the one it starts next, when the pending number
equals that transaction's number and the transaction is a prefetch. The
pending request is dropped when it is honoured or when a transaction with
another number starts. On an abort the flash sequencer raises ``phy_cs_n`` at
the next edge, discards received halfwords for the 6 edges that follow, and
then writes the entry with the last and no-data marks.

4 Prefetch
==========

After a demand miss on a line, the miss sequencer queues a prefetch of the
next line (flash address plus 32, same key slot) when that line lies in the
same window, is absent from the cache, has no fill queued, and a queue entry
is free. A prefetch lookup takes a cycle with no port request or install
write, and one that meets a sweep is made when the sweep ends. A demand miss
that needs the flash drops a queued prefetch or aborts one that has been
issued. A demand for the line of a prefetch that has not been aborted turns it
into a demand fill. A demand for the line of a prefetch whose abort has been
sent gets a new fill.

5 Resets
========

The PHY reset is first sampled by two ``phy_clk`` flops. The sampled value
crosses into the core domain, and it also clears the PHY side of both FIFOs at
a clock edge, so the status always leaves before a pointer changes. When the
core domain sees the PHY reset, it clears its side of both FIFOs and
its abort register, drops every queued fill, and answers the reads that wait
for them with ERROR. When the PHY domain sees the core reset, it ends its
transaction at the next edge, clears its side of both FIFOs and its pending
abort, and discards received halfwords. Each domain uses the other domain's
reset only as a synchronous clear, taken through ``xip_reset_sync``.
