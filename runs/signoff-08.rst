.. ---------------------------------------------------------------------------
.. signoff-08.rst : whole sign-off of route-10
.. ---------------------------------------------------------------------------

=====================================
signoff-08: whole sign-off of route-10
=====================================

Run: ``signoff run signoff/prattle_sbd.toml --out build/signoff/prattle_sbd_08``
(signoff 1.6d) at commit f95c0e3, from a second checkout of that commit
whose build/flow pointed at route-10's folder after its closing ECO round
(``build/r10b``), both modes, every corner. It took 85 minutes, 72 of
them in DRC.

Verdict: SIGNOFF OPEN: 28 checks pass; slack and record fail only on
pending rows; frozen, rebuilt, levels and faults have nothing to judge.

The table compares it with signoff-06 (route-09).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-06 (route-09)
     - signoff-08 (route-10)
   * - setup, slow corner, func
     - -1.56 ns, 717 endpoints, 309.4 ns
     - -1.560 ns, lane 3 cfg_q[56] to ds[342]; 702 of 26,445
       endpoints, 296.5 ns in all
   * - setup, other corners and shift
     - typical +2.06 ns, fast +2.84 ns, shift met
     - typical +2.08 ns, fast +2.84 ns, shift +10.80 ns
   * - hold, both modes
     - met, +0.032 ns
     - met, +0.032 ns worst (fast corner, a scan data input)
   * - electrical
     - 5 slew pins, 1 capacitance pin in func, 5 in shift
     - pass; worst slew an SRAM address pin at 0.529 ns against
       0.595 ns, no input port without a buffer
   * - antenna
     - pass
     - pass
   * - clocks
     - pass
     - pass; clock slew 53.6 ps at the typical corner, port register
       skew at most 0.35 ns
   * - drc, lvs, routing
     - pass
     - pass, 0 DRC violations over 862 rules (density not checked);
       LVS 321,944 instances, 115,352 nets, 654 ports
   * - ir
     - 0.097%
     - 0.098% on VDD, 0.077% on VSS
   * - bench, coverage, mutants
     - pass
     - pass; lines 99.2%, branches 98.6%; mutants 26 of 30 and 18 of 20
       (the same six survivors)
   * - record
     - runs/signoff.csv not written
     - same

Own checks, run on route-10 before its closing round (the closing round
changed 121 cells and 302 nets):

* ``make four-state``: pass (400 cycles; the run without reset fails, as
  it must).
* ``make scan-shift``: pass, 8 chains of 2,718 bits each.
* ``make check-clocks``: fails; clk_core 2.07 to 2.85 ns rising, 2.00 to
  2.77 ns falling, skew 0.78 and 0.76 ns (with the 5% derate); clk_host
  0.65 to 0.78 ns, clk_ring 1.17 to 1.69 ns; gates 0.58 ns, spread 0.00.
* ``make idle-power``: pass, 12.3% (16.4 of 133.3 mW, slow corner).
* ``make check-floorplan``: pass, 49.9%.

The record was then written by the sign-off on the same layout and commit
440bfb6 with ``--only size,bench,placement,routing,power,slack,clocks,electrical
--record``, which wrote the 14 main figures to runs/signoff.csv (setup
slack -1.560 ns, hold 0.032 ns, 81,170 synthesized cells as the sign-off
counts them, 206.6 mW, 8.48 m of wire). That run passed its other checks
but slack, which stays open. No whole run has compared against the file
yet.
