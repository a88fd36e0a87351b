# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Routed block, route-18](doc/img/layout_route18.png)

**Status: not signed off.** The layout is route-18 (runs/route-18.rst),
built by `make flow` from the RTL of commit 57ef61f and the flow of
commit 75bc9d9. Its whole sign-off
(runs/signoff-12.rst, signoff 1.6d) ends SIGNOFF OPEN: 29 checks pass,
DRC, LVS, antennas, IR drop, clocks, gate-level simulation, equivalence,
crossings, hold and the record among them. Setup is the one open
sign-off item: it misses by 0.729 ns at the slow corner in func (310 of
27,569 endpoints, 63.2 ns in all; route-16 missed by 0.840 ns) and meets
at the typical and fast corners and in shift. The project's own clock
check (make check-clocks) also misses.

The block is synthesized (86,538 cells, LANES = 4), placed, clock-tree
built, routed and streamed to GDS on a 2,697 x 1,798 um die by the
project's flow (`make flow THREADS=8`: stages to detailed routing,
three ECO rounds against the extracted parasitics, antenna diodes, a
closing ECO round and the antenna stage again, then a repeater round
that buffers long wires of failing paths and the antenna stage once more;
each ECO round runs the resizer's setup repair, then the project's own
sizing). RTL freeze was declared at commit d1339c2. Two later commits
changed the lanes for the setup miss: 7109072 (the resynchronization
unit's hold mask, found flag and point offset are registered with the
head entry) and 57ef61f (the CAN FD framer forms its bit steps for each
value of the two bits, and the lane selects the pass's line events a cycle
ahead, runs/place-07.rst). The bench, coverage and mutants pass on it.
The flow times and repairs at the sign-off's RC corners from the
extraction on (slow corner at 1.12 times the nominal extracted
capacitance, fast at 0.88, 20 ohm a via); figures of runs before route-06
read the nominal extraction and are not comparable with later ones.

## Targets

The table compares each target of the specification with the latest
measurement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | signoff-12, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 (17 checks) | signoff-12 |
| Coverage, lines and branches | 90% | 99.2%, 98.6% | signoff-12 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff-12 |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 86,531 | signoff-12 |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -0.87 ns with setup repair at placement (route-19, PLACE_REPAIR_SETUP=1); -2.24 ns without (route-18, the layout); clk_host, clk_ring met | place-07 |
| Setup, func and shift, every corner, extracted | met | -0.729 ns at the slow corner in func (310 of 27,569 endpoints, 63.2 ns in all); typical +2.16 ns, fast +2.88 ns, shift +9.17 ns | signoff-12 |
| Hold, func and shift, every corner | met | met, +0.0299 ns worst (fast corner) | signoff-12 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 3.16 ns rising, 3.04 ns falling (with the 5% derate); clk_host 0.75, clk_ring 1.74 | make check-clocks, route-18 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 1.09 ns rising, 1.04 ns falling (with the derate); clk_host 0.23, clk_ring 0.55 | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 0.58 ns, spread 0.00 ns | same |
| Clock slew, typical corner | 150 ps or less | 57.1 ps (sign-off clocks pass) | signoff-12 |
| Utilization at placement | 52% (3 points) | 50.2% | make check-floorplan, route-12 |
| Detailed-route violations | none | 0 | route-18 |
| DRC, LVS | clean | clean DRC (density not checked), clean LVS | signoff-12 |
| Antennas | none | none | signoff-12 |
| Slew, capacitance, fanout | none over | none over, both modes, every corner | signoff-12 |
| Idle standard-cell power | 15% of full load or less | 11.6% (16.2 of 140.3 mW, slow corner) | make idle-power, route-18 |
| Static IR drop per rail | 3% or less | 0.083% worst (VSS) | signoff-12 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-18 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-18 |

## What is closed and what is open

Figures below come from the runs they name, recorded in runs/; the layout figures are route-18's (signoff-12), written at the commit that adds runs/signoff-12.rst.

Closed:

- The specification (doc/specification.rst), the interface
  (doc/interface.rst) and the review table (doc/design_review.rst).
- The RTL in rtl/, whole and at full size with LANES = 4, seven SRAMs and
  six regional clock gates.
- The reference model, its generated cases (`make cases-check`) and the
  bench: every run passes, with lane_samples_per_clock 8.0. One run is
  decoded with the host side held in reset, so that every lane fills its
  record stages. The lane's assertion a_pass_sel holds the registered
  pass events to the pass select in every run.
