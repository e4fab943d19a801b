.. ============================================================================
.. handoff_views.rst
.. Run record: hand-off views and their timing check
.. ============================================================================

=====================================================
Run record: hand-off views and their timing check
=====================================================

1 Views built
=============

Run V1 built the hand-off views of the frozen level with ``make views`` on
the final database of sign-off run S1 (the routed database of run P12), and
checked them with ``make views-check`` and ``make views-check-selftest``.
The views listed below land in ``build/views/awasa_xip``. None of them is
committed.

.. table:: Views of run V1

   ==================================  ===========================================  ========================
   file                                content                                      written by
   ==================================  ===========================================  ========================
   ``awasa_xip.gds``                   streamed layout, copied                      ``make views``
   ``awasa_xip.lef``                   abstract, 244 pins, VDD and VSS on 38        ``write_views.tcl``
                                       TopMetal1 stripes each, Metal1 to
                                       TopMetal1 obstructed whole
   ``awasa_xip.v``                     netlist, 44,568 instances, no fill or        ``write_views.tcl``
                                       antenna cell, no supplies
   ``awasa_xip_physical.v``            netlist with 136,506 fill cells, 153         ``write_views.tcl``
                                       antenna diodes and the supplies
   ``awasa_xip_CORNER.spef``           parasitics at each of the three corners      ``write_views.tcl``
   ``awasa_xip_CORNER.lib``            timing model at each corner, mode ``func``   ``write_timing_view.tcl``
   ``awasa_xip_func.sdc``, ``_shift``  the modes' SDCs, copied                      ``make views``
   ``awasa_xip_pins.csv``              pin order: pin, direction, side, layer,      ``pin_order.tcl``
                                       centre in um
   ==================================  ===========================================  ========================

The parasitics are extracted once with the kit's pattern rules and sign-off's
cut resistances, and scaled to the slow and fast corners through the SPEF's
capacitance unit (1.12 and 0.88). Each of the three SPEFs equals sign-off's
own of run S1 except for its date line. Each timing model is written in an
openroad session of its own, with that corner's Liberty views and SPEF only,
from a copy of the functional SDC without ``set_driving_cell``. The pin order
lists the north edge, then the south edge, each from the west, and then the
supply stripes (side ``core``).

2 Model check
=============

The check times the block and each model at their ports under the same
conditions, in separate sessions, and compares the figures. The block is
read flat with the corner's Liberty views and SPEF, the model through a
wrapper netlist. Every input arrives at 0 against one clock at a time with an
ideal transition, every output drives the specification's 20 fF, and neither
side has uncertainty or derate, since the model is written without them.
Inputs give their setup and hold requirement for each transition, outputs
their latest and earliest clock-to-output. A difference over 10 ps, an arc on
one side only, or a side that does not run fails the check.

The comparison at 20 fF is given below, as model minus block for the worst
figure of each kind. Every corner has 271 setup and 271 hold figures, and
194 latest and 194 earliest clock-to-output figures.

.. table:: Model against block at 20 fF

   ================  ============  ===========  =====================  ========  ==============================
   corner            setup (ps)    hold (ps)    clock-to-output (ps)   faults    ports over 10 ps
   ================  ============  ===========  =====================  ========  ==============================
   slow_1p08V_125C   -7.53         +0.01        -105.16                4         ``ahbs_hrdata[1]`` rise
   typ_1p20V_25C     -4.68         -0.01        -66.42                 4         ``ahbs_hrdata[1]`` rise
   fast_1p32V_m40C   -2.54         -0.01        -40.88                 6         ``ahbs_hrdata[1]`` rise,
                                                                                 ``scan_out[0]`` -10.0 ps
   ================  ============  ===========  =====================  ========  ==============================

The check therefore fails at every corner. Its report at the slow corner
reads::

    latest       194   -105.16  ahbs_hrdata[1] clk rise
    FAIL: ahbs_hrdata[1] clk latest rise: model 3.92208 ns, block 4.02724 ns, -105.2 ps over 10 ps

3 Cause
=======

The register ``ahbs_hrdata[1]_reg`` is the last flop of scan chain 4, and
``scan_out[4]`` hangs on its Q net without a buffer. The load on
``scan_out[4]`` thus slows ``ahbs_hrdata[1]``: its Q net carries 0.1042 pF
with no port load and 0.1242 pF with 20 fF, and the clock-to-output rises
from 3.818 ns to 4.027 ns. A model arc depends only on the load of its own
pin, so it cannot show this. Seven of the nine ``scan_out`` ports hang on a
functional flop's net in the same way. Through the timer's worst-slew merge
at gate outputs, the same loads also move the setup of some ``ahbs_haddr``
inputs by up to 7.5 ps.

