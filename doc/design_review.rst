.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=============================
Awasa-XIP design review
=============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. A second reading of the
plan added findings DR17 to DR20, and the review of release 3.0 (spare cells
and the key lock) findings DR12 to DR16, which keep that review's numbers.
Each finding gives a failing case, its severity, the fix now in the
specification, and the test or run that covers it. The findings and their
status are listed below.

.. table:: Review findings

   =====  ==============================================  ========  ==============================================  ==============================
   id     failing case                                    severity  fix                                             covered by
   =====  ==============================================  ========  ==============================================  ==============================
   DR1    a fill overwrites a victim's data while the     serious   four-write install: tag invalid, even and odd   pipeline model; bench
          victim's tag is still valid, so a hit returns             doublewords, tag valid                          ``basic``, ``cases``
          the new line's data with OKAY
   DR2    two queued fills in one set take the same       serious   allocation counts as an access; a victim equal  pipeline model; bench
          victim way, and the second overwrites the                 to the other fill's takes its sibling           ``cases``
          first
   DR3    a lookup across the tag write misses both the   minor     the fill keeps matching until every lookup      pipeline model; bench
          array and the retired fill entry, and the line            that read the old tag has passed L3             ``basic``
          is fetched twice
   DR4    the miss latency of 5 edges is not guaranteed   serious   data FIFO write pointer bounded to 3 ns; one    bench ``latency`` (run B6);
          with the pointer bounded to one core period               register stage into ``hrdata``; 6 edges with    SDC bound checked at
                                                                    the three-stage synchronizer (DR18)             sign-off (run S1)
   DR5    the first fetch after ``rst_n`` is lost, or     serious   resets timed as inputs; first address phase     bench ``reset_core``
          the port and the post-reset sweep deadlock                taken; ``hreadyout`` low until the sweep ends;
                                                                    sweeps before ports
   DR6    an aborted prefetch's halfwords are taken as    serious   transaction numbers, prefetch flag, abort       message model; bench
          the next fill's, or a late abort kills a                  honoured only for its transaction, an end mark  ``prefetch``
          demand fill                                               for every transaction
   DR7    a reset of one domain alone leaves the Gray     serious   both sides of both FIFOs cleared by either      message model; bench
          pointers out of step, and stale data is read              domain's reset; PHY reset answers waiting       ``reset_phy``, ``reset_core``
          with OKAY                                                 reads with ERROR
   DR8    stream buffers survive window, key and flush    serious   a window write, key write or flush empties      pipeline model; bench
          commands and serve old plaintext                          both buffers                                    ``config``
   DR9    about 375 signals from the north ports must     serious   tag macro moved to the south end of the spine;  run P12: global and detailed
          pass two 80 um gaps beside the tag macro                  236 um band across the north of the die         route clean
   DR10   SRAM input hold of about 1 ns at the slow       serious   the SRAM clock pins hang on a branch about      run P12: no hold cell at an
          corner would take about 1,600 of the ECO's                0.7 ns ahead of the register tree               SRAM input
          1,860 allowed changes
   DR11   the AES round was given 8.083 ns, and the       minor     budgets corrected in the plan (7.0 ns round,    trial synthesis of the AES
          window-count swing was misstated                          1,440 cells across the window range)            engine
   DR12   a spare flop clocked from a gated leaf never    serious   every spare flop hangs on an ungated register   clock tree stage check;
          captures the key lock, and scan shift hides it            subtree leaf of its chain's clock (plan         floorplan check and its case `
                                                                    section 15.4)                                   `floorplan_spare_gated_clock``
   DR13   a key lock decoded at another point of the      serious   the lock is set by the header decode that       bench ``config`` and ``cases``
          packet sequence is lost after a payload word,             accepts a flush, at the same point (interface   of the patched testbench;
          or set by one                                             section 7.4)                                    equivalence of
                                                                                                                    ``awasa_xip_meco``
   DR14   the patched RTL's own synthesis keeps no        serious   a hand-written gate-level patch on base nets,   plan section 15.5; equivalence
          header decode net, and too few spares lie near            16 gates and a flop, every type twice over      of ``awasa_xip_meco``
          the parser                                                within 180 um of the parser
   DR15   spares change the frozen level that the 2.x     serious   a new base revision: both levels rebuilt and    runs D2 and R12; ECO census
          ECO and views were made against                           signed off, the ECO taken again, new views      case
                                                                                                                    ``eco_checks_spare_changed``
   DR16   a scan shift clears the lock without ``rst_n``  minor     the chip asserts ``rst_n`` when it leaves test  interface section 7.4 and
                                                                    mode                                            integration notes section 4;
                                                                                                                    not tested
   DR17   a demand read in flight at a window write,      serious   a lookup or fill in flight at the change may    pipeline model; bench
          key write or flush refills the cleared stream             answer its waiting read but never leaves data   ``config``
          buffer with old data, served later with no                in a stream buffer
          wait state
   DR18   each reset clears flops of the other, running   serious   the other domain's reset is synchronized on     message model; bench
          domain asynchronously, so logic that samples              assertion too and used as a synchronous clear;  ``reset_phy``, ``reset_core``,
          the FIFO state sees half-cleared values                   pointers cross through three flops so the       ``reset_both``
                                                                    clear arrives first
   DR19   halfwords still in flight after a prefetch      serious   the PHY's return delay is specified (at most    message model; bench
          abort are taken as data of the next fill                  4 edges); after an abort the flash sequencer    ``prefetch`` with L = 0 and 4
                                                                    discards halfwords for 6 edges and ends the
                                                                    transaction with a separate end-mark entry
   DR20   a miss during a key write whose words arrive    serious   key words are collected in a staging register   bench ``config``
          slowly is decrypted with half the old and half            and copied into the slot in one cycle, only
          the new key                                               between two lines' keystreams
   DR21   a read waiting across a window write and then   serious   the fill keeps the slot's previous key, since   bench ``config_order`` of the
          a key write to its slot is answered with the              the slot is written only after its keystream    testbench patch
          old window's line under the new key                       (interface section 6)                           ``eco/config_order_tb.patch``;
                                                                                                                    its bad case
                                                                                                                    ``config_order_unmend.patch``
   =====  ==============================================  ========  ==============================================  ==============================

2 Status
========

The bench runs named above for DR1 to DR20 pass on the frozen RTL (run B6 of
the runs table), and both protocol models pass with their planted variants
failing.

DR4 is covered by bench run ``latency``, which sweeps the phase of
``phy_clk`` against ``clk`` in eighths of the core period, two seeded ratios
within 0.25% of 20 ns, and a locked 5:12 ratio in which PHY edges meet core
edges in one time step. The worst critical word arrives 5 edges after its
PHY edge in every phase and 6 edges only in the locked case, which stands in
for a pointer that just misses a core edge. The 3 ns bound on the pointer is
timed by sign-off (run S1).

DR9 is covered by run P12: global routing has no overflow at the spine's
north mouth, and detailed routing ends with no violation. DR10 is covered by
run P12: the SRAM clock branch arrives 0.740 ns ahead of the register tree
at the slow corner, and none of the 266 hold cells of the final database
drives an SRAM input. DR18 needed a second fix: the first version cleared
the PHY side's pointers from an asynchronous status and failed
``reset_phy`` (run B3).
