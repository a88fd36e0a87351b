.. ---------------------------------------------------------------------------
.. route-09.rst : route-07's routed block through the new final stages
.. ---------------------------------------------------------------------------

=====================================================================
route-09: route-07's routed block, sized against extracted parasitics
=====================================================================

Run: route-07's routed database (``build/r10/route.odb``, flow of e61f47c)
taken through the final stages of commit 4ef469d, 6 then 12 threads:
flow/finish.tcl, two rounds of flow/eco.tcl (each sizing with
flow/size_eco.tcl against the previous extraction, then hold repair with
the scan outputs and scan_en free), flow/antenna.tcl and flow/stream.py,
in ``build/r10x``. The stages were run one by one from the flow's own
recipe (``make -f flow/flow.mk --eval``), since the stamps of the earlier
stages hash flow/setup.tcl, which changed after route-07 was placed: a
clean ``make -f flow/flow.mk gds`` builds route-08's flow from synthesis,
not this layout.

All figures read the sign-off's RC corners (slow corner capacitance 1.12
times nominal, fast 0.88, 20 ohm a via), from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Other
   * - routed, extracted (finish)
     - -3.60
     - -1,769
     - 1,941
     - route-07's flow report read -2.57 ns on the nominal SPEF
   * - ECO round 1
     - -1.58
     - -354
     - 884
     - 310 pins over slew or load: 130 drivers sized up, 24 buffered;
       setup: 3,891 cells sized up, 170 driver buffers in 8 passes
       (690 s); 41 hold buffers; 8,185 nets routed again, 0 violations;
       2,960,877 um2
   * - ECO round 2
     - -1.48
     - -305
     - 755
     - 6 pins over slew or load; 694 cells sized up, 18 driver
       buffers; 2 hold buffers; 1,469 nets routed again, 0 violations;
       2,965,772 um2
   * - antenna diodes, two rounds
     - -1.49
     - -308
     - 749
     - 308 nets to 15 after the first round and 0 after the second
       (the flow's checker); 2,968,320 um2; signed off as signoff-05
   * - ECO round 3 (commit ed95e89), in ``build/r10y``
     - -1.56
     - -312
     - 718
     - 9 input buffers at ports that reached logic directly (the eight
       scan_in and one more); 1 pin over slew buffered; 183 cells new or
       sized; 448 nets routed again, 0 violations
   * - antenna diodes
     - -1.56
     - -309
     - 717
     - 12 nets to 0 in one round; 2,970,011 um2; GDS; signed off as
       signoff-06

The first round's sizing was judged by the timer on the extracted
parasitics of the nets it did not split; it took the scaled-SPEF slack
from -3.30 ns (after its slew and load pass) to an estimate of -2.07 ns,
and the extraction after routing read -1.58 ns, since the driver
buffers' nets were counted with their old loads until then.

The worst path after the second round is the lane's decode loop with no
dominant stage: lane 3's cfg_q[56] to ds[342], about forty cells of 0.1 to
0.4 ns each, -1.48 ns. The detours of route-07 (results unit round the
lower FIFO, lane 0's record stage) are off the top of the list. What is
left is logic depth, which the RTL must take (the framer's bit search
split over two cycles).

The third round was run for the sign-off's electrical findings on the
layout after two rounds (signoff-05): the eight scan_in ports met their
first scan flops with no buffer, since placement's buffer_ports skips
inputs under case analysis, and one SRAM data input of lane 3 was over
its slew limit. Its rerouting cost 0.07 ns of worst slack on another
endpoint of the same lane-3 loop while TNS stayed within 4 ns and 32
fewer endpoints failed. The layout of the third round is the one handed
on (``build/flow`` points to it); the thread counts of its stages were 6
(finish, round 1), 12 (round 2, first antenna stage) and 10 (round 3,
second antenna stage), so a rebuild at the flow's pinned 12 threads
repeats the recipe, not necessarily every wire.
