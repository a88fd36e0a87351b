.. ---------------------------------------------------------------------------
.. route-11.rst : the delay-led lane mapping taken to global route
.. ---------------------------------------------------------------------------

=======================================================
route-11: delay-led lane mapping, stopped at global route
=======================================================

Run: ``make -f flow/flow.mk FLOW_DIR=build/flowB THREADS=8 gds`` with
ABC_LANE_SCRIPT = flow/abc_lane.script (synth-02), on the RTL, floorplan
and flow of route-10 otherwise, started alongside route-10. It was
stopped during global routing, before detailed routing.

The table compares it with route-10 at each stage. All figures are the
flow's own reports at the slow corner with nominal RC estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10 (default mapping)
     - route-11 (lanes delay-led)
   * - synthesis
     - 81,177 cells, 2,346,946 um2
     - 95,790 cells, 2,380,179 um2
   * - placement
     - -2.43 ns, TNS -1,261 ns, 1,384 endpoints
     - -2.62 ns, TNS -1,146 ns, 1,430 endpoints
   * - clock tree, after setup repair
     - -1.76 ns, TNS -1,148 ns, 2,926,953 um2
     - -0.93 ns, TNS -599 ns, 2,987,641 um2
   * - global route
     - -2.18 ns, TNS -1,537 ns, overflow 0, 11.18 mm of wire
     - -9.66 ns, TNS -3,042 ns, overflow 286, 12.82 mm of wire

Placement reads the lane mapping slightly worse, but setup repair after
the tree takes it much further: 0.83 ns better worst slack and half the
total negative slack. Its worst placed path (lane 0's cfg_q[56], the
protocol's upper bit, to the frame register) has 47 cells of 0.1 to 0.3 ns
against route-10's 40 cells of 0.2 to 0.4 ns, and the repair upsized the
small cells with more effect.

Global routing undid it. The mapping brings 131,300 nets against 114,100
and 15% more wire, and 276 of the overflowed edges lie in the results
unit's corner between lane 3's buffer and the lower results FIFO (x 1,400
to 2,000 um, y 400 to 800 um). The worst paths there (-9.66 ns) run
through u_res nets whose routes did not reach the FIFO's B_ADDR pins
(EST-0026, 78 warnings), so their estimates are not real delays, but the
overflow is. The run was stopped, since detailed routing starts only from
an overflow-free global route. Before the mapping can serve, the results
corner needs more room (a wider channel at the lower FIFO or a lower
placement density there), judged at global route.

A second attempt placed the same netlist with a partial placement blockage
of 40% over that corner (x 1,400 to 2,000 um, y 400 to 800 um, as
dbBlockage max density, in a flow folder of its own). Global placement
modelled it as 52,187 dummy instances, and the placed design read
-7.78 ns (TNS -2,190 ns, 1,652 endpoints) against -2.62 ns without it, so
it was stopped at placement; the blockage setting was not kept.