The model itself is written correctly. The table below gives the worst
differences with no port load, and at the slow corner with 20 fF on every
output except ``scan_out``.

.. table:: Model against block with the scan-out loads removed

   ================  ==================  ============  ===========  =====================
   corner            port load           setup (ps)    hold (ps)    clock-to-output (ps)
   ================  ==================  ============  ===========  =====================
   slow_1p08V_125C   none                +0.01         +0.01        -0.30
   typ_1p20V_25C     none                +0.01         -0.01        +0.17
   fast_1p32V_m40C   none                +0.01         -0.01        -0.11
   slow_1p08V_125C   20 fF, not scan     +0.01         +0.01        -7.05
   ================  ==================  ============  ===========  =====================

The last 7 ps is wire resistance between the output buffer and the pin, which
a model's load table leaves out (``ahbc_hrdata[18]``). The fix belongs in the
flow: a buffer on every ``scan_out`` port after scan stitching, so that no
functional net carries a port load. The ``scan_out[0]`` fault at the fast
corner comes from its long wire beyond the last repair buffer, and the same
port buffer would shorten it.

4 Bad cases
===========

The check was seen to fail on each bad case in ``tests/cases`` with the
faults that the case expects.

.. table:: Bad cases

   ============================  =========================================  ===================================
   case                          spoiled view                               check result
   ============================  =========================================  ===================================
   ``views_model_spoiled_arc``   rising setup of ``cfg_valid`` 50 ps short  -50.0 ps at ``cfg_valid``
   ``views_model_driven_clock``  slow model from the SDC with its driving   924 faults, setup -427 ps, hold
                                 cells                                      +420 ps, clock-to-output +444 ps
   ``views_lef_no_supply``       abstract without its VDD pin               3 faults, VDD missing
   ============================  =========================================  ===================================

The driven clock case shows why the models are written from an SDC without
``set_driving_cell``: the ``sg13g2_buf_2`` that the SDC puts on ``clk``
drives the root of the tree, and its delay of about 0.4 ns enters every arc.

5 Runs V2 to V7
===============

Run V2 built the frozen level's views on the final database of release run
R1 (identical to R2's) and ran ``make views-check views-check-selftest``.
Every ``scan_out`` has its own buffer there, and the check passes at every
corner:

.. table:: Model against block at 20 fF, run V2 (frozen level, R1)

   ================  ============  ===========  =====================  ========
   corner            setup (ps)    hold (ps)    clock-to-output (ps)   faults
   ================  ============  ===========  =====================  ========
   slow_1p08V_125C   +0.01         +0.01        -2.21                  0
   typ_1p20V_25C     +0.01         +0.00        -2.41                  0
   fast_1p32V_m40C   +0.01         +0.00        -2.18                  0
   ================  ============  ===========  =====================  ========

The three bad cases failed as expected. The worst difference, at
``ahbs_hresp``, is the wire resistance between its output buffer and the pin.

Run V3 built the ECO level's views (``make views-check-eco``) on the ECO
database of run E2, whose updated kit was then written from the kit's own
later Liberty revision. The check failed with 196 faults at the slow corner,
almost all on the earliest clock-to-output of the outputs (up to +36.5 ps at
``scan_out[0]``, model later than block), and on the same long
``ahbs_hrdata[2]`` output net as the frozen level of C1 (-107.8 ps). The
later revision gives input pins a rise and fall capacitance range, so the
block's minimum path sees smaller loads than its maximum path, while the
model's delay table holds one value for both: in the block ``scan_out[0]``
reads 2.683 ns earliest and 2.749 ns latest, in the model 2.744 ns for both.
A model that reads later than the block at its earliest clock-to-output is
optimistic for hold at the chip. The updated kit is now written from the
platform's Liberty (commit 73b8b67), which has no such range.

Run V4 built and checked the ECO level's views in the same way on the ECO
database of trial E3, whose updated kit is written from the platform's
Liberty (commit 73b8b67), on the final database of release run R1. The check
passes at every corner: setup and hold within 0.01 ps, clock-to-output
within 2.50 ps (slow), 2.43 ps (typical) and 2.27 ps (fast), each at
``ahbs_hresp``, and the three bad cases failed as expected. The views of the
ECO database of release run R2, whose kit still came from the later
revision, were not built.

Run V5 built and checked the ECO level's views (``make views-check-eco
ECO_VIEWS_PREREQUISITES=``) on the ECO database of trial E5 (commit
657e678, on R2's frozen database). Release run R3 builds that database
again from a clean checkout, with the same DEF and netlist files, so these
are the views of the released ECO level. The check passes at every corner:

.. table:: Model against block at 20 fF, run V5 (ECO level, E5)

   ================  ============  ===========  =====================  ========
   corner            setup (ps)    hold (ps)    clock-to-output (ps)   faults
   ================  ============  ===========  =====================  ========
   slow_1p08V_125C   +0.01         +0.01        -2.22                  0
   typ_1p20V_25C     +0.01         +0.01        -2.01                  0
   fast_1p32V_m40C   -0.01         +0.00        -1.99                  0
   ================  ============  ===========  =====================  ========

The worst clock-to-output difference is again at ``ahbs_hresp``, and the
three bad cases failed as expected.

Runs V6 and V7 built and checked the views of both levels again on release
run R3's own build folder, at commit 657e678 (``make views-check
views-check-selftest VIEWS_PREREQUISITES=`` and ``make views-check-eco
ECO_VIEWS_PREREQUISITES=``, side by side on 4 and 3 threads). Both pass at
every corner, and their bad cases failed as expected. V6 (frozen level)
gives the figures of V2 within 0.02 ps, and V7 (ECO level) those of V5:

