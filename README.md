# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Placement by unit, route-23](doc/img/units_route23.png)

**Status: not signed off.** The RTL changed after the last signed-off
attempt (route-23e) for the CAN FD rules of ISO 11898-1 (the fixed stuff
bit in place of a dynamic one at the end of the data field, the SAMPLE_POINT
register and the bit-rate switch at the sample points, a dominant last EOF
bit), a CAN FD frame still open at a continued segment's synchronization
point, descriptor writes across core and ring resets, the descriptor
table's pins over a core reset and STATUS at the end of a run. Every bench
run passes on it (12 of 12, with mutants and coverage, at b2c330d), and
each defect has a test that fails on the RTL of 63a563c (tb/README_runs.txt).
Its layout, route-24 (runs/route-24.rst), was built by `make flow` at
twelve threads from commit 61cc53d, with two ECO rounds (a803939) and the
SRAM clock round off (fd5145d), through detailed routing with no
violation. Its first extraction reads -7.086 ns at the slow corner, on
long nets from weak gates between the lanes and the results unit, and
-1.797 ns (421 endpoints) after the second ECO round; the session ended
in the rounds after it, so route-24 has no GDS and no sign-off. Layout figures below
are route-23's and route-23e's, of the previous RTL, unless they name
route-24. route-23e's whole sign-off (runs/signoff-15.rst) ended SIGNOFF
OPEN with setup the only open check (-0.11886 ns).

## Targets

The table compares each target of the specification with the latest
measurement and names the run. Layout figures are route-23's sign-off
(signoff-15) unless they name route-23e.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | signoff-15, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 runs (17 checks), canfd_iso and the reset races included | CI at b2c330d |
| Coverage, lines and branches | 90% | pass (3 of 3 items) | CI at b2c330d |
| Mutants caught | 26 of 30, 14 of 20 control | pass (2 of 2 items); survivors listed below | CI at b2c330d |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | size check passes (route-23's synthesis) | signoff-15 |
| Die area | 4,850,000 um2 or less | 4,849,200 um2 (2,697 x 1,798 um) | signoff-14, goals |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -2.60 ns on route-23 (a string of 57 rebuffer cells, now removed by the flow), -1.07 ns on route-22, with the fitted wire figures; -0.162 ns on route-20 with the platform's | route-22, route-23, place-08 |
| Global route against extraction | within 0.15 ns | -1.176 ns at global route after repair, -1.205 ns at the first extraction (route-20: -3.27 and -3.09 ns) | route-23 |
| Setup, func and shift, every corner, extracted | met | -0.15669 ns at the slow corner in func (39 endpoints, SRAM read paths); met at the typical and fast corners and in shift; route-23e: -0.119 ns in the flow | signoff-15, route-23e |
| Hold, func and shift, every corner | met | met, +0.0303 ns worst (shift, fast corner) | signoff-15 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.73 ns rising, 2.62 ns falling, in both modes; clk_host 0.74, clk_ring 1.66 | make check-clocks, route-23 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.62 ns rising, 0.57 ns falling, in both modes (route-20: 0.68); route-23e: 0.89 ns, its SRAM pins at 1.84 ns; clk_host 0.12, clk_ring 0.33 | make check-clocks, route-23 and route-23e |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | spread 0.00 ns; gating structure as specified | same |
| Gate enables, clock-gating setup and hold on propagated clocks | met | setup +3.806 ns, hold +1.129 ns worst | make gate-report, route-20 |
| Clock slew, typical corner | 150 ps or less | clocks check passes | signoff-15 |
| Utilization at placement | 52% (3 points) | 56.7%, missed, a listed miss in CI; 54.2% with the placer's buffers rebuilt, at 1.1 ns of placement slack (commit 6911dd4, not in the flow) | CI, area-01, route-25 |
| DRC, LVS | clean | route-23e: DRC clean (3 of 3, density not checked), LVS 11 of 11; route-23's DRC not run (its sign-off was killed for memory) | signoff-15 |
| Antennas | none | none | signoff-15 |
| Slew, capacitance, fanout | none over | none over, both modes, every corner | signoff-15 |
| Idle standard-cell power | 15% of full load or less | 11.1% (16.3 of 146.1 mW, slow corner) | make idle-power, route-23 and route-23e |
| Static IR drop per rail | 3% or less | ir check passes | signoff-15 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-23 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-23 |
| Port outputs in reset, routed netlist | low | 4 of 4 runs | make gate-reset, route-23 |

## What is closed and what is open

Closed:

- The defects seen at the ports of the RTL of 63a563c, each with a test
  that fails there and passes now (tb/README_runs.txt): the CAN FD fixed
  stuff bit at the end of the data field, the bit-rate switch at the
  sample points of the new SAMPLE_POINT register, a dominant last EOF bit
  (test canfd_iso, runs 0 to 5), a CAN frame open at a continued
  segment's synchronization point (canfd_iso, runs 6 to 29; the lane now
  pins a tail after the point), a descriptor write lost to a core reset
  (reset_core; a four-phase request and acknowledge), descriptor 0
  overwritten after a ring reset (reset_ring; holding registers not
  reset), the descriptor table's pins changed by a core reset between
  clock edges (make desc-pins, in CI; synchronous clear) and STATUS
  reading running and done together (uart; one run-state code crosses).
