.. ---------------------------------------------------------------------------
.. signoff-16.rst : sign-off of route-24
.. ---------------------------------------------------------------------------

==============================
signoff-16: sign-off of route-24
==============================

Runs (signoff 1.6d), each ``signoff run signoff/prattle_sbd.toml --record
--out build/signoff/prattle_sbd`` in a checkout of its own whose build/flow
pointed at route-24's layout, after ``make handoff-views`` had rebuilt the
hand-off views from that layout.

- First run, at e48c74f (views rebuilt there, not committed), started
  18:59. crossings failed: the synchronizer entry named
  u_sched.status_code, the scheduler's output port, where the flops that
  cross are status_started and status_finished ("2 crossings with no
  [[crossing]] entry", and the entry "matches no crossing"). The run was
  stopped at 19:13, after gatesim, so that the mended configuration could
  run whole; `signoff run --only crossings` with the two flop names then
  passed 7 of 7.
- Second run, at 50787d3 (the crossing entry mended and route-24's views
  committed), started 19:23 after `make handoff-views` had rebuilt views
  equal to the committed ones (no file changed).

Second run, checks in the order reported: lock, rebuilt (7 of 7),
design, size, placement, bench (17 of 17), structure, grid, antenna,
coverage, equiv, crossings (7 of 7), macros, gatesim, parasitics,
electrical (19 of 19), corners, power, mutants (seven survivors, as
listed in tb/README_runs.txt), exceptions, constrained, clocks (22 of
22), sdc, routing, ir (0.13% VDD, 0.10% VSS), lvs (11 of 11) and rtl (7
of 7; 139 of 48,440 compare points rest on 20,000 random cycles) pass;
slack is open: setup at the slow corner in func misses by 0.79446 ns,
lane 3's u_record.count[0] to u_res/low_hold[39], 279 of 30,441 endpoints,
44.74 ns in all (typical +2.110, fast +2.936, shift +11.026 ns; hold
+0.0243 ns worst, shift, fast corner). clocks reads clk_core's port
registers within 0.17558 ns of the mean arrival (2.666 ns) against 0.5
ns. drc passes 3 of 3 (no violation; density not checked) in 8,925 s,
beside CI; goals 2 of 2; frozen, levels, faults and record not
applicable (record wrote runs/signoff.csv). Verdict: SIGNOFF OPEN, slack
alone open, 29 passed; the run took about 2 hours 29 minutes (19:23 to 21:52).

The project's own checks on route-24 (post-sign-off checkout at e48c74f
and 50787d3, build/flow pointing at route-24): four-state pass (400
cycles; the run without reset fails as it must), scan shift 8 of 8 (3,035
bits a chain), gate-level reset runs 4 of 4, check-clocks fails on
clk_core in both modes (3.20 ns of insertion and 0.92 ns of skew rising,
3.10 and 0.87 ns falling; SRAM pins of lanes 0, 2 and 3 and the
descriptor table at 2.71 to 3.09 ns), idle power 10.7% (16.660 of 155.709 mW, limit 15%), make handoff and
make handoff-selftest pass (rc 0).
