# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Routed block](doc/img/layout_final.png)

**Status: not signed off. RTL freeze is declared** at the RTL of commit
d1339c2 (commit 14053b1 changed comments only): from here on an RTL change
needs a reason from a report, a review or a failing test, and the setup
miss below, in the lanes' decode loop alone, is the first such reason.

**RTL changed after the signed-off layout.** Commit 7109072 moves the
lane's resynchronization unit one stage ahead of the decode loop (its hold
mask, found flag and point offset are registered with the head entry), for
the setup miss below. The bench, coverage and mutants pass on it (17 of
17, 3 of 3, 2 of 2). Its layout, route-12 (runs/route-12.rst, picture
doc/img/layout_route12.png), ran the whole flow to GDS, and a partial
sign-off of it (runs/signoff-09.rst, at 35d7880: size, placement, routing,
slack, clocks, electrical, antenna) reads setup -0.939 ns at the slow
corner in func (248 of 26,849 endpoints, 85.1 ns in all; route-10: -1.56
ns, 702, 296.5 ns), typical +2.05 ns, fast +2.80 ns, shift met, hold
+0.033 ns; the other six groups pass; a second partial run passes LVS, IR (0.098%)
and power (210.0 mW). DRC, gate-level simulation and the rest of the
sign-off have not run on it. make check-clocks on it still fails:
clk_core insertion up to 2.89 ns and skew 0.90 ns, with the derate. Every sign-off figure below is still
route-10's, on the RTL of d1339c2, and the netlist that `make flow` builds
from this commit is route-12's, not the one signed off. A lighter
delay-led lane mapping (flow/abc_lane_map.script, runs/route-13.rst) gave
-0.96 ns after the clock tree but 19 overflowed global-route edges beside
the lower results FIFO, and was stopped there.

The block is synthesized (81,177 cells, LANES = 4), placed, clock-tree
built, routed and streamed to GDS on a 2,697 x 1,798 um die by the
project's flow, and the whole sign-off has run on it in both modes and at
every corner. Layout figures come from route-10 (runs/route-10.rst), the
whole flow run from committed files in an empty build folder (`make flow`
at 8 threads: stages to detailed routing, three ECO rounds against the
extracted parasitics, antenna diodes, a closing ECO round and the antenna
stage again). Sign-off figures come from its whole sign-off
(runs/signoff-08.rst, at commit f95c0e3; verdict SIGNOFF OPEN: 28 checks pass, slack and record fail on pending rows; the record has since been written).
The flow times and repairs at the sign-off's RC corners from the
extraction on (slow corner at 1.12 times the nominal extracted
capacitance, fast at 0.88, 20 ohm a via); figures of runs before route-06
read the nominal extraction and are not comparable with later ones.

## Targets

The table compares each target of the specification with the latest
measurement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | bench, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 (17 checks) | signoff-08 |
| Coverage, lines and branches | 90% | 99.2%, 98.6% | signoff-08 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff-08 |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 81,177 | route-10 |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -2.37 ns on nominal RC (route-12, RTL of 7109072; route-10: -2.43 ns); clk_host, clk_ring met | runs/route-12.rst |
| Setup, func and shift, every corner, extracted | met | -1.56 ns at the slow corner in func (702 of 26,445 endpoints, 296.5 ns in all); typical +2.08 ns, fast +2.84 ns, shift met | signoff-08 |
| Hold, func and shift, every corner | met | met, +0.032 ns worst (fast corner) | signoff-08 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.85 ns rising, 2.77 ns falling (with the 5% derate); clk_host 0.78, clk_ring 1.69 | make check-clocks, route-10 before its closing round |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.78 ns rising, 0.76 ns falling (with the derate; 0.57 ns without); clk_host 0.13, clk_ring 0.52 | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 0.58 ns, spread 0.00 ns | same |
| Clock slew, typical corner | 150 ps or less | 53.6 ps (sign-off clocks pass) | signoff-08 |
| Utilization at placement | 52% (3 points) | 49.9% | make check-floorplan, route-10 |
| Detailed-route violations | none | 0 | route-10 |
| DRC, LVS | clean | clean DRC (862 rules, density not checked), clean LVS | signoff-08 |
| Antennas | none | none | signoff-08 |
| Slew, capacitance, fanout | none over | none over, both modes, every corner | signoff-08 |
| Idle standard-cell power | 15% of full load or less | 12.3% (16.4 of 133.3 mW, slow corner) | make idle-power, route-10 before its closing round |
| Static IR drop per rail | 3% or less | 0.098% worst (VDD) | signoff-08 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-10 before its closing round |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-10 before its closing round |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface
  (doc/interface.rst) and the review table (doc/design_review.rst).
- The RTL in rtl/, whole and at full size with LANES = 4, seven SRAMs and
  six regional clock gates, now frozen.
- The reference model, its generated cases (`make cases-check`) and the
  bench: every run passes, with lane_samples_per_clock 8.0. One run is
  decoded with the host side held in reset, so that every lane fills its
  record stages.
