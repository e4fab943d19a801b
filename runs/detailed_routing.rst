.. ============================================================================
.. detailed_routing.rst
.. Run record: detailed routing over the SRAM columns
.. ============================================================================

=====================================================
Run record: detailed routing over the SRAM columns
=====================================================

1 Symptom
=========

The first detailed route (run R1, on the global routes of run P9) fell from
26,445 violations to 3,697 in three iterations and then stalled. After 14
iterations, over 20 minutes each towards the end, it still had 1,873, and it
was stopped. The router's report after iteration 10 placed them as follows.

.. table:: Violations of run R1 after iteration 10

   ======  ====================  ==========  =============================
   count   kind                  layer       place
   ======  ====================  ==========  =============================
   855     short, signal-supply  Metal4      over the data macros
   368     short, signal-supply  Metal5      over the data macros
   209     cut spacing           Via4        over the data macros
   193     short, signal-signal  Metal5      over the data macros
   243     spacing               Metal4      over the data macros
   121     short and spacing     TopMetal1   over the data macros
   11      other                 Metal2      in the core
   ======  ====================  ==========  =============================

2 Diagnosis
===========

Every data bus of the SRAMs (``A_DIN``, ``A_BM``, ``A_ADDR``) is shared by the
four macros of a column, whose pins face two different channels, and the
placer also put logic into both channels. Each such net therefore crosses a
macro pair. The SRAMs obstruct Metal1 to Metal3 whole, but Metal4 only in
upright strips with gaps, and their ``VDD!`` and ``VSS!`` pins stand on Metal4
in the periphery. The global router counted the gaps as capacity and sent
nets through them, where the detailed router could not avoid the supply pins
and the vias of the Metal5 stripes that join them.

A Metal4 obstruction over each macro (commit 53bd031, run R2) removed the
Metal4 routes, and the router fell to 1,274 violations by iteration 4, but
they moved to Metal5 (330 shorts) and TopMetal1 (460 shorts and spacing
faults) over the same macros, and iteration 5 ran for over 25 minutes without
a count. It was stopped.

Two further changes were tried on the outline of RTL freeze (run P10). With
Metal4, Metal5 and TopMetal1 all obstructed over the macros (run P11), every
crossing had to go round through the spine, and global routing had not
cleared its overflow after 20 extra iterations. With the placer kept out of
the pin channels by soft blockages (run P13), area rose to 58.0% and setup
on global routes to -0.183 ns; it was stopped at its second iteration once
run P12 had converged.

3 Fix and result
================

Run P12 keeps Metal4 obstructed and gives the global router half its Metal5
and TopMetal1 capacity over each macro (commit ee5b2d4), since the supply
stripes and their vias take more of those layers there than its blockage
count shows. Fewer nets cross the columns, and those that do find room.

.. table:: Detailed routing before and after

   =====  =================================  =========  ===========  ============  =========
   run    change                             grt WNS    iteration 3  last          minutes
   =====  =================================  =========  ===========  ============  =========
   R1     none                               -0.573     3,697        1,873 (14)    about 120
   R2     Metal4 obstructed                  -0.573     1,320        1,274 (4)     stopped
   P12    and Metal5, TopMetal1 at 0.5       -0.167     452          0 (20)        about 40
   =====  =================================  =========  ===========  ============  =========

The adjustment costs timing on global routes, since repair has to buffer the
longer shared buses (initial WNS -2.237 ns at ``A_DIN`` of ``u_data_w1_odd``,
-0.167 ns after repair).
