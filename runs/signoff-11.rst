.. ---------------------------------------------------------------------------
.. signoff-11.rst : whole sign-off of route-16
.. ---------------------------------------------------------------------------

=====================================
signoff-11: whole sign-off of route-16
=====================================

Run: ``signoff run signoff/prattle_sbd.toml --out build/signoff/r16_full``
(signoff 1.6d) at commit 8e98ce0, with build/flow pointing at route-16's
folder (route-12's databases to detailed routing, RTL of 7109072, and the
final stage redone with the resizer's setup repair in the ECO rounds),
both modes, every corner. It took 83 minutes, DRC alone 4,984 s beside
the other checks.

Verdict: SIGNOFF OPEN. 29 checks pass; slack is open on its pending row;
frozen, rebuilt, levels and faults have nothing to judge. Unlike
signoff-10, record passes (20 of 20): route-16's figures lie within the
record's tolerances of route-12's.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-10 (route-12)
     - signoff-11 (route-16)
   * - setup, slow corner, func
     - -0.939 ns, 248 of 26,849 endpoints, 85.1 ns in all
     - -0.840 ns, lane 3 ds[198] (cnt[12]) to u_record.f_valid; 220 of
       26,849 endpoints, 72.5 ns in all
   * - setup, other corners and shift
     - typical +2.05 ns, fast +2.80 ns, shift +10.01 ns
     - typical +2.05 ns, fast +2.80 ns, shift +10.08 ns
   * - hold, both modes
     - met, +0.033 ns
     - met, +0.0325 ns worst (fast corner, shift and func)
   * - clocks
     - pass; clock slew 59.4 ps
     - pass; clock slew 59.3 ps
   * - IR drop, VDD and VSS
     - 0.098%, 0.077%
     - 0.099%, 0.08%
   * - power, workload at the typical corner
     - 210.0 mW
     - 210.0 mW
   * - DRC, LVS, antenna, gatesim, equiv, crossings, electrical
     - pass
     - pass (DRC 3 of 3, LVS 11 of 11, gatesim 24 of 24, electrical 19
       of 19)
   * - bench, coverage, mutants
     - pass; 99.2% lines, 98.6% branches; 26 of 30 and 18 of 20
     - the same

Of the 220 failing endpoints, 114 start at the decoder state (ds), 85 at
the second-pass flag, 9 at the I2C address flag, 6 at the buffer SRAM's
read data, 5 at the head entry and 1 at the lane's configuration copy.

A partial run on the same layout then wrote the record: ``signoff run
signoff/prattle_sbd.toml --only
size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
--record --out build/signoff/r16_record``. Verdict SIGNOFF PARTIAL: 10
checks pass, slack open with the same figures, and 18 figures written to
runs/signoff.csv (setup -0.83972 ns, hold +0.032522 ns, 82,338 cells,
210.04 mW, 8.60 m of wire, 77,609 timed endpoints, 25 exceptions over
28,594 endpoints).
