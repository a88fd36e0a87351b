.. ---------------------------------------------------------------------------
.. signoff-12.rst : whole sign-off of route-18
.. ---------------------------------------------------------------------------

======================================
signoff-12: whole sign-off of route-18
======================================

Run: ``signoff run signoff/prattle_sbd.toml --out build/signoff/s19_full``
(signoff 1.6d) at commit 75bc9d9, with build/flow pointing at route-18's
folder (the RTL of 57ef61f, the flow's final stage with the repeater and
clock rounds), both modes, every corner. It took 83 minutes, DRC alone
4,339 s beside the other checks.

Verdict: SIGNOFF OPEN. 29 checks pass; slack is open on its pending row;
frozen, rebuilt, levels and faults have nothing to judge. Record passes
(20 of 20) against runs/signoff.csv, which a partial --record run wrote on
route-18 before its clock round. That partial run failed clocks at one
pin (176 ps against 150 ps), which the clock round then buffered.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-11 (route-16)
     - signoff-12 (route-18)
   * - setup, slow corner, func
     - -0.840 ns, 220 of 26,849 endpoints, 72.5 ns in all
     - -0.729 ns, lane 1 ds[343] to u_record.f_valid; 310 of 27,569
       endpoints, 63.2 ns in all
   * - setup, other corners and shift
     - typical +2.05 ns, fast +2.80 ns, shift +10.08 ns
     - typical +2.16 ns, fast +2.88 ns, shift +9.17 ns
   * - hold, both modes
     - met, +0.0325 ns
     - met, +0.0299 ns worst (fast corner, shift)
   * - clocks
     - pass; clock slew 59.3 ps
     - pass; clock slew 57.1 ps
   * - IR drop, VDD and VSS
     - 0.099%, 0.08%
     - 0.081%, 0.083%
   * - power, workload at the typical corner
     - 210.0 mW
     - 215.3 mW
   * - DRC, LVS, antenna, gatesim, equiv, crossings, electrical
     - pass
     - pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, electrical 19
       of 19)
   * - bench, coverage, mutants
     - pass; 26 of 30 and 18 of 20
     - pass; 26 of 30 and 18 of 20
