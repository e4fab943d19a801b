.. ============================================================================
.. estimate_gap.rst
.. Run record: global-route estimate against extraction
.. ============================================================================

==========================================
Global-route estimate against extraction
==========================================

1 Symptom
=========

On the placement of run P12, the parasitic estimate from global routes gave
a setup WNS of -0.167 ns at the slow corner after repair, and sign-off on the
extracted parasitics of the same routed design (run S1) gave -2.112 ns. The
worst path of run S1 runs from ``result_flash_addr[21]_reg`` through the
read-data multiplexer to ``ahbs_hrdata[16]_reg``, and two weak drivers on
nets that go round a macro column take 4.6 ns of it.

::

     1  372.9094    2.3550    1.6572    7.3600 ^ place25535/X (sg13g2_buf_1)
     1  204.0169    2.1178    2.9531   10.3131 v _37402_/Y (sg13g2_nand2_1)
                                      -2.1117   slack (VIOLATED)

2 Cause
=======

The estimate prices the layers wrongly. The platform's layer table gives
Metal5 0.086 fF/um, while the extraction gives 0.219 fF/um at the slow
corner on nets routed on Metal5, 62% of it coupling. Metal3,
which carries 47% of the wire, is priced 18% low. The table holds no
TopMetal1 entry, and one table serves both corners, while the sign-off
extraction scales capacitance by 1.12 at the slow corner and by 0.88 at the
fast one.

::

   *C_UNIT 1.12 PF

Repair saw about 60% of the real load on the long nets of the read-data and
key paths and left X1 drivers on them (``sg13g2_nand2_1`` and
``sg13g2_buf_1`` on 120 fF to 370 fF). Over the 20 nets below, the estimate
gave 2,178 fF against 3,486 fF extracted.

The routes are not longer than the guides. The routed length of the 20 nets
is 95% of their global-route length, and the guides already hold the detours
round the macro columns, which the Steiner estimate of placement misses by a
factor of three (``net25535``, 491 um Steiner, 1,634 um guide, 1,497 um
routed).

::

   [INFO GRT-0237] Net net25535 global route wire length: 1634.40um

Resistance is not the cause either. The cuts make 40% to 80% of the
extracted resistance of these nets (20 ohm per cut of Via1 to Via4 in the
extraction, 2 ohm in the estimate), but the platform's wire resistance is 1.4
to 5.7 times the extracted one and makes up for much of it. Corrected alone,
resistance moves the estimate the other way (section 4), and capacitance
alone gives most of the gap.

The following table gives the 20 nets that add the most delay on the 20
worst setup paths of run S1 at the slow corner, ranked by the stage delay
(driver and wire) on extracted parasitics less that on the platform's
estimate, both on the routed database of run P12. Lengths are in um, the
guide is the global route of run P12, and the Steiner length is the
placement estimate's wire capacitance over its capacitance per unit length.

