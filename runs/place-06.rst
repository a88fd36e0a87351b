.. ---------------------------------------------------------------------------
.. place-06.rst : setup repair at placement (route-17)
.. ---------------------------------------------------------------------------

=====================================================
place-06: setup repair at placement (route-17)
=====================================================

Cause. The placement stage buffered and sized for slew and load only
(repair_design); setup repair waited for the clock stage. route-12's
placed slack (-2.37 ns, TNS -599 ns) therefore measured the netlist
before any timing repair, and the clock stage's repair had to make up
1 ns with the tree already built.

Trial. ``repair_timing -setup -repair_tns 100 -max_passes 3000
-skip_last_gasp`` on route-12's placed database (placement estimates,
6 threads): -2.368 to -0.956 ns, TNS -255 ns, in 1,075 s, with 543
cells sized up and pins swapped on 343.

Change (commit 442bc0f, off by default). flow/place.tcl runs that repair
after repair_design and ahead of legalization when PLACE_REPAIR_SETUP is
1, and then takes out chained rebuffer cells (flow/unchain.tcl).

Run: ``make -f flow/flow.mk FLOW_DIR=build/r17 THREADS=7
PLACE_REPAIR_SETUP=1 cts`` on the RTL of 7109072 (route-12's synthesis,
copied with its stamp), then ``gds``.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner, func, nominal RC
     - route-12
     - route-17 (repair at placement)
   * - placement
     - -2.37 ns, TNS -599 ns, 1,047 endpoints; 2,776,759 um2
     - -0.94 ns, TNS -221 ns, 720 endpoints; 2,781,293 um2 (163 chained
       rebuffer cells taken out)
   * - clock tree, after setup repair
     - -1.33 ns, TNS -360 ns, 904 endpoints; 2,949,378 um2
     - -1.08 ns, TNS -231 ns, 698 endpoints; 2,950,336 um2

The placed figure is the best of any run, but still 0.54 ns short of the
specification's placed target of -0.4 ns. It is reached by repair at
placement, not by shorter logic: the target's intent, long paths fixed
in the RTL, is still unmet (the decode loop of the CAN FD framer). 

Later stages of route-17 (flow's own reports, extracted slow corner in
func; route-16 in brackets): global route -2.65 ns, TNS -675 ns, no
overflow (route-12 -2.43 ns); detailed route 0 violations; finish -4.05
ns, TNS -667 ns (-4.91 ns, TNS -1,503 ns); ECO rounds -0.94, -0.86 and
-0.85 ns (-0.97, -0.81, -0.86 ns); closing round and antenna stage -0.99
ns, TNS -66.4 ns, 237 endpoints (-0.84 ns, TNS -72.5 ns, 220 endpoints);
0 antenna violations. Repair at placement lowered the total negative
slack at every stage but not the worst slack after the ECO rounds, which
stays set by the decode loop; route-16 stays the layout, and the setting
stays off by default. route-17 had no sign-off run.
