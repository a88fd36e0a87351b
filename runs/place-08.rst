.. ---------------------------------------------------------------------------
.. place-08.rst : field-end flags, hold term and capture register
.. ---------------------------------------------------------------------------

=====================================================================
place-08: field-end flags, a registered hold term, a capture register
=====================================================================

Cause. On route-19's placement (RTL of 57ef61f, setup repair at
placement, -0.87 ns) the worst endpoint groups were:

- lane 1's bit-timing count (ds.cnt) from the CAN FD field state
  (ds.st), -0.87 ns. The path compared the field's bit count with the
  field's width (an adder and a five-bit compare, 2.3 ns from the clock),
  then chose the next bit sample from it;
- lane 2's record field f[0] from the second-pass flag, -0.82 ns. The flag
  and the entry's first hold bit forced the start state idle, and that
  term fanned out to the whole step logic through a string of small
  buffers (3.2 ns from the clock);
- lane 1's pass_sel registers from ds.st, -0.73 ns, through the same
  width compare.

Changes.

- fb8612d, e536be1: the decoder state carries two field-end flags
  (can_last: the field ends after one or after two more bits). Each CAN
  FD bit step forms the flags of its state out by a shift, a copy or a
  clear (sbd_canfd_bit, left_in and left_out), since a field's count moves
  only by one or back to zero and every field is four bits or more; the
  framer adds two more flags from the registered count for the steps.
  A first version formed the flags by the width compare after both steps,
  which put them 2.2 ns over at placement (s20, stopped). The assertion
  a_can_last holds the flags to the width compare at every CAN FD decode;
  it fired on a frame start that set them wrong and on a step that copied
  them where the count moves on.
- fb8612d: the lane registers the first-pass hold term a cycle ahead
  (hold_lead), from the head's next hold mask and the next second-pass
  flag, as it does for the pass events. The assertion a_hold_lead holds it
  to the pass's term at every decode; it fired on a register held at 0.
  A copy without the second-pass term passed every run (tb/README_runs.txt
  lists the gap).
- ba66d84: the record stage takes the decoded frame into a capture
  register beside the framer, ahead of the frame register that feeds the
  match logic. At s20's placement (the two changes above) the worst path
  ran from lane 0's second-pass flag to its frame register 1.7 mm away
  (lane 0's ds registers at x 12 to 1,961 um, its frame register at x 839
  to 2,362 um, median 1,900 um), through three wires of 0.08 to 0.10 pF:
  the match logic is drawn east towards the configuration registers that
  hold the terms. A record now reaches the record register three cycles
  after decode instead of two.
- Flow (98714b3, ba66d84, 410cad1): setup repair at placement is on by
  default (PLACE_REPAIR_SETUP = 1), and a second, shorter repair (300
  passes, PLACE_REPAIR_FINAL_PASSES) runs on the legalized placement. The
  removal of chained rebuffer cells (flow/unchain.tcl) now goes through
  the resizer: the database-level join crashed the repair_design after it
  on s21's first placement (signal 11 in RepairDesign::repairDriver).

Bench, coverage and mutants pass on each of the three RTL commits (17 of
17 bench checks; mutants 26 of 30 and 17 of 20 control on ba66d84, with
the survivors argued in tb/README_runs.txt).

Runs (slow corner, func, the flow's estimates at placement, 12 threads).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS, TNS (failing endpoints)
     - Worst endpoint
   * - route-19 (s19r)
     - 57ef61f
     - -0.87 ns, -194 ns
     - lane 1 ds.cnt from ds.st
   * - s20 (first try)
     - fb8612d
     - -2.21 ns after the first repair; stopped
     - lane 2 ds.can_last, from the CRC step state
   * - s20
     - e536be1
     - -2.05 ns after legalization; stopped
     - lane 0 u_record.f[3] from the second-pass flag
   * - route-20 (s21)
     - ba66d84, flow 410cad1
     - -0.162 ns, -2.24 ns (35)
     - lane 0 u_record.c[12] from the second-pass flag

route-20's repair took -1.95 ns to -0.31 ns (TNS -3.8 ns, 84 endpoints);
legalization left -0.37 ns, and the second repair -0.13 ns before the
final legalization. clk_host and clk_ring meet. All failing endpoints
start at lanes 0 and 1's second-pass flag and end in their capture
registers (u_record.c) or decoder state (ds), all within 0.17 ns. The cell count is 88,245
(lanes 18,937 to 19,022 cells with 2,701 flops each; u_sched 3,783, u_sel
2,702, u_cfg 2,543, u_res 2,484, u_port 513, u_ring 276, six clock gates,
u_ring_reset_sync 4), at 61% utilization of the core after repair.

The placed target (clk_core WNS no worse than -0.4 ns at the slow corner,
with scan flops, clock gates, OCV and uncertainties) is met on route-20.
route-20 goes on to GDS with the flow's defaults (runs/route-20.rst).
