.. ---------------------------------------------------------------------------
.. signoff-19.rst : sign-off of route-31 after its last rounds
.. ---------------------------------------------------------------------------

==================================================
signoff-19: sign-off of route-31
==================================================

Run (signoff 1.6d). ``signoff run signoff/prattle_sbd.toml --record --out
build/signoff/prattle_sbd`` at 59e0de9, in a checkout of its own whose
build/flow pointed at route-31's final database (after the last ECO and
antenna rounds, build/r31e), after ``make handoff-views`` had rebuilt the
hand-off views from it (committed at 0731bba). It ran as variant
prattle_sbd-full, the whole bench with canfd_window. The checks below are
listed in the order reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt (7 of 7), design, size, placement (3 of 3), structure,
       antenna, grid, crossings (7 of 7), equiv, parasitics, electrical (19
       of 19), corners (12 of 12), macros (11 of 11), power, constrained,
       clocks (22 of 22), exceptions, sdc, routing, ir, lvs (11 of 11), rtl
       (139 of 49,124 compare points rest on 20,000 random cycles)
     - pass
   * - bench
     - open, 16 of 17 items; run/test=canfd_window fails as listed
   * - coverage, mutants
     - open, one error item each; no measurement with a failing run, as
       listed (make bench measures both over the passing runs)
   * - gatesim
     - open, 22 of 24 items; synth and final test=canfd_window fail as
       listed, every other run passes on both netlists from every start
   * - slack
     - open, 38 of 39 items: setup -0.58925 ns at the slow corner in func,
       lane 3's ds[64] to u_record.c_valid, 72 of 30,897 endpoints, 5.688
       ns in all; hold meets at every corner in both modes
   * - drc
     - pass, 3 of 3 items in 5,068 s (no violation; density not checked,
       the SRAMs black boxes)
   * - goals
     - pass, 2 of 2
   * - frozen, levels, faults, record
     - not applicable; record wrote runs/signoff.csv (18 figures)

Verdict: SIGNOFF OPEN prattle_sbd-full (not signed off): 25 passed; open:
bench, coverage, mutants, gatesim and slack, each under its pending row. The
run took 85 minutes, most of it in drc. runs/signoff.csv holds its figures
under prattle_sbd-full, beside signoff-16's under prattle_sbd.

Against signoff-18, the last rounds took the SRAM data pins' hold misses
(-0.195 ns) and the slew over its limit away, and setup from -0.609 to
-0.589 ns.
