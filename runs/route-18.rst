.. ---------------------------------------------------------------------------
.. route-18.rst : the RTL of 57ef61f to GDS, repeaters in a last ECO round
.. ---------------------------------------------------------------------------

=====================================================================
route-18: the RTL of 57ef61f to GDS, with a repeater round at the end
=====================================================================

Runs. route-18 is ``make gds`` in a fresh folder (build/s19) at 8
threads on the RTL of commit 57ef61f (runs/place-07.rst), with the flow's
defaults; route-19 is the same with setup repair at placement
(PLACE_REPAIR_SETUP=1). Figures are the flow's own reports, slow corner,
func; placement and the clock tree with the estimates, later stages at the
sign-off's RC corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-16 (RTL 7109072)
     - route-18
     - route-19
   * - placement
     - -2.37 ns, TNS -599 ns
     - -2.24 ns, TNS -780 ns
     - -0.87 ns, TNS -194 ns
   * - clock tree
     - -1.33 ns, TNS -360 ns
     - -1.03 ns, TNS -465 ns
     - -1.08 ns, TNS -260 ns
   * - global route, overflow
     - 0
     - 47
     - 79
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - finish (extracted)
     - -4.91 ns, TNS -1,503 ns
     - -10.22 ns, TNS -3,097 ns
     - -18.78 ns, TNS -3,071 ns
   * - ECO round 1
     - -0.97 ns, TNS -107 ns
     - -1.49 ns, TNS -114 ns
     - -1.19 ns, TNS -136 ns
   * - ECO round 2
     - -0.81 ns, TNS -81 ns
     - -1.10 ns, TNS -58 ns
     - stopped
   * - ECO round 3
     - -0.86 ns, TNS -80 ns
     - -1.19 ns, TNS -53 ns
     -
   * - antenna stage
     - -0.86 ns, TNS -83 ns
     - -1.17 ns, TNS -54 ns
     -
   * - closing ECO round, antenna stage
     - -0.84 ns, TNS -72.5 ns, 220 endpoints
     - -1.05 ns, TNS -61.5 ns, 297 endpoints
     -
   * - repeater round, antenna stage
     - (none)
     - -0.73 ns, TNS -63.2 ns, 310 endpoints; 0 detailed-route and 0
       antenna violations; 3,059,290 um2, 64%
     -

Both runs left overflow at global route (47 and 79 edges, one track each,
between the results FIFO and lane 3 and at two SRAM address pins), which
route-12 did not; the block has 5% more cells (86,538 against 82,345)
and 64% utilization after the clock tree against 62%. Detailed routing
cleared it. The estimates right after global routing read -7.4 ns on nets
that the router had sent round the congestion (0.3 to 0.6 pF); the
repair that follows buffered them.

After the extraction, the worst paths each crossed one long wire into a
register placed behind a macro row: 0.7 to 0.8 pF, 1.2 to 2.0 ns of wire
delay (lane 2's record field f[59] from its second-pass flag, -1.10 ns
after round 2). In each round the resizer took such a path to about
-0.3 ns in its own reading, by sizing the wire's driver and reading the
driver's new wire from its global route, and the extraction after routing
put it back (round 3: -0.28 ns in the repair, -1.19 ns extracted). That
is the cause of the 0.2 to 0.3 ns gap noted on route-16 too.

Fix (commit 86f3584). A last ECO round puts a buffer halfway along each
wire of a failing path whose wire delay exceeds 0.4 ns, ahead of the
repair (flow/repeat.tcl, ECO_REPEAT_NS), then the antenna stage runs
again. Read on route-18's third round, it found 9 such wires (1.97,
1.21, 1.14, 1.09, 0.71, 0.65, 0.60, 0.49 and 0.42 ns).

Failure. The flow's ECO script was edited while both runs were in their
ECO rounds. OpenROAD reads its script as it runs, so round 3 of route-18
stopped after writing its database and extraction (in its report step),
and round 2 of route-19 stopped after detailed routing, before its views
were written. route-18's remaining steps (antenna stage, closing round,
antenna stage, repeater round, antenna stage) were then run by the same
commands that flow/flow.mk gives them, on its third round's database;
route-19 was stopped. Flow scripts are no longer edited while a run uses
them.

Result. The repeater round put in 10 buffers (wires of 1.74, 1.15, 1.06,
1.04, 0.93, 0.70, 0.65, 0.60, 0.49 and 0.44 ns) and took the worst slack
from -1.05 to -0.73 ns, with the total about the same (-61.5 to -63.2 ns).
Hold after it: +0.031 ns in the flow's reading. The worst path now runs
from lane 1's decoder state (ds[343]) to its record stage's f_valid and
still crosses a 0.49 pF wire; the next ones are the decode loop itself
(ds[343] to ds[193], -0.72 ns, no wire over 0.09 pF). The layout picture
is doc/img/layout_route18.png. route-18 is the layout from here on
(build/flow), with the stage stamps computed anew at commit 86f3584.

Clock round (commit of this record). The partial sign-off run with
--record on the layout above failed its clocks check at one pin:
u_sched/lane_ticked[2] stood 490 um from the other loads of its leaf
net, behind a mid-tree buffer, and saw 176 ps at the typical corner
against 150 ps (0.229 ns at the slow corner). A clock round now buffers
each clock pin whose slow-corner slew exceeds ECO_CLOCK_SLEW_NS (0.15 ns)
halfway along its wire (flow/clock_slew.tcl, through eco.tcl with
ECO_CLOCK=1), then the antenna stage runs again. On route-18 it put in
one buffer and routed two nets again; setup stayed at -0.729 ns, and the
antenna stage found 0 violations. It was run by the commands that
flow/flow.mk gives it, and the final stage's stamp was computed anew.
