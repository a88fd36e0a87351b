# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Placement by unit, route-31](doc/img/units_route31.png)

**Status: not signed off.** The RTL last changed at 8ed45ce. It carries
the lane mends of fb1fe1f (buffer positions compared through 16-bit
differences, so the writer no longer wraps onto a pinned head; a CAN FD
window record with an error dropped and the head replayed in any case; a
replay that ends a wait after an error at the point), of 00d0729 (the head
held open after a dropped window record that does not read as a flag, so
a frame after a lone dominant seventh EOF bit is recorded) and of 8ed45ce
(such a record held in the record stage while the first pass reads on,
and the head held open only where the two decoders can differ, so the
lanes keep their rate; design review C15). Two lane defects remain open in
this RTL (C14 and C16, listed below). No layout
of the RTL of 8ed45ce has finished: the layout of record below is of the
RTL of 00d0729.

route-31 (runs/route-31.rst) is the layout of record, of the RTL of
00d0729, made with the flow of cbeb1ae (`make -f flow/flow.mk
FLOW_DIR=build/r31 THREADS=12 gds`, 3.4 hours) and finished with the last
ECO and antenna rounds that the flow of 659ac3d adds. Its whole sign-off,
signoff-19 (runs/signoff-19.rst), ends SIGNOFF OPEN: 25 checks pass, DRC
and LVS among them, slack is open on setup alone (-0.589 ns at the slow
corner in func, 72 endpoints), and bench, coverage, mutants and gatesim
are open only on the listed canfd_window miss. runs/signoff.csv holds its
figures. The hand-off views, manifest, gate and power reports, trunk and
layout tables and pictures are route-31's. Its first sign-off, signoff-18,
was stopped on an SRAM pin's slew and two SRAM pins' hold that the antenna
rounds had left, which the last rounds mend.

route-32 (runs/route-32.rst) is the same RTL laid out with the flow of
2af2fe4, which puts an antenna diode beside every SRAM input and every gate
that an SRAM output drives: route-31's GDS has two SRAM inputs over the
antenna limit when the SRAMs' own metal and gates are counted (see Open).
It reached GDS (-0.753 ns in the flow, hold +0.031 ns, no antenna net for
check_antennas); its build folder was lost with the machine before its
final GDS was measured or its sign-off ended, so route-31 stays the layout
of record.
The part of its sign-off that had reported (runs/route-32.rst) passes
electrical, antenna, crossings, equiv and the rest, and misses setup by
0.753 ns (slow corner, func) and hold by 0.040 ns at one scan input in
shift (fast corner), which route-31 does not.

route-33 (runs/route-33.rst) lays out the RTL of 8ed45ce with the flow of
2b96a0f (the SRAM pin diodes of route-32 and the hold repair of the scan
inputs in shift): `make -f flow/flow.mk THREADS=10 gds` in a folder of its
own, started at 06:34 UTC on 2027-01-01. It had not finished at this
commit: it had passed detailed route (no violation) and the final stage's
repeat round (-0.821 ns, hold +0.030 ns in the flow) and was in its first
antenna round (280 antenna nets, 30 after the first repair); its later
rounds, GDS, antenna measurement, hand-off and sign-off had not run. So no
layout of the final RTL is finished, and route-31, of the RTL of 00d0729,
remains the last finished layout and the layout of record, its figures
listed as they were.

route-24 (runs/route-24.rst, signoff-16), of the RTL of 61cc53d before the
lane mends, was the previous layout of record (-0.794 ns at sign-off).
route-30, of the RTL of 936ca6a, ended its final stage, but its build
folder was lost with the machine before its sign-off. Figures below name
their run: route-31 and signoff-19 (run at 59e0de9 on the RTL of 00d0729;
the final stage's two last rounds ran by hand on a copy of route-31's
folder; the RTL changed at 8ed45ce and the flow at 2af2fe4 and 2b96a0f
since), make bench at 8ed45ce, and CI at 2b9458f.

## Targets

