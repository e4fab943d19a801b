.. ============================================================================
.. models.rst
.. Protocol models of the fill path and lookup pipeline
.. ============================================================================

=====================================
Awasa-XIP protocol models
=====================================

The fill protocol between the core and PHY domains and the lookup pipeline
that reads and writes the cache state are each described by a Murphi model and
checked exhaustively with rumur. The message model (``model/murphi/messages.m``)
holds the two AHB ports as request sources, the miss sequencer, both
asynchronous FIFOs, the abort register and toggle, the flash sequencer and the
reset status of each domain. The pipeline model (``model/murphi/pipeline.m``)
holds the lookup stages L1 to L3 cycle by cycle with the tags, data arrays,
pseudo-LRU, fill queue, install writes and both stream buffers. Both are kept
at the smallest size at which requests collide. Each model has a constant
``MUTANT``: value 0 is the protocol as specified, and every other value breaks
one rule of the specification so that the property guarding that rule is seen
to fail.

1 Message model
===============

1.1 Contents
------------

The model is a set of independent rules, one for each event of a unit, with
the units and their state as follows.

.. table:: Units of the message model

   ===================  ============================================================
   unit                 state held
   ===================  ============================================================
   AHB ports (2)        idle, waiting for a fill (queue slot, word), or waiting for
                        a free queue entry (line)
   miss sequencer       two-entry fill queue in issue order (line, transaction
                        number, prefetch flag, issued, aborted, overtaken by a
                        flush, words received), next transaction number, abort
                        register (held, number, toggle), lines present in the cache
   command FIFO         ordered channel of 4 commands (number, prefetch flag, line)
   data FIFO            ordered channel of 8 entries (data, last, or last with
                        no-data), each with the transaction and line of its burst
   flash sequencer      idle, serving a command, or ending an abort; pending abort
                        (valid, number); toggle synchronizer and last seen toggle
   resets               each domain's reset and the other domain's view of it
   ===================  ============================================================

A read that finds no live fill of its line drops or aborts the prefetch,
allocates a demand fill and queues a prefetch of the next line when the
specification's conditions hold. The flash sequencer honours the newest
pending abort only for the prefetch that carries its number. A flush or key
write is one rule that marks every queued fill as overtaken and empties the
cache. A flash transaction may also end without its data (the edge 34
time-out), which gives the end entry with the no-data mark.

The data entries carry the transaction and the line of the burst that they
were read from. These fields are used only by the checks, so a wrong
attribution on the core side is seen at once.

1.2 Size
--------

The model has three lines in one window (line 2 has no next line), two ports,
a two-entry queue, 3-bit transaction numbers, a 4-entry command FIFO and an
8-entry data FIFO. A complete transaction gives 2 data entries, the second with
the last mark, and each waiting read asks for word 0 or word 1. Transaction
numbers are only compared for equality, so after every allocation all numbers
are shifted down by one and equal states merge across the 8 values of the
counter. Idle fields are undefined.

1.3 Timing assumptions
----------------------

The model has no clocks, so the bounds that the specification sets are given
as rule guards.

.. table:: Timing bounds in the message model

   ===============================  =====================================================
   bound                            guard in the model
   ===============================  =====================================================
   minimum reset length             a reset is released only after the other domain has
                                    seen it and cleared, and the abort toggle has settled
   status before pointer change     the side that is not in reset keeps reading old
                                    entries until it sees the status, then clears
   abort toggle crossing            taken within 3 ``phy_clk`` edges, so the flash
                                    sequencer makes at most two steps, and none after a
                                    start, while a toggle is in flight
   ===============================  =====================================================

1.4 Properties
--------------

The properties below are checked in every reachable state or at the step
named.

.. table:: Properties of the message model

   ===============================================================  =============================
   property                                                          kind
   ===============================================================  =============================
   data entry with no fill waiting                                   assertion (unexpected message)
   data taken for another fill (ownership and order of answers)      assertion
   data entry after the last word, last mark before the last word    assertion (unexpected message)
   read completes with another line                                  assertion
   read served with data of an old configuration                     assertion
   read ends in ERROR without cause (no time-out, no PHY reset)      assertion
   read left without its fill                                        assertion
   abort register busy                                               assertion
   abort register rewritten before the PHY side took it              assertion
   abort pending for a demand fill (outside a core reset)            assertion (unexpected message)
   command FIFO or data FIFO overflow                                assertion
   installed lines hold data of the current configuration            invariant
   one live fill for each line                                       invariant
   waiting read refers to a fill of its line                         invariant
   queue packed and issued in order                                  invariant
   every read completes                                              liveness
   ===============================================================  =============================

