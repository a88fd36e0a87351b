.. ---------------------------------------------------------------------------
.. route-28.rst : the mended RTL with the shorter decode loop, to GDS
.. ---------------------------------------------------------------------------

==============================================================
route-28: the mended RTL with the shorter decode loop
==============================================================

Run. route-28 is ``make -f flow/flow.mk FLOW_DIR=build/r28 THREADS=12
route`` on commit 5257312, followed by the final stage's rounds. The RTL
holds the lanes' configuration copy through a segment, withholds a CAN FD
first-pass error record that starts in the tail's window (interface
section 7), and has the shorter CAN FD decode loop: the second bit value,
the third-sample flag and the phase count are formed for each possible
first bit sample and selected by it, and ds takes the framer's state
through one select. The clock stage's pocket lines turn in staggered and
its balance reads incremental global routes, and the ECO clock round no
longer adds spread cells. Figures are the flow's own reports, slow corner,
func.

Cause and fix. On route-24 and route-24s every failing path at sign-off
was a lane's decode loop (second or pass_events into ds, about 23 gates
and 12 buffers, 7.44 ns of data path). The lane synthesized alone and
timed gain-based at the slow corner read 7.60 ns into ds before the change
and 6.77 ns after it; in the block's synthesis the four lanes read 7.64,
8.29, 7.61 and 7.82 ns before and 7.15, 6.89, 7.07 and 7.21 ns after. The
clock's added insertion on route-24 (2.73 ns after the clock stage, 3.05
ns extracted before the ECO rounds, 3.20 ns after them) came from six
pocket lines that shared one Metal4 column beside u_res/u_fifo_lo (lane 0's
leg routed 1,438 um for 333 um, +0.31 ns), from the placement estimate
that missed the extracted branch arrivals by -0.29 to +0.37 ns, and from
the clock round's 24 spread cells on the regional gates' nets (+0.15 ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-24 (61cc53d)
     - route-28 (5257312)
   * - synthesis, cells and area
     - 91,256, 2,532,710 um2
     - 91,201, 2,548,007 um2
   * - utilization, global placement (legalized)
     - 56.7%
     - 57.2% (57.7%)
   * - placement, after repair
     - -1.765 ns, TNS -606.0 ns
     - -0.622 ns, TNS -122.2 ns, 630 endpoints (record capture and resync paths)
   * - clock stage, after repair
     - -1.912 ns, TNS -607.9 ns
     - -0.768 ns, TNS -123.2 ns, 694 endpoints (lane 1's record capture)
   * - clk_core branches after the clock stage (sinks, early to late)
     - 2.49 to 2.73 ns, placement estimates
     - 2.25 to 2.76 ns, incremental global routes (latest the descriptor table's SRAM line)
   * - global route, before repair (after its own repair_design)
     - -3.441 ns, TNS -804.3 ns
     - -2.826 ns, TNS -540.3 ns, 2,564 endpoints (lane 3's resync need_met)
   * - global route overflow
     - 0
     - 0 (Metal2 70.8%, Metal3 68.7% of resources)

   * - global route, after setup repair
     - -2.160 ns, TNS -792.2 ns
     - -2.566 ns, TNS -420.4 ns
   * - global route again, after hold repair
     - -6.373 ns, TNS -1,594.6 ns
     - -2.484 ns, TNS -927.8 ns, 2,331 endpoints
   * - detailed route
     - 0 violations (7,885 after the second iteration, 130 after the third)
     - 0 violations (7,429 after the second iteration, 118 after the third), 48 minutes
   * - first extraction (finish stage)
     - -7.086 ns, TNS -1,001.9 ns, 1,795 endpoints
     - -3.607 ns, TNS -281.5 ns, 1,114 endpoints (the results unit's rec_ready[3] to write_data; then lane 1's record capture at -1.28 ns)
   * - ECO round 1, extracted after its detailed route
     - -2.014 ns, TNS -101.8 ns, 491 endpoints, hold -0.009 ns
     - -0.952 ns, TNS -25.2 ns, 213 endpoints, hold -0.119 ns (lane 2's pass_events to the record capture; then lane 3's SRAM read and resync paths)
   * - ECO round 2
     - -1.797 ns, TNS -72.1 ns, 421 endpoints, hold +0.031 ns
     - -0.490 ns, TNS -13.3 ns, 183 endpoints, hold +0.011 ns (lane 3's FIFO read pointer into the resynchronization unit's need_met)
   * - clk_core after detailed route, extracted, rising (make check-clocks, func)
     - 3.05 ns, skew 0.99 ns (read on route.odb with the same extraction)
     - 2.91 ns, skew 0.81 ns (falling 2.87 and 0.87 ns); SRAM pins up to 2.72 ns (descriptor table)

The worst paths at global route run from a lane's FIFO read pointer
through the head's read mux into the resynchronization unit's need_met
registers (lane 3, -2.48 ns), with about 1 ns of wire behind a buf_8 and
0.8 ns in a nand4_1 into 50 fF, which the final stage's sizing and repeat
rounds address. The configuration crossing into the held copy reads -0.26
ns against its 8 ns maximum delay. The final stage's rounds
(scripts/final_rounds.sh build/r28 12, each round checkpointed in
build/r28/rounds) finished ECO round 2 and were stopped in the antenna
stage, since the lane's RTL changed again (wrapping buffer positions, the
dropped window record and the replay's end of an error wait at the point,
route-29). route-28 has no sign-off; its later rounds were not run.
