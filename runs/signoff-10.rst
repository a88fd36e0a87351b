.. ---------------------------------------------------------------------------
.. signoff-10.rst : whole sign-off of route-12
.. ---------------------------------------------------------------------------

=====================================
signoff-10: whole sign-off of route-12
=====================================

Run: ``signoff run signoff/prattle_sbd.toml --out build/signoff/r12_full``
(signoff 1.6d) at commit 08903c1, with build/flow pointing at route-12's
folder (RTL of 7109072, closing ECO round, antenna stage and GDS), both
modes, every corner. It took 76 minutes, 75 of them in DRC running beside
the other checks.

Verdict: SIGNOFF FAIL. 28 checks pass; slack is open on its pending row;
record fails because runs/signoff.csv still held route-10's figures and
lacked four that this sign-off version reports; frozen, rebuilt, levels
and faults have nothing to judge.

The table compares it with signoff-08 (route-10, the earlier RTL).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-08 (route-10)
     - signoff-10 (route-12)
   * - setup, slow corner, func
     - -1.560 ns, 702 of 26,445 endpoints, 296.5 ns in all
     - -0.939 ns, lane 3 ds[198] (cnt[12]) to ds[342] (st[0]); 248 of
       26,849 endpoints, 85.1 ns in all
   * - setup, other corners and shift
     - typical +2.08 ns, fast +2.84 ns, shift +10.80 ns
     - typical +2.05 ns, fast +2.80 ns, shift +10.01 ns
   * - hold, both modes
     - met, +0.032 ns
     - met, +0.033 ns worst (fast corner, a scan data input of lane 0's
       record stage)
   * - clocks
     - pass; clock slew 53.6 ps
     - pass; clock slew 59.4 ps, port skew 0.136 ns (clk_core, func, slow)
   * - electrical
     - pass
     - pass; worst slew an SRAM data input at 0.549 ns against 0.595 ns
   * - coverage, lines and branches
     - 99.2%, 98.6%
     - 99.2%, 98.6%
   * - mutants, general and control draws
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - IR drop, VDD and VSS
     - 0.098%, 0.077%
     - 0.098%, 0.077%
   * - power, workload at the typical corner
     - 206.6 mW (route-10 record run)
     - 210.0 mW
   * - DRC, LVS, antenna, gatesim, equiv, crossings
     - pass
     - pass (862 KLayout rules, LVS 11 of 11, 24 of 24 gate-level runs)

The worst path runs from the CAN FD framer's bit-timing count through the
bit sample search, the first two bit decisions and the field logic to the
framer state, 42 cells in all, 13 of them buffers from placement and
repair (about 2.4 ns of the 8.3 ns). The same loop leads the placed and
routed reports of route-12. Of the 248 failing endpoints, 116 start at
the second-pass flag (worst -0.908 ns) and 89 at the decoder state (worst
-0.939 ns); the other 43 start at the I2C address flag (19), the buffer
SRAM read data, the replay counter and the core clear (5 each), the record
stage (4), the port (3) and the head entry and tag (2).

A partial run on the same layout then wrote the record: ``signoff run
signoff/prattle_sbd.toml --only
size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
--record --out build/signoff/r12_record``. Verdict SIGNOFF PARTIAL: 10
checks pass, slack open with the same figures, and 18 figures written to
runs/signoff.csv (setup -0.93863 ns, hold +0.033116 ns, 82,338 cells,
210.04 mW, 8.59 m of wire, 77,609 timed endpoints, 25 exceptions over
28,594 endpoints).
