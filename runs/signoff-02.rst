.. ---------------------------------------------------------------------------
.. signoff-02.rst : whole sign-off of the restructured block
.. ---------------------------------------------------------------------------

==============================================
signoff-02: whole sign-off of the restructured block
==============================================

Run: ``signoff run signoff/prattle_sbd.toml`` on the database and GDS of
route-03 (commit 3bd97e2 for the flow, the final stage rerun at commit
39ad607), both modes, every corner. Two earlier starts on the same layout
were stopped: the first netlist named clock cells after their nets, which
the netlist reader refused, and the second database had lost the router's
min-area patches to the extraction in the final stage (15,237 Metal2
min-area errors). Both causes are fixed in flow/finish.tcl.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 75,330 cells; twelve bench runs, 17 checks
   * - gatesim, equiv, rtl, structure, crossings
     - pass
     - the final netlist runs every bench run and is proved equal to the RTL
   * - placement, macros, grid, parasitics, corners
     - pass
     -
   * - sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - static drop 0.10% (VDD), 0.17% (VSS)
   * - slack
     - open
     - setup -5.72 ns (slow), -0.38 ns (typical); hold -0.35 ns (func),
       -0.59 ns (shift, memory port inputs)
   * - clocks
     - open
     - port-register skew 0.61 ns against 0.5 ns; clock slew passes
   * - electrical
     - open
     - 677 pins over slew, 169 over capacitance, three clock buffers with
       fanout 12
   * - antenna
     - open
     - 219 nets, no repair in the flow
   * - routing
     - open
     - 184 Metal4 and 8 Metal5 shorts and 4 Metal5 spacing errors of u_res
       nets over the lower FIFO macro, 19 of them to the supply
   * - drc
     - not finished
     - front-end, wells and five extra decks found nothing; the back-end
       deck was still running when this record was written
   * - lvs
     - open
     - 10 of 11 items; VDD shorted to VSS through u_res/net69819

Against signoff-01, setup went from -34.85 ns to -5.72 ns, the clock slew
misses (21 pins) and the unbuffered scan enable are gone, and the
crossings pass on the routed block.
