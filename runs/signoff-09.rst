.. ---------------------------------------------------------------------------
.. signoff-09.rst : partial sign-off of route-12
.. ---------------------------------------------------------------------------

==========================================
signoff-09: route-12, partial sign-off
==========================================

Run: ``signoff run signoff/prattle_sbd.toml --only
size,placement,routing,slack,clocks,electrical,antenna --out
build/signoff/r12_partial`` at commit 35d7880, with build/flow pointing at
route-12's folder (RTL of 7109072). Verdict: SIGNOFF PARTIAL, 6 groups
pass, slack open on its pending row. Not run: lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen,
macros, grid, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions, rebuilt, levels, goals, faults, record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - pass; 82,338 synthesized cells, 82,311 logic cells, 115,156 placed
   * - placement, routing, antenna, electrical
     - pass
   * - clocks
     - pass (22 of 22); clock slew 59.4 ps, clock skew 0.65 ns, port skew 0.41 ns
   * - setup, func
     - slow -0.939 ns (248 of 26,849 endpoints, 85.1 ns in all; lane 3
       ds[198] to ds[342], the CAN FD state loop); typical +2.05 ns; fast
       +2.80 ns
   * - setup, shift
     - slow +10.01 ns, typical +13.47 ns, fast +15.46 ns
   * - hold, both modes
     - met; +0.033 ns worst (fast corner)

Against signoff-08 (route-10): setup at the slow corner -1.560 to -0.939 ns,
failing endpoints 702 to 248, total 296.5 to 85.1 ns.

A second partial run on the same layout, ``signoff run
signoff/prattle_sbd.toml --only lvs,ir,power --out build/signoff/r12_lvs``
at commit c7f41e8, passed all three: LVS 11 of 11, IR 2 of 2 (0.098%
worst, 1.18 mV), power 5 of 5 (210.0 mW). DRC, gate-level simulation,
equivalence, crossings and the remaining checks have not run on route-12.
