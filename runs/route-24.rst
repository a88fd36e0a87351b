.. ---------------------------------------------------------------------------
.. route-24.rst : the RTL with the CAN FD and reset mends, to GDS
.. ---------------------------------------------------------------------------

=========================================================
route-24: the RTL with the CAN FD and reset mends to GDS
=========================================================

Run. route-24 is ``make -f flow/flow.mk FLOW_DIR=build/r24 THREADS=12 gds``
on the RTL of commit 61cc53d: the CAN FD rules of ISO 11898-1 (fixed stuff
bit at the end of the data field, SAMPLE_POINT and the bit-rate switch at
the sample points, a dominant last EOF bit), the CAN FD head's tail after
the synchronization point, the four-phase descriptor handshake, the
descriptor table's synchronous clear and the run-state code. The flow
files are those of route-23. make was restarted once, after the clock
stage, to take the two ECO rounds of commit a803939; the stamps kept every
earlier stage. Figures are the flow's own reports, slow corner, func.

A first start at commit c827a40 was stopped in placement: the bit-rate
switch counts were formed combinationally from BIT_TIME and SAMPLE_POINT
in clk_ring and crossed into each lane's configuration copy through their
adders, so placement read -5.707 ns on g_lane[1].u_lane/cfg_q[27] against
the crossing's 8 ns maximum delay. Commit 61cc53d registers the counts in
clk_ring, and the crossing entry names the registered counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-23
     - route-24
   * - synthesis (cells, area)
     - 88,161, 2,474,877 um2 (this machine, ci-place of 63a563c)
     - 91,271, 2,529,054 um2
   * - placement, after repair
     - -2.598 ns
     - -1.765 ns, TNS -606.0 ns
   * - clock tree
     - -0.499 ns, TNS -104.1 ns
     - -1.912 ns, TNS -607.9 ns
   * - global route, before setup repair
     - -1.508 ns (route-23b)
     - -3.441 ns, TNS -804.3 ns
   * - global route, after setup repair
     - -1.176 ns
     - -2.160 ns, TNS -792.2 ns
   * - global route again, after hold repair
     - not recorded
     - -6.373 ns, TNS -1,594.6 ns
   * - detailed route
     - 0 violations
     - 0 violations (7,885 after the second iteration, 130 after the third)
   * - first extraction (finish stage)
     - -1.205 ns, TNS -117.9 ns
     - -7.086 ns, TNS -1,001.9 ns, 1,795 endpoints
   * - ECO round 1, resizer's sizing, swaps and cloning
     - not recorded
     - -5.817 ns
   * - ECO round 1, extracted after its detailed route
     - -0.419 ns
     - -2.014 ns, TNS -101.8 ns, 491 endpoints, hold -0.009 ns
   * - ECO round 2
     - -0.203 ns
     - -1.797 ns, TNS -72.1 ns, 421 endpoints, hold +0.031 ns
   * - closing round (load repair), extracted
     - not recorded
     - -1.707 ns, TNS -47.1 ns, 290 endpoints
   * - repeat round (repeaters on long nets)
     - not recorded
     - -0.553 ns, TNS -46.1 ns, 276 endpoints
   * - clock round (clock slew and spread)
     - not recorded
     - -0.825 ns, TNS -52.3 ns, 311 endpoints
   * - last round
     - not recorded
     - -0.780 ns, TNS -44.6 ns, 278 endpoints, hold +0.024 ns
   * - final database, after the last antenna round
     - -0.203 ns (route-23), -0.119 ns (route-23e)
     - -0.794 ns, TNS -44.7 ns, 279 endpoints

Paths. After the clock tree the worst path ran from lane 1's second-pass
flag (g_lane[1].u_lane/second) through the CAN FD decode cone to the record
stage's frame register (u_record.c[21]), with weak gates on long nets
(sg13g2_nand3_1 into 0.09 pF, 1.2 ns of slew) and the record stage clocked
from a pocket line 0.24 ns earlier than the launch. At global route the
worst paths are the lanes' record handshakes into the results unit
(u_record.count to u_res.low_hold and u_res.write_data), whose nets from
the lanes to the results unit read 0.3 to 0.6 pF before repair. After
hold repair and the second global route, one net inside the results unit,
from u_res/_3030_ (sg13g2_nand3_1) to the low_hold capture, read 0.55 pF
and 7.46 ns of slew, and set the worst slack at -6.373 ns; it is a load
and slew miss that the final stage's load repair takes up.

