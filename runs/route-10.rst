.. ---------------------------------------------------------------------------
.. route-10.rst : the whole flow from committed files, electrical ECO fix
.. ---------------------------------------------------------------------------

=====================================================================
route-10: the whole flow from committed files, to GDS
=====================================================================

Run: ``make -f flow/flow.mk FLOW_DIR=build/flow THREADS=8 route``, then
``gds``, at commit c5f55ce (RTL of d1339c2), from an empty build folder:
synthesis, floorplan, placement, the clock stage, global and detailed
routing with nominal RC estimates (RC_EARLY), then the final stages at the
sign-off's RC corners (finish, three ECO rounds, antenna diodes, GDS).
Every stage up to the extraction after routing gave route-07's figures.
The closing ECO round and the second antenna stage of commit 7fd6524 then
ran on a copy of that folder (``build/r10b``) with the recipe's own
commands, so ``make flow`` at 7fd6524 or later gives the whole sequence.
Synthesis to the end of detailed routing took 87 minutes, the final
stages about 75, and the closing round with its antenna stage 36.

The ECO of this commit differs from route-09's in two ways. Input ports
that meet logic with no buffer (the eight scan_in and test_mode, which
placement's port buffering skips under case analysis) get an
sg13g2_buf_8 in place of an sg13g2_buf_2, and the slew and load pass
reads the shift mode's case analysis as well as func's.

The table gives the flow's own reports at each stage, at the slow corner.
Up to detailed routing they read nominal RC estimates, and from the
extraction on the sign-off's corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Other
   * - synthesis
     -
     -
     -
     - 81,177 cells, 26,048 flops, 2,346,946 um2
   * - placement
     - -2.43
     - -1,261
     - 1,384
     - 49.6% of the free core area (check-floorplan on the CI
       placement)
   * - clock tree, after setup repair
     - -1.76
     - -1,148
     - 1,451
     - 2,926,953 um2
   * - global route
     - -2.18
     - -1,537
     - 1,578
     - overflow 0, 11.18 mm of wire
   * - detailed route
     -
     -
     -
     - 50,879 violations to 0 in seven iterations, 32 minutes
   * - routed, extracted (finish)
     - -3.60
     - -1,769
     - 1,941
     - at the sign-off's corners
   * - ECO round 1
     - -1.59
     - -351
     - 889
     - 9 input buffers; 310 pins over slew or load, 130 drivers
       sized up, 24 buffered; 3,896 cells upsized, 170 driver
       buffers in 8 passes (520 s); 8,218 nets routed again;
       2,961,117 um2
   * - ECO round 2
     - -1.59
     - -305
     - 761
     - 7 pins over slew or load (both modes); 687 cells upsized, 16
       driver buffers; 2,966,116 um2
   * - ECO round 3
     - -1.57
     - -294
     - 714
     - 1 pin over slew or load; 115 cells upsized; 303 nets routed
       again; 2,966,829 um2
   * - antenna diodes, two rounds
     - -1.57
     - -298
     - 714
     - 308 nets to 15, then 1 (the flow's checker); signed off in
       part as signoff-07, which found one buffer at 307.8 fF against
       300 fF and that net at a ratio of 222.7 against 200
   * - closing ECO round (capacitance read 5% high)
     - -1.56
     - -296
     - 701
     - 15 pins over slew or load with the margin, 8 drivers sized up,
       2 buffered; 115 cells upsized, 3 driver buffers; 302 nets routed
       again, 0 violations
   * - antenna diodes again
     - -1.56
     - -297
     - 702
     - 1 net to 0 in one round; 480 diodes in all; 2,970,477 um2; GDS;
       signed off as signoff-08

The route-09 electrical misses are gone. With sg13g2_buf_8 at the nine
bare inputs, the scan_in nets and the test_mode net to the reset
synchronizers' bypass selects meet their limits in shift, and reading
shift in the ECO's slew and load pass found nothing more. The one pin
that signoff-07 still found (a lane 3 sg13g2_buf_1 driving 307.8 fF) had
read under 300 fF in the flow's extraction, which the closing round's 5%
margin covers.

Setup stays where route-09 left it: the worst path is lane 3's cfg_q[56]
(the protocol's upper bit) to ds[342], about forty cells in the decode
loop, and the sizing passes of the closing round no longer moved the
worst slack (-1.572 ns through six passes).
