.. ---------------------------------------------------------------------------
.. signoff-01.rst : first whole sign-off run on the routed block
.. ---------------------------------------------------------------------------

=================================================
signoff-01: first whole sign-off on the routed block
=================================================

Run: ``signoff run signoff/prattle_sbd.toml`` on the database and GDS of
route-02 (build/flow), both modes, every corner. The verdict of each check
as it came in is listed below; items that failed only because the pending
list still held their row have been taken off the list.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, size, bench, coverage
     - pass
     - 86,178 synthesized cells; twelve bench runs
   * - gatesim, equiv, rtl
     - pass
     - the final netlist runs every bench run and is proved equal
   * - placement, structure, macros, grid, parasitics, corners
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - static drop with the TopMetal1 straps as feed points
   * - slack
     - open
     - setup -34.85 ns (func, slow), -17.65 ns (typical), -7.91 ns (fast);
       hold -0.69 ns; removal -0.25 ns
   * - electrical
     - open
     - scan_en unbuffered to 10,105 flops; res_data pins without buffers
   * - clocks
     - open
     - 21 clock pins over 150 ps slew
   * - routing
     - open
     - 49 shorts to the supply beside the results FIFO
   * - crossings
     - open, then pass
     - no [[crossing]] entries at first; with the synchronizer, reset,
       qualified and static entries now in the configuration, a run of
       the check alone passes (configuration entries are taken on their
       reasons where the check says it does not verify them)
   * - mutants
     - open
     - 24 of 30

LVS passes 10 of 11 items; its failure is VDD shorted to VSS through the
two nets that the router left on the FIFO macro's supply shapes (runs
record route-02). Antennas: 197 nets break a rule (worst ratio 444 against
200), with antenna repair off in the flow. DRC: the back-end deck finds 5 M1.e spacing errors where a Metal1 row rail
runs 0.21 um from the top edge of lane 0's buffer macro (y 479.8 um); every
other rule passes. The run's verdict was SIGNOFF FAIL: besides the open
checks above, the checks that passed were marked failed only because the
pending list still held their rows, which are now removed. The run's
figures: die area 4,688,700 um2, cell area 1,924,900 um2, wire length
9,040,000 um, power 182 mW from the sustained workload.