.. table:: Model against block at 20 fF, runs V6 and V7 (release run R3)

   ================  ==========================  ==========================
   corner            frozen (V6): worst ps       ECO (V7): worst ps
   ================  ==========================  ==========================
   slow_1p08V_125C   -2.21 (``ahbs_hresp``)      -2.22 (``ahbs_hresp``)
   typ_1p20V_25C     -2.41 (``ahbs_hresp``)      -2.01 (``ahbs_hresp``)
   fast_1p32V_m40C   -2.18 (``ahbs_hresp``)      -1.99 (``ahbs_hresp``)
   ================  ==========================  ==========================

Setup and hold arcs lie within 0.01 ps in both.

6 Shift mode, runs V8 and V9
============================

Runs V8 and V9 added timing models of the shift mode to both levels, on the
databases of V6 and V7 (``make views views-check views-check-selftest
VIEWS_PREREQUISITES=`` and ``make views-eco views-check-eco
ECO_VIEWS_PREREQUISITES=``, on 4 threads). Every model is now named by level,
mode and corner (``awasa_xip_func_slow_1p08V_125C.lib``), and each mode's
models are written from a copy of that mode's SDC without
``set_driving_cell``. The check reads each mode's own clocks and case
analysis, which in shift hold ``test_mode``, ``scan_en`` and ``rst_n`` high
with both clocks at 40 ns. The func models and their figures equal those of
V6 and V7 exactly, apart from the library name.

The shift models pass at every corner of both levels. Their worst
differences are given below, as model minus block.

.. table:: Shift models against block at 20 fF, runs V8 and V9

   ================  ======================  ======================
   corner            frozen (V8): setup,     ECO (V9): setup,
                     hold, clock-to-output   hold, clock-to-output
                     (ps)                    (ps)
   ================  ======================  ======================
   slow_1p08V_125C   -0.01, +0.01, -2.20     +0.01, +0.01, -2.22
   typ_1p20V_25C     -0.01, +0.00, -2.41     +0.01, +0.01, -2.01
   fast_1p32V_m40C   +0.01, +0.00, -2.17     +0.01, +0.00, -1.98
   ================  ======================  ======================

Each corner of the shift mode has 268 setup and 268 hold figures and 194 of
each clock-to-output, against 271, 271 and 194 in func. The ports that each
mode times are the same on both levels and are listed in the table below.

.. table:: Arcs by port and mode

   ==============================================  =======================  =======================
   ports                                           func                     shift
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
   ``scan_en``, ``test_mode``                      none, held low           none, held high
   ``haddr[1:0]`` and ``htrans[0]`` of both ports  none, not read           none, not read
   ==============================================  =======================  =======================

The modes therefore differ only at ``rst_n``. The scan flop
``sg13g2_sdfrbpq_1`` checks setup and hold on both D and SCD without a
condition on SCE, so the timer keeps the functional input checks with
``scan_en`` high and the scan input checks with it low. Figures common to
both modes differ by at most 0.29 ps. A func model given as the shift model
passes the shift check, because the shift case analysis disables its
``rst_n`` arcs on the model side as on the block side. The shift bad case
``views_model_shift_spoiled_scan_out`` lengthens the rising delay of
``scan_out[8]`` by 50 ps instead, and fails with +49.5 ps on its latest and
earliest rising clock-to-output. The func bad cases are renamed
``views_model_func_*`` and fail as before.