Utilization. The placed design reads 56.7% in the floorplan check (route-23's
RTL 54.0%): the CAN FD changes added 143 flops a lane and 57,800 um2 of
cells in all.

Stage wall times at twelve threads, on a machine that also ran the bench,
mutants and CI: synthesis 4.9 min, placement 62.2, clock tree 37.4, global
route with repair 80.4, detailed route 58.3 (20 minutes of it beside a
second router, below), finish stage 4. The first ECO round's detailed
route began with 19,510 violations on 5,106 rerouted nets and took about
25 minutes. After the first ECO round the worst paths end at the results
unit's write_data (-2.01 ns) and at lane 3's record stage (-0.94 ns). At
the end of the session the final stage had finished its second ECO round
(-1.797 ns) and gone on to its antenna and closing rounds (see Final
stage below).

Cause and next steps. The first extraction's worst paths are nets from
weak gates in the results unit that run 0.5 to 0.7 pF (sg13g2_nand3_1 into
0.64 pF, 8.6 ns of slew; sg13g2_a22oi_1 into 0.54 pF), between the lanes'
record outputs and the results unit's write_data and low_hold registers.
The ECO rounds size these gates, and the closing round's load repair and
the repeat round's repeaters take the rest, as on route-23. The lanes'
record handshake into the results unit crosses the die combinationally
(u_record.count to rec_ready to the record select); a register stage on
each lane's record output ahead of the results unit's select would take
these paths off the die-wide wire, and is the RTL change to judge next at
placement, together with the area needed for the 52% utilization target.

Final stage. The session that ran the routes ended in the rounds after the
second ECO round, and make took the unfinished final.odb away, so the final
stage ran again from the routed database in the next session (make at
twelve threads, 14:46 to 18:55 on a machine that also ran CI twice and
three placements): its two ECO rounds gave the same figures to the
picosecond (-2.014 and -1.797 ns). The repeat round's repeaters on the long
nets between the lanes and the results unit took the worst slack from
-1.707 to -0.553 ns; the clock round then gave back 0.27 ns (-0.825 ns) and
the last round and its antenna repair left -0.794 ns. The worst paths of
the final database: lane 3's u_record.count[0] to u_res/low_hold[39]
(-0.79 ns), then lane 2's decode loop, pass_events[515] to ds[192] (-0.49
ns). Hold after the last round: +0.024 ns. The GDS stream took 22 s.

Restarts. A watcher meant to restart make at the end of the detailed
route matched the line of the global route's end, and restarted make at
the start of the detailed route while the first router ran on; two
routers then ran side by side at twelve threads each for 20 minutes, until
the second was stopped. The first router's database is the one that the
final stage reads, and make was started again after it.

Shortcut, sizing and skew rounds (route-24s)
--------------------------------------------