The table compares each target of the specification with the latest
measurement and names the run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | make bench at 5f25701, test=workload |
| Samples per lane per cycle past a window record that does not read as a flag (interface section 8's conditions, an extended-format frame after each point) | 7.8 or more | 7.988 (1.967 on the RTL of 00d0729, C15) | canfd_window run 1, make bench at 8ed45ce |
| Record order within a segment (interface section 3) | every run | missed after a window drop that reads as a flag: offset 667 leaves after 1419 to 4084 (C14) | canfd_window run 0, make bench at 8ed45ce |
| Bench runs on the RTL | all pass | 11 of 12 runs pass (16 of 17 items); canfd_window fails on runs 0 (order, C14) and 2 (two extra records, C16), a listed miss | make bench at 8ed45ce; canfd_window run 2 with the bench binary of that run |
| Coverage, lines and branches | 90% | pass (3 of 3 items), lines 99.3%, branches 98.8%, over the 11 passing runs (the full bench's coverage is not measured while canfd_window fails) | make bench at 8ed45ce, variant prattle_sbd-passing |
| Mutants caught | 26 of 30, 14 of 20 control | pass (2 of 2 items), 27 of 30 and 15 of 20 over the 11 passing runs; the same eight survivors as on 594f36c, listed in tb/README_runs.txt (mutant 94 proved equivalent at legal bit times) | the same run |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 91,928 cells, 2,554,598 um2 (the RTL of 8ed45ce: 94,872 cells, 2,595,996 um2, route-33's synthesis) | route-31 |
| Die area | 4,850,000 um2 or less | 4,849,200 um2 (2,697 x 1,798 um) | signoff-16, goals |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -1.895 ns (TNS -414 ns), missed, on lane 3's I2C framer path (route-30 -0.767 ns, route-28 -0.622 ns) | route-31 |
| Global route against extraction | within 0.15 ns | -3.630 ns at global route after hold repair and the second route, -5.217 ns at the first extraction, missed (route-30: -1.942 and -2.508 ns) | route-31 |
| Setup, func and shift, every corner, extracted | met | -0.58925 ns at the slow corner in func, missed (72 endpoints, 5.688 ns in all; lane 3's record capture); typical +2.519 ns, fast +3.113 ns, shift +9.723 ns at the slow corner (route-24 at signoff-16: -0.79446 ns) | signoff-19 |
| Hold, func and shift, every corner | met | met, +0.0315 ns worst (fast corner) | signoff-19 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.95 ns rising, 2.94 ns falling, in both modes, missed; SRAM pins up to 2.72 ns; clk_host 0.76, clk_ring 1.84 (route-24: clk_core 3.20 ns) | make check-clocks, route-31 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.76 ns rising, 0.75 ns falling, in both modes, missed; clk_host 0.12, clk_ring 0.41 (route-24: clk_core 0.92 ns) | make check-clocks, route-31 |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | latest 0.612 ns, spread 0.002 ns at the slow corner; gating structure as specified | make gate-report, make check-clocks, route-31 |
| Gate enables, clock-gating setup and hold on propagated clocks | met | setup +2.571 ns, hold +1.238 ns worst | make gate-report, route-31 |
| Clock slew, typical corner | 150 ps or less | clocks check passes (22 of 22) | signoff-19 |
| Utilization at placement | 52% (3 points) | 58.8% on the RTL of 8ed45ce, missed, a listed miss in CI (the RTL of 00d0729 57.6%, route-24's 56.7%); 54.2% with the placer's buffers rebuilt, at 1.1 ns of placement slack (commit 6911dd4, not in the flow) | make ci-place check-floorplan at fb1f529, area-01, route-25 |
| DRC, LVS | clean | DRC clean (3 of 3, density not checked, 5,068 s), LVS 11 of 11 | signoff-19 |
| Antennas, check_antennas on the database | none | none | signoff-19 |
| Antennas on the GDS, the SRAMs' own metal and gates counted, each diffusion only from the layers where it joins | none over 200 (up to 220 may stand in this measurement) | route-31: two SRAM inputs over, 227 and 222 on Metal4, missed. route-32 (diodes beside every SRAM input and every gate an SRAM drives), second antenna round's database: none over 220, 4 cell inputs from 200.3 to 203.0, none in an SRAM; its final GDS not yet measured | route-31's GDS (build folder gone, not rerun); make antenna-gds on route-32's second antenna round |
| Slew, capacitance, fanout | none over | none over, both modes, every corner (electrical 19 of 19) | signoff-19 |
| Idle standard-cell power | 15% of full load or less | 10.7% (16.986 of 159.073 mW, slow corner) | make idle-power, route-31 |
| Static IR drop per rail | 3% or less | 0.11% VDD, 0.10% VSS | signoff-19 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 (3,073 bits each) | make scan-shift, route-31 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles (and the run without reset fails, as it must) | make four-state, route-31 |
| Port outputs in reset, routed netlist | low | 4 of 4 runs | make gate-reset, route-31 |

## What is closed and what is open

Closed:

- The rate past a window record whose error does not read as a flag
  (design review C15, canfd_window run 1): the RTL of 00d0729 held the
  head open and read 1.967 samples per lane per cycle; the RTL of 8ed45ce
  holds the record in the record stage while the first pass reads on and
  reads 7.988, with every record in order (make bench at 8ed45ce).
- The defects seen at the ports of the RTL of 936ca6a, each with a test
  that fails there and passes now (canfd_iso runs 39 to 43,
  tb/README_runs.txt; design review C12 and C13): the record of a window
  frame dropped for an error that does not read as a flag left after the
  first-pass records of later frames of its segment (runs 39 and 40, 5 and
  15 records out of order), and a frame within about 6 Tn after the 11 Tn
  wait that follows a lone dominant seventh EOF bit of a frame open at the
  point was lost (runs 41 to 43, Tn 4 to 6, 10 of 20 records missing
  each). The bench fails a run on a record out of order within its segment
  and replayed bit. A drop that reads as a flag still leaves its record out
  of order (C14, open).
- The defects seen at the ports of the RTL of bce72b5, each with a test
  that fails there and passes now (canfd_iso runs 33 to 38,
  tb/README_runs.txt; design review C8 to C11): buffer positions wrapped
  onto a head pinned through 128 laps of the writer and the writer
  overwrote it (run 33); a withheld CAN FD window record stopped the lane
  for a whole segment, 2.05 samples per lane per cycle (run 34, now 7.98);
  a frame after the point inside a first-pass error wait was lost when
  the tail ran past the segment's end, since the replay's state went on
  waiting (runs 37 and 38); and a_tail_closed fired beyond the BIT_TIME
  bound (runs 35 and 36, whose records are free and not compared).
- The defects seen at the ports of the RTL of 060488e, each with a test
  that fails there and passes now: a ring reset while lanes end head
  replays stopped the simulation on a_tail_closed, since the configuration
  cleared before run_clear reached the lanes (reset_ring run 2, fifteen
  resets; the configuration copy is now held through a segment), and a CAN
  FD frame still open at the synchronization point and ended by a
  dominant seventh EOF bit gave a false first-pass format error (canfd_iso
  runs 30 to 32; such a record is dropped and the head replayed, and
  BIT_TIME bounds the data bit time to twice the nominal one). They are
  C6 and C7 in doc/design_review.rst.
- The CAN FD decode loop, the setup miss of every layout since route-24,
  is shorter: in the block's synthesis the worst path into ds of the four
  lanes read 7.64 to 8.29 ns before and 6.89 to 7.21 ns after (timed
  gain-based at the slow corner, no wires). At signoff-19 the worst path
  is lane 3's record capture (-0.589 ns) against route-24's decode loop
  (-0.794 ns).
- The defects seen at the ports of the RTL of 63a563c, each with a test
  that fails there and passes now (tb/README_runs.txt): the CAN FD fixed
  stuff bit at the end of the data field, the bit-rate switch at the
  sample points of the new SAMPLE_POINT register, a dominant last EOF
  bit (test canfd_iso, runs 0 to 5), a CAN frame open at a continued
  segment's synchronization point (canfd_iso, runs 6 to 29; the lane now
  pins a tail after the point), a descriptor write lost to a core reset
  (reset_core; a four-phase request and acknowledge), descriptor 0
  overwritten after a ring reset (reset_ring; holding registers not
  reset), the descriptor table's pins changed by a core reset between
  clock edges (make desc-pins, in CI; synchronous clear) and STATUS
  reading running and done together (uart; one run-state code crosses).
  Their layout, route-24, has its whole sign-off (signoff-16, SIGNOFF
  OPEN with slack alone open).
- The results unit's select path, route-24's worst at sign-off (-0.794
  ns), meets on route-24s: the final stage's new shortcut round moves
  failing paths off buffer chains that wander (on that path 10,200 um of
  wire between gates 2,900 um apart), and its skew round puts delay cells
  ahead of failing lane registers whose launched paths have room (193
  cells; TNS from -40.1 to -13.7 ns in the flow). runs/route-24.rst
  records the rounds, a first try of the shortcut that fell to -3.192 ns
  on weak drivers, and why the size round leaves out the resizer's pin
  swaps.
- The hand-off of route-31: views/ (abstract LEF and six Liberty views,
  rebuilt and equal in signoff-19's rebuilt check), `make handoff` with
  every check passing (views within 0.09% of flat timing), the manifest
  (doc/handoff_manifest.rst), the gate report, power report, trunk and
  layout tables, and pictures (doc/img/*_route31.png). The integration
  notes (doc/integration.rst), hand-off note (doc/handoff.rst) and trunk
  plan (doc/trunk_plan.rst) name route-31 and give its figures.
- The run-state crossing is listed by its two flops (status_started,
  status_finished); the first sign-off of route-24 failed crossings on
  the old name (runs/signoff-16.rst).
- The reference model ends a wait after an error at a continued
  segment's synchronization point, as interface section 7 states; canfd
  runs 6 and 7 put SOFs in that window.
- The interface and integration documents state the rules that were
  missing or wrong (stop, port error, cut packets, the DESC_LO holding
  register, I2C bit counting, status 0x03, the results stream's hold and
  depth, resets, bit sampling, protocol details, the clock ranges).
- Correlation: wire RC fitted to route-20's extraction
  (runs/calibrate-01.rst) and setup repair on the global routes.
- Mutants: of the eight survivors on the RTL of c827a40, one is caught by
  canfd run 5, one is proved equivalent at its module's ports under a
  stated input constraint (`make mutant-proofs`), and two are settled by
  proved lane invariants (`make lane-invariants`, in CI).
- CI (`.ci/run`, `make ci` with every check run by make -k) passes at
  2b9458f, from a fresh clone with an empty HOME (beside route-33's clock
  stage), with
  check-floorplan's utilization and the canfd_window bench run reported as
  listed misses, and coverage and mutants measured over the passing runs.

Open (each stands in signoff/pending unless said otherwise):

- A CAN FD window record can leave out of order (design review C14, test
  canfd_window run 0, a listed miss). A window frame that starts with six
  dominant bits and has a record in the true state (a stuff error at its
  first stuff bit, or an error flag on an idle bus) gets that record from
  the replay when the previous state arrives, after the first-pass records
  of the segment's later frames. In the run, segment 1's record at offset
  667 leaves after those at 1419, 2171, 2928, 3409 and 4084, against the
  order of interface section 3.
- The cause: whether such a window frame has a record depends on the
  previous state, since its six dominant bits read as an error or
  overload flag after a frame open at the point and as a frame with a
  stuff error on an idle bus. That state arrives when the predecessor ends
  its segment, and the records of later frames can wait for it only if the
  lane stops (interface section 8's rate falls, as canfd_window run 1 read
  on the RTL of 00d0729, 1.967 samples per lane per cycle) or holds them.
  Holding them needs room for 409 records (52 kbit) a lane in a segment of
  1,024 words at interface section 8's record rate, against the lane's 16
  kbit sample buffer, and the seven SRAMs of the plan have none to spare.
- A window record held in the record stage leaves as final when the first
  pass and a decoder with a frame open at the point decode alike after it
  (design review C16, test canfd_window run 2, a listed miss). On a bus
  that breaks the protocol with a dominant EOF bit of a frame open at the
  point that no flag follows, and no frame start until the first pass's
  wait ends, that record is one the replay at the previous state would not
  give: run 2 receives two extra records with format_error. Holding the
  head open for every such record instead costs the rate (C15).
- Setup at the slow corner in func (prattle_sbd:slack): -0.58925 ns at
  signoff-19 on route-31 (72 of 30,897 endpoints, 5.688 ns in all), on
  lane 3's record capture (ds[64] to u_record.c_valid), where a lane's
  decode cone meets its record stage. Every other corner and mode meets
  setup, and hold meets everywhere. route-24 missed by 0.794 ns at
  signoff-16 and route-24s by 0.428 ns, on the lanes' decode loops.
- clk_core insertion (2.95 ns) and skew (0.76 ns), rising edge, both
  modes, and SRAM clock pins up to 2.72 ns on route-31 (check_clocks;
  route-24 3.20 and 0.92 ns). The clock enters beside the north-east
  keep-out, and the latest pins are the south pockets' lines (lane 0's
  pocket line 0 south, 3.04 ns on estimates after route-31's clock stage).
  Read on route-24's databases stage by stage, routing added 0.32 ns (six
  pocket lines in one Metal4 column, lane 0's leg routed 1,438 um for 333
  um) and the ECO clock round's spread cells 0.15 ns; the clock stage now
  staggers those lines and balances on incremental global routes, and the
  spread cells are off. A non-default rule or a pre-route for the late feed
  lines has not been tried.
- Utilization at global placement, 58.8% on the RTL of 8ed45ce (57.6% on
  that of 00d0729) against
  52% within 3 points (check_floorplan; runs/area-01.rst). Three attempts:
  area-recovery mapping 56.8%, shared tie cells 56.0%, and the placer's
  buffers rebuilt by repair_design on the spread placement 54.2% (commit
  6911dd4), which read -2.863 ns at placement against route-24's -1.765 ns
  (route-25) and was taken back. The die area is at its locked limit. CI's
  check-floorplan passes while signoff/pending lists this miss at a figure
  no better than the one measured (scripts/floorplan_listed.py).
- The placed target (-0.4 ns) and global route against extraction (0.15
  ns) are missed (route-24: -1.765 ns placed; route-30: -0.767 ns placed,
  -1.942 ns at global route against -2.508 ns at the first extraction)
  (not pending rows).
- `make signoff` from an empty build/ is about 5.5 hours by the parts that
  ran: route-31's flow took 3.4 hours at twelve threads plus 17 minutes
  for the last rounds, its own checks about an hour beside the sign-off,
  and signoff-19 85 minutes, most of it in drc. One `make signoff` in one
  go has not been run (not a pending row).
- Four mutant survivors are argued, not proved, and the proved one rests
  on an argued idle-state term of its constraint (tb/README_runs.txt; not
  a pending row). The a_hold_lead second-pass term is argued unreachable,
  with no case that reaches it.
- The cell count is 2.9 times the plan's estimate of about 32,000 and
  within the size check's 96,000.
- Weaknesses of the lane mends: a_tail_closed and a_redo_single do not
  run beyond the BIT_TIME bound, so canfd_iso runs 35 and 36 pass because
  the check is off there. Runs 33, 35 and 36 hold inputs from sweeps on
  the RTL of bce72b5, and reset_ring run 2's reset times from a sweep on
  the RTL of 060488e, so a large timing change needs new sweeps. reset_ring
  run 2 shows its defect only through the lane's assertion. The first pass
  records a whole valid frame sent from inside another frame's EOF, which
  only a bus that breaks the protocol sends. sbd_config accepts a data
  bit time above twice the nominal one, for which interface section 4.2
  leaves the records of continued segments free.
- Antennas on the GDS (antenna_gds, a 'tool:' row): the sign-off's
  antenna check runs check_antennas, which sees of an SRAM only its LEF
  abstract, and the kit's antenna deck counts a driver that joins a net
  only through a higher metal, so both passed two SRAM inputs of route-31
  whose ratio on the GDS, with the SRAMs' own metal and gates, is 227 and
  222 on Metal4 against 200 (u_res/u_fifo_hi/u_mem/B_ADDR[7],
  g_lane[3].u_lane/u_buf/u_mem/A_DIN[3]). `make antenna-gds`
  (scripts/antenna_gds.py, called by `make signoff`) stands in: a run-time
  copy of the kit's deck that counts each diffusion only from the layers
  where it joins; `make antenna-gds-selftest` (in CI) fails it on two bad
  cells and passes it on a good one (tests/cases/antenna_case.py). The
  flow puts an antenna diode beside every SRAM input and every gate that an
  SRAM output drives (flow/sram_diodes.tcl), at global route and after each
  ECO round's repair. On route-32, the GDS of the second antenna round
  passes (no item over 220; 4 cell inputs from 200.3 to 203.0, none in an
  SRAM; runs/route-32.rst); the final GDS, after the last ECO and antenna
  rounds, has not been measured, and route-32 has no sign-off yet.
- Release 1.0 is not made: the sign-off is not PASS.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with
read_slang), Verilator, KLayout and Python 3, with the IHP SG13G2 kit and
the flow installation's platform files for it.

## Use

    make ci               # what CI runs (see above)
    make cases            # regenerate tests/cases from the reference model
    make four-state       # Icarus on the routed netlist: no control output unknown after reset
    make antenna-gds      # antenna ratios on build/flow/final.gds with the SRAMs' own metal (over half an hour)
    make gate-reset       # reset tests on the routed netlist: port outputs low in reset
    make flow             # synthesis to GDS in build/flow at the pinned THREADS = 8 (route-23: 4.4 hours)
    scripts/final_rounds.sh build/flow 8   # the final stage alone, round by round, resumable after a stop
    make flow REPAIR_SETUP_GROUTE=1   # with setup repair on the global routes (route-29 and earlier)
    make flow FINAL_ROUNDS='finish eco_1 eco_2 antenna eco_close antenna_close eco_repeat antenna_repeat eco_clock antenna_clock eco_last antenna_last eco_shortcut eco_size antenna_shortcut eco_skew antenna_skew'   # route-29's full final stage (flow of 5257312)
    make flow RC_EARLY=nominal   # the platform's wire figures up to global route (route-20)
    make calibrate-rc CAL_LAYOUT=build/flow   # fit of the estimates to a routed layout's extraction
    make mutant-proofs lane-invariants   # formal settlements of surviving mutants
    make flow ABC_LANE_SCRIPT=flow/abc_lane_map.script   # delay-led lane mapping (route-13)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, the hand-off, the whole sign-off with --record
    make scan-shift idle-power check-clocks   # the own checks on build/flow
    make budgets budgets-check   # constraints budget sheet from the SDC files
    make gate-report pin-map power-report RUN=route-31   # hand-off reports from build/flow
    make check-clocks-selftest   # the clock check on a miswired copy of the database and a late shift clock
    make pictures LAYOUT_DIR=build/flow LAYOUT_RUN=route-31   # doc/img: units, clk_core tree, congestion
    make worst-paths SIGNOFF_RUN=build/signoff/prattle_sbd   # worst path per mode, corner and check
    make handoff LAYOUT=build/flow RUN=route-31   # hand-off views and their checks in build/handoff (doc/handoff.rst)
    make handoff-selftest # each hand-off check must fail on a wrong input

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
