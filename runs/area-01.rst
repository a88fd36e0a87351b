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
buffers), and repair_design buffers the spread placement. At 6911dd4 the
global placement checkpoint was written after the port buffers and
repair_design, so that the floorplan check counted those repair buffers as
section 8.1 does; without the change the checkpoint comes ahead of them,
and the placer's kept buffers are nearly all of them.
Legalization moved the placement's HPWL by 3%.

Attempt 3 at placement. route-25 (``make -f flow/flow.mk FLOW_DIR=build/r25
THREADS=8 gds`` at commit 6911dd4, the RTL of 61cc53d) placed with it and
was stopped in its clock stage, once its placement had been read:

.. list-table::
   :header-rows: 1

   * - Placement, slow corner, func
     - route-24 (placer's buffers kept)
     - route-25 (attempt 3)
   * - before setup repair
     - -3.304 ns, TNS -649.6 ns, 1,482 endpoints
     - -13.764 ns, TNS -10,440.2 ns, 14,049 endpoints
   * - after setup repair (place_timing.txt)
     - -1.765 ns, TNS -606.0 ns
     - -2.863 ns, TNS -9,815.3 ns, 7,418 endpoints

route-25's worst paths run through repair_design's buffer trees on the
spread placement: the core reset synchronizer's mux2_1 into 0.25 pF, then
eight levels of sg13g2_buf_1 and buf_2 with up to 1.7 ns of slew, give
-1.50 ns of recovery at the lanes' registers; the configuration crossing
(cfg_bit_time through a buf_2 into 0.52 pF) reads -2.86 ns against its
maximum delay; lane 2's wp[15] -2.86 ns through two buf_1 fanout stages.
The buffers that the placer keeps in route-24 come from its repair and
from its timing-driven rebuffering (13,518 removed and 27,798 inserted in
route-24's first iteration), and the placer then moves them with the cells;
they are worth 1.1 ns of worst slack and most of the TNS at placement.

A variant keeping the placer's changes only from its second timing-driven
iteration (GPL_KEEP_RESIZE = 0.3, at 19% overflow; build/r26p, stopped
in its setup repair) started setup repair at -3.282 ns (TNS -955.3 ns,
2,245 endpoints), near route-24, but kept that iteration's rebuffering
(16,375 removed, 33,336 inserted) and read 60.1% (2,129,735 um2).

Result. The flow keeps the placer's buffers (commit 6911dd4's flow change
is taken back), and utilization stays a listed miss at 56.7%: the figure
that the target needs costs 1.1 ns of placement slack, and setup at the
slow corner is the block's open check. The best figure that leaves
placement timing alone is 56.0% (attempt 2, not in the flow). CI reports
the listed miss each run and fails if the utilization rises above the
listed figure or the row is taken out (scripts/floorplan_listed.py). The
attempt-3 flow runs at commit 6911dd4 (make ci-place check-floorplan);
the experiments stay in scripts/experiments/ outside the flow and CI.
Reaching the target with the placer's buffers needs about 60,000 um2 less
logic or flops, which is RTL work not tried here.