7 Release run R4, runs V10 and V11
==================================

Runs V10 and V11 built and checked the views of both levels on the build
of release run R4 (commit e5a8e96), whose databases equal those of a
rebuild at R3's commit file for file: ``make views views-check
VIEWS_PREREQUISITES=`` (V10) and ``make views-eco views-check-eco
ECO_VIEWS_PREREQUISITES=`` (V11), each on 4 threads, at the same commit.
``views-check`` runs the model check of both modes, the abstract's antenna
check and its chip top, and every bad case. Both passed, and all seven bad
cases of each level failed as expected (the three antenna cases, the
missing supply, the two func model cases and the shift model case).

.. table:: Models against block at 20 fF, runs V10 and V11 (worst setup,
   hold and latest clock-to-output, model minus block, ps)

   ================  =======================  =======================  =======================  =======================
   corner            frozen, func             frozen, shift            ECO, func                ECO, shift
   ================  =======================  =======================  =======================  =======================
   slow_1p08V_125C   +0.01, +0.01, -2.21      -0.01, +0.01, -2.20      +0.01, +0.01, -2.22      +0.01, +0.01, -2.22
   typ_1p20V_25C     +0.01, +0.00, -2.41      -0.01, +0.00, -2.41      +0.01, +0.01, -2.01      +0.01, +0.01, -2.01
   fast_1p32V_m40C   +0.01, +0.00, -2.18      +0.01, +0.00, -2.17      -0.01, +0.00, -1.99      +0.01, +0.00, -1.98
   ================  =======================  =======================  =======================  =======================

Each corner has 271 setup, 271 hold and 194 of each clock-to-output figure
in ``func``, and 268, 268 and 194 in ``shift``, as in V6 to V9, and the
figures equal those runs'. The abstracts carry antenna figures on all 242
signal pins (138 with a gate area, 102 with a diffusion area), and the chip
top gives on both levels:

.. table:: Antenna check at the chip top, runs V10 and V11

   ===========================  ==================  ==========  ==========  ============
   chip net                     block pin           expected    found       route (um)
   ===========================  ==================  ==========  ==========  ============
   into a plain input           ``ahbc_haddr[4]``   violation   1           1,049.88
   same, with a chip diode      ``ahbc_haddr[5]``   none        0           1,051.10
   into an input with a diode   ``ahbc_haddr[2]``   none        0           1,049.88
   from an output to a buffer   ``ahbc_hrdata[0]``  none        0           1,004.76
   ===========================  ==================  ==========  ==========  ============

8 Scan enable in the shift mode, runs V12 and V13
=================================================

Up to run V11 the shift SDC held ``scan_en`` high by case analysis, so no
mode timed the scan enable of any flop or clock gate, and a func model given
as the shift model passed the shift check. The shift SDC now leaves
``scan_en`` free, and times it against ``clk`` at the mode's port budget
(10 ns maximum, 0 ns minimum, against the mean clock arrival). Both cycles
of a scan test are then checked in the core domain, shift with ``scan_en``
high and capture with it low. Three forms were run through the sign-off
command's timing group on release run R4's databases (``signoff run
signoff/awasa_xip.toml --only timing``, and the same for the ECO level);
the first was not committed.

The first form also timed ``scan_en`` against ``phy_clk`` with
``-add_delay``, and cut each clock's arrival into the other domain by
``set_false_path -from CLOCK -through [get_ports scan_en] -to OTHER``. It
passed slack, electrical and clocks, but failed two checks on both levels.
The frozen level's lines follow.

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 288 s
           fail crossings/shift: clk to phy_clk: no bound on the paths to core_in_reset_reg/SCE, phy_alive_reg/SCE and 249 more; phy_clk to clk: no bound on the paths to abort_toggle_reg/SCE, abort_txn[0]_reg/SCE and 4737 more
   FAIL  exceptions   2 of 3 items passed, 288 s
           fail paths: 2 of 15 exceptions match no path in any mode: set_false_path at constraints/awasa_xip_shift.sdc:102, set_false_path at constraints/awasa_xip_shift.sdc:104

