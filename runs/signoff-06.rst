.. ---------------------------------------------------------------------------
.. signoff-06.rst : whole sign-off of route-09 after its third ECO round
.. ---------------------------------------------------------------------------

===================================================================
signoff-06: whole sign-off of route-09 after its third ECO round
===================================================================

Run: ``signoff run signoff/prattle_sbd.toml --out
build/signoff/prattle_sbd_06`` (signoff 1.6d) at commit ed95e89, on the
database and GDS of route-09 after its third ECO round and antenna stage
(``build/r10y``, which ``build/flow`` points to), both modes, every
corner. The project's own checks ran on the same layout.

Verdict: SIGNOFF OPEN: 27 checks pass (drc 4,763 s, 0 violations, density not checked); slack, electrical and record fail only on pending rows.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-05 (two ECO rounds)
     - signoff-06 (three ECO rounds)
   * - setup, slow corner, func
     - -1.49 ns, 749 endpoints, 307.6 ns
     - -1.56 ns at the slow corner in func (717 of 26,445 endpoints, 309.4 ns in all); typical +2.06 ns, fast +2.84 ns, shift met
   * - hold, both modes
     - +0.020 ns
     - met, +0.032 ns worst
   * - clocks
     - pass (stale pending row)
     - pass, 22 of 22 items
   * - electrical
     - lane 3 A_DIN[26] slew at every corner; eight scan_in ports
       unbuffered
     - 5 pins over slew at the slow corner in both modes (reset
       synchronizer bypass selects behind the test_mode input buffer,
       2.73 ns against 2.51 ns; a scan data input and two antenna diodes
       on scan_in nets); capacitance: one lane 3 buffer at 301.1 fF
       against 300 fF, and in shift four scan_in input buffers at up to
       686 fF against 600 fF
   * - antenna
     - pass (stale pending row)
     - pass
   * - routing, lvs
     - pass
     - pass
   * - drc
     - pass, 0 violations (density not checked)
     - pass, 0 violations (density not checked)
   * - ir
     - 0.097%
     - pass, 0.097%
   * - record
     - runs/signoff.csv not written
     - same

Own checks on this layout:

* ``make four-state``: pass (no control output unknown in 400 cycles
  after reset; the run without reset fails, as it must).
* ``make scan-shift``: pass, 8 chains of 2,718 bits each, no mismatch.
* ``make check-clocks`` (SPEF read at the sign-off's corners): fails;
  clk_core 2.08 to 2.86 ns rising, 2.02 to 2.77 ns falling, skew 0.78
  and 0.75 ns, against 2.7 and 0.6 ns; clk_host 0.65 to 0.78 ns (skew
  0.13), clk_ring 1.17 to 1.69 ns (skew 0.52); the six regional gate
  clock pins 0.58 ns, spread 0.00 ns.
* ``make idle-power``: pass, 12.3% (16.4 of 133.4 mW at the slow corner,
  flow's nominal SPEF).
* ``make check-floorplan``: pass, 49.9% (placement of route-07, which
  route-09 keeps).
