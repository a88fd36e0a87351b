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
Every stage up to the extraction after routing gave route-07's figures,
so a clean build now repeats the signed layout's recipe.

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
