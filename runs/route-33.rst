.. ---------------------------------------------------------------------------
.. route-33.rst : the held window record of 8ed45ce, laid out
.. ---------------------------------------------------------------------------

==========================================================
route-33: the RTL of 8ed45ce with the flow of 2b96a0f
==========================================================

Run. route-33 is ``make -f flow/flow.mk THREADS=10 gds`` in a checkout of
its own, on the RTL of 8ed45ce (the window record held in the record
stage) with the flow of 2b96a0f: route-32's flow with the SRAM pin diodes
and the hold repair of the scan inputs in shift in every ECO round. The
run started at 06:34 UTC on 2027-01-01. Figures are the flow's own
reports, slow corner, func, unless a line says otherwise; the minutes are
those of stage_times.txt.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-31 (00d0729)
     - route-33 (8ed45ce)
     - Minutes
   * - synthesis, cells and area
     - 91,928, 2,554,598 um2
     - 94,872, 2,595,996 um2; 3,053 flops a lane
     - 6
   * - placement, after repair
     - -1.895 ns, TNS -413.7 ns, 1,061 endpoints
     - -1.978 ns, TNS -1,006.5 ns, 1,705 endpoints (lane 1's decode
       cone, pass_events to u_record.c[2], 33 cells); design area
       3,091,538 um2, 65%
     - 59
   * - clock stage, after repair
     - -2.054 ns, TNS -374.7 ns, 1,146 endpoints
     - -1.980 ns, 1,269 endpoints (the same decode cone into lane 1's
       u_record.c[2]); design area 3,292,789 um2, 69%; the stage's own
       estimate puts clk_core's sinks at 2.436 to 2.796 ns (clk_sel's
       south pocket latest) and the gate clock pins at 0.679 to 0.693 ns
     - 102
   * - global route, before repair
     - -6.506 ns
     - -7.877 ns, TNS -1,963.0 ns, 2,749 endpoints (the results unit's
       select path, rec_ready[2] to low_hold[53], through a nand3_1 into
       0.49 pF)
     -
   * - global route, after hold repair and the second route
     - -3.630 ns, TNS -1,224.8 ns, 2,210 endpoints
     - -2.671 ns, TNS -1,420.9 ns, 2,154 endpoints (lane 1's decode cone
       into u_record.c[11], whose last mux2_1 is driven over 0.56 pF);
       2,391 SRAM pins, 2,379 diodes added, 9 of lane 2's B_ADDR and
       B_BIST_ADDR pins with their diode 41 to 43 um away; no overflow,
       47.54% of the resources
     - 31
   * - detailed route
     - 0 violations, 31 minutes
     - 0 violations
     - 67
   * - first extraction (finish)
     - -5.217 ns, TNS -467.6 ns, 1,286 endpoints
     - -2.803 ns, TNS -507.1 ns, 1,097 endpoints (lane 1's record count
       into the results unit's write_data[29], across the die); the
       configuration crossings' 8 ns maximum delay missed by up to 1.95
       ns (u_cfg/cfg_bit_time[2] to lane 0's cfg_q[82]); design area
       3,314,867 um2, 70%
     - 7
   * - ECO round 1
     - -0.864 ns, TNS -45.7 ns, 387 endpoints, hold -0.388 ns
     - -1.073 ns, TNS -187.5 ns, 540 endpoints, hold +0.027 ns
       (repair_timing -1.329 ns, then the size round -1.613 ns before the
       reroute; 1,415 new or resized cells, 198 hold buffers, 4,424 nets
       routed again); the worst endpoints are lane 3's emit_index, whose
       enable is frame_valid at the end of the decode cone; the
       configuration crossings meet their maximum delay (+0.33 ns)
     - 52
   * - ECO round 2
     - -0.631 ns, TNS -17.0 ns, 225 endpoints, hold +0.031 ns
     - -0.743 ns, TNS -112.6 ns, 416 endpoints, hold +0.030 ns (246 new
       or resized cells, 1,395 nets routed again); worst lane 3's ds[67]
       to emit_index[4], [6] and [10]
     - 31
   * - repeat round
     - -0.580 ns, TNS -8.4 ns, 97 endpoints
     - -0.821 ns, TNS -105.8 ns, 318 endpoints, hold +0.030 ns (repair
       -0.512 ns before the size round and the reroute; 270 new or
       resized cells, 1,283 nets routed again); worst lane 1's
       pass_events[452] to emit_index[10], [6] and [16]
     - 36
   * - antenna round (two repair rounds)
     - -0.609 ns, 3 nets left
     - check_antennas 280 nets before, 30 after the first repair; the
       second repair's detailed route was running at 13:57 UTC, when this
       record was last written
     -

The worst placed path runs from lane 1's pass_events register through the
CAN FD decode cone to the record stage's capture register c, as the worst
paths of route-31 run through lane 3's decode state to c_valid. CI's own
global placement of this RTL reads 58.8% utilization (route-31's RTL
57.6%).

After each ECO round the worst endpoints are a register that the RTL of
8ed45ce adds: emit_index, the index of the last first-pass frame, loaded
when frame_valid rises at the end of the CAN FD decode cone (lane 3's
pass_hold[3] to emit_index[5], [6] and [10], -1.07 ns after round 1;
lane 1's pass_events[452] to emit_index[10], -0.82 ns after the repeat
round). Its value is read
only when a window record is held, a cycle later, so the index could
travel with the frame into the record stage instead; that change is not
made, since any change to the RTL needs a new layout.

In the repeat round, repair_timing reached -0.512 ns; the legalization of
its cells read -0.700 ns before the size round, and after the size round
and the reroute the round ended at -0.821 ns, worse than ECO round 2
(-0.743 ns). The rounds' logs were read; why legalization and the reroute
take back what the repair gains on these endpoints was not established.
