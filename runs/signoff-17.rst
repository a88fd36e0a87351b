.. ---------------------------------------------------------------------------
.. signoff-17.rst : sign-off of route-24s
.. ---------------------------------------------------------------------------

=================================
signoff-17: sign-off of route-24s
=================================

Runs (signoff 1.6d), each ``signoff run signoff/prattle_sbd.toml --record
--out build/signoff/prattle_sbd`` in a checkout of its own whose build/flow
pointed at the layout, after ``make handoff-views`` had rebuilt the
hand-off views from that layout (views changed there and not committed,
since route-24 stays the layout of record; runs/signoff.csv stays
signoff-16's record).

- route-24s before its skew round (route-24 with the shortcut, size and
  antenna rounds), at d320626, started 00:43: the kernel stopped the
  sign-off's own process for lack of memory after 30 minutes, while an ECO
  round of twelve GB ran beside it. Its DRC processes went on running
  without it, unseen, and were stopped by hand an hour later.
- route-24s, at 0a87efa, started 01:33: stopped the same way after 26
  minutes, with the first run's DRC processes still running beside it.
- route-24s again, at 0a87efa, started 02:04, alone but for the project's
  own checks and one ECO run (route-24v). This is signoff-17.

signoff-17, checks in the order reported: lock, rebuilt (7 of 7), design,
size, placement, bench (17 of 17), structure, grid, antenna, coverage,
equiv, gatesim (24 of 24), macros (11 of 11), parasitics, corners,
crossings (7 of 7), power, mutants (2 of 2), exceptions, constrained,
clocks (22 of 22), sdc, ir, routing, lvs (11 of 11) and rtl (7 of 7)
pass. electrical fails (13 of 19): five outputs of lane 2's SRAM (u_buf)
are over their 64 fF limit in both modes, B_DOUT[1] at 141.3 fF and
B_DOUT[0] at 87.67 fF at the slow corner. slack is open: setup at the
slow corner in func misses by 0.4282 ns, lane 1's second to ds[193], 95
of 30,441 endpoints, 13.73 ns in all.
Typical +2.215 ns, fast +2.935 ns and shift +11.026 ns (slow corner)
meet (worst path of each report in doc/img/worst_paths_route24s.txt); hold meets, +0.0271 ns worst (shift, fast corner). clocks reads
clk_core's port registers within 0.338 ns of the mean arrival against
0.5 ns (route-24: 0.176 ns). ir: 0.1265% of drop. drc passes 3 of 3 (no
violation; density not checked) in 7,993 s; goals 2 of 2; frozen,
levels, faults and record not applicable. Power 232.5 mW at the
workload's full-load window. Verdict: SIGNOFF FAIL, 28 passed, electrical
failed, slack open.

Cause of the electrical failure: the shortcut round moved load pins of
lane 2's p2_data registers onto the SRAM's read-data nets and put their
new buffers at the macro's centre, from where the routed wires back to
the SRAM's pins reached 141 fF; the size round's load repair saw all five
pins over their limit but repaired one, since it kept one entry for each
driving instance. Commit 31fee9e puts a macro driver's new buffer at its
pin, and keeps one repair for each driver pin; route-24v, the rounds run
again with it on a copy of route-24, has no pin over its slew or load
limit in the flow's reading (runs/route-24.rst).

The project's own checks on route-24s: four-state pass, scan shift 8 of
8 chains, gate-level reset pass; check-clocks fails as on route-24
(clk_core 3.20 ns and 0.93 ns rising; falling 3.21 ns and 0.98 ns, against
route-24's 3.10 and 0.87 ns, since the skew round holds its cells within
the latest rising arrival and reads no falling one); idle power was
stopped before its end to keep memory for the sign-off and has no figure.
