.. ---------------------------------------------------------------------------
.. synth-01.rst : first complete synthesis, cells per unit, LANES
.. ---------------------------------------------------------------------------

=====================================
synth-01: first complete synthesis
=====================================

Run: ``make -f flow/flow.mk synth`` (flow/synth.tcl) on the RTL of commit
"Lane: hand the context over from the sender's register" with LANES = 4,
ABC mapping against an 8,000 ps period at the slow corner
(sg13g2_stdcell_slow_1p08V_125C). Units keep their hierarchy; the lane's
submodules are flattened into it. The table is build/flow/synth_units.txt
of that run; the flip-flop column of the total counts each unit twice in
that file and is given here from the units.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Flip-flops
     - Area (um2, SRAM included)
   * - g_lane[0].u_lane
     - 18,546
     - 1,677
     - 399,422
   * - g_lane[1].u_lane
     - 18,285
     - 1,677
     - 398,415
   * - g_lane[2].u_lane
     - 18,537
     - 1,677
     - 398,634
   * - g_lane[3].u_lane
     - 18,537
     - 1,677
     - 398,634
   * - u_sched
     - 3,749
     - 794
     - 161,049
   * - u_sel
     - 2,702
     - 528
     - 66,570
   * - u_cfg
     - 2,544
     - 834
     - 64,586
   * - u_res
     - 2,485
     - 617
     - 350,170
   * - u_port
     - 513
     - 513
     - 25,131
   * - u_ring
     - 276
     - 94
     - 6,991
   * - clock gates and ring reset synchronizer
     - 10
     - 2
     - 309
   * - total
     - 86,185
     - 10,090
     - 2,269,918

Decisions
=========

- LANES = 4. Each lane is 18,500 cells, so three lanes would give about
  67,600 cells and four give 86,185; three lanes come nearer 32,000 cells,
  but they cannot meet the throughput target: four lanes are needed to take
  one port word per cycle, and the sustained workload's figure (port words
  times 32 samples over four lanes per cycle) would fall to at most 6.0
  with three. Five lanes cannot meet it either (specification section 3).
  The count stays far above the plan's estimate of 32,000 cells; it is
  within the sign-off's size bar (1.5 times the 64,000-cell setting).
- Earlier synthesis of the same units with a mapping script that buffered
  and sized in ABC gave 27,000 to 29,500 cells per lane (138,244 in all);
  flattening each lane and ABC's own script brought that to 18,500.
- A first outline of 2,432 x 1,622 um was derived from this run's area
  alone; the outline in use (specification section 8.1) also counts the
  buffers that placement repair adds (runs record route-01).
