.. ---------------------------------------------------------------------------
.. place-02.rst : restructured framers, placement to global route
.. ---------------------------------------------------------------------------

=====================================================
place-02: restructured framers, placement to global route
=====================================================

Run: ``make -f flow/flow.mk groute`` at commit 68199c3 (the UART and first
CAN FD restructure of the decode loop, the lane's registered configuration,
the SPI and I2C framers still stepping sample by sample), 6 to 8 threads,
with the SRAM obstructions, the scan enable tree and the port buffers of
commit 6b9fa04. Setup repair was off.

Synthesis gave 82,045 cells (86,366 before), 17,359 to 17,547 per lane.
The worst clk_core path fell from -28.86 ns to -9.57 ns after placement::

    Startpoint: g_lane[1].u_lane/cfg_q[55]$_DFF_PN0_
    Endpoint: g_lane[1].u_lane/u_record.f[39]$_DFFE_PN0P_
    ...
       16.99   data arrival time
       -9.57   slack (VIOLATED)

The path runs through the CAN FD framer's three bit stages to the frame
register. The next group, -0.67 ns, ran from the ring clock's match terms
(cfg_term_value) through the match unit into the record queue; commit
c0de628 registers the match result first.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Overflow
   * - placement
     - -9.57
     - -10,808
     - 2,547
     -
   * - clock tree
     - -10.04
     - -11,637
     - 2,723
     -
   * - global route
     - -9.89
     - -12,031
     - 2,437
     - 0

The clock tree of flow/cts.tcl at commit ae23843 missed narrowly on this
netlist (clk_core insertion 2.74 ns, skew 0.66 ns, scripts/check_clocks.tcl);
commit c9b45dd splits slow tree nets, balances both edges and fixes the
clock cells before repair, which gave 2.68 ns and 0.46 ns on the same
placement (run cts2-02 in the trunk plan). Global routing with Metal2 to
Metal4 closed over the SRAMs had no overflow. The run stopped at global
route, since the SPI, I2C and second CAN FD changes were due.

A trial detailed route of the previous netlist with the same obstructions
(86,366 cells, global-route overflow 93) ended with 186 violations, most of
them shorts of u_res nets that the global route still led over the
results FIFO's Metal4 obstruction; with no overflow that should not recur,
which the next run has to show.