The liveness property requires that from every reachable state a state with
no waiting read can be reached. Resets, flushes, time-outs and new reads would
satisfy it trivially, so the environment can go quiet at any point, after which
none of them occurs. A state from which the protocol alone cannot complete
every read is then found in its quiet copy. Deadlock detection of rumur is off,
because the quiet end state has no enabled rule by design.

1.5 Variants
------------

Each variant breaks the rule listed below and must fail on the property named.

.. table:: Broken variants of the message model

   =======  =====================================================  ==============================================
   variant  rule broken                                            expected failure
   =======  =====================================================  ==============================================
   1        abort honoured without number or prefetch check        read ends in ERROR without cause
   2        demand joins a prefetch whose abort was sent           read ends in ERROR without cause
   3        no end entry after an abort                            data taken for another fill
   4        PHY reset pointer change seen before its status        data taken for another fill
   5        fill overtaken by a flush is installed                 installed lines hold data of the current
                                                                   configuration
   6        read after a flush joins a fill that it overtook       read served with data of an old configuration
   7        abort sent as soon as the register is free             abort register rewritten before the PHY side
                                                                   took it
   8        PHY side keeps its clear after the core reset ends     every read completes
   =======  =====================================================  ==============================================

2 Pipeline model
================

2.1 Contents
------------

One rule firing is one ``clk`` cycle. Its parameters are the inputs of that
cycle: a read of each port (none, or a line and half-line), the arrival of the
data of the oldest waiting fill, a configuration change at the closing edge
(none, window write, or flush and key write) and the arbitration winner when
two fresh requests meet. Within the cycle the stages work in the order below,
each on the registers of the previous edge.

.. table:: Work in one cycle of the pipeline model

   ======  =====================================================================
   stage   work
   ======  =====================================================================
   L0      stream-buffer check of each new read, where a hit completes and a
           hit on the low half-line registers a background lookup of the high
           half
   retry   a miss waiting for a queue entry joins or allocates when one is free
   L3      a hit selects the way, updates the pseudo-LRU and loads the stream
           buffer, and a miss joins a fill of the line, allocates a victim
           (sibling rule, pseudo-LRU access) or waits for an entry
   fill    data of the oldest fill arrive and answer its waiting reads
   SRAM    one operation: the sweep, else the granted lookup reads tags and data,
           else the next install write in a cycle with no request in L1
   edge    L2 to L3, L1 to L2, fill entries holding after the tag write count down,
           a configuration change takes effect, new requests enter L1
   ======  =====================================================================

The install is four writes in cycles with an empty L1: the victim's tag
invalid, half-line 0, half-line 1, the tag valid. The fill entry then keeps
matching lookups in L3 for the 2 cycles after the tag write. A configuration
change clears both stream buffers, discards background lookups in L1 to L3, and
marks the lookups in L1 to L3 and the reads waiting for fills so that their
results never enter a stream buffer. A flush or key write also marks queued
fills as overtaken and sweeps the set in the next cycle, before any lookup.

2.2 Size
--------

The model has one set of two ways, two lines in that set, two half-lines a
line, two ports with two stream-buffer entries each, and the two-entry fill
queue. With two ways the tree pseudo-LRU reduces to the bit that chooses within
the pair, and the sibling of a way is the other way. Lines and ways are
scalarsets, so states that differ only by a renaming of them merge. The data
arrays hold the identity of the line that wrote each half-line, and are
undefined once the tag is written invalid.

2.3 Properties
--------------

The properties below are checked as assertions at the step named or as
invariants.

.. table:: Properties of the pipeline model

   ==============================================================  ==============================
   property                                                         design review item
   ==============================================================  ==============================
   lookup returns another line's data (L3 hit under a valid tag)    DR1
   two queued fills never share a victim way (invariant)            DR2
   line fetched twice (allocation of a line that is valid or has    DR3
   a live fill, for a lookup not met by a configuration change)
   line installed in two ways (at the tag write and at each read)   DR3
   stream buffer serves data from before a configuration change     DR8 and stream buffers
   read left without its fill                                       .
   ==============================================================  ==============================

2.4 Variants
------------

Each variant breaks the rule listed below and must fail on the property named.

