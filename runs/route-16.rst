.. ---------------------------------------------------------------------------
.. route-16.rst : the resizer's setup repair in the ECO rounds
.. ---------------------------------------------------------------------------

=====================================================================
route-16: route-12 with the resizer's setup repair in each ECO round
=====================================================================

Cause. On route-12 the ECO rounds' own sizing (flow/size_eco.tcl) no
longer moved the worst slack (-0.94 ns from round 2 on). Tried on
route-12's final database with its extracted parasitics read, the
resizer's ``repair_timing -setup`` with gate sizing, pin swaps and
cloning took the worst slack in the timer from -0.939 to -0.650 ns in
81 s. Its other moves could not be used on the routed block: buffer
insertion and buffer removal rebuild trees from global routes and
stopped with RSZ-0074 (also after a fresh global route), and with
placement estimates in place of the SPEF the command crashed (signal 11)
or stopped with EST-0104. Removing the buffers on the failing paths by
script (29 or 31 of them, at most 4 or 8 loads after the merge) made the
estimated slack worse (-0.99 to -1.38 and -3.80 ns), and repair_design
put them back; that idea was dropped.

Change (commit 8e98ce0). Each ECO round runs ``repair_timing -setup
-setup_margin 0.02 -sequence sizeup,swap,clone`` on the extracted
parasitics ahead of the own sizing pass (ECO_REPAIR_SEQUENCE,
ECO_REPAIR_PASSES in flow/settings.mk); the new and resized cells are
legalized and their nets routed again as before.

Run. route-16 takes route-12's databases up to detailed routing (a copy
of its folder; the RTL of 7109072, unchanged since) and redoes the final
stage alone: ``make flow THREADS=7`` at commit 8e98ce0, after the
stage stamps up to detailed routing were computed anew at that commit
without running those stages. The flow commits after route-12 and before
8e98ce0 add placement and routing options that are off by default (with
the flow of a90ad18, placement in a fresh folder gave route-12's placed
DEF exactly), so those stages stand as the flow makes them.

Figures are the flow's own reports at the extracted slow corner in func
(the sign-off's RC corners).

.. list-table::
   :header-rows: 1

   * - Step
     - route-12
     - route-16
   * - finish (extracted)
     - -4.91 ns, TNS -1,503 ns, 2,553 endpoints
     - the same database
   * - ECO round 1
     - -1.11 ns, TNS -110.5 ns, 326 endpoints
     - -0.97 ns, TNS -107.4 ns, 388 endpoints (repair_timing: 1,597
       cells sized up, pins swapped on 1,026)
   * - ECO round 2
     - -0.94 ns, TNS -85.1 ns, 252 endpoints
     - -0.81 ns, TNS -80.7 ns, 296 endpoints
   * - ECO round 3
     - -0.96 ns, TNS -84.1 ns, 246 endpoints
     - -0.86 ns, TNS -79.8 ns, 271 endpoints
   * - antenna stage
     - -0.97 ns
     - -0.86 ns, TNS -82.8 ns, 283 endpoints; no antenna violation
   * - closing ECO round
     - -0.94 ns, TNS -85.1 ns, 248 endpoints
     - -0.84 ns, TNS -72.4 ns, 219 endpoints
   * - antenna stage again
     - 0 violations
     - -0.84 ns, TNS -72.5 ns, 220 endpoints; 0 net and 0 pin
       violations, 0 detailed-route violations

In each round the timer read about 0.2 to 0.3 ns better after the repair
(-0.64, -0.57 and -0.65 ns in rounds 2, 3 and the closing round) than
the extraction that followed, once the nets of the resized and swapped
cells had been routed again (5,978 nets in round 1). Hold after the
closing round: +0.033 ns in the flow's reading. The ECO log printed its
hold figures in seconds before this commit, so the earlier logs' "0.000
ns" lines carry no figure; route-16's first round started from -0.164 ns
and left -0.039 ns, which round 2 repaired.

The worst path after round 3 runs from lane 1's second-pass flag to its
record stage (u_record.f[0]), through the framer's look-ahead; the record
stage's flops have over 6 ns of slack on the paths that they start
(measured on route-12), while the decoder state's own loop has none.

Own checks on route-16: four-state, scan shift (8 of 8 chains) and idle
power (12.0%, 16.3 of 136.1 mW) pass; check-clocks misses as on route-12
(clk_core insertion up to 2.87 ns, skew 0.87 ns, with the derate). Its
whole sign-off is runs/signoff-11.rst (29 checks pass, setup at the slow
corner in func open at -0.840 ns). Picture: doc/img/layout_route16.png
(flow/layout_image.py on build/flow/final.def).

Room for clock skew, read on route-16's final database with its corner
SPEFs in the flow's timer (a script outside the flow, one query per
failing endpoint): of the 220 failing endpoints, 89 could be mended by
a later clock at their own flop, since the paths that the flop starts
have more slack than the endpoint misses by; 131 could not (119 of
them decoder-state registers, whose own paths miss by up to 0.74 ns),
and the worst of them is -0.84 ns. Useful skew alone would leave the
worst slack where it is.
