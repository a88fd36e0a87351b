.. ---------------------------------------------------------------------------
.. route-14.rst : delay-led lane mapping with a placement blockage
.. ---------------------------------------------------------------------------

===========================================================================
route-14: delay-led lane mapping with a blockage by the results FIFO (stopped)
===========================================================================

Cause. route-13's lane mapping (flow/abc_lane_map.script, 95,858 cells)
gave the best slack after the clock tree of any run (-0.96 ns), but global
routing overflowed at x 1,400 to 2,000 um and y 400 to 800 um beside the
lower results FIFO, where route-13 placed 8,372 cells (lane 3 4,460, lane
0 3,028), 47% of the window's area.

Fix tried. The same synthesis with a partial blockage of 45% over that
window during global placement only (PLACE_BLOCKAGES = "1400 400 1990 800
45") and route-13's second layer setting (GRT_ADJUST = Metal2 0.65, Metal3
0.35, Metal4 0.15, Metal5 0.05). Run: ``make -f flow/flow.mk
FLOW_DIR=build/r15 THREADS=7 ABC_LANE_SCRIPT=flow/abc_lane_map.script
PLACE_BLOCKAGES=... GRT_ADJUST=... groute`` at commit 46f9128, then
``gds``.

The placer kept the blockage (57,761 dummy instances) and the window held
3,599 cells, 23% of its area. Global routing then had no overflow, but the
slack after the clock tree fell behind route-12's:

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, func
     - route-12 (default mapping)
     - route-13 (lanes: dch, map)
     - route-14 (route-13 with the blockage)
   * - placement
     - -2.37 ns, TNS -599 ns
     - -2.65 ns, TNS -886 ns
     - -3.26 ns, TNS -1,052 ns, 1,228 endpoints
   * - clock tree, after setup repair
     - -1.33 ns, TNS -360 ns
     - -0.96 ns, TNS -112 ns
     - -2.20 ns, TNS -473 ns, 999 endpoints
   * - global route, overflow after repair
     - 0
     - 19
     - 0 (12.61 m of wire, route-12 11.33 m)

The cells pushed out of the window stretched lane 3 round its buffer SRAM,
and its long nets appear unbuffered at global route (an o21ai_1 driving
0.34 pF with a 5 ns slew in the worst estimate, before repair). A run
2.2 ns short after the tree would not reach route-12's -0.94 ns after the
ECO rounds, so detailed routing was stopped a few minutes in. The
delay-led mapping stays an option, not the default; it needs a floorplan
that gives lanes 0 and 3 room beside the results FIFO without moving
them away from their SRAMs.