- The reference model ends a wait after an error at a continued
  segment's synchronization point, as interface section 7 states; canfd
  runs 6 and 7 put SOFs in that window (bench, coverage and mutants pass
  in CI at b2c330d).
- The interface and integration documents state the rules that were
  missing or wrong (stop, port error, cut packets, the DESC_LO holding
  register, I2C bit counting, status 0x03, the results stream's hold and
  depth, resets, bit sampling, protocol details, the clock ranges).
- The RTL with one record per SPI or I2C frame (test=short_frames: on the
  RTL of ba66d84, 266, 270 and 228 records were missing in its three
  runs) and the lane's head size formed a cycle after the point is found
  (route-20's three worst paths). The bench has reset assertions on
  mem_req_valid and res_valid; the mem_req_valid seen once in a core
  reset was the bench's own check reading the output before the reset
  had cleared it (doc/design_review.rst, C2).
- Correlation: wire RC fitted to route-20's extraction
  (runs/calibrate-01.rst; signal wire delay read x0.546 and clock x2.217
  of extracted with the platform's figures, x0.996 and x1.024 fitted) and
  setup repair on the global routes. Global route is within 0.03 ns of
  the first extraction on route-23.
- Every sign-off check of route-23e but setup (signoff-15, 29 passed,
  DRC clean), with the hand-off views rebuilt and equal to the committed
  ones; runs/signoff.csv is that run's record.
- The hand-off (doc/handoff.rst, `make handoff`): abstract LEF with the
  L-shaped outline and its GDS check, Liberty views per corner and mode
  within 0.08% of flat timing, layout copies and manifest; the budget
  sheet (doc/budgets.rst), gate report (doc/gate_report.rst), power
  report (doc/power_report.rst), integration notes (doc/integration.rst)
  and trunk plan (doc/trunk_plan.rst), written on route-20.
- Pictures by `make pictures` (doc/img/units_route23.png,
  clock_route23.png, congestion_route23.png) and worst-path excerpts by
  `make worst-paths`.
- Mutants: of the eight survivors on the RTL of c827a40, one is caught by
  canfd run 5, one is proved equivalent at its module's ports under a
  stated input constraint (`make mutant-proofs`), and two are settled by
  proved lane invariants (`make lane-invariants`, in CI).
- CI (`make ci`, every check run with make -k) at b2c330d, from a fresh
  clone with an empty HOME, in 2,518 s on a machine that also ran the
  layout: every check passes but check-floorplan's utilization (below).
  The sign-off's bench, coverage and mutants pass there with canfd runs 6
  and 7 (seven survivors, as listed in tb/README_runs.txt).

Open (each stands in signoff/pending unless said otherwise):

- route-24, the layout of the current RTL, and its whole sign-off are not
  finished (not a pending row; runs/route-24.rst gives its stages so far).
  The hand-off documents (integration notes, hand-off note, gate and power
  reports, trunk plan) and views/ still give route-20's and route-23e's
  figures, of the previous RTL.
- Utilization at global placement, 56.7% against 52% within 3 points
  (check_floorplan; runs/area-01.rst). Three attempts: area-recovery
  mapping 56.8%, shared tie cells 56.0%, and the placer's buffers rebuilt
  by repair_design on the spread placement 54.2% (commit 6911dd4), which
  read -2.863 ns at placement against route-24's -1.765 ns (route-25,
  stopped after placement) and was taken back. The die area is at its
  locked limit. CI's check-floorplan passes while signoff/pending lists
  this miss at a figure no better than the one measured
  (scripts/floorplan_listed.py), and fails otherwise.
- Setup at the slow corner in func (prattle_sbd:slack): route-23 -0.157
  ns at sign-off, route-23e -0.119 ns in the flow, on lane decode-loop
  paths that the SRAM round's rerouting moved. A sizing round after the
  SRAM round, tried on a copy (route-23f), read -0.199 ns.
- clk_core insertion (2.73 ns) and skew (0.62 ns on route-23, 0.89 ns on
  route-23e, whose SRAM round moved the SRAM pins to 1.84 ns), rising
  edge, both modes (check_clocks). The SRAM read paths need the SRAM clock
  early and the skew target counts the SRAM pins, so route-23e gained
  0.038 ns of setup for 0.27 ns of skew. The latest sinks hang off lane 0's pocket line south of the lower
  results FIFO, whose 325 um feed segment the global router routes as
  about 1.5 mm (299 fF). A non-default rule or a pre-route for that line
  was not tried.
- The placed target (-0.4 ns) is met only with the platform's wire
  figures (route-20); with the fitted ones placement reads about 1 ns
  worse, and route-23's placement read -2.60 ns through a string of
  rebuffer cells that the flow now removes (not a pending row).
- `make signoff` from an empty build/ takes about 6.2 hours at eight
  threads (route-23's flow 262.6 minutes, then the hand-off views, the own
  checks and the sign-off), over the 6-hour aim (not a pending row).
  route-24's stages ran longer still (placement 62 minutes, global route
  80, ECO rounds of about 25) on a layout at 56.7% utilization.