.. table:: Nets on the worst paths, lengths

   ==  ======================  =========  ======  ======  =================================  =======  =====  =================================
   #   net                     driver     fanout  routed  routed by layer                    Steiner  guide  guide by layer
   ==  ======================  =========  ======  ======  =================================  =======  =====  =================================
   1   ``_33758_``             nand2_1    1       861     M2 13 M3 159 M4 156 M5 532         859      922    M2 22 M3 180 M4 180 M5 540
   2   ``_33755_``             nand2_1    1       948     M2 17 M3 405 M4 175 M5 351         926      1044   M2 14 M3 338 M4 223 M5 468
   3   ``_33609_``             nand2_1    1       603     M2 1 M3 19 M4 15 M5 568            588      612    M3 22 M4 14 M5 576
   4   ``net25535``            buf_1      1       1497    M2 21 M3 511 M4 553 M5 413         491      1634   M2 22 M3 526 M4 598 M5 490
   5   ``net25572``            buf_1      1       1171    M4 492 M5 679                      639      1159   M4 475 M5 684
   6   ``_33754_``             a22oi_1    1       863     M3 98 M4 41 M5 321 TM1 403         473      907    M3 58 M4 50 M5 374 TM1 425
   7   ``_33731_``             nand2_2    1       770     M2 45 M3 184 M4 38 M5 503          757      857    M2 50 M3 223 M4 43 M5 540
   8   ``_33752_``             nand2_1    1       984     M2 217 M3 470 M4 70 M5 212 TM1 15  868      1130   M2 302 M3 526 M4 58 M5 223 TM1 22
   9   ``_33367_``             a22oi_1    1       955     M2 35 M3 255 M4 7 M5 203 TM1 455   556      1015   M2 58 M3 274 M5 216 TM1 468
   10  ``net25541``            buf_1      1       1601    M2 45 M3 512 M4 628 M5 417         429      1793   M2 86 M3 554 M4 684 M5 468
   11  ``_33751_``             a22oi_1    1       770     M2 60 M3 470 M4 126 M5 114         761      821    M2 65 M3 490 M4 122 M5 144
   12  ``_33739_``             a22oi_1    1       780     M2 137 M3 247 M4 98 M5 298         741      850    M2 158 M3 274 M4 101 M5 317
   13  ``_33371_``             nand2_2    1       571     M2 5 M3 2 M4 62 M5 502             568      598    M4 79 M5 518
   14  ``u_aes.key_word[10]``  sdfrbpq_1  2       424     M2 2 M3 10 M4 4 M5 408             426      446    M2 14 M3 22 M5 410
   15  ``net29923``            buf_1      8       664     M2 127 M3 537                      654      720    M2 144 M3 576
   16  ``_12248_``             nand3_1    2       143     M3 1 M4 9 M5 132                   137      151    M4 14 M5 137
   17  ``net24081``            buf_1      2       491     M2 6 M3 34 M4 264 M5 187           478      518    M2 14 M3 36 M4 274 M5 194
   18  ``_12504_``             nand2_1    1       219     M2 1 M3 14 M4 9 M5 194             216      230    M3 14 M4 14 M5 202
   19  ``_33740_``             nand2_2    1       937     M2 24 M3 518 M4 267 M5 112 TM1 16  818      1058   M2 43 M3 547 M4 317 M5 130 TM1 22
   20  ``_11876_``             inv_2      6       629     M2 42 M3 548 M4 39                 621      706    M2 79 M3 598 M4 29
   ==  ======================  =========  ======  ======  =================================  =======  =====  =================================

