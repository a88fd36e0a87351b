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
miss below, now in the lanes' decode loop alone, is the first such reason.

The block is synthesized (81,177 cells, LANES = 4), placed, clock-tree
built, routed and streamed to GDS on a 2,697 x 1,798 um die by the
project's flow, and the whole sign-off has run on it in both modes and at
every corner. Layout figures come from route-09 (runs/route-09.rst:
route-07's routed block, flow of e61f47c on the RTL of d1339c2, taken
through the final stages of the current flow: three ECO rounds that size
against the extracted parasitics, antenna diodes after the second and the
third), and
sign-off figures from its whole sign-off (runs/signoff-06.rst, at commit
ed95e89; verdict SIGNOFF OPEN: 27 checks pass, slack, electrical and record fail on pending rows). Since commit 543492f the flow times and repairs at the
sign-off's RC corners (slow corner at 1.12 times the nominal extracted
capacitance, fast at 0.88, 20 ohm a via); figures of earlier runs read the
nominal extraction and are not comparable with later ones.

## Targets

The table compares each target of the specification with the latest
measurement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | bench, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 (17 checks) | signoff-06 |
| Coverage, lines and branches | 90% | 99.2%, 98.6% | signoff-06 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff-06 |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 81,177 | route-09 |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -2.43 ns on nominal RC (route-06, route-07); -3.83 ns at the sign-off's corners (route-08); clk_host, clk_ring met | runs/route-08.rst |
| Setup, func and shift, every corner, extracted | met | -1.56 ns at the slow corner in func (717 of 26,445 endpoints, 309.4 ns in all); typical +2.06 ns, fast +2.84 ns, shift met | signoff-06 |
| Hold, func and shift, every corner | met | met, +0.032 ns worst (fast corner) | signoff-06 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.86 ns rising, 2.77 ns falling (route-06: 3.64 ns, nominal SPEF); clk_host 0.78, clk_ring 1.69 | make check-clocks, route-09 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.78 ns rising, 0.75 ns falling (route-06: 1.79 ns); clk_host 0.13, clk_ring 0.52 | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 0.58 ns, spread 0.00 ns | same |
| Clock slew, typical corner | 150 ps or less | 53.6 ps (sign-off clocks pass) | signoff-06 |
| Utilization at placement | 52% (3 points) | 49.9% | make check-floorplan, route-09 (placement of route-07) |
| Detailed-route violations | none | 0 | route-09 |
| DRC, LVS | clean | clean DRC (density not checked), clean LVS | signoff-06 |
| Antennas | none | none | signoff-06 |
| Slew, capacitance, fanout | none over | 5 slew pins, 1 capacitance pin (func), 5 (shift); fanout met | signoff-06 |
| Idle standard-cell power | 15% of full load or less | 12.3% (16.4 of 133.4 mW, slow corner) | make idle-power, route-09 |
| Static IR drop per rail | 3% or less | 0.097% worst | signoff-06 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-09 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-09 |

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
  repair that also covers shift, estimates and SPEF reads at the
  sign-off's RC corners, three rounds of an ECO on the routed database
  that sizes and buffers against the extracted parasitics
  (flow/eco.tcl, flow/size_eco.tcl) and adds input buffers where
  placement left none, and up to two rounds of antenna diodes on the
  routed wires (flow/antenna.tcl).
- In the whole sign-off of route-09 (runs/signoff-06.rst): 27 checks pass, among them routing, drc, lvs, antenna, clocks, ir and hold within slack.
- Hold at every corner in both modes, the clock checks of the sign-off
  (clock slew at the typical corner, port-path arrivals) and antennas,
  all open on route-06.
- The project's own checks on route-09: the four-state simulation of the
  routed netlist (`make four-state`; Icarus cannot compile the RTL's
  arrays of packed structs, so it runs on the netlist, and the same run
  without a reset must fail), the scan shift of all eight chains
  (`make scan-shift`), idle power (`make idle-power`) and the floorplan
  check (`make check-floorplan`, 49.9%).
- CI (`make ci`) runs the cases check, signoff --only
  lock,design,bench,coverage,mutants, the flow through global placement
  with its setup checks, `signoff run --early` and the floorplan check
  with its self-test.

Open (each stands in signoff/pending):

- Setup: -1.56 ns at the slow corner in func (717 of 26,445 endpoints, 309.4 ns in all); typical +2.06 ns, fast +2.84 ns, shift met. After the ECO rounds the worst paths are the lanes'
  decode loop with no dominant stage (lane 3's cfg_q[56] to ds[342],
  about forty cells of 0.1 to 0.4 ns): logic depth, which the RTL must
  shorten by splitting the framer's bit search over two cycles. The
  placed target of -0.4 ns is missed after four RTL attempts (place-01 to
  place-04) and three flow changes (setup repair after the tree, the
  clock stage cts-04, sizing against extracted parasitics); at the
  sign-off's corners placement reads -3.83 ns before repair (route-08).
- check_clocks: clk_core's latest flop or SRAM clock pin is 2.86 ns
  against 2.7 ns and its skew 0.78 ns against 0.6 ns (route-06: 3.64 and
  1.79 ns). The sign-off's own clock checks pass.
- Electrical rules after the third ECO round: the ECO's input buffers
  (sg13g2_buf_2 at the ports) drive up to 686 fF of routed wire to the
  first scan flops, over the shift mode's 600 fF limit on four scan_in
  nets, and the one on test_mode drives the reset synchronizers' bypass
  selects at 2.73 ns slew against 2.51 ns; one lane 3 buffer drives
  301.1 fF against 300 fF. The ECO's slew and load pass reads the func
  constraints only, where these nets are constant. The round before
  (signoff-05) had instead the eight scan_in ports unbuffered and one SRAM
  data input over its slew limit.
- An SPI or I2C entry that holds two chip-select falls or two rises (frames
  shorter than eight samples) gives one record where section 6.3 of the
  interface asks for two, or the first record takes the second frame's
  start offset. The committed cases leave that case out.
- runs/signoff.csv is not written before a whole run passes.
- Four mutants of the general draw and two of the control draw survive,
  above both bars. Each is argued, not proved, to change nothing at the
  ports, in the testbench's run notes.
- Once, in a gate-level simulation of the synthesized netlist with a short
  core reset, mem_req_valid was seen high during the reset; it did not
  recur after the stimulus changed and has not been explained.
- The Murphi models are drafts, not run.
- The cell count (81,177) is 2.5 times the plan's estimate of about 32,000
  and within the size check's 96,000.
- route-09's layout was built by running the current flow's final stages
  on route-07's routed database; a clean `make flow` builds the whole
  flow at the sign-off's corners (route-08), whose placement read 0.8 ns
  worse than route-07's after the tree and which has not been routed to
  the end.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with
read_slang), Verilator, KLayout and Python 3, with the IHP SG13G2 kit and
the flow installation's platform files for it.

## Use

    make ci               # what CI runs (see above)
    make cases            # regenerate tests/cases from the reference model
    make four-state       # Icarus on the routed netlist: no control output unknown after reset
    make flow             # synthesis to GDS in build/flow (hours), route-09's recipe
    make flow RC_EARLY=corners   # the same with corner estimates from placement on (route-08)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, then the whole sign-off
    make scan-shift idle-power check-clocks   # the own checks on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
