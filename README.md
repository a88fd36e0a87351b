# Prattle-SBD

Prattle-SBD is the serial-bus decode and search engine of an oscilloscope
acquisition ASIC on IHP SG13G2. It reads acquisition memory over a 512-bit
port at 125 MHz, decodes UART, SPI, I2C or CAN FD in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms, and delivers 128-bit records on a 64-bit stream in the host clock
domain. It is configured over the chip's register ring.

**Status: not signed off. There is no layout yet.** The block has not been
synthesized, so there is no layout picture. The figures below come from
commit `HEAD` of this branch, and none has been measured.

## Targets

The targets of the specification are listed below against what has been measured.

| Target | Limit | Measured |
|---|---|---|
| Setup and hold, func and shift, slow and fast corners | met | not run (no netlist) |
| Clock insertion delay at flop and SRAM pins | 2.7 ns or less | not run |
| Clock skew at flop and SRAM pins | 0.6 ns or less | not run |
| Regional gate clock pins | 1.2 ns or less, within 0.2 ns | not run |
| Clock-gating setup and hold, propagated clocks | met | not run |
| Idle standard-cell power, all lanes stopped | 15% of full load or less | not run |
| Static IR drop per rail | 3% or less | not run |
| lane_samples_per_clock, sustained workload | 7.8 or more | not run (no RTL to simulate) |
| Cells, planned size | about 32,000 (ceiling 64,000) | not synthesized |

## What is closed and what is open

Closed:

- The interface specification (doc/interface.rst): ports, record, ring
  packets, register map, descriptors, protocol decoding rules, boundary
  rules and the outcome of each domain's reset.
- The plan review table (doc/design_review.rst), with the second review's
  cases settled in the specification.
- The reference model (model/sbd_model.py) and its generated cases
  (tests/cases, written by model/gen_cases.py; `make cases-check` confirms
  that the committed files equal the generator's output).
- The self-checking testbench (tb/) with its twelve runs, written from the
  specification. It has not run against the RTL, because the RTL is not
  there.

Open (each stands in signoff/pending):

- The RTL. The wrappers are written, and first versions of the port input, scheduler, selector and results units, not yet compiled or tested.
  A first ring node exists as well. The lane, the configuration registers and the top are not
  written.
- The Murphi models of the handoff and credit protocol (model/murphi) are
  drafts and have not been run to completion. `make model` is not yet wired.
- The flow (flow/): setup, synthesis, floorplan and power-grid scripts are
  drafts that have been run only on a placeholder netlist outside the
  repository; placement, scan stitching, clock tree, routing and the
  hand-off views are not written. CI does not yet run the flow through
  global placement, `signoff run --early`, or the floorplan check.
- Constraints for both modes (sdc/) are written but have not been read on a
  netlist.
- Every layout, timing, power and deck check of the sign-off.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD, Yosys (with
read_slang), Verilator, KLayout, Python 3 and, for `make model`, Rumur from
Debian.

## Use

    make ci          # what CI runs: the cases check and signoff --only lock,design,bench
    make cases       # regenerate tests/cases from the reference model
    make signoff     # the whole sign-off (needs the layout, not yet built)

The test command that CI calls is `make ci`. build/ may be a link to a
folder outside the checkout; every result is rebuilt from committed files.
