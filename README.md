# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

![Routed block](doc/img/layout_final.png)

**Status: not signed off.** The RTL is complete and passes all twelve bench
runs. The block is synthesized (86,185 cells), placed, clock-tree built,
routed (42 router shorts left) and streamed to GDS in a first full pass on a
2,652 x 1,768 um die, but clk_core misses its period by about 28 ns in the
lanes' decode loop, so timing, the clock targets and most layout checks are
open. The bench, coverage and mutant figures come from commit
47245af; synthesis, placement, clock-tree and global-route figures from the
flow as of commit dae176e, and routing and sign-off figures from the flow
as of commit 732391b (from the RTL of commit c6fb0b3, which later commits changed
only in form), all
recorded in runs/.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| lane_samples_per_clock, sustained workload | 7.8 or more | 8.0 | bench, test=workload |
| Bench runs on the RTL | all pass | 12 of 12 | signoff --only bench |
| Coverage, lines and branches | 90% | passes | signoff --only coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 24 of 30, 17 of 20 | signoff --only mutants |
| Synthesized cells | 1.5 x 64,000 (planned about 32,000) | 86,185 | runs/synth-01.rst |
| clk_core setup WNS, placed, slow corner | -0.4 ns or better | -26.9 ns | runs/place-01.rst |
| Setup and hold, func and shift, every corner (extracted) | met | setup -34.85 ns, hold -0.69 ns | runs/signoff-01.rst |
| Clock insertion delay at flop and SRAM pins | 2.7 ns or less | 4.3 ns (clk_core), 3.0 ns (clk_ring) | scripts/check_clocks.tcl on cts.odb |
| Clock skew at flop and SRAM pins | 0.6 ns or less | 0.94 ns (clk_ring) | same |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | 1.26 to 3.12 ns | same |
| Utilization, placed | 52% (3 points) | 51.7% (first outline 65.9%) | scripts/check_floorplan.tcl on place.odb |
| Global route overflow | none | 9 (first outline 10,176) | runs/route-01.rst |
| Detailed-route violations | none | 42 shorts | runs/route-02.rst |
| LVS | clean | 10 of 11 items; VDD-VSS short through the two shorted nets | runs/signoff-01.rst |
| Antennas | none | 197 nets | runs/signoff-01.rst |
| DRC | clean | 5 M1.e | runs/signoff-01.rst |
| Idle standard-cell power | 15% of full load or less | 15.8% (18.3 of 115.7 mW, slow corner) | runs/power-01.rst |
| Static IR drop per rail | 3% or less | passes | runs/signoff-01.rst |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst) and the interface
  (doc/interface.rst), with the outline derived from the first synthesis
  (section 8.1: die 2,652 x 1,768 um).
- The RTL in rtl/, whole and at full size with LANES = 4, seven SRAMs and
  six regional clock gates; runs/synth-01.rst gives the cells per unit and
  why LANES stays at four.
- The reference model, its generated cases (`make cases-check`) and the
  bench: every run passes (`make bench`), with lane_samples_per_clock 8.0.
- The four-state simulation (`make four-state`, Icarus): no control output
  is unknown in 400 cycles after reset, and the same run without a reset
  fails as it must.
- Coverage and the synthesized size pass the sign-off; every bench run
  passes on the synthesized and the final netlist (gatesim), and the final
  netlist is proved equal to the synthesized one and to the RTL.
- The outline: sized for the placed area with repair buffers, the block
  places at 51.7% and the floorplan check (scripts/check_floorplan.tcl)
  passes on place.odb; `make check-floorplan-selftest` shows it failing on
  a wrong outline.
- The scan shift simulation (scripts/scan_shift.sh, Icarus with the kit's
  cell and SRAM models) shifts 2,229 bits through each of the eight chains
  of the final netlist in shift mode, and every chain returns them after
  the length that build/flow/scan_chains.txt gives it (1,460 or 1,461
  flops on clk_core, 397 on clk_host, 930 on clk_ring). It takes about
  four minutes. A copy with one flop bypassed, one scan input left open or
  scan_out[5] held low fails as it must.
- The flow (flow/flow.mk): synthesis, floorplan and power grid, scan
  insertion and stitching (eight chains), placement, clock tree, global and
  detailed routing, final database and GDS, each stage redone when its inputs' content
  changes. `signoff run --early` on the placed database passes (lock, sdc,
  constrained, exceptions).

Open (each stands in signoff/pending):

- Timing. Every failing path runs through a lane's decode loop, which
  steps eight samples serially in one cycle (285 cells, 39.5 ns at the slow
  corner). The fix is an RTL change: recover bits and compact sample
  events in a stage of their own, so that the framers step over at most two
  events per entry. Setup repair is off in the flow meanwhile
  (REPAIR_SETUP = 0); hold repair runs.
- The clock tree misses its insertion, skew and gate-arrival targets, and
  the trunk to tap T is not built as a trunk (the six gates are placed at
  T and the tool's tree does the rest).
- Routing: 9 overflowed global-route edges and 42 shorts after detailed
  routing; antenna repair and the ECO stage (flow/eco.tcl) are off
  (runs/route-02.rst).
  The whole sign-off ran on this database (runs/signoff-01.rst): gatesim,
  equivalence, placement, grid, parasitics, power, IR and the constraint
  checks pass; slack, electrical (unbuffered scan_en, res_data pins),
  clock slew and 49 supply shorts on two nets (which also fail LVS) are
  open, 197 nets break an antenna rule, and the crossings pass since the
  crossing list was added. DRC: 5 M1.e errors where a row rail runs too
  close to a lane buffer macro's edge, and nothing else.
- 6 of 30 mutants survive in the general draw; four of them change no
  output by reading of the netlist (not proved), and the host hold after a
  core reset still needs a case.
- Once, in a gate-level simulation of the synthesized netlist with a short
  core reset, mem_req_valid was seen high during the reset; it did not
  recur after the stimulus changed and has not been explained.
- Idle standard-cell power is 15.8% of full load against 15%
  (runs/power-01.rst). The stopped lanes draw almost nothing, and the rest
  is the ungated clock tree, the scheduler, the port and the results path.
- The Murphi models are drafts, not run.
- CI runs the cases check and signoff --only lock,design,bench,coverage,mutants; the flow
  through global placement, signoff --early and the floorplan check are
  make targets (ci-place, early, check-floorplan) that CI does not run yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with
read_slang), Verilator, KLayout and Python 3, with the IHP SG13G2 kit and
the flow installation's platform files for it.

## Use

    make ci               # what CI runs: the cases check and signoff --only lock,design,bench,coverage,mutants
    make cases            # regenerate tests/cases from the reference model
    make four-state       # Icarus: no control output unknown after reset
    make flow             # synthesis to GDS in build/flow (hours)
    make ci-place early check-floorplan   # flow to global placement, early sign-off, floorplan check
    make signoff          # the whole sign-off on build/flow

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
