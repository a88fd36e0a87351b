.. ---------------------------------------------------------------------------
.. place-07.rst : bit steps per bit value, pass events a cycle ahead
.. ---------------------------------------------------------------------------

==========================================================
place-07: bit steps per bit value, pass events a cycle ahead
==========================================================

Cause. On route-16 the failing endpoints at sign-off were the decoder
state and record stage of the CAN FD framer, started from the bit-timing
count (ds) and from the second-pass flag (second). In the framer, the
step of the entry's second bit took the first bit's step as its state, so
both bit steps stood in series behind the bit samples, which are found
late from the count. The second-pass flag selected 59 bits of line events
between the head and the held copy at the start of the loop.

Changes (commit 57ef61f).

- sbd_framer_canfd forms the first bit's step for both bit values and the
  second bit's step for all four values of the two bits, from state known
  at the start of the entry. The bit samples only select among them.
- sbd_lane selects the pass's line events a cycle ahead into registers
  (pass_sel), from the value that the second-pass flag takes at the clock
  edge. The assertion a_pass_sel holds them to the select at every decode.
  It fired in the canfd run when the select was replaced by the head's
  events alone, and passes on the real RTL.

Runs (slow corner, func, the flow's nominal estimates at placement; route-12
and route-17 are the old RTL of 7109072 with the same flow).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Repair at placement
     - Placed WNS, TNS
     - Clock tree WNS, TNS
   * - route-12
     - 7109072
     - no
     - -2.37 ns, -599 ns
     - -1.33 ns, -360 ns
   * - route-17
     - 7109072
     - yes
     - -0.94 ns, -221 ns
     - -1.08 ns, -231 ns
   * - s18
     - bit steps only
     - no
     - -2.57 ns, -852 ns
     -
   * - s18r
     - bit steps only
     - yes
     - -0.81 ns, -189 ns
     -
   * - route-18 (s19)
     - 57ef61f
     - no
     - -2.24 ns, -780 ns
     - -1.03 ns, -465 ns
   * - route-19 (s19r)
     - 57ef61f
     - yes
     - -0.87 ns, -194 ns
     - -1.08 ns, -260 ns

The cell count rose from 82,345 to 86,538 (lanes 18,466 to 18,662 cells,
2,551 flops each, against 17,491 to 17,556 and 2,461).

Without repair at placement, unbuffered long wires set the worst paths
(one NOR3 into 0.10 pF took 1.55 ns on the way to a record field), so
those figures say little about logic depth. With repair, the worst
endpoint groups after the change lie within 0.2 ns of one another
(decoder state from the count, from the second-pass flag and from the
configuration copy, the new pass_sel registers, the record fields). On
route-18's clock tree, the worst path carries a select of the bit steps
through five buffers of fanout 8 (1.4 ns), and its launch clock arrives
0.26 ns after its capture clock.

The placed target of -0.4 ns is still missed (-0.81 ns at best).
route-18 went on to GDS, and route-19 was stopped in its ECO rounds
(runs/route-18.rst).
