.. ---------------------------------------------------------------------------
.. route-31.rst : the held head of 00d0729, to GDS and sign-off
.. ---------------------------------------------------------------------------

==========================================================
route-31: the RTL of 00d0729 to GDS
==========================================================

Run. route-31 is ``make -f flow/flow.mk FLOW_DIR=build/r31 THREADS=12
gds`` on the RTL of 00d0729 with the flow of cbeb1ae (no setup repair on
the global routes; final stage finish, eco_1, eco_2, eco_repeat, antenna,
antenna_2), the same flow as route-30, and the two last rounds of 659ac3d. Against route-30's RTL the lane
holds the head open after a dropped window record that does not read as a
flag (three flops a lane). The run took 3.4 hours from synthesis to GDS.
Figures are the flow's own reports, slow corner, func, unless a line says
otherwise.

The table gives the figures stage by stage beside route-30's.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-30 (936ca6a)
     - route-31 (00d0729)
     - Minutes
   * - synthesis, cells and area
     - 91,486, 2,551,543 um2
     - 91,928, 2,554,598 um2
     - 3
   * - placement, after repair
     - -0.767 ns, TNS -61.4 ns
     - -1.895 ns, TNS -413.7 ns, 1,061 endpoints (lane 3's ds to
       u_i2c.have_address); design area 3,054,518 um2, 64%
     - 29
   * - clock stage, after repair
     - -0.846 ns, TNS -72.1 ns
     - -2.054 ns, TNS -374.7 ns, 1,146 endpoints
     - 47
   * - global route, before repair
     - -4.953 ns
     - -6.506 ns (lane 0's tail_read into tail_end, an unbuffered net of
       0.50 pF)
     - 20
   * - global route, after hold repair and the second route
     - -1.942 ns, TNS -635.7 ns
     - -3.630 ns, TNS -1,224.8 ns, 2,210 endpoints (lane 2's record count
       into the results unit's low_hold, through a nand3_1 into 0.38 pF);
       no overflow, 47.96% of the resources
     -
   * - detailed route
     - 0 violations
     - 0 violations
     - 31
   * - first extraction (finish)
     - -2.508 ns, TNS -188.8 ns
     - -5.217 ns, TNS -467.6 ns, 1,286 endpoints (the same low_hold path)
     - 3
   * - ECO round 1
     - -0.703 ns, TNS -27.3 ns, hold +0.030 ns
     - -0.864 ns, TNS -45.7 ns, 387 endpoints, hold -0.388 ns
     - 19
   * - ECO round 2
     - -0.593 ns, TNS -18.7 ns
     - -0.631 ns, TNS -17.0 ns, 225 endpoints, hold +0.031 ns
     - 13
   * - repeat round
     - -0.667 ns, TNS -20.3 ns
     - -0.580 ns, TNS -8.4 ns, 97 endpoints
     - 14
   * - antenna round
     - -0.649 ns, TNS -21.5 ns, 4 nets left
     - -0.609 ns, TNS -8.0 ns, 94 endpoints, 3 nets left
     - 16
   * - second antenna round
     - no figure recorded
     - -0.609 ns, TNS -8.0 ns, 94 endpoints, no net left
     - 8
   * - last ECO round (flow of 659ac3d)
     - not run
     - -0.589 ns, TNS -5.7 ns, 72 endpoints, hold +0.031 ns; 37 new or
       resized cells, 401 nets routed again
     - 14
   * - last antenna round
     - not run
     - no antenna net, so no route; hold +0.031 ns, no slew or load over
       its limit
     - 3

Placement and the clock stage read more than a nanosecond worse than
route-30's. The worst path there is lane 3's I2C framer (ds to
u_i2c.have_address), 32 cells deep with weak gates (a nand4_1 at 1.08 ns
of slew), which the RTL change does not touch. The lane's mapping moves
with any change to the lane, as it did on route-29, and placement repair
stopped at -1.807 ns after 1,600 passes. After detailed route the weak
gates are the results unit's select path again, which the ECO rounds size.
From ECO round 2 on, route-31 reads better than route-30 at every round,
and the last worst path is lane 3's record capture (ds[64] to
u_record.c_valid, -0.61 ns), as on route-30.

ECO round 1 left a hold miss of -0.388 ns after its reroute (201 hold
buffers placed before the route); ECO round 2 repaired it to +0.031 ns.

Last rounds. The first sign-off of the layout after its second antenna
round (signoff-18) failed electrical on one lane 3 SRAM data pin (slew
0.615 ns against 0.595 ns) and missed hold on two (A_DIN[13] and A_DIN[19],
-0.195 ns at the slow corner, whose SRAM hold time is 0.90 ns). The flow's
own timing of that database read the same, while its repeat round had read
+0.031 ns of hold: the antenna rounds reroute with no hold or slew check.
The flow of 659ac3d adds a last ECO round and an antenna round after them.
They ran on a copy of the folder (build/r31e) with ``scripts/final_rounds.sh
build/r31e 12``, which resumed after the second antenna round, and the GDS
was streamed again with flow/stream.py. A later ``make`` in that folder
started over from the floorplan, since each stage's stamp holds the folder's
path, and was stopped before placement ended; the final database and GDS
are those of the last antenna round. A fresh ``make -f flow/flow.mk
FLOW_DIR=build/r31 THREADS=12 gds`` at 659ac3d runs every round in one go;
it has not been run.

Clocks. ``make check-clocks`` after the second antenna round (extracted, 5%
derate) reads clk_core insertion 2.19 to 2.95 ns and skew 0.76 ns on the
rising edge (2.94 and 0.75 ns falling), the same in func and shift, and
SRAM clock pins at 2.56 to 2.72 ns (the descriptor table 2.72 ns, the
results FIFOs 2.71 ns). route-24 read 3.20 and 0.92 ns. clk_host reads 0.76
and 0.12 ns, clk_ring 1.84 and 0.41 ns, and the gate clock pins spread by
0.00 ns. The last rounds touch no clock net.

The whole sign-off of the final database is signoff-19
(runs/signoff-19.rst): SIGNOFF OPEN, with setup (-0.589 ns) the only open
check besides the listed canfd_window items.