Without the false paths, the ``clk`` arrival into the PHY domain is held
to the 8.333 ns crossing bound, which its 10 ns budget alone exceeds. An
OpenROAD session of its own, with the views' parasitics and only the case
analysis removed, gave -6.41 ns at the slow corner into
``u_data_fifo.mem[29]_reg/SCE``, which ``scan_en`` reaches 2.12 ns after
the port.

The second form (commit 54b2da9) held the 251 scan enables of the PHY domain
high by case analysis on their pins, found by query: the 242 flops that
``phy_clk`` clocks and the nine clock gates on ``phy_clk``. Its timing group
passed on both levels. With ``scan_en`` free, however, the sign-off
command's crossing check searches the shift mode too, which it had skipped
as a mode that only shifts the chains, and it failed there:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 32 s
           fail qualified/u_cmd_fifo.mem[*]_reg: in mode shift, u_data_fifo.g_entry[0].u_gate.u_cell.GATE takes u_cmd_fifo.mem[*]_reg with no select, enable or clock gate that follows from a listed synchroniser out of clk [...] and 6 more

The case analysis puts every PHY flop on its scan input, so the listed
synchronizers no longer qualify the command FIFO's words. The third form
(commit e206123) disables only the setup and hold checks of those 251 pins
(``set_disable_timing -from CLK -to SCE``) and leaves the logic alone. The
crossing check then finds one more crossing in shift, the sampled PHY reset
``phy_alive_reg`` into the core's reset status, whose entry in both sign-off
configurations was listed for func alone and now names both modes. The
timing and crossing groups then pass on both levels (``--only
timing,crossings``). The constrained check notes the 242 flop inputs that no
mode times:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 296 s
           note: 242 register inputs are timed in no mode, by exceptions or case analysis: core_in_reset_reg/SCE, phy_alive_reg/SCE, phy_cs_n_reg/SCE and 239 more

The shift mode's figures are given below, and the func figures are R4's.

.. table:: Shift mode slack of the sign-off timing group with the third
   form, on release run R4's databases (ns)

   ================  ==============  ==============  ==============  ==============
   corner            frozen setup    frozen hold     ECO setup       ECO hold
   ================  ==============  ==============  ==============  ==============
   slow_1p08V_125C   +2.897          +0.247          +2.917          +0.239
   typ_1p20V_25C     +5.162          +0.142          +5.097          +0.128
   fast_1p32V_m40C   +6.359          +0.077          +6.302          +0.064
   ================  ==============  ==============  ==============  ==============

These equal R4's shift figures within 0.15 ps. The timed endpoints rose
from 23,798 to 28,537 on both levels, by the 4,739 scan enables of the
``clk`` domain. The early run of CI (``--early`` on the stitched placement)
passes with the third form. The paths from ``scan_en`` alone were read
in an OpenROAD session of their own, with the views' parasitics, and are
given below. The tightest setup path ends at a clock gate, whose check lies
earlier in the tree than a flop's.

.. table:: Worst slack of the paths from ``scan_en`` (ns)

   ================  =========================  =========================
   corner            frozen: setup, hold        ECO: setup, hold
   ================  =========================  =========================
   slow_1p08V_125C   +25.413, +0.504            +26.133, +0.399
   typ_1p20V_25C     +27.112, +0.260            +27.518, +0.210
   fast_1p32V_m40C   +28.080, +0.132            +28.321, +0.111
   ================  =========================  =========================

Every hold path ends at ``s_ahead_addr[31]_reg``. Runs V12 and V13 then
built and checked the views of both levels on the same databases (``make
views views-check VIEWS_PREREQUISITES=`` and ``make views-eco
views-check-eco ECO_VIEWS_PREREQUISITES=``, on 2 threads, with the third
form and its check). The shift models now carry setup and hold arcs of
``scan_en`` against ``clk``, and each corner has 270 setup and 270 hold
figures against 268 before. The arcs are given below, rise and fall.

.. table:: ``scan_en`` arcs of the shift models against ``clk`` (ns)

   ================  =========================  =========================
   corner            frozen: setup, hold        ECO: setup, hold
   ================  =========================  =========================
   slow_1p08V_125C   2.332 / 2.015,             1.623 / 1.480,
                     0.758 / 0.878              0.966 / 1.030
   typ_1p20V_25C     1.356 / 1.131,             0.956 / 0.840,
                     0.541 / 0.616              0.656 / 0.695
   fast_1p32V_m40C   0.798 / 0.689,             0.560 / 0.510,
                     0.411 / 0.459              0.473 / 0.497
   ================  =========================  =========================

