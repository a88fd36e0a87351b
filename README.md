# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Routed block, route-12](doc/img/layout_route12.png)

**Status: not signed off.** The layout is route-12 (runs/route-12.rst),
the RTL of commit 7109072 taken through the whole flow to GDS. Its whole
sign-off (runs/signoff-10.rst, signoff 1.6d at commit 08903c1) passes 28
checks, DRC, LVS, antennas, IR drop, gate-level simulation, equivalence,
crossings and hold among them. Setup is the one open sign-off item: it
misses by 0.939 ns at the slow corner in func (248 of 26,849 endpoints,
85.1 ns in all) and meets at the typical and fast corners and in shift.
The project's own clock check (make check-clocks) also misses. runs/signoff.csv
holds route-12's figures, written by the sign-off's --record.

The block is synthesized (82,338 cells, LANES = 4), placed, clock-tree
built, routed and streamed to GDS on a 2,697 x 1,798 um die by the
project's flow (`make flow THREADS=7`: stages to detailed routing,
three ECO rounds against the extracted parasitics, antenna diodes, a
closing ECO round and the antenna stage again). RTL freeze was declared at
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
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | signoff-10, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 (17 checks) | signoff-10 |
| Coverage, lines and branches | 90% | 99.2%, 98.6% | signoff-10 |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff-10 |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 82,338 | signoff-10 |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -2.37 ns on nominal RC; clk_host, clk_ring met | route-12 |
| Setup, func and shift, every corner, extracted | met | -0.939 ns at the slow corner in func (248 of 26,849 endpoints, 85.1 ns in all); typical +2.05 ns, fast +2.80 ns, shift +10.01 ns | signoff-10 |
| Hold, func and shift, every corner | met | met, +0.033 ns worst (fast corner) | signoff-10 |
| Clock insertion delay, flop and SRAM pins | 2.7 ns or less | clk_core 2.89 ns rising, 2.86 ns falling (with the 5% derate); clk_host 0.78, clk_ring 1.70 | make check-clocks, route-12 |
| Clock skew, flop and SRAM pins | 0.6 ns or less | clk_core 0.90 ns rising, 0.89 ns falling (with the derate); clk_host 0.14, clk_ring 0.52 | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 0.57 ns, spread 0.00 ns | same |
| Clock slew, typical corner | 150 ps or less | 59.4 ps (sign-off clocks pass) | signoff-10 |
| Utilization at placement | 52% (3 points) | 50.2% | make check-floorplan, route-12 |
| Detailed-route violations | none | 0 | route-12 |
| DRC, LVS | clean | clean DRC (862 rules, density not checked), clean LVS | signoff-10 |
| Antennas | none | none | signoff-10 |
| Slew, capacitance, fanout | none over | none over, both modes, every corner | signoff-10 |
| Idle standard-cell power | 15% of full load or less | 12.0% (16.3 of 136.1 mW, slow corner) | make idle-power, route-12 |
| Static IR drop per rail | 3% or less | 0.098% worst (VDD) | signoff-10 |
| Scan shift through every chain | every chain returns its pattern | 8 of 8 | make scan-shift, route-12 |
| Four-state, control outputs after reset | none unknown | none in 400 cycles | make four-state, route-12 |

## What is closed and what is open

Figures below come from the runs they name, recorded in runs/ at commit a90ad18.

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
  against the extracted parasitics in both modes (flow/eco.tcl,
  flow/size_eco.tcl) and buffers inputs that placement left bare, up to
  two rounds of antenna diodes on the routed wires (flow/antenna.tcl), and
  a closing ECO round with a 5% capacitance margin followed by the
  antenna stage again. With the flow of commit a90ad18, synthesis,
  floorplan and placement in a fresh folder at 7 threads gave route-12's
  placed DEF exactly.
- In the whole sign-off of route-12 (runs/signoff-10.rst): 28 checks
  pass, among them drc, lvs, antenna, electrical, clocks, ir, power,
  gatesim, equiv, crossings, coverage, mutants and hold in both modes.
- runs/signoff.csv, the figures that the record check compares, written
  by the sign-off itself (`signoff run --only
  size,bench,placement,routing,power,slack,clocks,electrical,sdc,constrained,exceptions
  --record` on route-12), 18 figures.
- The project's own checks on route-12: the four-state simulation of the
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
  with its self-test. It passed (rc 0) at commit 4ec22b4 in 1,092 s, from a fresh clone with an empty HOME and only PATH and PDK_ROOT set; the later commits change documents only.

Open (each stands in signoff/pending unless said otherwise):

- Setup: -0.939 ns at the slow corner in func on route-12 (248 of 26,849
  endpoints, 85.1 ns in all); typical +2.05 ns, fast +2.80 ns, shift met.
  The worst paths are the CAN FD framer's decode loop in each lane (lane
  3's ds[198], the bit-timing count, through the bit sample search and
  the first two bit decisions to ds[342], the field state): 42 cells, 13
  of them buffers from placement and repair. Of the 248 failing
  endpoints, 116 start at the CAN FD second-pass flag (worst -0.908 ns,
  mostly through its select of the held entry into the framer) and 89 at
  the decoder state. The ECO rounds' sizing no longer moves the worst
  slack. The placed target of -0.4 ns is missed
  too, at -2.37 ns (route-12), after five RTL changes (place-01 to
  place-04, commit 7109072) and six flow, synthesis or placement changes
  (setup repair after the tree, the clock stage cts-04, sizing against
  extracted parasitics, the delay-led lane mappings of route-11,
  route-13 and route-14, and the lane placement regions of place-05). Not signed off.
- check_clocks: clk_core's latest flop or SRAM clock pin is 2.89 ns
  against 2.7 ns and its skew 0.90 ns against 0.6 ns on route-12, both
  read with the 5% derate. The 632 pins over 2.7 ns are mostly scheduler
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
    make flow THREADS=7   # synthesis to GDS in build/flow (about 3.5 hours), route-12
    make flow RC_EARLY=corners   # the same with corner estimates from placement on (route-08)
    make flow ABC_LANE_SCRIPT=flow/abc_lane_map.script   # delay-led lane mapping (route-13)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # every stage to GDS, the own checks, then the whole sign-off
    make scan-shift idle-power check-clocks   # the own checks on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
