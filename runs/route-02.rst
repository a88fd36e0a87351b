.. ---------------------------------------------------------------------------
.. route-02.rst : detailed routing, final database and GDS
.. ---------------------------------------------------------------------------

=====================================================
route-02: detailed routing, final database and GDS
=====================================================

Run: ``make -f flow/flow.mk gds`` on the second outline (2,652 x 1,768 um),
12 threads, from the repaired global route of route-01. Antenna repair and
the ECO were left out (flow/detail_route.tcl, flow/finish.tcl): one round of
repair_antennas ran for over twenty minutes without finishing, and the
ECO's incremental global route stopped with EST-0104 on the routed design.

The detailed router converged in 20 iterations to 42 shorts::

    Number of violations = 50396.
    Number of violations = 7312.
    Number of violations = 6420.
    Number of violations = 127.
    ...
    Number of violations = 42.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations left (all shorts)
     - 42
   * - clk_core WNS / TNS, slow corner, placement parasitics (ns)
     - -27.64 / -39,924
   * - Failing clk_core endpoints
     - 2,237
   * - clk_host, clk_ring WNS (ns)
     - 0.00, 0.00
   * - Design area (um2, macros in)
     - 2,921,946

The final database, netlists, DEF and GDS are in build/flow; the GDS was
streamed with the kit's cell and SRAM layouts. The timing figures come from
estimated, not extracted, parasitics; the sign-off's own extraction is the
judge.

Supply shorts
=============

The sign-off's routing check found the router's shorts to be two nets only,
u_res/low_hold[17] and a hold buffer's net beside it, running on Metal4
over the south edge of the results FIFO's low macro and touching its VDD
and VSS shapes (45 Metal4 and 4 Via4 shorts); LVS fails on the same short.
One ECO was tried on route.odb, outside the committed flow: the two nets'
wires were destroyed, Metal4 was blocked 10 um around every short, and the
nets were routed again incrementally (global_route -start_incremental,
detailed_route, 10 iterations). It left 50 shorts on the same two nets, so
the blockage did not move them; the cause (pin access at the macro edge
against the SRAM's supply shapes) is not yet understood, and the ECO was
not kept.