The models of both modes pass at every corner on both levels, within
2.41 ps (frozen) and 2.22 ps (ECO) of the block, as in V10 and V11. The
check's block side now also reads the mode's disabled arcs, and its model
side only the clocks and the case analysis on ports, since what the mode
sets inside the block is already in the model. The new bad case
``views_model_shift_func_model`` gives the func model as the shift model,
and fails on both levels for the four missing arcs alone. The frozen
level's lines follow.

.. code-block:: text

   FAIL: scan_en clk hold fall: the block has 0.87795 ns, the model no arc
   FAIL: scan_en clk hold rise: the block has 0.75782 ns, the model no arc
   FAIL: scan_en clk setup fall: the block has 2.01471 ns, the model no arc
   FAIL: scan_en clk setup rise: the block has 2.33208 ns, the model no arc
   check_views shift slow_1p08V_125C: 4 faults

All eight bad cases of each level failed as expected.

9 Release 2.0, runs V14 and V15
===============================

Run V14 built the frozen level's views on release run R9's build with
``make views views-check VIEWS_PREREQUISITES=`` at commit 73408ca, on 4
threads. Every model passed its check, within 2.13 ps of the block at
every corner in both modes, and the chip-top antenna check gave the
expected results. Among the bad cases, the one with a dropped gate area
failed, as it should, but not with the message that its expectation named:
the westmost plain input of the north edge, which the case picks, is
``ahbc_haddr[3]`` on R9's database and was ``ahbc_haddr[4]`` on R4's, whose
antenna repair had left a diode on ``ahbc_haddr[3]``::

   FAIL: chip net long_input into pin ahbc_haddr[3]: check_antennas found no violation, ...
   views_lef_antenna_gate_dropped: the check did not report 'chip net long_input into pin ahbc_haddr[4]: ...'

Commit 3ef6734 expects the fault at whichever ``ahbc_haddr`` input the case
picks, and ``make views-check VIEWS_PREREQUISITES=`` at that commit, on
the same views, passed with all eight bad cases failing as expected.

.. table:: Chip-top antenna check on R9's frozen level

   ==========================  ==================  ==========  ==========
   chip net                    block pin           expected    found
   ==========================  ==================  ==========  ==========
   into a plain input          ``ahbc_haddr[3]``   violation   1
   same, with a chip diode     ``ahbc_haddr[4]``   none        0
   into an input with a diode  ``ahbc_haddr[2]``   none        0
   from an output to a buffer  ``ahbc_hrdata[0]``  none        0
   ==========================  ==================  ==========  ==========

The abstract has 242 signal pins, 138 with gate area and 103 with
diffusion area.

Run V15 built the ECO level's views on release run R10's build with
``make views-eco views-check-eco ECO_VIEWS_PREREQUISITES=`` at commit
b55db75, whose views scripts and bad cases are those of 3ef6734, on 4
threads. Every model passed, within 2.36 ps of the block at every corner in
both modes, the chip-top check gave the same four results as on the frozen
level, with the same pins, and all eight bad cases failed as expected. The
ECO level's abstract has the same 242 pins, 138 with gate area and 103
with diffusion area.

10 One test clock in shift, run S3
==================================

In scan test both clock pins run at 25 MHz (integration notes, section 3).
If the chip drives one test clock onto both, a fourth form of the shift SDC
can time the two domains together. ``scan_en`` then reaches the scan enables of the PHY
domain against the same edge as those of the core domain, and the disabled
checks of section 8 go. Run S3 ran the sign-off command's timing and
crossing groups (``signoff run signoff/awasa_xip.toml --only
timing,crossings``) on release run R9's frozen level, at commit f2c90b4 on
three cores. The committed SDC was run first as the baseline, and then two
variants of the fourth form, neither of which was committed:

- A: one clock, ``test_clk``, created on both clock pins with the larger
  setup uncertainty of the two (0.6 ns), every port timed against it, no
  exception between the domains and no disabled arc.
- B: ``clk`` and ``phy_clk`` as before, both 40 ns with the same waveform,
  with no exception between them and no disabled arc.