The next table gives their capacitance (fF, slow corner), resistance (ohm,
the sum of the net's resistors), the part of the extracted resistance in
cuts, and the stage delay (ps) under the platform's RC, under the fitted RC
of section 3 and on extraction, with the number of the 20 paths through each
net.

.. table:: Nets on the worst paths, parasitics and stage delay

   ==  =======  ========  =======  =======  =======  ========  =======  ====  ========  =========  ========  =====
   #   C plat.  C fitted  C extr.  coupled  R plat.  R fitted  R extr.  cuts  ps plat.  ps fitted  ps extr.  paths
   ==  =======  ========  =======  =======  =======  ========  =======  ====  ========  =========  ========  =====
   1   104      185       202      61%      786      665       620      240   1506      2335       2696      6
   2   127      204       204      54%      970      821       981      560   1619      2490       2610      2
   3   54       131       116      47%      455      464       547      280   868       1716       1759      1
   4   219      308       370      63%      1502     1218      1704     1040  1226      1614       1981      6
   5   137      232       288      66%      803      747       1159     640   807       1237       1536      1
   6   91       150       162      53%      400      544       729      520   1060      1622       1751      2
   7   91       168       164      57%      830      861       701      360   1074      1646       1666      2
   8   156      209       217      56%      1611     963       874      448   1299      1616       1772      2
   9   124      176       173      41%      695      441       435      208   1484      1940       1936      1
   10  246      336       338      55%      1704     1286      1384     680   1379      1750       1813      2
   11  125      165       169      51%      1070     700       700      360   1479      1799       1907      2
   12  110      164       152      45%      1043     706       866      520   1340      1801       1748      1
   13  55       123       90       38%      427      494       492      240   834       1412       1219      1
   14  41       96        121      81%      378      454       407      220   504       761        873       5
   15  123      150       145      54%      1250     806       716      420   788       1086       1129      5
   16  14       32        36       69%      146      286       283      220   325       585        640       1
   17  67       96        132      71%      406      476       437      220   496       626        796       2
   18  20       47        60       78%      187      296       297      200   247       433        530       2
   19  158      201       203      53%      1176     827       774      368   744       909        959       1
   20  116      142       144      57%      1105     825       837      560   795       934        964       5
   ==  =======  ========  =======  =======  =======  ========  =======  ====  ========  =========  ========  =====

3 Layer RC fitted to the extraction
===================================

Every signal net of run P12 was taken with its routed length on each layer
and its cut count from the routed wires, its extracted capacitance and
resistance from run S1 (slow corner, divided by 1.12 to the typical
extraction), and its length on each layer as the global-route estimate sees
it (the estimate run once per layer with unit RC on that layer alone). For
each layer, the nets that lie at least 80% and 50 um on it were kept, the
other layers and the cuts were taken off at the current values, and the
median of capacitance over length and of resistance over length was taken,
four times round. Capacitance is fitted over the estimate's own length,
because the estimate puts the pin stubs on Metal2 (1,305 mm of Metal2 against
817 mm routed). Resistance is fitted over the routed length, because the
estimate counts 1.9 times the routed Via1 cuts and only 0.4 to 0.65 times the
Via2 to Via4 ones. A least-squares fit of every net's resistance to its layer
lengths and cut counts gives back the extraction's cut resistances (20.1,
20.0, 19.8 and 20.0 ohm for Via1 to Via4, 3.8 ohm for TopVia1), and those are
kept.

The table gives the fitted values at the typical extraction, the quartiles of
the per-net capacitance as the scatter, and the platform's values.

.. table:: Layer RC, fitted and platform

   =========  =====  ======  ==========  ============  =============  ==========  ===========
   layer      nets   length  R (ohm/um)  C (fF/um)     C quartiles    platform R  platform C
   =========  =====  ======  ==========  ============  =============  ==========  ===========
   Metal2     1,162  107 mm  0.447       0.136         0.112, 0.155   2.535       0.169
   Metal3     2,208  356 mm  0.446       0.199         0.176, 0.218   1.543       0.183
   Metal4     381    117 mm  0.441       0.155         0.130, 0.186   0.631       0.166
   Metal5     254    118 mm  0.442       0.195         0.148, 0.231   0.684       0.086
   TopMetal1  21     9 mm    0.0117      0.121         0.109, 0.133   none        none
   =========  =====  ======  ==========  ============  =============  ==========  ===========

The wire resistance scatters little (quartiles within 2% of the median on
every layer). The interquartile range of the capacitance is 20% to 43% of the
median, widest on Metal5. For the placement estimate, the extracted
capacitance and wire resistance of all nets were divided by their Steiner
length, so that the routes' mean detour is carried (6% on signals). This
gives 0.468 ohm/um and 0.192 fF/um for signals and 0.405 ohm/um and 0.153
fF/um for clocks, against 2.073 ohm/um and 0.173 fF/um, and 2.486 ohm/um and
0.145 fF/um in the platform's table. The values stand in the flow's layer RC
settings (``flow/settings/layer_rc.tcl``), with capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one.

4 Result
========

The table gives setup WNS and TNS at the slow corner with each RC. The
global-route rows are the estimate on the database as it stands, after the
repair that the platform's RC steered, and no repair was made again.

