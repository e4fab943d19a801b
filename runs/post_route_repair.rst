.. ============================================================================
.. post_route_repair.rst
.. Run record: repair on extracted parasitics after routing
.. ============================================================================

==========================================================
Run record: repair on extracted parasitics after routing
==========================================================

1 Trials on the routed database of run P12
==========================================

Run S1 signed off P12's routed database at -2.112 ns of setup, with slew,
capacitance and hold misses that the repairs on global routes had not seen.
The repair stage reads the routed database, extracts it with the kit's
rules and sign-off's cut resistances, repairs slew, capacitance, setup and
hold, and routes the changed nets again. Five trials on P12 (runs T1 to T5)
decided its form.

.. table:: Trials of the repair stage on P12

   ====  =====================================================  =================================================
   run   change                                                 result
   ====  =====================================================  =================================================
   T1    one round, changed cells locked around legalization    DPL-0033, the padding check fails beside locked
                                                                cells; legalization now moves any cell and its
                                                                nets are routed again
   T2    incremental global route around the repairs            GRT-0703 inside repair_timing; the guides are
                                                                now made again for every net
   T3    extraction in the repair session                       DRT-1010 on non-orthogonal wires, since
                                                                extraction rewrites the routed wires; it now
                                                                runs on a written copy in a session of its own
   T4    one round at unit capacitance, then antenna rounds     -0.001 ns after repair, -0.989 ns after the
                                                                antenna rounds; insert_buffer crashed once in
                                                                makeNewName without a name given
   T5    three rounds, capacitance scaled per corner            converges, table below
   ====  =====================================================  =================================================

Trial T4 read one SPEF for both corners at unit
capacitance, and reached -0.001 ns there. Sign-off scales the extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the
same database then read -0.989 ns after its antenna rounds. The flow now
writes a SPEF a corner with that scale. The rerouted nets that go round a
macro column also come out longer than the placement estimate that repair
gives a changed net, so the stage repairs in rounds, each on a new
extraction.

.. table:: Repair rounds of run T5 on P12 (slow-corner setup, fast-corner hold)

   =====  =========  =========  =========  ==========  =============  =============
   round  WNS (ns)   TNS (ns)   hold (ns)  electrical  cells changed  nets rerouted
   =====  =========  =========  =========  ==========  =============  =============
   0      -2.112     -62.464    -0.039     111         .              .
   1      -0.754     -6.037     +0.041     48          896            1,216
   2      -0.359     -2.947     +0.043     48          145            297
   3      -0.217     -2.493     +0.043     48          73             176
   =====  =========  =========  =========  ==========  =============  =============

Run T5 stopped after its last round without writing its database, since
its script was edited while it ran (openroad reads a script as it goes),
so its antenna rounds were not run. Round 0 gives exactly the figures of sign-off run S1 on the same database,
so the stage's extraction and corner scales are sign-off's. Every round
routed to 0 violations. Repair_timing stops each round with RSZ-0062 on
the read-data paths into ``ahbc_hrdata`` and ``ahbs_hrdata``, and 48 slew and
capacitance misses stay: ``A_DIN`` and ``A_ADDR`` nets that a macro pair shares
along its pin channel, ``A_DOUT`` nets just over their 0.06 pF, and six
buffers over their load that repair_design passed over. A trial on the
database of round 2 that gave each such macro pin a buffer beside it and
swapped the six buffers for strong ones left no miss on the estimate (42
pin buffers), and the stage now does that in every round. The antenna
fault of S1 at ``A_DIN[46]`` of ``u_data_w0_odd`` went with one such buffer.

2 Clean run C1
==============

Clean run C1 built the design from an empty build folder with the fitted
layer RC, the per-round stage and the pin buffers (commit f2e9824). Global
route estimated -0.016 ns at the slow corner, and the routed database
extracted at -0.212 ns, so the estimate now lies within 0.2 ns of the
extraction. Each row of the table below gives a database and the changes
of the round that starts from it. The last row is the final database after
the antenna round.

.. table:: Repair rounds of clean run C1 (slow-corner setup, fast-corner hold)

   ==============  =========  =========  =========  ==========  ===========  =============  =============
   database        WNS (ns)   TNS (ns)   hold (ns)  electrical  pin buffers  cells changed  nets rerouted
   ==============  =========  =========  =========  ==========  ===========  =============  =============
   routed          -0.212     -1.718     +0.021     25          9            570            714
   round 1         -0.283     -1.449     +0.067     5           3            80             148
   round 2         -0.096     -0.408     +0.080     1           1            7              17
   round 3, final  -0.104     -0.407     +0.080     0           .            .              .
   ==============  =========  =========  =========  ==========  ===========  =============  =============

The first round made setup worse on extraction while its estimate improved,
because its new buffers and their rerouted nets were timed on placement
estimates. Rounds 2 and 3 repair without new buffers (see below), and the
final database misses by 0.104 ns on the flow's extraction and by 0.163 ns
at sign-off, on the read-data paths (record "Read-data path after
routing"). No electrical or antenna fault is left, and routing ended with
no violation in every round.

C1 took four calls of ``make signoff`` on the same build folder. The first
stopped in round 3 with RSZ-0074, since repair_timing rebuffers from the
global routes that earlier rounds had made in the same session, and the
rounds became sessions of their own. The second stopped in round 1 on
``aes_keystream[249]_reg``, which the timer prints without the database's
escapes. The third crashed (signal 11) in round 3 in getPinGridPositions
while rebuffering from the database's guides, and rounds 2 and 3 now repair
setup without buffering. Each fix changed only the repair stage, so the
stages before it were reused by their stamps.