- The flow (flow/flow.mk) from synthesis to GDS, each stage redone when its
  inputs' content changes: one tie cell per constant pin, scan chains per
  clock, the clk_core trunk to tap T with pocket trees behind the macro
  rows (doc/trunk_plan.rst), bounded setup repair after the tree, hold
  repair that also covers shift, SPEF reads at the sign-off's RC corners,
  three rounds of an ECO on the routed database that sizes and buffers
  against the extracted parasitics in both modes, the resizer's setup
  repair (sizing, pin swaps, cloning) first (flow/eco.tcl,
  flow/size_eco.tcl) and buffers inputs that placement left bare, up to
  two rounds of antenna diodes on the routed wires (flow/antenna.tcl), a
  closing ECO round with a 5% capacitance margin, a repeater round that
  buffers long wires of failing paths halfway (flow/repeat.tcl), and a
  clock round that buffers clock pins of slow slew (flow/clock_slew.tcl),
  each followed by the antenna stage again.
- In the whole sign-off of route-18 (runs/signoff-12.rst): 29 checks
  pass, among them drc, lvs, antenna, electrical, clocks, ir, power,
  gatesim, equiv, crossings, coverage, mutants, record and hold in both
  modes.
- runs/signoff.csv, the figures that the record check compares, written
  by the sign-off itself (`signoff run --only
  size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
  --record` on route-18 before its clock round), 18 figures (setup
  -0.72853 ns, hold +0.031125 ns).
- The project's own checks on route-18: the four-state simulation of the
  routed netlist (`make four-state`; Icarus cannot compile the RTL's
  arrays of packed structs, so it runs on the netlist, and the same run
  without a reset must fail), the scan shift of all eight chains (`make
  scan-shift`), idle power (`make idle-power`, 11.6%) and the floorplan
  check (`make check-floorplan`, in CI).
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
  with its self-test. It passed (rc 0) at commit 39135ce in 1,128 s,
  from a fresh clone with an empty HOME and only PATH and PDK_ROOT set,
  beside the whole sign-off run (the floorplan check's self-test prints
  its expected FAIL line); later commits change documents only.

Open (each stands in signoff/pending unless said otherwise):

- Setup: -0.729 ns at the slow corner in func on route-18 (310 of 27,569
  endpoints, 63.2 ns in all; route-16 missed by 0.840 ns); met at the
  typical and fast corners and in shift. The worst path runs from lane
  1's decoder state (ds[343]) through the CAN FD framer's decode loop to
  the record stage's f_valid and still crosses a 0.49 pF wire; the next
  ones are the decode loop alone (ds[343] to ds[193], -0.72 ns). Two RTL
  changes this round (runs/place-07.rst) formed the framer's bit steps for
  each bit value and took the pass select out of the loop; after repair
  the worst endpoint groups lie within 0.2 ns of each other, and the
  select of the bit steps now passes through a buffer tree of fanout 8.
  Long wires into registers behind the macro rows set the worst paths
  after the ECO rounds (0.7 to 0.8 pF, up to 2 ns), and the resizer read
  them short once it had resized their drivers; the repeater round took
  -1.05 to -0.73 ns (runs/route-18.rst). The placed target of -0.4 ns is
  missed too: -0.87 ns with setup repair at placement (route-19), -2.24
  ns without (route-18), after seven RTL changes (place-01 to place-04,
  7109072, 57ef61f) and nine flow, synthesis or placement changes (setup
  repair after the tree, the clock stage cts-04, sizing against extracted
  parasitics, the delay-led lane mappings of route-11, route-13 and
  route-14, the lane placement regions of place-05, the resizer's repair
  in the ECO rounds, setup repair at placement and the repeater round).
  Not signed off.
- route-19 (setup repair at placement) was stopped in its ECO rounds,
  after the flow's ECO script was edited while it ran (runs/route-18.rst);
  it read -1.19 ns after its first round against route-18's -1.49 ns.
- check_clocks: on route-18, clk_core's latest flop or SRAM clock pin is
  3.16 ns against 2.7 ns and its skew 1.09 ns against 0.6 ns, both with
  the 5% derate (route-16: 2.87 and 0.87 ns). The clock stage balances the tree with
  nominal estimates, and the extracted slow corner reads it about 0.5 ns
  later; on route-12 the latest pins were scheduler registers on the
  ungated branch (behind that branch's 0.67 ns balancing delay cell),
  then lanes 3 and 1 and the results unit's clk_core side.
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
- The cell count (86,531) is 2.7 times the plan's estimate of about 32,000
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
    make flow THREADS=8   # synthesis to GDS in build/flow (about 5 hours); route-18's flow
    make flow THREADS=8 PLACE_REPAIR_SETUP=1   # the same with setup repair at placement (route-19)
    make flow RC_EARLY=corners   # the same with corner estimates from placement on (route-08)
    make flow ABC_LANE_SCRIPT=flow/abc_lane_map.script   # delay-led lane mapping (route-13)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, then the whole sign-off
    make scan-shift idle-power check-clocks   # the own checks on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
