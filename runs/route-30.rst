.. ---------------------------------------------------------------------------
.. route-30.rst : route-29's RTL with the shorter final stage
.. ---------------------------------------------------------------------------

==========================================================
route-30: route-29's RTL with the shorter final stage
==========================================================

Run. route-30 is ``make -f flow/flow.mk FLOW_DIR=build/r30 THREADS=12
route`` on the RTL of 936ca6a (equal to that of fb1fe1f and of route-29)
with the flow of 34a18d7 (final stage of 9380f10), followed by the final stage and the GDS stream.
route-29's build folder was lost after its first ECO round, before its
final stage ended, so none of its databases remain.

The flow of 34a18d7 differs from route-29's in two places, both after the
clock stage. Setup repair on the global routes is off: on route-29 it took
about 60 of the stage's 110 minutes on one thread, and the first extraction
read -2.664 ns after it. The final stage is the list of rounds in
FINAL_ROUNDS (finish, eco_1, eco_2, eco_repeat, antenna; the second ECO
round was added at 9380f10, before the final stage started), with one antenna round
last in place of one after every ECO round. route-24's full set of rounds
took about six hours, so the flow and the whole sign-off (about 2.5 hours,
most of it in DRC) no longer fitted in a working day.

Synthesis, floorplan and placement repeat route-29 exactly at twelve
threads: 91,486 cells, design area 3,041,482 um2 (64% of the core after
placement), -0.767 ns (TNS -61.443 ns, 211 endpoints) placed, and -0.846
ns (TNS -72.072 ns, 158 endpoints) after the clock stage, whose balance
rounds ended with clk_core's latest branch at 2.510 ns. Stage wall times:
synthesis 3.4 minutes, placement 47, clock stage 48.

Global route. The stage took 16 minutes (route-29: 110). The first global
route read -4.953 ns (TNS -2,266 ns, 2,427 endpoints) before any repair;
after load and slew repair, hold repair (27 buffers) and the second global
route it reads -1.942 ns (TNS -635.7 ns, 1,676 endpoints), against
route-29's -1.828 ns (TNS -597.0 ns) after 60 minutes of setup repair as
well. No overflow, 44.83% of all resources (Metal2 69.5%, Metal3 67.5%).
The worst path is the core reset synchronizer's output into lane 2's
record slot (recovery), through four sg13g2_buf_1 of the placer's in a
row at 0.43 to 0.62 ns of slew, a load that the final stage's sizing takes.

Detailed route took 40 minutes (route-29: 50) and ended with 0 violations
(53,046 after the first iteration, 7,695 after the second). The finish
stage's extraction reads -2.508 ns (TNS -188.8 ns, 488 endpoints; route-29
-2.664 ns, TNS -308.1 ns), on the results unit's rec_ready[3] into lane
3's rec_data and lane 0's record count into u_res/low_hold, the long
record nets that the ECO rounds size. Every clock pin's slew reads at most
0.099 ns at the slow corner on that extraction (the clock round's
threshold is 0.15 ns), so no clock round was added.

ECO round 1 (17 minutes) reads -0.703 ns (TNS -27.3 ns, 136 endpoints,
hold +0.030 ns, 116 hold buffers), on lane 3's decode state into its
record capture (ds[69] to u_record.c[1]); route-29's round read -0.643 ns
(TNS -46.9 ns, 250 endpoints).

The later rounds, each extracted after its incremental detailed route:

.. list-table::
   :header-rows: 1

   * - Round
     - Minutes
     - WNS (ns)
     - TNS (ns)
     - Failing
     - Worst path
   * - finish
     - 3
     - -2.508
     - -188.8
     - 488
     - u_res/rec_ready[3] to lane 3's rec_data[127]
   * - eco_1
     - 17
     - -0.703
     - -27.3
     - 136
     - lane 3, ds[69] to u_record.c[1]
   * - eco_2
     - 15
     - -0.593
     - -18.7
     - 113
     - lane 3, CRC bit_in to u_record.c[0]
   * - eco_repeat
     - 14
     - -0.667
     - -20.3
     - 96
     - lane 3, ds[69] to u_record.c[1]
   * - antenna
     - 17
     - -0.649
     - -21.5
     - 97
     - as eco_repeat

Hold reads +0.030 ns after every ECO round. The repeat round found no wire
over 0.4 ns on a failing path, so it ran as a sizing round with the 5%
load margin. Each round's repair reads better on its own estimate than
after the reroute of the nets it touched (eco_2: -0.368 ns after
repair_timing, -0.593 ns extracted; eco_repeat: -0.462 and -0.667 ns), so
the rounds converge on the lanes' record capture, the decode state into
u_record.c, where a lane's decode cone meets its record stage.

The antenna round ended with 4 nets at cumulative ratios of up to 212
against 200 (23 after its first pass), where route-24's six antenna
rounds, one after each ECO round, had left none. A second antenna round
(antenna_2, FINAL_ROUNDS of cbeb1ae) was run by scripts/final_rounds.sh
on the same folder, which skipped the finished rounds, and a sign-off
started on the database with the 4 nets was stopped after 20 minutes.
The second round's log ended with ``antenna: round 1 leaves 0`` and the
GDS was written. Its timing report, the hand-off views and the whole
sign-off started on it were lost with the build folder when the machine
was replaced, so route-30 has no recorded figure after the antenna round
and no sign-off. route-31 lays out the RTL of 00d0729 with the same flow.
