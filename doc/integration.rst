.. ---------------------------------------------------------------------------
.. integration.rst : chip integration notes for the routed block
.. ---------------------------------------------------------------------------

=============================
Prattle-SBD integration notes
=============================

Prattle-SBD is delivered as one hardened block, prattle_sbd, of 2,697 x
1,798 um with a 300 um square notch at its north-east corner for the
chip's PLL. It holds seven SRAM macros and about 92,000 standard cells,
runs on three mutually asynchronous clocks (clk_core, clk_host,
clk_ring) and has two modes, functional and scan shift. Its pins, their
timing and its reset behaviour are specified in the interface document.
This note gives what the chip needs to place, connect, clock and test the
block. The layout of record is run route-31 (runs/route-31.rst), of the
RTL of 00d0729, with its sign-off signoff-19 (runs/signoff-19.rst); every
layout figure below is route-31's. The block is not signed off (section 7).

1 Outline and macros
====================

The die is 2,697 x 1,798 um and the core is inset by about 10 um on every
side. The keep-out is the square from (2,397, 1,498) to (2,697, 1,798) um. The
four lane buffers form two rows, lanes 0 and 3 along the south edge and
lanes 1 and 2 along the north edge. The two results FIFO macros stand on
the east edge below the keep-out, and the descriptor table in the
south-east corner.

2 Physical interface
====================

2.1 Pins
--------

All signal pins sit on the die edge. The memory port runs along the south
edge under the port input registers, the results stream is on the east
edge below the keep-out, the ring, test and scan pins are on the west
edge, and clk_core is on the north edge beside the keep-out.

.. include:: layout_pins.inc

2.2 Clock entry and keep-out
----------------------------

clk_core enters on the north edge 30 um west of the keep-out, where the
chip's PLL stands, so the PLL output reaches the block over the shortest
wire. Inside the block a trunk of six inverters carries it to tap T at
the core centre (trunk plan, section 2).

.. include:: layout_keepout.inc

The block has no cell, pin or wire in the keep-out, and its layout marks
the square as obstructed on every layer. The chip may place the PLL and
its own wiring there on any layer, from Metal1 to TopMetal2. The block's
TopMetal1 straps that run below the keep-out stop at y = 1,496.4 um, 1.6 um
short of it.

2.3 Power
---------

The block has one supply pair, VDD and VSS. Metal1 rails run under every
standard-cell row, vertical TopMetal1 straps carry the supply across the
block and are its supply pins, and horizontal Metal5 straps cross the
SRAMs' upright Metal4 supply pins. No Metal5 stripe lies over the
standard-cell rows. The short Metal5 pieces there are the landings of the
via stacks from the rails to the TopMetal1 straps.

.. include:: layout_supply.inc

TopMetal2 is left to the chip. The chip connects its TopMetal2 grid to the
block's TopMetal1 straps with TopVia2 wherever the two cross, over the
whole block outside the keep-out. The straps alternate VDD and VSS every
30 um, so any horizontal TopMetal2 strap of the chip crosses both nets
within 60 um.

Static IR drop inside the block, with the supply fed along the whole
length of every TopMetal1 strap, is 0.11% of VDD and 0.10% of VSS
(signoff-19). The drop of the chip's grid down to the straps
adds to this, and the two together must stay within the 3% that the
specification allows per rail.

3 Timing budgets
================

The constraints budget sheet (budgets.rst, generated from the mode
constraints) gives every port's reference clock, its minimum and maximum
delay in each mode, the driving cell and load that the block was closed
with, and the bounds of every asynchronous path. Port delays count from
the mean clock arrival at the block's registers, so the chip balances its
clock tree against those registers, not against the block's clock pins.
The arrivals at the registers after each clock pin are listed below
(gate report, section 3).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock pin
     - Register arrivals, slow (ns)
     - Register arrivals, fast (ns)
   * - clk_core
     - 2.185 to 2.946
     - 0.992 to 1.420
   * - clk_host
     - 0.633 to 0.758
     - 0.272 to 0.347
   * - clk_ring
     - 1.426 to 1.839
     - 0.605 to 0.903

The registers on port paths lie within the 0.5 ns of clk_core's mean
arrival that the sign-off allows (its clocks check passes at signoff-19).
In shift every pin has 20 ns either way at 25 MHz.

4 Clocks and resets
===================

4.1 Clocks
----------

clk_core must be synchronous with the memory port, and clk_host and
clk_ring are asynchronous to it and to each other. clk_core runs at
125 MHz or less, clk_host from 21 to 100 MHz and clk_ring at 25 MHz or
less. clk_host must not be slower than a sixth of clk_core, because the
core hold of 12 clk_core cycles must cover two clk_host periods.
clk_host and clk_ring may stop between transfers, but both must run
while rst_core_n is low, because a core reset reaches the host side and
core_in_reset only through their edges. In scan shift all three pins run
at 25 MHz. The regional clock gates need no control from
the chip: the scheduler opens and closes them, and scan_en opens them
all.

4.2 Reset order
---------------

Each domain has its own active-low reset pin, asserted asynchronously
and released through the domain's own synchronizer two cycles of its
clock after the pin rises. The block needs no reset order: each reset
may be asserted and released alone or with the others, and the outcome
of each is given in the interface document (section 9). A domain's clock
must run while its reset is released, since the release passes its
synchronizer. At power-up the sequence below is enough.

1. Hold the three resets low with the three clocks running.
2. Release them in any order.
3. Write the configuration over the ring, the descriptors once
   STATUS.core_in_reset reads 0, and then start.

A descriptor write and start are refused while core_in_reset is set, and
records wait until both sides of the results FIFO are out of reset, so a
step taken too early is refused or held, never lost.

4.3 Domain crossings
--------------------