.. table:: Setup at the slow corner with each RC

   ====================  ======================================  =========  =========
   database              parasitics                              WNS (ns)   TNS (ns)
   ====================  ======================================  =========  =========
   global route (P12)    global routes, platform RC              -0.167     -1.958
   global route (P12)    global routes, fitted RC                -1.449     -57.39
   global route (P12)    global routes, C over routed length     -1.700     -130.08
   global route (P12)    global routes, fitted C only            -1.578     -77.90
   global route (P12)    global routes, fitted R and cuts only   -0.092     -0.49
   routed (P12)          Steiner, platform RC                    -0.437     .
   routed (P12)          Steiner, fitted RC                      -0.981     .
   routed (P12)          global routes, platform RC              -0.167     .
   routed (P12)          global routes, fitted RC                -1.449     -57.45
   routed (P12)          extracted (S1)                          -2.112     -62.46
   ====================  ======================================  =========  =========

The fitted RC closes 1.28 ns of the 1.95 ns gap in WNS, and TNS comes within
10% of the extracted one. The third row prices the estimate's lengths with
capacitance fitted over routed lengths. It overstates the total capacitance
by 13% through the Metal2 stubs and was not kept. The next two rows take the
fitted capacitance and the fitted resistance one at a time, and show that
the capacitance makes the gap. The 0.66 ns left on the worst path lies on
``net25535`` (0.37 ns), whose Metal3 to Metal5 run round the column couples
more than the median (63%), so the fitted estimate gives it 304 fF at the
driver against 373 fF, and on the ``sg13g2_nand2_1`` after it (0.36 ns),
which gets the 2.36 ns edge of that net. The clock tree takes 0.06 ns back,
because the estimate puts both clock edges 0.12 ns to 0.18 ns late.

The table gives the 20 worst setup paths of run S1 timed through the same
pins on the routed database of run P12, with the slack (ns) on extraction,
on the platform's estimate and on the fitted one, and the clock latency (ns)
of the launch and capture registers on extraction. Skew is capture less
launch latency, so a positive skew helps setup.

.. table:: Worst setup paths, estimate against extraction

   ==  =============================  ===============================  =========  ========  ======  ===========  ============  ======
   #   launch                         capture                          extracted  platform  fitted  launch lat.  capture lat.  skew
   ==  =============================  ===============================  =========  ========  ======  ===========  ============  ======
   1   ``result_flash_addr[21]_reg``  ``ahbs_hrdata[16]_reg``          -2.112     0.124     -1.449  2.079        2.274         +0.195
   2   ``result_flash_addr[21]_reg``  ``ahbc_hrdata[16]_reg``          -1.827     0.314     -1.237  2.079        2.252         +0.173
   3   ``result_flash_addr[21]_reg``  ``ahbs_hrdata[17]_reg``          -1.476     0.397     -1.388  2.079        2.274         +0.195
   4   ``result_flash_addr[21]_reg``  ``u_ahbs.buffer_data[208]_reg``  -1.394     0.870     -0.671  2.079        1.876         -0.203
   5   ``result_flash_addr[21]_reg``  ``ahbc_hrdata[17]_reg``          -1.385     0.497     -1.261  2.079        2.252         +0.173
   6   ``result_flash_addr[21]_reg``  ``u_ahbc.buffer_data[208]_reg``  -1.371     0.907     -0.658  2.079        1.891         -0.188
   7   ``result_flash_addr[21]_reg``  ``u_ahbs.buffer_data[80]_reg``   -1.288     0.968     -0.582  2.079        1.979         -0.100
   8   ``result_flash_addr[21]_reg``  ``u_ahbc.buffer_data[80]_reg``   -1.277     1.062     -0.569  2.079        2.008         -0.071
   9   ``result_flash_addr[21]_reg``  ``ahbs_hrdata[18]_reg``          -1.272     0.053     -0.978  2.079        2.285         +0.206
   10  ``u_aes.key_word[10]_reg``     ``u_aes.key_word[18]_reg``       -1.169     0.502     -0.669  2.133        1.931         -0.202
   11  ``result_flash_addr[21]_reg``  ``ahbc_hrdata[18]_reg``          -1.117     0.134     -0.893  2.079        2.252         +0.173
   12  ``u_aes.key_word[10]_reg``     ``aes_keystream[234]_reg``       -0.982     0.611     -0.471  2.133        2.292         +0.159
   13  ``result_flash_addr[21]_reg``  ``ahbs_hrdata[26]_reg``          -0.972     0.045     -1.098  2.079        2.232         +0.153
   14  ``result_flash_addr[21]_reg``  ``ahbc_hrdata[26]_reg``          -0.943     0.147     -0.979  2.079        2.230         +0.151
   15  ``result_flash_addr[21]_reg``  ``ahbs_hrdata[30]_reg``          -0.892     0.044     -1.317  2.079        2.228         +0.149
   16  ``u_aes.key_word[10]_reg``     ``aes_keystream[205]_reg``       -0.890     0.342     -0.603  2.133        2.287         +0.154
   17  ``u_aes.key_word[10]_reg``     ``u_aes.key_word[16]_reg``       -0.865     0.476     -0.513  2.133        1.924         -0.209
   18  ``result_flash_addr[21]_reg``  ``ahbs_hrdata[6]_reg``           -0.862     0.991     -0.760  2.079        2.245         +0.166
   19  ``u_aes.key_word[10]_reg``     ``aes_keystream[232]_reg``       -0.854     0.415     -0.453  2.133        2.292         +0.159
   20  ``result_flash_addr[21]_reg``  ``ahbc_hrdata[23]_reg``          -0.832     0.175     -0.868  2.079        2.345         +0.266
   ==  =============================  ===============================  =========  ========  ======  ===========  ============  ======