.. table:: Broken variants of the pipeline model

   =======  ===================================================  ====================================================
   variant  rule broken                                          expected failure
   =======  ===================================================  ====================================================
   1        data written before the tag is invalidated           lookup returns another line's data
   2        no sibling rule                                      two queued fills never share a victim way
   3        fill entry retires at its tag write                  line fetched twice
   4        stream buffers not cleared by a change               stream buffer serves data from before a configuration
                                                                 change
   5        lookups in flight load the stream buffer             stream buffer serves data from before a configuration
                                                                 change
   =======  ===================================================  ====================================================

A run with the hold after the tag write cut from 2 cycles to 1 also passes, so
the specified hold has one cycle of margin. With no hold (variant 3) a lookup
that read the tag one edge before the tag write misses the array and the fill
entry in L3.

3 Running the models
====================

``make model`` generates every variant into ``build/model/``, translates it with
rumur (2 threads, deadlock detection off), compiles the verifier with
``gcc -O2 -mcx16``, runs it under a 300 s limit and checks the outcome. Variant
0 must end with "No error found". Every other variant must fail on its named
property, and a variant that passes, fails on another property or runs out of
time fails the target. ``MODEL_TASKSET`` sets a CPU list (for example
``taskset -c 12,14``). The results of one run on 2 cores are listed below.

.. table:: Results of make model

   ==========  =======  ============================  ==========  ========
   model       variant  result                         states      time
   ==========  =======  ============================  ==========  ========
   messages    0        no error found                 3,826,640   112 s
   messages    1        fails as expected              20,804      0 s
   messages    2        fails as expected              56,145      1 s
   messages    3        fails as expected              131,830     2 s
   messages    4        fails as expected              212         0 s
   messages    5        fails as expected              401         0 s
   messages    6        fails as expected              472         0 s
   messages    7        fails as expected              276,866     4 s
   messages    8        fails as expected (liveness)   3,826,584   93 s
   pipeline    0        no error found                 951,303     129 s
   pipeline    1        fails as expected              748,325     83 s
   pipeline    2        fails as expected              43,603      4 s
   pipeline    3        fails as expected              9,502       0 s
   pipeline    4        fails as expected              341         0 s
   pipeline    5        fails as expected              310         0 s
   ==========  =======  ============================  ==========  ========

The state count of a failing variant is the number explored before the first
counterexample, which varies from run to run with two search threads. The
whole target takes about 8 minutes. In the message model the search takes
about 55 s and the liveness pass the rest of the run.

4 What the models leave out
===========================

The message model leaves out the following.

- The 16 halfwords of a line (cut to 2 entries), the return delay L, the
  6-edge discard after an abort and the edge 34 time-out as a time. Late
  halfwords of an aborted burst are assumed never to be written, which is the
  timing rule of the Awasa-XIP interface (section 9.3).
- The rate of the data FIFO. The flash cannot be stalled, so depth 8 relies on
  the core side reading one entry a cycle, and no install or other work may
  hold the reader back. With 2 entries a line the model cannot overflow it.
- Gray coding and metastability of the pointers, which are replaced by the
  ordering rule that the status is seen before the pointer change.
- Hits as a rule of their own (a read of a present line completes at once and
  changes no state), the window map and its ERROR, the tag sweep duration and
  the wait of a key write for the AES engine.
- The command FIFO filling up, because at most two commands are outstanding.

The pipeline model leaves out the following.

- The four-way tree. The 3-bit tree, a victim in the other pair and the sibling
  rule across pairs are not checked. The model checks the rule within one pair.
- More than one set, the window map, parity, ERROR responses, the PHY reset and
  the post-reset sweep. A sweep takes one cycle for the one set.
- Flash timing: the data of a fill may arrive in any cycle after allocation.
- Background lookups across a line boundary (they fall in another set) and
  after a first word that was served by a lookup rather than the stream buffer.
- Latency figures and a liveness property.

5 Findings
==========

5.1 Abort register rewritten inside the toggle crossing
-------------------------------------------------------

The specified rule lets the miss sequencer rewrite the abort register and flip
the toggle again before the PHY side has taken the previous flip (variant 7).
The aborted transaction's last entry can arrive before the PHY side sees the
flip, because an abort can come in the last flash cycles of a prefetch. The
register is then released, and the next abort can follow within a few ``clk``
cycles. The PHY side takes a flip up to 68.3 ns (8.2 ``clk`` cycles) after it,
that is the 8.333 ns crossing bound, two synchronizer flops and the edge that
loads the pending number. Two flips inside that time can cancel, so the second
abort is lost, or the number can be sampled while it changes, which leaves a
pending abort for an arbitrary transaction. Such a number can abort a prefetch
that a demand has joined, and the read then completes with ERROR.

