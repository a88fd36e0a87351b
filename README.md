# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Routed block, route-16](doc/img/layout_route16.png)

**Status: not signed off.** The layout is route-16 (runs/route-16.rst):
route-12's databases up to detailed routing (the RTL of commit 7109072)
with the final stage redone by the flow of commit 8e98ce0, whose ECO
rounds add the resizer's setup repair. Its whole sign-off
(runs/signoff-11.rst, signoff 1.6d) ends SIGNOFF OPEN: 29 checks pass,
DRC, LVS, antennas, IR drop, gate-level simulation, equivalence,
crossings, hold and the record among them. Setup is the one open
sign-off item: it misses by 0.840 ns at the slow corner in func (220 of
26,849 endpoints, 72.5 ns in all; route-12 missed by 0.939 ns) and meets
at the typical and fast corners and in shift. The project's own clock
check (make check-clocks) also misses.

The block is synthesized (82,338 cells, LANES = 4), placed, clock-tree
built, routed and streamed to GDS on a 2,697 x 1,798 um die by the
project's flow (`make flow THREADS=7`: stages to detailed routing,
three ECO rounds against the extracted parasitics, antenna diodes, a
closing ECO round and the antenna stage again; each ECO round runs the
resizer's setup repair, then the project's own sizing). RTL freeze was declared at
commit d1339c2; commit 7109072 changed the lane for the setup miss (the
resynchronization unit's hold mask, found flag and point offset are
registered with the head entry), and the bench, coverage and mutants pass
on it. The flow times and repairs at the sign-off's RC corners from the
extraction on (slow corner at 1.12 times the nominal extracted
capacitance, fast at 0.88, 20 ohm a via); figures of runs before route-06
read the nominal extraction and are not comparable with later ones.

## Targets

The table compares each target of the specification with the latest
measurement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | signoff-11, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 (17 checks) | signoff-11 |
| Coverage, lines and branches | 90% | 99.2%, 98.6% | signoff-11 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff-11 |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 82,338 | signoff-11 |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -0.94 ns with setup repair at placement (route-17, PLACE_REPAIR_SETUP=1); -2.37 ns without (route-12, the placement that route-16 keeps); clk_host, clk_ring met | place-06, route-12 |
| Setup, func and shift, every corner, extracted | met | -0.840 ns at the slow corner in func (220 of 26,849 endpoints, 72.5 ns in all); typical +2.05 ns, fast +2.80 ns, shift +10.08 ns | signoff-11 |
| Hold, func and shift, every corner | met | met, +0.0325 ns worst (fast corner) | signoff-11 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.87 ns rising, 2.84 ns falling (with the 5% derate); clk_host 0.78, clk_ring 1.69 | make check-clocks, route-16 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.87 ns rising, 0.86 ns falling (with the derate); clk_host 0.14, clk_ring 0.52 | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 0.57 ns, spread 0.00 ns | same |
| Clock slew, typical corner | 150 ps or less | 59.3 ps (sign-off clocks pass) | signoff-11 |
| Utilization at placement | 52% (3 points) | 50.2% | make check-floorplan, route-12 |
| Detailed-route violations | none | 0 | route-16 |
| DRC, LVS | clean | clean DRC (density not checked), clean LVS | signoff-11 |
| Antennas | none | none | signoff-11 |
| Slew, capacitance, fanout | none over | none over, both modes, every corner | signoff-11 |
| Idle standard-cell power | 15% of full load or less | 12.0% (16.3 of 136.1 mW, slow corner) | make idle-power, route-16 |
| Static IR drop per rail | 3% or less | 0.099% worst (VDD) | signoff-11 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-16 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-16 |

## What is closed and what is open

Figures below come from the runs they name, recorded in runs/; the layout figures are route-16's (signoff-11), written at the commit that adds runs/signoff-11.rst.

Closed:

- The specification (doc/specification.rst), the interface
  (doc/interface.rst) and the review table (doc/design_review.rst).
- The RTL in rtl/, whole and at full size with LANES = 4, seven SRAMs and
  six regional clock gates.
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
  against the extracted parasitics in both modes, the resizer's setup
  repair (sizing, pin swaps, cloning) first (flow/eco.tcl,
  flow/size_eco.tcl) and buffers inputs that placement left bare, up to
  two rounds of antenna diodes on the routed wires (flow/antenna.tcl), and
  a closing ECO round with a 5% capacitance margin followed by the
  antenna stage again. With the flow of commit a90ad18, synthesis,
  floorplan and placement in a fresh folder at 7 threads gave route-12's
  placed DEF exactly.
- In the whole sign-off of route-16 (runs/signoff-11.rst): 29 checks
  pass, among them drc, lvs, antenna, electrical, clocks, ir, power,
  gatesim, equiv, crossings, coverage, mutants, record and hold in both
  modes.
- runs/signoff.csv, the figures that the record check compares, written
  by the sign-off itself (`signoff run --only
  size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
  --record` on route-16), 18 figures (setup -0.83972 ns, hold +0.032522 ns).
- The project's own checks on route-16: the four-state simulation of the
  routed netlist (`make four-state`; Icarus cannot compile the RTL's
  arrays of packed structs, so it runs on the netlist, and the same run
  without a reset must fail), the scan shift of all eight chains (`make
  scan-shift`), idle power (`make idle-power`) and the floorplan check
  (`make check-floorplan`).
