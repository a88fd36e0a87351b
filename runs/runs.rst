.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

The table below lists every run of the flow on the block, with a record of
each run that decided something in a file of its own (runs/NAME.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-01
     - synthesis
     -
     -
     -
     -
     -
     - 2,269,918 (86,185 cells)
   * - place-01
     - placement
     - -26.86
     - -37,722
     -
     -
     -
     - 2,740,587
   * - place-01
     - clock tree
     - -27.72
     - -38,857
     -
     -
     -
     - 2,886,224
   * - route-01, first outline
     - global route
     - -27.72
     - -38,857
     -
     - 10,176
     -
     - 2,886,224
   * - route-01, second outline
     - global route
     - -28.80
     - -42,547
     - -0.19
     - 9
     -
     - 2,910,932
   * - route-02
     - detailed route, GDS
     - -27.64
     - -39,924
     -
     - 9
     - 42
     - 2,921,946
   * - place-02
     - placement
     - -9.57
     - -10,808
     -
     -
     -
     - 2,722,598 (82,045 cells)
   * - place-02
     - clock tree
     - -10.04
     - -11,637
     -
     -
     -
     - 2,849,936
   * - place-02
     - global route
     - -9.89
     - -12,031
     - -0.07
     - 0
     -
     -
   * - route-03
     - placement
     - -5.37
     - -6,749
     -
     -
     -
     - 2,640,724 (75,330 cells)
   * - route-03
     - clock tree
     - -5.30
     - -5,829
     -
     -
     -
     - 2,782,841
   * - route-03
     - global route
     - -5.92
     - -5,053
     - -0.80
     - 0
     -
     -
   * - route-03
     - detailed route, GDS
     - -5.36
     - -5,143
     -
     - 0
     - 155
     - 2,804,273
   * - cts-03
     - clock tree
     - -4.61
     - -4,072
     -
     -
     -
     - 2,914,839
   * - cts-03
     - global route
     - -6.55
     - -8,523
     - -0.37
     - 1,281
     -
     -
   * - place-03, route-03 RTL
     - placement
     - -5.79
     - -7,378
     -
     -
     -
     - 2,637,744
   * - place-03, head registers
     - placement
     - -4.36
     - -6,495
     -
     -
     -
     - 2,672,351
   * - place-03, held second pass
     - placement
     - -4.32
     - -3,673
     -
     -
     -
     - 2,768,928
   * - place-03, delay mapping
     - placement
     - -3.64
     - -3,177
     -
     -
     -
     - 2,838,746
   * - route-04
     - placement
     - -3.97
     - -3,142
     -
     -
     -
     - 2,849,379
   * - route-04
     - clock tree
     - -4.36
     - -3,647
     -
     -
     -
     - 3,014,703
   * - route-04
     - global route (stopped)
     - -10.93
     - -7,755
     - -0.56
     - 114
     -
     -
   * - route-05
     - placement
     - -4.92
     - -3,092
     -
     -
     -
     - 2,770,206 (79,858 cells)
   * - route-05
     - clock tree
     - -5.27
     - -3,677
     -
     -
     -
     -
   * - route-05
     - global route, before repair
     - -9.16
     - -4,978
     - -0.30
     - 139
     -
     -
   * - route-05
     - final, ECO, GDS
     - -5.36
     - -3,973
     -
     -
     - 0
     - 2,949,332
   * - signoff-03 (route-05)
     - whole sign-off
     - -5.92
     - -5,235
     - -0.10
     -
     - 0
     - 1,952,300 (cells)
   * - place-04, 14580fc
     - placement
     - -3.74
     - -2,286
     -
     -
     -
     - 2,723,534 (79,766 cells)
   * - place-04, 75d5ff8
     - placement
     - -3.75
     - -2,439
     -
     -
     -
     - 2,734,262 (80,101 cells)
   * - place-04, 42b4b14
     - placement
     - -3.13
     - -1,720
     -
     -
     -
     - 2,740,870 (80,598 cells)
   * - place-04, 4eb8628
     - placement
     - -3.27
     - -1,596
     -
     -
     -
     - 2,750,336 (80,697 cells)
   * - place-04, ef506cd
     - placement
     - -2.48
     - -1,410
     -
     -
     -
     - 2,743,160 (81,177 cells)
   * - cts-04, setup repair off
     - clock tree
     - -2.83
     - -1,609
     -
     -
     -
     - 2,925,772
   * - cts-04, setup repair off
     - global route
     - -2.82
     - -1,853
     -
     - 0
     -
     -
   * - route-06a (route-05 RTL, route-06 flow)
     - clock tree
     - -3.56
     - -2,773
     -
     -
     -
     - 2,962,516
   * - route-06a
     - final, ECO
     - -4.09
     - -2,992
     -
     -
     - 32
     -
   * - route-06
     - placement
     - -2.43
     - -1,261
     -
     -
     -
     - 2,764,931 (81,177 cells)
   * - route-06
     - clock tree
     - -1.69
     - -871
     -
     -
     -
     - 2,926,362
   * - route-06
     - global route, before repair
     - -2.01
     - -1,213
     -
     - 0
     -
     -
   * - route-06
     - final, ECO, antenna diodes, GDS
     - -1.83
     - -864
     -
     -
     - 0
     - 2,948,519
   * - signoff-04 (route-06)
     - whole sign-off
     - -2.63
     - -1,389
     - -0.05
     -
     - 0
     -
   * - route-07 (cts-04, route-06's flow otherwise; nominal SPEF)
     - clock tree
     - -1.76
     - -1,148
     -
     -
     -
     - 2,926,953
   * - route-07
     - final, ECO, antenna diodes, GDS (nominal SPEF)
     - -2.52
     - -1,139
     -
     - 0
     - 0
     - 2,933,875
   * - route-07, sign-off's corners
     - same layout, slow corner at 1.12 x nominal capacitance
     - -3.52
     - -1,740
     -
     -
     -
     -
   * - route-08 (whole flow at the sign-off's corners)
     - clock tree
     - -2.80
     - -2,050
     -
     -
     -
     - 2,949,815
   * - route-08
     - global route, before repair
     - -3.21
     - -2,903
     -
     - 0
     - stopped
     -
   * - route-09 (route-07 routed, final stages of 4ef469d)
     - routed, extracted
     - -3.60
     - -1,769
     -
     -
     - 0
     - 2,930,702
   * - route-09
     - ECO rounds 1 and 2, antenna diodes, GDS
     - -1.49
     - -308
     -
     -
     - 0
     - 2,968,320
   * - signoff-05 (route-09, two ECO rounds)
     - whole sign-off
     - -1.49
     - -307.6
     - +0.020
     -
     - 0
     -
   * - route-09, ECO round 3
     - ECO, antenna diodes, GDS
     - -1.56
     - -309
     -
     -
     - 0
     - 2,970,011
   * - signoff-06 (route-09, three ECO rounds)
     - whole sign-off
     - -1.56
     - -309.4
     - met
     -
     - 0
     -
   * - synth-02, lanes delay-led
     - synthesis
     -
     -
     -
     -
     -
     - 2,380,179 (95,790 cells)
   * - route-10 (make flow from committed files)
     - placement
     - -2.43
     - -1,261
     -
     -
     -
     - 2,764,931
   * - route-10
     - clock tree
     - -1.76
     - -1,148
     -
     -
     -
     - 2,926,953
   * - route-10
     - global route, before repair
     - -2.18
     - -1,537
     -
     - 0
     -
     -
   * - route-10
     - routed, extracted
     - -3.60
     - -1,769
     -
     -
     - 0
     - 2,930,702
   * - route-10
     - ECO rounds 1 to 3, antenna diodes, GDS
     - -1.57
     - -298
     -
     -
     - 0
     - 2,969,436
   * - signoff-07 (route-10 before its closing round)
     - whole sign-off, stopped in DRC
     - -1.57
     - -298.3
     - met
     -
     - not run
     -
   * - route-10
     - closing ECO round, antenna diodes, GDS
     - -1.56
     - -297
     -
     -
     - 0
     - 2,970,477
   * - signoff-08 (route-10)
     - whole sign-off
     - -1.56
     - -296.5
     - +0.032
     -
     - 0
     -
   * - route-11 (lanes delay-led)
     - placement
     - -2.62
     - -1,146
     -
     -
     -
     - 2,821,272
   * - route-11
     - clock tree
     - -0.93
     - -599
     -
     -
     -
     - 2,987,641
   * - route-11
     - global route, before repair
     - -9.66
     - -3,042
     -
     - 286
     - stopped
     -
   * - route-12 (RTL 7109072)
     - placement
     - -2.37
     - -599
     -
     -
     -
     - 2,776,759
   * - route-12
     - clock tree
     - -1.33
     - -360
     -
     -
     -
     - 2,949,378
   * - route-12
     - global route
     - -2.43
     - -741
     -
     - 0
     -
     -
   * - route-12
     - detailed route
     -
     -
     -
     -
     - 0
     -
   * - route-12
     - finish, extracted
     - -4.91
     - -1,503
     -
     -
     -
     -
   * - route-12
     - closing ECO round, antenna, GDS
     - -0.94
     - -85.1
     -
     -
     -
     -
   * - signoff-09 (route-12), partial
     - size, placement, routing, slack, clocks, electrical, antenna
     - -0.939
     - -85.1
     - +0.033
     -
     -
     -
   * - route-13 (lanes: dch, map)
     - clock tree
     - -0.96
     - -112
     -
     -
     -
     -
   * - route-13
     - global route, Metal3 0.35
     - -4.77
     - -1,820
     -
     - 19
     - stopped
     -
   * - place-05 (lane regions, six attempts)
     - global placement, stopped (RSZ-2008, GPL-0307)
     -
     -
     -
     -
     -
     -
   * - place-05 (seeded lanes)
     - placement
     - -3.33
     - -2,138
     -
     -
     -
     -
   * - signoff-10 (route-12), whole
     - sign-off, 28 checks pass, slack open
     - -0.939
     - -85.1
     - +0.033
     - 0
     - 0
     - 1,980,700
   * - route-14 (route-13 with a blockage)
     - placement
     - -3.26
     - -1,052
     -
     -
     -
     - 2,816,211
   * - route-14
     - clock tree
     - -2.20
     - -473
     -
     -
     -
     -
   * - route-14
     - global route, stopped in detailed routing
     -
     -
     -
     - 0
     - stopped
     -
   * - route-16 (route-12 to detailed route, ECO with the resizer's repair)
     - closing ECO round, antenna, GDS
     - -0.84
     - -72.5
     - +0.033
     -
     - 0
     - 2,975,449
   * - place-06 / route-17 (repair at placement)
     - placement
     - -0.94
     - -221
     -
     -
     -
     - 2,781,293
   * - route-17
     - clock tree
     - -1.08
     - -231
     -
     -
     -
     - 2,950,336
   * - signoff-11 (route-16), whole
     - sign-off, 29 checks pass, slack open
     - -0.840
     - -72.5
     - +0.0325
     - 0
     - 0
     - 1,978,367
   * - route-17
     - closing ECO round, antenna (flow's reading)
     - -0.99
     - -66.4
     -
     - 0
     - 0
     -
   * - synth-03 (RTL 57ef61f)
     - synthesis
     -
     -
     -
     -
     -
     - 2,422,556 (86,538 cells)
   * - place-07 s18r (bit steps only, repair at placement)
     - placement
     - -0.81
     - -189
     -
     -
     -
     -
   * - route-18 (RTL 57ef61f)
     - placement
     - -2.24
     - -780
     -
     -
     -
     - 2,843,914
   * - route-18
     - clock tree
     - -1.03
     - -465
     -
     -
     -
     - 3,016,289
   * - route-18
     - global route, detailed route
     -
     -
     -
     - 47
     - 0
     -
   * - route-18
     - closing ECO round, antenna (flow's reading)
     - -1.05
     - -61.5
     -
     - 0
     - 0
     -
   * - route-18
     - repeater round, antenna (flow's reading)
     - -0.73
     - -63.2
     - +0.031
     - 0
     - 0
     - 3,059,290
   * - route-19 (RTL 57ef61f, repair at placement)
     - placement
     - -0.87
     - -194
     -
     -
     -
     -
   * - route-19
     - clock tree
     - -1.08
     - -260
     -
     -
     -
     - 3,019,172
   * - route-19
     - global route, detailed route, ECO round 1; stopped
     - -1.19
     - -136
     -
     - 79
     - 0
     -
   * - signoff-12 (route-18), whole
     - sign-off, 29 checks pass, slack open
     - -0.729
     - -63.2
     - +0.0299
     - 0
     - 0
     - 2,062,200
   * - s20 (RTL e536be1), stopped
     - placement, after legalization
     - -2.05
     - -419
     -
     -
     -
     -
   * - route-20 (RTL ba66d84, flow 410cad1)
     - placement
     - -0.162
     - -2.24
     -
     -
     -
     - 2,894,358
   * - route-20
     - clock tree
     - -0.418
     - -9.26
     -
     -
     -
     - 3,062,545
   * - route-20
     - global route
     - -3.27 (estimate from the routes)
     - -297
     -
     - 0
     -
     -
   * - route-20
     - detailed route, finish (extracted)
     - -3.09
     - -923
     -
     -
     - 0
     - 3,066,784
   * - route-20
     - three ECO rounds, antenna, closing round, antenna, repeater round,
       antenna, clock round, antenna (flow's reading)
     - -0.284
     - -2.28
     - +0.028
     - 0
     - 0
     - 3,080,452
   * - route-20
     - last ECO round, antenna (flow's reading)
     - -0.322
     - -1.85
     - +0.033
     - 0
     - 0
     - 3,080,709
   * - route-20
     - last ECO round again (sizing of b16ce22), antenna (flow's reading)
     - -0.350
     - -2.21
     - +0.033
     - 0
     - 0
     - 3,080,749
   * - route-22 (RTL 0a0a5d5, calibrated RC)
     - placement
     - -1.073
     - -143.8
     -
     -
     -
     - 2,930,477
   * - route-22
     - clock tree
     - -1.023
     - -133.5
     -
     -
     -
     - 3,105,378
   * - route-22
     - global route, repair; stopped by a crash in unchain.tcl
     - -0.915
     - -278.0
     -
     - 0
     -
     -
   * - route-23 (RTL a473045, flow a473045)
     - placement (57 chained rebuffer cells)
     - -2.598
     - -157.9
     -
     -
     -
     - 2,931,266
   * - route-23
     - clock tree
     - -0.499
     - -104.1
     -
     -
     -
     - 3,108,863
   * - route-23
     - global route after setup repair
     - -1.176
     - -258.6
     -
     - 0
     -
     -
   * - route-23
     - detailed route, first extraction
     - -1.205
     - -117.9
     -
     - 0
     - 0
     - 3,134,563
   * - route-23
     - ECO rounds 1 to 3
     - -0.419, -0.203, -0.216
     - -7.94
     -
     -
     - 0
     -
   * - route-23
     - antenna, closing, repeater, clock and last rounds
     - -0.157
     - -2.59
     - +0.030
     -
     - 0
     - 3,142,083
   * - route-23b (route-23 clock tree, no repair at global route)
     - global route
     - -1.508
     - -753.5
     -
     - 0
     -
     -
   * - route-23b
     - detailed route, first extraction
     - -1.430
     - -267.5
     -
     - 0
     - 0
     - 3,118,507
   * - route-23b
     - ECO rounds 1 to 3, antenna, closing, repeater; stopped in the clock round (its SPEF copy was overwritten by a concurrent read)
     - -0.199
     - -4.81
     -
     -
     - 0
     -
   * - route-23
     - whole sign-off (slack open)
     - -0.157
     - -2.59
     - +0.030
     - 0
     - 0
     -
   * - route-23e (route-23 and the SRAM round)
     - SRAM clock round, antenna, stream
     - -0.119
     - -0.348
     - +0.030
     -
     - 0
     - 3,142,078
   * - area-01 (RTL of 61cc53d, utilization attempts)
     - global placement
     -
     -
     -
     -
     -
     - 1,922,010 standard cells, 54.2% (route-24: 2,008,588, 56.7%)
   * - route-25 (6911dd4: placer's resizing virtual; stopped in the clock stage)
     - placement
     - -2.863
     - -9,815.3
     -
     -
     -
     - 54.2% at global placement
   * - route-24 (RTL of 61cc53d, twelve threads)
     - GDS
     - -0.794 in the flow (second ECO round -1.797, repeat round -0.553, first extraction -7.086)
     - -44.7
     - +0.024
     - 0
     - 0 after detailed route
     - 3,221,795 (finish stage)
   * - route-24s (route-24 with the shortcut, size and skew rounds of 9fd4252 and 0a87efa)
     - GDS
     - -0.428 in the flow (shortcut round -0.488, size and antenna -0.495, skew round -0.428; first try of the shortcut -3.192)
     - -13.7
     - +0.027 (skew round)
     - 0
     - 0 after the antenna stage
     - 3,249,527 (design area after the antenna stage)
   * - route-24v (route-24 with the mended rounds of 31fee9e, eight threads)
     - GDS
     - -0.429 in the flow (shortcut -0.488, size and antenna -0.474, skew round -0.429)
     - -14.2
     - +0.028 (skew round)
     - 0
     - 0 after the antenna stage
     -
   * - route-27 (RTL of 21c9b58: configuration copy held, tail record withheld; stopped in the clock stage)
     - placement
     - -1.080
     - -481.6
     -
     -
     -
     - 2,560,578 synthesized (93,388 cells); 58.2% at global placement
   * - route-28 (RTL of 594f36c, clock stage of 5257312, twelve threads; stopped in the final stage's antenna step for route-29)
     - detailed route, first extraction
     - -0.622 placed, -0.768 clock stage, -2.484 at global route after repair and the second route, -3.607 at the first extraction, -0.952 after ECO round 1, -0.490 after ECO round 2
     - -13.3 (ECO round 2)
     - +0.011 (ECO round 2)
     - 0
     - 0 after detailed route
     - 2,548,007 synthesized (91,201 cells); 57.2% at global placement

   * - route-29 (RTL of 936ca6a, the lane mends; flow of 5257312, twelve threads; its build folder lost after ECO round 1, repeated by route-30)
     - detailed route, first extraction
     - -0.767 placed, -0.846 clock stage, -1.828 at global route after repair and the second route, -2.664 at the first extraction, -0.643 after ECO round 1
     - -46.9 (ECO round 1)
     - +0.004 (ECO round 1)
     - 0
     - 0 after detailed route
     - 2,551,543 synthesized (91,486 cells)

   * - route-30 (RTL of 936ca6a as route-29; flow of cbeb1ae, no setup repair on the global routes, final stage finish, eco_1, eco_2, eco_repeat, antenna, antenna_2; twelve threads; build folder lost with the machine before its sign-off)
     - GDS (final stage ended; no hand-off views, no sign-off)
     - -0.767 placed, -0.846 clock stage (both as route-29), -1.942 at global route after hold repair and the second route, -2.508 at the first extraction, -0.703 after ECO round 1, -0.593 after round 2, -0.667 after the repeat round, -0.649 after the antenna round
     - -21.5 (antenna round)
     - +0.030 (antenna round)
     - 0
     - 0 after detailed route; 4 antenna nets after the antenna round, none after antenna_2
     - 2,551,543 synthesized (91,486 cells); 3,229,111 design area after the clock stage

   * - route-31 (RTL of 00d0729; flow of cbeb1ae as route-30, then the last ECO and antenna rounds of 659ac3d; twelve threads)
     - sign-off: signoff-19 SIGNOFF OPEN on the last rounds' database (slack and the listed bench items open); signoff-18 stopped (electrical and SRAM pin hold after the antenna rounds)
     - -1.895 placed, -2.054 clock stage, -3.630 at global route after hold repair and the second route, -5.217 at the first extraction, -0.864 after ECO round 1, -0.631 after round 2, -0.580 after the repeat round, -0.609 after both antenna rounds, -0.589 after the last ECO round
     - -5.7 (last ECO round)
     - +0.031 in the flow after the last rounds (-0.195 at signoff-18, before them)
     - 0
     - 0 after detailed route; 3 antenna nets after the antenna round, none after antenna_2
     - 2,554,598 synthesized (91,928 cells); 3,279,881 design area at the end (69%)

   * - route-32 (RTL of 00d0729; flow of 2af2fe4, SRAM pin diodes; twelve threads)
     - GDS; partial sign-off (setup and, in shift at the fast corner, hold at scan_in[0] open; drc not run); build folder lost with the machine
     - -1.895 placed, -2.054 clock stage (both as route-31), -4.275 at global route after hold repair and the second route, -4.306 at the first extraction, -0.911 after ECO round 1, -0.793 after round 2, -0.679 after the repeat round, -0.751 after the antenna rounds, -0.753 after the last ECO round
     - -8.4 (last ECO round)
     - +0.031 in the flow; -0.040 in shift at the fast corner in the partial sign-off
     - 0
     - 0 after detailed route; no antenna net after antenna_2
     - as route-31 up to the clock stage

   * - route-33 (RTL of 8ed45ce; flow of 2b96a0f; ten threads)
     - under way (runs/route-33.rst)
     - -1.978 placed, -1.980 clock stage, -2.671 at global route after hold repair and the second route, -2.803 at the first extraction, -1.073 after ECO round 1, -0.743 after round 2, -0.821 after the repeat round
     - -105.8 (repeat round)
     - +0.030 (repeat round)
     - 0
     - 0 after detailed route
     - 2,595,996 synthesized (94,872 cells); 3,091,538 design area after placement (65%)