Every crossing passes a two-flop synchronizer of the receiving domain, or
is held stable by a handshake longer than its bound. The crossings are
listed below. Their maximum delays (8 ns in func, 40 ns in shift) and the
reset pins' bounds are in the budget sheet (section 5).

.. list-table::
   :header-rows: 1
   :widths: 16 16 40 28

   * - From
     - Into
     - Signals
     - Synchronizer
   * - clk_ring
     - clk_core
     - start and stop toggles, descriptor-write request
     - u_sched.u_control_sync
   * - clk_ring
     - clk_core
     - descriptor index and data, configuration registers
     - none, held stable (qualified by the descriptor request, written only while stopped)
   * - clk_core
     - clk_ring
     - core_in_reset, run state code, port_error, start and descriptor acknowledges
     - u_cfg.u_status_sync
   * - clk_core
     - clk_host
     - results FIFO write pointer (Gray), core-side hold
     - u_res.u_write_ptr_sync, u_res.u_core_hold_in
   * - clk_host
     - clk_core
     - results FIFO read pointer (Gray), host reset
     - u_res.u_read_ptr_sync, u_sched.u_host_reset_in
   * - clk_ring
     - clk_core
     - ring reset
     - u_sched.u_ring_reset_in
   * - pins
     - own domain
     - rst_core_n, rst_host_n, rst_ring_n
     - u_sched.u_core_reset_sync, u_res.u_host_reset_sync, u_ring_reset_sync

5 Test
======

5.1 Scan
--------

The block has eight scan chains of sg13g2_sdfrbpq scan flops, each within
one clock domain, with no lockup latches. Every flop of the block is on a
chain. The flow's scan stage (flow/scan.tcl) splits each domain's flops
into equal vertical stripes of the die, one for each of the domain's
chains, and walks each stripe in rows 20 um high; it writes the chains of
a layout to scan_chains.txt in its build folder. The chains are listed
below, with the flop counts of route-31's domains (gate report, section 3).

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 46

   * - Chains
     - Ports
     - Clock
     - Flops
   * - 0 to 5
     - scan_in[0:5], scan_out[0:5]
     - clk_core
     - 13,826 in six stripes, west to east, about 2,300 each
   * - 6
     - scan_in[6], scan_out[6]
     - clk_host
     - the clk_host flops, in u_res
   * - 7
     - scan_in[7], scan_out[7]
     - clk_ring
     - the clk_ring flops, in u_cfg, u_ring and u_ring_reset_sync

The clk_host and clk_ring chains hold 1,424 flops together.

The clk_core chains cross the regional gates, so shift relies on scan_en
opening every gate through its test enable. In shift the chip must hold
scan_en and test_mode at 1. scan_en selects every flop's scan input and
opens the gates, and test_mode drives the flops' resets from the reset
pins instead of the synchronizers, so the tester holds the reset pins
high while it shifts. In functional mode the chip must hold scan_en,
test_mode and every scan_in at 0. Each scan_out passes an AND gate with scan_en, so it stays low in
functional mode. The shift simulation of the routed netlist returns its
pattern on all eight chains (make scan-shift, route-31).

No chain ends on a synchronizer's first stage, which the specification
(section 7) excludes: the flow's scan stage finds the synchronizers by
their instance names and keeps their first stages off the chain ends.

5.2 SRAM test pins
------------------

The SRAMs' BIST ports are not brought out. No pin of the block reaches
them, and the arrays are not covered by scan. Their inputs are tied off
inside the block by tie cells, as listed below. The timing-adjust inputs
A_DLY and B_DLY are tied to 1 as the macro datasheet asks, and the byte
masks to all ones.

.. include:: layout_sram_ties.inc

6 Reports
=========

The hand-off reports are generated from route-31 and committed beside this
note: the regional gate report (gate_report.rst, make gate-report), the
idle-to-full power report (power_report.rst, make power-report) and the
clock trunk plan (trunk_plan.rst). The gate clock pins arrive at 0.612 ns
at the latest at the slow corner, with a spread of 0.002 ns, and idle
standard-cell power is 10.7% of full load (16.816 of 156.790 mW at the
slow corner, power report section 1).

7 Open items
============

The items below are open on route-31. The first four stand in the
pending list of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and state
   * - Setup, slow corner, func
     - Misses by 0.589 ns on 72 of 30,897 endpoints, 5.688 ns in all
       (signoff-19). The worst path is lane 3's record capture, from the
       decode state ds[64] to u_record.c_valid, where the lane's decode
       cone meets its record stage. Typical (+2.519 ns), fast (+3.113 ns)
       and shift (+9.723 ns at the slow corner) meet, and hold meets
       (+0.0315 ns at the fast corner).
   * - clk_core insertion and skew
     - 2.95 ns of insertion against 2.7 ns and 0.76 ns of skew against
       0.6 ns at the slow corner, rising edge, in both modes (make
       check-clocks; falling edge 2.94 and 0.75 ns); the ungated branch's
       latest pins arrive at 2.946 ns and its earliest at 2.185 ns (gate
       report, section 3). The chip's tree must allow for these arrivals
       (section 3).
   * - Utilization
     - 57.6% at placement against 52% within 3 points; the die area is at
       its limit.
   * - Antennas on the GDS
     - Counting the SRAMs' own metal and gates, two SRAM inputs are over
       the limit of 200 on Metal4: u_res/u_fifo_hi/u_mem/B_ADDR[7] (227)
       and g_lane[3].u_lane/u_buf/u_mem/A_DIN[3] (222). The sign-off's
       antenna check on the database passes.
   * - SRAM test
     - No BIST access and no scan coverage of the arrays (section 5.2).
   * - Cell count
     - 91,928 cells at synthesis, 2.9 times the plan's estimate of about
       32,000, within the size check's 96,000.
