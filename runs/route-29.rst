.. ---------------------------------------------------------------------------
.. route-29.rst : the lane mends of fb1fe1f, to GDS
.. ---------------------------------------------------------------------------

==============================================================
route-29: the lane mends of fb1fe1f
==============================================================

Run. route-29 is ``make -f flow/flow.mk FLOW_DIR=build/r29 THREADS=12
route`` on the RTL of 936ca6a (equal to that of fb1fe1f) with the flow of
5257312, unchanged since route-28, followed by ``scripts/final_rounds.sh
build/r29 12``. Against route-28's RTL the lane compares buffer positions
through 16-bit differences only, drops a CAN FD first-pass record of the
window instead of stopping the lane, and ends a CAN FD wait after an error
at the point's entry during a replay (wait_end into the CAN FD framer's
start state). route-28 was stopped in its final stage for this run.
Figures are the flow's own reports, slow corner, func.

Before the run, the lane alone was synthesized and timed gain-based at the
slow corner after a quick placement and repair. The mended lane read -1.229
ns into ds on a path of the I2C framer that the mends do not touch, and
the same RTL with the position change or the wait_end term left out read
-0.229 and -0.105 ns (route-28's lane -0.137 ns). The spread is the mapping's, so the run went ahead with
the whole set.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-28 (594f36c)
     - route-29 (936ca6a)
   * - synthesis, cells and area
     - 91,201, 2,548,007 um2
     - 91,486, 2,551,543 um2
   * - placement, design area and global placement density
     - 3,043,766 um2, 66.9%
     - 3,041,482 um2, 67.1%
   * - placement, after repair
     - -0.622 ns, TNS -122.2 ns, 630 endpoints
     - -0.767 ns, TNS -61.4 ns, 211 endpoints (lane 3's ds to pass_events)
   * - clock stage, after repair
     - -0.768 ns, TNS -123.2 ns, 694 endpoints
     - -0.846 ns, TNS -72.1 ns, 158 endpoints (lane 3's ds to pass_events)
   * - clk_core branches after the clock stage's balance (early to late)
     - 2.25 to 2.69 ns
     - 2.27 to 2.58 ns
   * - clk_core branches after the stage's repair (early to late)
     - 2.25 to 2.76 ns
     - 2.34 to 2.87 ns (latest lane 0's pocket line 0 south, then the free domain's SRAM line at 2.73 ns)
   * - global route overflow
     - 0
     - 0 (44.97% of all resources)
   * - global route, at the start of setup repair
     - -2.826 ns, TNS -540.3 ns
     - -2.326 ns, TNS -425.9 ns, 2,278 endpoints (lane 3's resync need_met)
   * - global route, after setup repair
     - -2.566 ns, TNS -420.4 ns
     - -1.423 ns, TNS -265.7 ns, 1,248 endpoints
   * - global route again, after hold repair
     - -2.484 ns, TNS -927.8 ns, 2,331 endpoints
     - -1.828 ns, TNS -597.0 ns, 1,265 endpoints (lane 3's ds to the record capture)
   * - detailed route
     - 0 violations (7,429 after the second iteration, 118 after the third), 48 minutes
     - 0 violations (7,199 after the second iteration, 96 after the third), 50 minutes
   * - first extraction (finish stage)
     - -3.607 ns, TNS -281.5 ns, 1,114 endpoints
     - -2.664 ns, TNS -308.1 ns, 621 endpoints (lane 0's record count into the results unit's low_hold)
   * - ECO round 1, extracted after its detailed route
     - -0.952 ns, TNS -25.2 ns, 213 endpoints, hold -0.119 ns
     - -0.643 ns, TNS -46.9 ns, 250 endpoints, hold +0.004 ns (lane 3's decode loop, ds to ds)

The global route stage took 110 minutes, most of it in setup repair on a
single thread. The final stage's rounds (scripts/final_rounds.sh build/r29
12) started after detailed route and had finished the finish stage and ECO
round 1 (26 minutes) at the time of this record; ECO round 2 was running. The later rounds and the
whole sign-off follow.