- Four mutant survivors are argued, not proved, and the proved one rests
  on an argued idle-state term of its constraint (tb/README_runs.txt; not
  a pending row). The a_hold_lead second-pass
  term is argued unreachable, with no case that reaches it.
- The cell count is 2.8 times the plan's estimate of about 32,000 and
  within the size check's 96,000.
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
    make gate-reset       # reset tests on the routed netlist: port outputs low in reset
    make flow             # synthesis to GDS in build/flow at the pinned THREADS = 8 (route-23: 4.4 hours)
    make flow REPAIR_SETUP_GROUTE=0   # without setup repair on the global routes (route-23b)
    make flow RC_EARLY=nominal   # the platform's wire figures up to global route (route-20)
    make calibrate-rc CAL_LAYOUT=build/flow   # fit of the estimates to a routed layout's extraction
    make mutant-proofs lane-invariants   # formal settlements of surviving mutants
    make flow ABC_LANE_SCRIPT=flow/abc_lane_map.script   # delay-led lane mapping (route-13)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, the hand-off, the whole sign-off with --record
    make scan-shift idle-power check-clocks   # the own checks on build/flow
    make budgets budgets-check   # constraints budget sheet from the SDC files
    make gate-report pin-map power-report RUN=route-20   # hand-off reports from build/flow
    make check-clocks-selftest   # the clock check on a miswired copy of the database and a late shift clock
    make pictures LAYOUT_DIR=build/flow LAYOUT_RUN=route-20   # doc/img: units, clk_core tree, congestion
    make worst-paths SIGNOFF_RUN=build/signoff/prattle_sbd   # worst path per mode, corner and check
    make handoff LAYOUT=build/flow RUN=route-20   # hand-off views and their checks in build/handoff (doc/handoff.rst)
    make handoff-selftest # each hand-off check must fail on a wrong input

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
