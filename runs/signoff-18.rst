.. ---------------------------------------------------------------------------
.. signoff-18.rst : sign-off of route-31, stopped before drc
.. ---------------------------------------------------------------------------

==================================================
signoff-18: sign-off of route-31, stopped
==================================================

Run (signoff 1.6d). ``signoff run signoff/prattle_sbd.toml --record --out
build/signoff/prattle_sbd`` at 2d44af1, in a checkout of its own whose
build/flow pointed at route-31's layout after its antenna rounds, after
``make handoff-views`` had rebuilt the hand-off views from that layout. It
ran as variant prattle_sbd-full, the whole bench with canfd_window.

The run was stopped after 52 minutes, while drc ran, because electrical
had failed and a scripted ECO round could mend it and the hold misses
below. Every other check had reported by then. The checks below are listed
in the order reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt (7 of 7), design, size, placement (3 of 3), structure,
       grid, antenna, crossings (7 of 7), equiv, macros (11 of 11),
       parasitics, corners (12 of 12), power, clocks (22 of 22),
       constrained, exceptions, sdc, routing, ir, lvs (11 of 11), rtl
     - pass
   * - bench
     - open, 16 of 17 items; run/test=canfd_window fails as listed
   * - coverage, mutants
     - open, one error item each; no measurement with a failing run, as
       listed
   * - gatesim
     - open, 22 of 24 items; synth and final test=canfd_window fail as
       listed, every other run passes on both netlists from every start
   * - electrical
     - fail, 17 of 19 items: slew at g_lane[3].u_lane/u_buf/u_mem/A_DIN[2]
       0.615 ns against 0.5952 ns at the slow corner, func and shift
   * - slack
     - open, 32 of 39 items: setup -0.60901 ns at the slow corner in func
       (lane 3's ds[64] to u_record.c_valid, 94 of 30,897 endpoints, 8.039
       ns in all); hold misses at every corner in both modes on lane 3's
       SRAM data pins A_DIN[13] and A_DIN[19] from u_sel/buf_wr_data, by
       0.195 ns at the slow corner and 0.066 ns at the fast one
   * - drc
     - not finished
   * - goals, record
     - not reached

Diagnosis. The SRAM's hold time at the slow corner is 0.90 ns, and the
selector's flop clocks 0.26 ns before lane 3's SRAM line, so the two data
pins needed more delay than their two buffers give. The flow's own timing
on the final database reads the same -0.19 ns and the same slew. Its
repeat round had read +0.031 ns of hold; the two antenna rounds after it
reroute without any hold or slew check. The flow of 659ac3d adds a last
ECO round and an antenna round after them (route-31's final stage, resumed
on a copy of its folder), and the antenna round now reports hold and
electrical violators.
