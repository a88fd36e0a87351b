.. ---------------------------------------------------------------------------
.. place-01.rst : first placement and clock tree of the full block
.. ---------------------------------------------------------------------------

==============================================
place-01: first placement and clock tree
==============================================

Run: ``make -f flow/flow.mk place cts`` on the netlist of synth-01, die
2,432 x 1,622 um, placement density 0.60, 8 threads. Figures are from
build/flow/reports of that run, slow corner, 5% derate, uncertainties in.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS (ns)
     - clk_core TNS (ns)
     - Failing endpoints
     - clk_host / clk_ring WNS
     - Design area (um2, macros in)
   * - placed
     - -26.86
     - -37,722
     - 1,935
     - 0.00 / 0.00
     - 2,740,587
   * - clock tree
     - -27.72
     - -38,857
     - 2,149
     - 0.00 / 0.00
     - 2,886,224

Findings
========

- Every failing path runs through a lane's decode loop: from the decoder
  state register (or the static configuration, or the resync run counter)
  through the eight-sample framer loop back into the decoder state. The
  worst path has 285 cells and 39.5 ns of delay. The lane processes eight
  samples serially in one cycle, and that loop is about five periods long
  at the slow corner. Placement and repair cannot recover this; the fix is
  in the RTL: recover bits and compact sample events in a stage of their
  own, so that the framer's loop steps over at most two bit events and two
  frame events per entry. This was not done in this pass. Setup repair is
  therefore switched off in the flow (REPAIR_SETUP = 0) so that the pass
  reaches routing; hold repair runs.
- repair_design inserted about 13,400 buffers in placement (fanout and
  slew), which takes the placed standard-cell utilization to 65.9% against
  the 52% that the outline was derived for (check_floorplan.tcl on
  place.odb fails on this item alone).
- The clock tree's insertion delay reaches 4.3 ns at the scheduler's gate
  enable flops (0.84 ns at the regional gates' clock pins): the tree builder
  balances the ungated branch against the gated ones with 136 delay
  buffers. The 2.7 ns target is missed.
- signoff --early on place.odb: lock, sdc, constrained and exceptions pass
  (61,299 timed endpoints, 25 exceptions).