5 Clock skew
============

The table gives the latency of the clk sinks at the slow corner on the
extracted parasitics of run S1 (late latency, rising edge at the clock pin),
for the registers alone and with the nine SRAM clock pins.

.. table:: Clock latency of clk at the slow corner

   ======================  =====  =========  =========  =========  =========
   sinks                   count  min (ns)   max (ns)   mean (ns)  skew (ns)
   ======================  =====  =========  =========  =========  =========
   registers               4,648  2.068      2.662      2.332      0.594
   SRAM ``A_CLK``          9      1.521      1.615      1.555      0.094
   registers and SRAMs     4,657  1.521      2.662      .          1.141
   ======================  =====  =========  =========  =========  =========

The SRAM branch arrives 0.78 ns ahead of the mean register, close to the
advance of about 0.7 ns that review finding DR10 asks for. The timer's own
skew report, which counts the clock-gate cells as sinks, gives a setup skew
of 1.70 ns towards the gate of ``u_ahbc.g_buffer[0]`` and a hold skew of
-1.23 ns from the SRAM ``u_data_w0_even`` to ``u_lookup.even_q[63]_reg``.

Skew does not cost setup on the worst path. ``result_flash_addr[21]_reg`` is
clocked 0.25 ns ahead of the mean register, and the read-data registers
0.15 ns to 0.27 ns after it, which gives back 0.195 ns on the worst path.
Skew costs 0.07 ns to 0.21 ns on 6 of the 20 paths (the buffer captures
``buffer_data[208]`` and ``buffer_data[80]`` and the key captures of
``u_aes``), and every one of them would still fail without it.

6 Not checked
=============

- The flow was not run again with the fitted RC, so it is not known how far
  repair on global routes closes the gap once it sees the real load on the
  weak drivers, nor what the extra buffers cost in area and hold.
- Hold with the fast-corner scale of 0.88 was not timed.
- Metal1 and TopVia2 keep the platform's values. Run P12 routes no signal
  wire on Metal1 and nothing on TopMetal2.
- Metal5 over the macros and Metal5 in the open were not fitted apart, and
  the estimate has one value per layer.
- Clock latency under the estimate was compared with that on extraction
  on the worst path only (launch 2.259 ns against 2.079 ns, capture
  2.397 ns against 2.274 ns, fitted RC).
- Only the slow extraction was fitted. The typical and fast SPEF files of
  run S1 differ from it only in their capacitance unit.
