.. ---------------------------------------------------------------------------
.. route-13.rst : a lighter delay-led lane mapping, stopped at global route
.. ---------------------------------------------------------------------------

=====================================================================
route-13: delay-led lane mapping without the fanin penalty (stopped)
=====================================================================

Run: the RTL of 7109072 with ABC_LANE_SCRIPT set to a script equal to
flow/abc_lane.script but with ``map`` in place of ``map -B 0.9``
(committed as flow/abc_lane_map.script), ``make -f flow/flow.mk
FLOW_DIR=build/sv1 THREADS=6 groute``. With the RTL of 7109072 the script
of route-11 gives 97,280 cells, over the size check's 96,000 (1.5 times the
planned 64,000), so it can no longer serve. Four other scripts were
synthesized side by side (synthesis only):

.. list-table::
   :header-rows: 1

   * - Lane script
     - Cells
   * - route-11's (dch, map -B 0.9, sizing)
     - 97,280
   * - dch, map, sizing (route-13)
     - 95,858
   * - dch -f, map -B 0.9, sizing
     - 97,702
   * - &dch -f, &nf, sizing
     - 82,822
   * - dc2, dch, map -B 0.9, sizing
     - 98,450
   * - dch, map -B 0.9, mfs2, sizing
     - stopped with an ABC error

Figures at the slow corner in func, nominal RC estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-12 (default mapping)
     - route-13 (lanes: dch, map, sizing)
   * - synthesis
     - 82,345 cells
     - 95,858 cells, 2,404,496 um2
   * - placement
     - -2.37 ns, TNS -599 ns
     - -2.65 ns, TNS -886 ns, 1,418 endpoints
   * - clock tree, after setup repair
     - -1.33 ns, TNS -360 ns
     - -0.96 ns, TNS -112 ns, 491 endpoints
   * - global route, layer reductions 0.65, 0.50, 0.15, 0.15
     - overflow 0
     - overflow 156 (112 on Metal5), -6.76 ns, 12.41 mm
   * - global route, Metal3 0.35 and Metal5 0.05
     -
     - overflow 24, then 19 after repair; -4.77 ns, 12.28 mm

The overflow lies where route-11's did, at x 1,400 to 2,000 um and y 400
to 800 um beside the lower results FIFO: about 4,500 cells of lane 3 and
3,000 of lane 0 share that window (lane 0's 2,200 in route-12), and the
overflowed edges carry nets of all four lanes (record fields, handoff
context). More Metal3 capacity cut the overflow from 156 to 19 but not to
zero, so the run was stopped before detailed routing. The mapping gives
the best slack after the clock tree of any run so far; it needs room at
that window (a lane floorplan that keeps lane 0 out of it) before it can be
routed.
