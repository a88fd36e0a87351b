.. ---------------------------------------------------------------------------
.. route-07.rst : clock stage cts-04 routed, and the sign-off's RC corners
.. ---------------------------------------------------------------------------

==================================================================
route-07: the clock stage cts-04 routed, and the sign-off's corners
==================================================================

Run: ``make -f flow/flow.mk gds FLOW_DIR=build/r10`` at commit a56c0aa
(flow of e61f47c: the clock stage of cts-04 and a full global route after
repair), 6 threads, RTL of d1339c2. Figures below are the flow's own
reports, which read the nominal extraction at both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Other
   * - placement
     - -2.43
     - -1,261
     - 1,384
     - as route-06
   * - clock tree, after setup repair
     - -1.76
     - -1,148
     - 1,451
     -
   * - global route, before repair
     - -2.18
     - -1,537
     - 1,578
     - no overflow, first and second route
   * - detailed route, extracted
     - -2.57
     - -1,163
     - 1,465
     - 0 violations
   * - ECO
     - -2.57
     - -1,159
     - 1,461
     - 53 hold buffers, 0 violations
   * - antenna diodes
     - -2.52
     - -1,139
     - 1,466
     - 14 nets and 17 pins left; 2,933,875 um2

Clocks (``scripts/check_clocks.tcl`` on the routed block with the flow's
extraction, read in this run's folder):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, rising (ns)
     - Skew (ns)
     - route-06
   * - clk_core
     - 2.02 to 2.76
     - 0.74 (falling 0.74)
     - 1.85 to 3.64, skew 1.79
   * - clk_host
     - 0.63 to 0.76
     - 0.13
     - 0.14
   * - clk_ring
     - 1.16 to 1.64
     - 0.47
     - 0.49

The pocket trees of cts-04 hold on the routed block: clk_core's latest
pin moved from 3.64 to 2.76 ns and its skew from 1.79 to 0.74 ns, against
limits of 2.7 and 0.6 ns. check_clocks still fails on both, by 0.06 and
0.14 ns. The six regional gate clock pins read 0.56 ns, spread 0.00 ns.

Setup at the sign-off's corners
===============================

The sign-off times the slow corner with its extraction's capacitance 12%
above nominal (the SPEF's capacitance unit is 1.12 pF) and the fast corner
12% below, while the flow read one nominal SPEF at both corners. The same
timer and constraints on route-06's layout read -1.83 ns with the flow's
SPEF and -2.63 ns with the sign-off's slow-corner SPEF, which is the
sign-off's figure. On this layout the scaled SPEF reads -3.52 ns
(TNS -1,740 ns, 1,966 endpoints), the flow's report -2.52 ns.

The platform's estimates also take 2 ohm a cut on Via1 to Via4, where the
technology LEF, the extraction and the sign-off take 20 ohm.

Worst paths
===========

With the scaled SPEF the worst paths are routed detours:

* u_res/rec_ready[2] to u_res/low_hold[62], -3.52 ns: three
  sg13g2_buf_1 placement buffers drive 0.26 to 0.29 pF, and an
  sg13g2_a22oi_1 drives 0.40 pF (a 4.25 ns stage). Placement put 486
  results-unit cells, low_hold and write_data registers among them, south
  of the lower results FIFO, while the rest of the unit lies between the
  two FIFOs. Metal4, the upper vertical layer, is closed over the macros,
  so these nets run round the FIFO's west edge, twice on this path. Global
  routing already estimated 0.24 to 0.28 pF on them; setup repair after
  the tree works from placement estimates and does not see the detour.
* lane 0's record stage, -3.08 ns: an sg13g2_a221oi_1 drives a net of
  0.163 pF whose pins lie 150 um apart (0.075 pF at global route); the
  detailed router detoured it in the channel between lane 3's macro and
  the lower FIFO.

A region that held the results unit's cells between its FIFOs
(odb::dbRegion_create, INCLUSIVE and EXCLUSIVE alike) stopped the
timing-driven placer's rebuffering with RSZ-2008 ("wire step options
empty") on u_res/rec_ready[3]; it was withdrawn.

Consequences, in route-08: the flow's estimates and SPEF reads follow the
sign-off's corners, and the ECO stage sizes against the extracted
parasitics (flow/size_eco.tcl).

Not done on this layout: the whole sign-off (the scaled-SPEF figure above
is the project's own timer run, not a sign-off run).