route-24s is route-24 with the rounds that commits 9fd4252 and 0a87efa add
at the end of the final stage, run on a copy of route-24's folder by the
commands that flow/flow.mk runs: the shortcut round (flow/shortcut.tcl),
the size round (ECO_REPAIR_SEQUENCE empty, ECO_DRV_MARGIN 1.05) and the
antenna stage at twelve threads, then the skew round (flow/skew.tcl) and
the antenna stage at eight threads, beside a sign-off, and the GDS stream.
make at twelve threads may route the last two steps differently. Its final
stamp was rewritten for the new flow files (the earlier stages' stamps are
route-24's).

Cause. Read from route-24's final database with its extraction, the worst
path (-0.794 ns, lane 3's u_record.count[0] to u_res/low_hold[39]) ran
through five chains of buffers between its gates: 10,200 um of wire along
the buffers against 2,900 um between the gates that they join. One chain
took 2,319 um between two gates 383 um apart (u_res/_1975_ to _1977_, by
way of x = 1,411 um while both gates stand at x = 2,385 um), and the
repeat round had put a repeater halfway along another. Sizing leaves such
a detour as it is. The lanes' decode-loop paths had no such chains (at
most 270 um out of their way).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - WNS (ns)
     - TNS (ns)
     - Failing
     - Minutes
   * - route-24 final
     -
     - -0.794
     - -44.74
     - 279
     -
   * - shortcut, first try (loads moved onto the chain's nets, no buffer;
       200 um)
     - 68 load pins, 74 buffers removed
     - -3.192
     - -490.4
     - 429
     - 27
   * - shortcut (a buf_8 beside the chain's driver; 300 um; 4 pins a net)
     - 32 load pins, 29 new buffers, 57 removed, 26,676 um of way saved
     - -0.488
     - -42.69
     - 272
     - 28
   * - size (size_eco.tcl alone, on the shortcut's extraction)
     - 79 cells upsized, 6 buffers
     - -0.504
     - -40.69
     - 248
     - 22
   * - antenna stage
     - round 1 leaves 0
     - -0.495
     - -40.12
     - 245
     - 14
   * - skew (a delay cell ahead of failing endpoint registers' clock pins)
     - 193 cells (73 sg13g2_buf_2, 74 sg13g2_dlygate4sd1_1, 27 sd2, 19
       sd3), hold repair
     - -0.428
     - -13.73
     - 95
     - 45
   * - antenna stage
     - no violation
     - -0.428
     - -13.73
     - 95
     - 4

The first try moved the load pins straight onto the chain's nets, which
left gates of the smallest drives on the straight wires: lane 3's
sg13g2_or2_2 into 0.33 pF and u_res/_1975_ (sg13g2_a22oi_1) into 0.17 pF
with a 1.69 ns slew, and the worst path fell to -3.192 ns. It was stopped
before its sizing round; the committed round drives each moved group from
a new sg13g2_buf_8 beside the net's driver. The results unit's path then
meets, and the worst paths are lane 2's decode loop (pass_events[515] to
ds[192], -0.49 ns) and lane 1's (second to ds[193]); the sizing round
found no upsizing that helps them (2,394 trials undone). The GDS stream
took 23 s.

Skew. The failing lane registers at the end of the decode loops include
many whose own launched paths have room: lane 1's pass_events registers
were clocked at 2.59 to 2.63 ns, missed by up to 0.31 ns from ds[203]
(clocked at 2.72 ns), and launched paths with 0.2 to 1.25 ns to spare. The
skew round (flow/skew.tcl, commit 0a87efa) tries four cells ahead of each
failing register's clock pin and keeps the one that raises the least of
the register's setup slack, its launched paths' setup slack (less 0.05 ns)
and its hold slack (less 0.03 ns), never past the latest clk_core register
arrival before the round (3.192 ns), so the tree's insertion delay and
skew do not grow. It put 193 cells ahead of lane registers (most of lane
1's failing pass_events registers met in the round's own reading, behind
sg13g2_dlygate4sd3_1 cells), and hold repair took the
round's hold misses (hold +0.027 ns after it). The decode loops' own
registers (ds, second, have_address) fail in both directions: lane 2's
ds[197] missed by 0.460 ns and launched paths that missed by 0.054 ns, so a
later clock there only shares the miss between the two (-0.272 and -0.261
ns in the round's own reading). The worst path after the round is lane
2's decode loop, pass_events[515] to ds[192] (-0.43 ns).

Pin swaps. A sizing trial on route-24's final database with the resizer
(repair_timing -sequence sizeup) read -0.794 ns through 449 iterations and
-0.395 ns after 28 pin swaps in its last step; the SPEF then no longer
matched the swapped pins (STA-1651 on each), whose nets were timed without
their wires. route-24's last round read the same way (-0.394 ns in
size_eco.tcl after the resizer's swaps, -0.780 ns at its extraction). So
the size round runs size_eco.tcl alone. The trial ended with an error in
its extraction, since its script was edited while it ran, and has no
extracted figure.

route-24s's sign-off (signoff-17) reads -0.4282 ns, 95 endpoints, and
fails electrical on five outputs of lane 2's SRAM (up to 141.3 fF against
64 fF): the shortcut round had put the new buffers of the SRAM's nets at
the macro's centre, and the size round repaired one output a macro.

route-24v. The rounds with those two mends (commit 31fee9e) ran again on
a copy of route-24's folder at eight threads, beside signoff-17, by the
commands that flow/flow.mk runs. The shortcut round, now measuring a
macro's way from its pin, moved 13 load pins (the results unit's select
paths and one lane 3 pin; none from the SRAMs) with 10 new buffers and 19
buffers removed: -0.488 ns, TNS -43.23 ns, 273 endpoints. The size round
found no pin over its slew or load limit and read -0.474 ns (TNS -41.42
ns, 247 endpoints); the antenna stage left no violation and -0.474 ns.
The skew round put 191 delay cells and read -0.429 ns, TNS -14.22 ns, 100
endpoints; its antenna stage found no violation (-0.429 ns), and the GDS
stream took 36 s. Its final stamp was rewritten for the flow files of
31fee9e. route-24v has no sign-off yet.
