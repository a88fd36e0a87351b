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