The counterexample, in the order of events, is as follows.

1. Port C misses line X. Demand fill X (number n) and prefetch X+1 (n+1) are
   queued and both commands are written.
2. The flash serves X and starts the prefetch X+1.
3. In the last 3 flash cycles of the prefetch, port C misses line Y, which has
   no fill. The miss sequencer writes n+1 into the abort register and flips the
   toggle. The queue is full (the end entry of X is still in the data FIFO), so
   the miss waits.
4. The end entry of X and then the complete prefetch X+1 arrive, before the
   PHY side has taken the flip. The core side discards X+1 and releases the
   register.
5. The waiting miss allocates demand fill Y (n+2) and prefetch Y+1 (n+3), and
   both commands are written.
6. Port S misses line Z, which has no fill. The miss sequencer writes n+3 and
   flips the toggle again, still before the PHY side took the first flip.

The fix that the model checks (variant 0) is that the miss sequencer sends an
abort only when the register is free and at least 9 ``clk`` cycles have passed
since the previous flip. A demand miss that finds the register not ready
leaves the prefetch to complete, and that prefetch is then installed normally.
A testbench case can time step 3 within 3 ``phy_clk`` edges of the last
halfword of the prefetch and step 6 within 2 ``clk`` cycles of step 4. It
checks that the flash sequencer sees two separate aborts or none, never aborts
a transaction whose number was not sent, and that no read completes with
ERROR.

5.2 Install writes in the interface text
----------------------------------------

The Awasa-XIP interface (section 5.3) names the second install write as the
even doublewords of both half-lines. Both are in the even macro of the way, at
two addresses, and a single-port macro takes one address a cycle. The model
writes half-line 0 (both macros at address set and 0) and then half-line 1.
The text should name the writes by half-line. No counterexample depends on the
order of the two data writes.

6 Decisions
===========

The points below were not fixed by the specification and were decided as
stated to write the models. Each one should go into the specification.

.. table:: Decisions taken in the models

   ===  ===========================================================================
   no.  decision
   ===  ===========================================================================
   1    An aborted fill keeps its queue entry until its last entry arrives, so the
        core side knows which transaction the next data entries belong to.
   2    A read never joins a fill that a flush or key write overtook. A prefetch
        so overtaken is dropped or aborted like any other, and the prefetch
        condition "no fill queued" counts only fills that are neither aborted nor
        overtaken.
   3    A demand that joins a fill, or turns a prefetch into a demand fill, counts
        as a demand miss for the next-line prefetch.
   4    A miss with the queue full drops or aborts the prefetch at once and then
        waits. When an entry frees it joins or allocates without a new lookup,
        ahead of the L3 miss of the same cycle. The design differs here: it
        looks the read up again (Awasa-XIP interface, section 8), so the read
        can then hit or be answered under a newer configuration.
   5    Commands are written in queue order, in any cycle after allocation, so a
        queued prefetch can be dropped until its command is written.
   6    The abort toggle is part of the abort register. The core side's clear on
        a PHY reset sets it to 0, because the PHY side's synchronizer and last
        seen toggle leave reset at 0. The PHY side's clear holds its last seen
        toggle equal to its synchronizer, and detects no abort while it clears.
   7    A core reset flips the toggle back and clears the number, and the PHY
        side can take that as an abort before the reset status arrives. A pending
        number equal to a starting demand's number is then neither honoured nor
        dropped, and the clear removes it.
   8    The SRAM does one operation a cycle: the sweep, else a lookup, else an
        install write. A request in L1 (a lost one or a background lookup too)
        is a registered request, and it blocks install writes.
   9    A configuration change takes effect at an edge. A stream-buffer load at
        that edge loses to the clear. Lookups in L1 to L3 and reads waiting for
        fills at that edge never load a stream buffer, while address phases
        that end at that edge are looked up under the new configuration.
   10   A read answered from the fill buffer loads its port's stream buffer like
        a hit, unless rule 9 forbids it.
   11   A demand replaces a background lookup that is still in the port's L1
        register, and the background lookup is dropped.
   12   Each queue entry holds its own line until it is installed, and installs
        take place in queue order.
   ===  ===========================================================================