- The flow (flow/flow.mk) from synthesis to GDS, each stage redone when its
  inputs' content changes: one tie cell per constant pin, scan chains per
  clock, the clk_core trunk to tap T with pocket trees behind the macro
  rows (doc/trunk_plan.rst), bounded setup repair after the tree, hold
  repair that also covers shift, SPEF reads at the sign-off's RC corners,
  three rounds of an ECO on the routed database that sizes and buffers
  against the extracted parasitics in both modes (flow/eco.tcl,
  flow/size_eco.tcl) and buffers inputs that placement left bare, up to
  two rounds of antenna diodes on the routed wires (flow/antenna.tcl), and
  a closing ECO round with a 5% capacitance margin followed by the
  antenna stage again. A clean `make flow` rebuilt route-07's stages
  exactly and gave route-10.
- In the whole sign-off of route-10 (runs/signoff-08.rst): 28 checks
  pass, among them electrical and antenna, closed this session with
  larger input buffers, a slew and load pass over both modes and the
  closing ECO round, and routing, drc, lvs, clocks, ir and hold.
- runs/signoff.csv, the figures that the record check compares, written
  by the sign-off itself (`signoff run --only
  size,bench,placement,routing,power,slack,clocks,electrical --record` on
  route-10, commit 440bfb6), with the same 14 figures as signoff-08. Its
  pending row is removed; no whole run has yet compared against it.
- The project's own checks on route-10 before its closing round: the
  four-state simulation of the routed netlist (`make four-state`; Icarus
  cannot compile the RTL's arrays of packed structs, so it runs on the
  netlist, and the same run without a reset must fail), the scan shift of
  all eight chains (`make scan-shift`), idle power (`make idle-power`) and
  the floorplan check (`make check-floorplan`).
- CI (`make ci`) runs the cases check, signoff --only
  lock,design,bench,coverage,mutants, the flow through global placement
  with its setup checks, `signoff run --early` and the floorplan check
  with its self-test. It passed (rc 0) at commit f95c0e3 in 1,479 s at 6 threads, with an empty HOME and a bare environment.

Open (each stands in signoff/pending unless said otherwise):

- Setup: -1.56 ns at the slow corner in func (702 of 26,445 endpoints,
  296.5 ns in all); typical +2.08 ns, fast +2.84 ns, shift met. The worst paths are the lanes'
  decode loop with no dominant stage (lane 3's cfg_q[56], the protocol's
  upper bit, to ds[342], about forty cells of 0.1 to 0.4 ns): logic
  depth, which the RTL must shorten by splitting the framer's bit search
  over two cycles. The closing ECO round's sizing passes no longer moved
  the worst slack. The placed target of -0.4 ns is missed after four RTL
  attempts (place-01 to place-04) and four flow and synthesis changes
  (setup repair after the tree, the clock stage cts-04, sizing against
  extracted parasitics, the delay-led lane mapping of route-11, which
  improved the clock stage's slack by 0.83 ns but overflowed at global
  route). A fifth RTL attempt (7109072, route-12) registers the
  resynchronization unit's hold mask with the head entry: placed -2.37 ns
  (TNS -599 ns against -1,261), -1.33 ns after the tree, -0.94 ns after
  two ECO rounds against route-10's -1.59 ns; the worst placed paths are
  now the CAN FD framer's state to its bit-timing count and the
  second-pass flag to the frame register. Not signed off.
- check_clocks: clk_core's latest flop or SRAM clock pin is 2.85 ns
  against 2.7 ns and its skew 0.78 ns against 0.6 ns, both read with the
  5% derate. The latest pins are 67 record-stage flops behind the clock
  stage's balancing delay cells and the descriptor SRAM; the clock stage
  balanced the tree with nominal estimates to 2.26 ns, and the extracted
  slow corner reads it about 0.5 ns later. The sign-off's own clock
  checks pass.
- An SPI or I2C entry that holds two chip-select falls or two rises (frames
  shorter than eight samples) gives one record where section 6.3 of the
  interface asks for two, or the first record takes the second frame's
  start offset. The committed cases leave that case out.
- Four mutants of the general draw and two of the control draw survive,
  above both bars. Each is argued, not proved, to change nothing at the
  ports, in the testbench's run notes (not a pending row).
- Once, in a gate-level simulation of the synthesized netlist with a short
  core reset, mem_req_valid was seen high during the reset; it did not
  recur after the stimulus changed and has not been explained (not a
  pending row).
- The Murphi models are drafts, not run (not a pending row).
- The cell count (81,177) is 2.5 times the plan's estimate of about 32,000
  and within the size check's 96,000.
- A delay-led mapping of the lanes (ABC_LANE_SCRIPT, synth-02) gave 95,790
  cells and -0.93 ns after the clock stage against -1.76 ns, but overflowed
  at global route in the results unit's corner (route-11); it is an
  option, not the default.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with
read_slang), Verilator, KLayout and Python 3, with the IHP SG13G2 kit and
the flow installation's platform files for it.

## Use

    make ci               # what CI runs (see above)
    make cases            # regenerate tests/cases from the reference model
    make four-state       # Icarus on the routed netlist: no control output unknown after reset
    make flow             # synthesis to GDS in build/flow (about 3.5 hours at 8 threads), route-10
    make flow RC_EARLY=corners   # the same with corner estimates from placement on (route-08)
    make flow ABC_LANE_SCRIPT=flow/abc_lane.script   # delay-led lane mapping (route-11)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, then the whole sign-off
    make scan-shift idle-power check-clocks   # the own checks on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