Both variants pass the crossings, electrical, parasitics, corners, clocks,
constrained, sdc and exceptions checks, and the crossing check counts the
baseline's 8,720 crossings. Both fail slack on hold in ``shift``, variant B
on hold alone:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 114 s
           fail hold/shift/slow_1p08V_125C: -0.14249 ns (at least 0), phy_alive_reg/Q to u_phy_rst_status.u_sync.stage[1]_reg/D; 7 of 15616 endpoints miss, by 0.4719 ns in all
           fail hold/shift/typ_1p20V_25C: -0.11795 ns (at least 0), phy_alive_reg/Q to u_phy_rst_status.u_sync.stage[1]_reg/D; 7 of 15616 endpoints miss, by 0.5338 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.11149 ns (at least 0), u_cmd_fifo.rd_ptr_gray[0]_reg/Q to u_cmd_fifo.u_rd_ptr_sync.stage[6]_reg/D; 8 of 15616 endpoints miss, by 0.6002 ns in all

Variant A has the same misses, and in addition the PHY outputs miss their
output hold, 17 to 18 of 97 endpoints, worst -0.206 ns at
``phy_tx_data[13]`` at the slow corner. With one clock the PHY ports count
from the mean arrival of all its registers (1.902 ns at the slow corner),
which lies 0.69 ns after the mean of the ``phy_clk`` tree (1.207 ns). The
shift figures of the three runs are given below.

.. table:: Shift mode of run S3 on R9's frozen level (ns)

   ================  ================  ================  ================
   corner            baseline:         A: setup, hold    B: setup, hold
                     setup, hold
   ================  ================  ================  ================
   slow_1p08V_125C   +3.120, +0.243    +24.827, -0.206   +25.139, -0.142
   typ_1p20V_25C     +5.212, +0.143    +26.620, -0.163   +26.926, -0.118
   fast_1p32V_m40C   +6.382, +0.080    +27.615, -0.130   +27.742, -0.111
   ================  ================  ================  ================

Both variants time 28,788 endpoints against 28,537 in the baseline, the 251
scan enables of the PHY domain among them, with 9 exceptions against 14.
Setup rises by about 22 ns because the 8.333 ns crossing bound is gone.

The hold misses of variant B are all first stages of synchronizers in the
``clk`` domain that take a ``phy_clk`` register directly: the PHY reset
status (``u_phy_rst_status.u_sync.stage[1]_reg``), the command FIFO's read
pointer (``u_cmd_fifo.u_rd_ptr_sync.stage[8:6]``) and the data FIFO's write
pointer (``u_data_fifo.u_wr_ptr_sync.stage[11:8]``, stage 9 only at the fast
corner). The ``phy_clk`` tree reaches its registers 0.73 ns (slow) to
0.31 ns (fast) before the ``clk`` tree, which these short paths do not
cover. An OpenROAD session of its own, with variant B, the flow's slow and
fast libraries and the views' parasitics, timed each direction apart. From
``phy_clk`` into ``clk`` it gives the sign-off command's worst slacks
within 1 ps. From ``clk`` into ``phy_clk`` the least hold slack is
+1.120 ns (slow) and +0.437 ns (fast), at
``u_data_fifo.u_rd_ptr_sync.stage[10]_reg``. A first session of its own,
with the kit's libraries, gave figures 0.02 to 0.045 ns lower. It also found that ``scan_en`` reaches the scan enables of the PHY
flops with at least +25.59 ns of setup and +0.906 ns of hold.

A hold repair mends the misses. In the second session, ``repair_timing
-hold`` with no margin on variant B found 8 endpoints and inserted 8 hold
buffers, after which the worst hold slack over both corners was +0.080 ns
(the baseline's, elsewhere) and the worst setup slack stayed +25.139 ns.
The buffers were neither placed legally nor routed, and nothing was
written. The flow, however, repairs hold with the functional SDC and the
test controls left free, in which these paths are false for hold, and the
ECO repairs in the same way. The fourth form therefore needs a hold repair
in ``shift`` in both flows and a new release run of both levels.

With the fourth form, hold between the domains rests on the skew between
the chip's test clock at the two pins. A ``phy_clk`` edge later than the
``clk`` edge by a given skew adds it to the hold slack from ``phy_clk``
into ``clk`` and takes it from the other direction. On R9's database every
hold would be met for ``phy_clk`` 0.15 ns to 0.43 ns after ``clk`` at the
slow and fast corners. After a hold repair to zero slack the window becomes
0 to 0.43 ns, and a repair margin widens it on the early side by the
margin.

Variant B is adopted as the committed shift SDC, and release run R11 built
and signed off both levels with it (section 11). The hold repair in ``shift`` (``repair_shift_hold`` in
``flow/scripts/shift_hold.tcl``) unsets the exceptions and case analysis of
the functional SDC, since ``read_sdc`` only adds to them, reads the shift
SDC, checks that both directions between the clocks are timed for hold,
and repairs hold with the stage's margins. It then reads the functional
constraints back from a written copy and stops if the written form
differs from the one before. The third form, read in the same
way, stops it with ``shift: no hold path from clk to phy_clk is timed``.

The repair was tried in OpenROAD sessions of their own, on two clock tree
databases with the clock tree stage's settings and margins (hold 0.03 ns,
setup 0), and on release run R9's post-route database with its extraction
and the post-route margins (hold 0.08 ns, setup 0.05 ns). The new buffers
were neither legalized nor routed, and nothing was written. The results
are given below, with the worst hold slack over both corners.

