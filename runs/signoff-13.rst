.. ---------------------------------------------------------------------------
.. signoff-13.rst : sign-off of route-20
.. ---------------------------------------------------------------------------

==================================
signoff-13: sign-off of route-20
==================================

Runs (signoff 1.6d), with build/flow pointing at route-20's folder (the
RTL of ba66d84, the flow's final stage through the last ECO round with
the sizing of b16ce22), both modes, every corner:

- partial: ``signoff run signoff/prattle_sbd.toml --only
  size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
  --record --out build/signoff/s21_record``, 12 minutes. It wrote
  runs/signoff.csv (18 figures).
- whole: ``signoff run signoff/prattle_sbd.toml --out
  build/signoff/s21_full``, started beside it; not finished when this record was first written.

An earlier partial run, on route-20 before its last ECO round, failed
electrical at one SRAM output (u_res/u_fifo_hi B_DOUT[8], 66.16 fF
against 64 fF at the slow corner, both modes); the last round buffered
it (runs/route-20.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-12 (route-18)
     - signoff-13 (route-20)
   * - setup, slow corner, func
     - -0.729 ns, lane 1 ds[343] to u_record.f_valid; 310 of 27,569
       endpoints, 63.2 ns in all
     - -0.350 ns, lane 0 sync_entry[3] to head_size[15]; 27 of 28,769
       endpoints, 2.21 ns in all
   * - setup, other corners and shift
     - typical +2.16 ns, fast +2.88 ns, shift +9.17 ns
     - typical +2.40 ns, fast +3.04 ns, shift +10.45 ns
   * - hold, both modes
     - met, +0.0299 ns worst
     - met, +0.0333 ns worst (fast corner, lane 1 to lane 2 record
       queue scan path)
   * - recovery and removal, slow corner
     - met
     - met, +1.90 ns and +0.83 ns
   * - clocks
     - pass; clock slew 57.1 ps
     - pass; clock slew 93.9 ps (u_sel buf_wr_data[127]); clk_core
       port skew 0.119 ns against 0.5 ns
   * - power, workload at the typical corner
     - 215.3 mW
     - 217.4 mW
   * - electrical
     - 19 of 19
     - 19 of 19
   * - cells (size check)
     - 86,531
     - 88,211
   * - wire length
     - 9.43 m
     - 8.83 m

Own checks on route-20 (make four-state scan-shift check-clocks
idle-power): four-state pass (and the run without a reset fails, as it
must), scan shift 8 of 8 chains, idle power 11.6% (16.4 of 142.2 mW at the
slow corner, limit 15%), check-clocks fails on clk_core's skew (0.68 ns
rising, 0.65 ns falling, against 0.6 ns) with insertion 1.98 to 2.66 ns
(limit 2.7 ns) and the regional gates' clock pins at 0.56 to 0.57 ns.

Whole run, checks passed before this record was first written: lock,
design, size, bench, placement, structure, grid, coverage, antenna,
crossings, equiv, macros, parasitics, electrical, corners, gatesim,
power, clocks, constrained, exceptions, sdc, routing, mutants, ir
(static drop 0.14% on VDD, 0.11% on VSS), lvs (11 of 11) and rtl; slack
open on its pending row; frozen and rebuilt have nothing to judge. Still
running then: drc, levels, goals, faults and record.
