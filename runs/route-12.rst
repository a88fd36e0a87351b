.. ---------------------------------------------------------------------------
.. route-12.rst : the resync unit moved ahead of the decode loop
.. ---------------------------------------------------------------------------

======================================================================
route-12: hold mask registered with the head entry (RTL of 7109072)
======================================================================

Run: ``make -f flow/flow.mk FLOW_DIR=build/r12 THREADS=7 place``, then
``gds``, at commit 7109072, with the flow and settings of route-10. The RTL
change: the lane's resynchronization unit works on each entry as it loads
into the head register, one cycle ahead of its decode, and registers the
entry's hold mask, found flag and point offset with the head (specification
section 3.1). In route-10 and signoff-08 the worst paths began at the
protocol bits of the lane's configuration copy (cfg_q[56:55]), at the
unit's need_met flags and at the head entry's first sample, and ran through
the unit's hold mask into the framers; those starting points are gone from
the failing list.

The bench on this RTL: ``signoff run --only lock,design,bench,coverage,mutants``
passed (17 of 17 bench items, coverage 3 of 3, mutants 2 of 2 with the same
six argued survivors).

All figures are the flow's own reports at the slow corner in func: up to
global routing with nominal RC estimates, from the extraction on at the
sign-off's RC corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10 (RTL of d1339c2)
     - route-12 (RTL of 7109072)
   * - synthesis
     - 81,177 cells
     - 82,345 cells, 26,452 flops, 2,369,483 um2
   * - placement
     - -2.43 ns, TNS -1,261 ns, 1,384 endpoints
     - -2.37 ns, TNS -599 ns, 1,047 endpoints
   * - clock tree, after setup repair
     - -1.76 ns, TNS -1,148 ns, 1,451 endpoints
     - -1.33 ns, TNS -360 ns, 904 endpoints; 2,949,378 um2
   * - global route
     - -2.18 ns, overflow 0
     - -2.43 ns, TNS -741 ns, 1,316 endpoints, overflow 0, 11.33 mm
   * - detailed route
     - 0 violations
     - 0 violations
   * - finish (extracted)
     - -3.60 ns
     - -4.91 ns, TNS -1,503 ns, 2,553 endpoints
   * - ECO round 1
     - -1.59 ns
     - -1.11 ns, TNS -110.5 ns, 326 endpoints
   * - ECO round 2
     - -1.59 ns
     - -0.94 ns, TNS -85.1 ns, 252 endpoints

Placement: the worst placed path is now lane 0's decoder state (st[1]) to
its bit-timing count (cnt), through the CAN FD framer's look-ahead, and the
second-pass flag to the frame register. At global route the worst path is
the new head-load step itself (fifo_rd to the unit's found flag, through
the FIFO read mux and the unit's eight-sample chain), with long-wire stages
of 1 to 2 ns, which the ECO rounds mend. After extraction the worst
endpoints before the ECO are slew misses on long routes (a record-queue
slot bit at 0.58 pF on an a22oi_1), as in route-10.

Later stages (flow's own reports, extracted slow corner): ECO round 3
-0.96 ns (TNS -84.1 ns, 246 endpoints); antenna stage -0.97 ns with no
antenna violation left after its detailed route; closing ECO round -0.94 ns
(TNS -85.1 ns, 248 endpoints); antenna stage again, 0 net and 0 pin
violations; GDS streamed with no orphan cell. Picture: doc/img/layout_route12.png.

Its partial sign-off is runs/signoff-09.rst, and its whole sign-off
runs/signoff-10.rst (28 checks pass, setup at the slow corner in func open
at -0.939 ns).
