.. ---------------------------------------------------------------------------
.. place-05.rst : lane placement regions and seeded lane placement
.. ---------------------------------------------------------------------------

===========================================================
place-05: lane regions and seeded lane placement (rejected)
===========================================================

Cause. In route-12's placement each lane is stretched across the die. Lane
0's 327 decoder state registers (ds) span x 111 to 1,874 um (5th to 95th
percentile) and its record stage x 575 to 2,618 um, because the record
queue runs east to the results unit and the handoff context runs to the
neighbouring lanes. The worst placed path (lane 0, second to
u_record.f[28], -2.81 ns with placement estimates) crosses x 353, 957,
1,476, 1,824 and 2,089 um, with single stages of 0.9 to 1.3 ns on the long
nets between.

Fix tried. Keep each lane's cells together during global placement only,
in a quarter of the band between the buffer SRAM rows plus the strip on
the far side of its own SRAM (flow/lane_regions.tcl, LANE_REGIONS). The
regions were removed before repair and legalization. All runs start from
route-12's synthesis and floorplan (RTL of 7109072), 7 threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - regions, timing-driven
     - stopped: ``[CRITICAL RSZ-2008] buffering pin
       u_sched/u_core_reset_sync/_1_/X: wire step options empty``
   * - regions, timing-driven, placer's repair not kept
       (-keep_resize_below_overflow 0)
     - stopped, RSZ-2008 on the same pin
   * - regions, timing-driven, the eight nets over 1,000 loads kept from
       the placer's repair
     - stopped: ``[ERROR GPL-0307] RePlAce divergence detected`` at
       iteration 400; the 10,744 buffers that the placer kept join no region
   * - as above, placer's repair not kept
     - stopped, GPL-0307
   * - as above, not timing-driven
     - stopped, GPL-0307 at iteration 840 (top-level overflow 0.14, lane
       regions still 0.45 to 0.61)
   * - as above, timing-driven, -max_phi_coef 1.02
     - stopped, RSZ-2008 on a net inside lane 0
   * - no regions; each lane's cells start at random points in its quarter
       and the placer skips its initial placement (LANE_PLACEMENT = seed)
     - placed, see below

The regions held between 66% and 78% of their area in lane cells with
padding, against the placer's target of 60%, and the placer raised each
region's target to 0.66 to 0.74. The lane regions never converged before
the top level diverged.

The seeded run kept the lanes apart (lane 0 at x 59 to 1,141 um, lane 3 at
x 1,441 to 2,619 um; lane 0's ds registers at x 383 to 1,159 um) but lost
in wire length and timing:

.. list-table::
   :header-rows: 1

   * - Placement, slow corner, func
     - route-12
     - seeded lanes
   * - final global placement HPWL (placer units)
     - 6.42e6 (1,682 iterations)
     - 8.34e6 (628 iterations)
   * - clk_core WNS
     - -2.37 ns
     - -3.33 ns
   * - clk_core TNS, failing endpoints
     - -599 ns, 1,047
     - -2,138 ns, 1,936

The worst paths stayed in the decode loop (ds to ds, second to the record
stage, cfg_q to ds), now with the loop's own logic spread over a longer
path. Keeping a lane together does not shorten its decode loop, and the
default flow keeps LANE_PLACEMENT = none. The region code stays for a
later placer version.