.. table:: Hold repair in ``shift`` (ns)

   ==================================  ============  ===========  ===========  ===========
   database                            misses,       buffers      phy_clk to   clk to
                                       worst slack   inserted     clk after    phy_clk
   ==================================  ============  ===========  ===========  ===========
   R9, clock tree stage                7, -0.049     11           +0.042       +0.386
   trial K25, clock tree stage         8, -0.284     34           +0.034       +0.486
   R9, post-route                      8, -0.142     31           +0.080       +0.437
   ==================================  ============  ===========  ===========  ===========

The functional constraints read back were identical to those before in all
three sessions. The functional setup slack at the slow corner and the hold
slack at both corners did not move. Only paths into the synchronizers lost
setup slack against their functional bounds, as the table below shows.

.. table:: Functional slack before and after the repair in ``shift`` (ns)

   ==================================  ==================  ==================  ==================
   database                            setup, slow         setup, fast         setup into the
                                                                               synchronizers, slow
   ==================================  ==================  ==================  ==================
   R9, clock tree stage                +0.013, +0.013      +2.554, +2.536      +1.850, +1.822
   trial K25, clock tree stage         +0.098, +0.098      +2.557, +2.420      +1.855, +1.525
   R9, post-route                      +0.073, +0.073      +2.568, +2.421      +1.887, +1.533
   ==================================  ==================  ==================  ==================

Trial K25's clock tree stage stopped on a subtree slew check after it had
written its database, which was used as written.

11 Release 2.1, runs V16 and V17
================================

Release run R11 (release run record, section 10) built both levels with
the fourth form and the hold repair in ``shift``: 25 hold buffers in the
clock tree stage, 19 and 2 in the post-route rounds, none in the ECO
rounds. The last repair round left +0.081 ns of hold from ``phy_clk`` into
``clk`` and +0.490 ns the other way in the flow's timing, and the sign-off
command's slack check passed both levels in ``shift`` (hold +0.080 ns
frozen, +0.063 ns ECO, at the fast corner), with 28,827 endpoints timed.

Runs V16 and V17 built and checked both levels' views on R11's build folder
after the run, with ``make views views-eco views-check views-check-eco`` at
commit 04a4376, whose views scripts and bad cases are those of 0a56d1a, on
8 threads. Every model passed its check, within 2.19 ps of the block on the
frozen level and 2.82 ps on the ECO level at every corner in both modes,
and all eight bad cases of each level failed as expected. The chip-top
antenna check gave the expected result on both levels: one violation on a
plain input (``ahbc_haddr[4]``), none with a chip diode (``ahbc_haddr[5]``),
into an input with a diode (``ahbc_haddr[2]``) or from an output
(``ahbc_hrdata[0]``).

12 Not checked
==============

- The shift SDC holds ``rst_n`` but leaves ``phy_rst_n`` free, so the shift
  models carry its recovery and removal against ``phy_clk``.
- The models carry no OCV derate and no clock uncertainty, and their setup
  and hold arcs are scalars, so the chip's input transition does not reach
  them.
- VDD and VSS stand in the models as plain input pins without arcs.
- The abstract gives no cumulative ratio inside the block
  (``ANTENNAMAXAREACAR``), and its metal and cut areas are upper bounds
  that cover the whole net on each layer. The installed ``check_antennas``
  reads a block pin's gate and diffusion areas but not its metal and cut
  areas, so the chip top shows the gate and diffusion figures at work and
  not the metal ones; the bad case with the metal dropped fails on the
  read-back against the database.
- The abstract's obstructions cover the pins and span x = 0.64 um to
  2,309.64 um of the 2,317.5 um outline, as ``write_abstract_lef
  -bloat_occupied_layers`` writes them. Pin access by a chip router was not
  tried.
- The netlists were not simulated, read back or compared with the sign-off
  netlist, and the copied GDS and SDCs were not checked again. The SDCs
  source the sign-off command's helper ``/opt/signoff/sdc.tcl``.
