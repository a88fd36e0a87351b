.. ---------------------------------------------------------------------------
.. signoff-05.rst : whole sign-off of route-09 after two ECO rounds
.. ---------------------------------------------------------------------------

=================================================================
signoff-05: whole sign-off of route-09 after two ECO rounds
=================================================================

Run: ``signoff run signoff/prattle_sbd.toml`` (signoff 1.6d) at commit
4ef469d with the pending list of route-06, on the database and GDS of
route-09 after two ECO rounds and two antenna rounds (``build/r10x``),
both modes, every corner; 83 minutes, most of it DRC (4,919 s).

Verdict: SIGNOFF FAIL, only because two rows of the pending list no longer
matched a failure: antenna and clocks passed, and the sign-off asks for
their rows to be removed. Both were removed before signoff-06. Every other
check passed or failed on a pending row (slack, electrical, record).

.. list-table::
   :header-rows: 1

   * - Check
     - route-06 (signoff-04)
     - route-09 after two ECO rounds
   * - setup, slow corner, func
     - -2.63 ns, 1,743 endpoints
     - -1.49 ns, 749 endpoints, 307.6 ns in all; typical +2.09 ns, fast
       +2.84 ns; shift +10.78 ns at the slow corner
   * - hold, both modes
     - -0.05 ns; -0.07 ns at scan_out[7] in shift
     - met: +0.020 ns at the fast corner (func and shift)
   * - clocks
     - clock slew 1,326 ps at the typical corner on six selector pins
     - pass: 22 of 22 items, clock slew 53.6 ps; clk_core arrival 2.39 ns
       mean, skew 0.53 ns (sign-off's own measure)
   * - electrical
     - 129 slew, 110 capacitance, lane 0 SRAM inputs, six pocket roots
     - one SRAM data input of lane 3 (A_DIN[26]) over its slew limit at
       every corner (0.67 ns against 0.60 ns at the slow corner), and the
       eight scan_in ports with no buffer before their first scan flops
   * - antenna
     - 17 nets
     - pass
   * - routing, drc, lvs
     - pass (density not checked)
     - pass, 0 DRC violations (density not checked)
   * - ir
     - 0.08% (VDD), 0.11% (VSS)
     - pass, 0.097% (1.17 mV) worst
   * - other checks (lock, design, size, bench, coverage, mutants, gatesim,
       equiv, rtl, structure, crossings, placement, macros, grid,
       parasitics, corners, power, constrained, exceptions, sdc, goals)
     - pass
     - pass; power 206.6 mW over the workload (the sign-off's power corner), 26 of 30
       and 18 of 20 mutants, lines 99.2%, branches 98.6%
   * - record
     - runs/signoff.csv not written
     - same

The electrical findings led to the third ECO round of route-09 (input
buffers at ports that reach logic directly) and signoff-06.
