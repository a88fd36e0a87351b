.. ---------------------------------------------------------------------------
.. area-01.rst : utilization at placement, three attempts
.. ---------------------------------------------------------------------------

===================================================
area-01: utilization at placement, three attempts
===================================================

Problem. The floorplan check (scripts/check_floorplan.tcl, specification
section 8.1: standard cells over the core less the keep-out and the
macros with their 10 um halo) read 56.7% at global placement in CI at
61cc53d and b2c330d, against 52% within 3 points. The die area stands at
its locked limit (4,849,200 of 4,850,000 um2), so the outline cannot grow.
The CAN FD and reset mends added 57,800 um2 of synthesized cells (route-23's
RTL read 54.0%). Every figure below is on the RTL of 61cc53d, measured with
scripts/experiments/utilization.tcl or the floorplan check on the named
database; 3,544,356 um2 is the free area.

Reading. route-24's global placement (build/r24/global_place.odb) holds
2,008,588 um2 of standard cells: 953,961 of scan flops (15,022), 225,564 of
buffers (25,147 cells, 6.4 points), 28,784 of tie cells (3,966) and the logic. The
buffer trees by root: scan_en 2,713 buffers, the core reset synchronizer
1,943, lane decode state bits (ds) 879, the rest spread over about 3,000
nets, nearly all fanout repair against the kit's limit of 8 loads. The
placer's first timing-driven iteration ran repair_design at 63% overflow
(16,245 buffers in 3,012 nets) and kept its changes ("keep resizer
changes at: 1"); the flow's own repair_design after the placement then
added more.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where measured
     - Standard cells (um2)
     - Utilization
   * - none (route-24, CI at b2c330d)
     - global placement
     - 2,008,588
     - 56.7%
   * - 1: area-recovery mapping (flow/abc_area.script: dch, &nf -R 1000),
       in place of the default delay-target script
     - synthesis, then global placement at three threads
     - 2,522,545 after synthesis against 2,532,710 (with macros);
       2,013,913 placed
     - 56.8%
   * - 2: tie cells shared, up to 8 loads within a 50 um square
       (scripts/experiments/tie_share.tcl, 3,226 of 3,966 cells removed;
       20 um squares: 2,411)
     - route-24's global placement
     - 1,985,175 (20 um: 1,991,090)
     - 56.0% (20 um: 56.2%)
   * - 1 and 2 together
     - global placement of attempt 1
     - 1,990,529
     - 56.2%
   * - 3, first reading: every buffer taken out of route-24's global
       placement and repair_design run again on the spread placement
       (scripts/experiments/rebuffer.tcl)
     - route-24's global placement
     - 1,783,024 without buffers; 1,916,148 with 17,166 new buffers in
       3,789 nets
     - 50.3% without buffers, 54.1% repaired
   * - 3: the placer's resizing virtual (GPL_KEEP_RESIZE = 0) and the
       checkpoint written after the port buffers and repair_design
     - make ci-place at eight threads, then make check-floorplan
     - 1,922,010 (17,710 buffers, 138,460 um2)
     - 54.2%, check passes

Attempt 1 maps 10,165 um2 less logic, but its netlist takes more buffers at
placement and reads 0.15 points worse: the logic has no area to give back
at the 8 ns target, where the default script already recovers area. Attempt
2 is 0.66 points: each unreset flop holds a tie cell of its own on RESET_B
(2,199 on route-24's floorplan).
Neither reaches 55%.

Attempt 3. The buffers kept from the placer's first timing-driven
iteration were built at 63% overflow, while the cells still lay on top of
each other, and the later iteration and the flow's repair_design added to
them rather than rebuilding them: 25,147 buffers, where repair_design on
the final spread placement builds 17,166 to 17,710 for the same fanout,
slew and capacitance misses. With GPL_KEEP_RESIZE = 0 the placer still
weighs nets by slack from a virtual repair (worst slack -1.015 and -0.972
ns at its two iterations; route-24: -1.015 and -0.665 ns with its kept
buffers), and repair_design buffers the spread placement. The floorplan
check now reads the checkpoint after the port buffers and repair_design,
so that it counts the repair buffers as section 8.1 does; before, the
checkpoint came ahead of them and counted only the placer's kept buffers.
Legalization moved the placement's HPWL by 3%.

Result. The flow takes attempt 3 (flow/settings.mk GPL_KEEP_RESIZE, flow/place.tcl);
the first two stay as experiments outside the flow and CI. route-24 was
placed before this change; the next layout run places with it.