- The Murphi models of the segment handoff and of the lane pipeline
  (`make model`, outside CI; doc/model_check.rst): both finish with no
  error at four threads (handoff.m 2,633,773 states in 98 s, lane_pipe.m
  1,085,791 states in 100 s). They showed that interface section 3 stated
  a stricter record order than the RTL and the bench keep, and the
  interface now states the order within each value of the replayed bit.
  The model leaves out a head that spans a skipped head of the lane's
  earlier segment (listed in its section 5).
- CI (`make ci`) runs the cases check, signoff --only
  lock,design,bench,coverage,mutants, the flow through global placement
  with its setup checks, `signoff run --early` and the floorplan check
  with its self-test. It passed (rc 0) at commit 28fb267 in 1,098 s, from a fresh clone with an empty HOME and only PATH and PDK_ROOT set (the floorplan check's self-test prints its expected FAIL line); later commits change documents only.

Open (each stands in signoff/pending unless said otherwise):

- Setup: -0.840 ns at the slow corner in func on route-16 (220 of 26,849
  endpoints, 72.5 ns in all); typical +2.05 ns, fast +2.80 ns, shift met.
  The failing paths run through the CAN FD framer's decode loop in each
  lane (lane 3's ds[198], the bit-timing count, through the bit sample
  search and the first two bit decisions, to the decoder state or the
  record stage); 114 of them start at the decoder state and 85 at the
  second-pass flag. The resizer's repair in the ECO rounds took 0.10 ns
  and 12.6 ns of TNS off route-12's figures (runs/route-16.rst); in each
  round the timer read 0.2 to 0.3 ns better than the extraction that
  followed the routing of the changed nets. Measured on route-16 (flow
  timer with the extracted parasitics), 131 of the 220 failing
  endpoints, 119 of them decoder-state registers, have too little slack
  on the paths that they start themselves for a later clock to mend them; shorter
  logic in the decode loop is needed. The placed target of -0.4 ns is
  missed too: -0.94 ns with setup repair at placement (route-17,
  runs/place-06.rst), -2.37 ns without (route-12), after five RTL changes
  (place-01 to place-04, commit 7109072) and eight flow, synthesis or
  placement changes (setup repair after the tree, the clock stage cts-04,
  sizing against extracted parasitics, the delay-led lane mappings of
  route-11, route-13 and route-14, the lane placement regions of
  place-05, the resizer's repair in the ECO rounds and setup repair at
  placement). Not signed off.
- route-17 (setup repair at placement, PLACE_REPAIR_SETUP=1) read -1.08
  ns after the clock stage against route-12's -1.33 ns, -2.65 ns at
  global route (-2.43 ns) with no overflow, 0 detailed-route violations
  and -4.05 ns after extraction (TNS -667 ns against -1,503 ns), but
  -0.99 ns (TNS -66.4 ns, 237 endpoints) after its closing ECO round
  against route-16's -0.84 ns (TNS -72.5 ns), in the flow's reading; it
  had no sign-off run, and route-16 stays the layout (runs/place-06.rst).
- check_clocks: clk_core's latest flop or SRAM clock pin is 2.87 ns
  against 2.7 ns and its skew 0.87 ns against 0.6 ns on route-16
  (route-12's tree: 2.89 and 0.90 ns), both read with the 5% derate. On
  route-12 the 632 pins over 2.7 ns are mostly scheduler
  registers on the ungated branch (338, up to 2.89 ns, behind that
  branch's 0.67 ns balancing delay cell), then lanes 3 and 1 and the
  results unit's clk_core side; the earliest flop's late arrival is 2.21
  ns (2.00 ns early). The
  clock stage balances the tree with nominal estimates, and the extracted
  slow corner reads it about 0.5 ns later.
  The sign-off's own clock checks pass.
- An SPI or I2C entry that holds two chip-select falls or two rises (frames
  shorter than eight samples) gives one record where section 6.3 of the
  interface asks for two, or the first record takes the second frame's
  start offset. The committed cases leave that case out.
- Four mutants of the general draw and two of the control draw survive,
  above both bars. Each is argued, not proved, to change nothing at the
  ports, in the testbench's run notes (tb/README_runs.txt; not a pending
  row).
- Once, in a gate-level simulation of the synthesized netlist with a short
  core reset, mem_req_valid was seen high during the reset; it did not
  recur after the stimulus changed and has not been explained (not a
  pending row).
- The cell count (82,338) is 2.6 times the plan's estimate of about 32,000
  and within the size check's 96,000.
- A delay-led mapping of the lanes (flow/abc_lane_map.script, route-13)
  gave -0.96 ns after the clock stage against route-12's -1.33 ns, but
  overflowed at global route beside the lower results FIFO. With a
  placement blockage there (route-14) it routed globally with no overflow
  but read -2.20 ns after the clock stage, and was stopped. It is an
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
    make flow THREADS=7   # synthesis to GDS in build/flow (about 3.5 hours); route-16's flow
    make flow THREADS=7 PLACE_REPAIR_SETUP=1   # the same with setup repair at placement (route-17)
    make flow RC_EARLY=corners   # the same with corner estimates from placement on (route-08)
    make flow ABC_LANE_SCRIPT=flow/abc_lane_map.script   # delay-led lane mapping (route-13)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, then the whole sign-off
    make scan-shift idle-power check-clocks   # the own checks on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
