.. ---------------------------------------------------------------------------
.. route-03.rst : restructured framers, placement to GDS
.. ---------------------------------------------------------------------------

===============================================
route-03: restructured framers, placement to GDS
===============================================

Run: ``make -f flow/flow.mk gds``, 12 threads, on the 2,652 x 1,768 um
outline. The RTL is that of commit 1f9e46b (every framer restructured,
the CAN FD framer's two-pass entries, the match result registered), and the
flow that of commit 3bd97e2: the SRAM obstructions, the scan enable tree
and port buffers, the trunk and branch trees of flow/cts.tcl, setup repair
on after the tree and at global route, and final timing from OpenRCX
extraction. The final stage was run three times: the first netlist named
1,333 clock cells after the nets they drive, which the sign-off's netlist
reader refused (3bd97e2 renames them), and the second database had lost
the router's min-area patches to the extraction (39ad607 writes it first).
The figures below are from the last.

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
     - 75,330 cells, 22,260 flops, 2,217,693 um2
   * - placement
     - -5.37
     - -6,749
     - 2,030
     - 48.5% of the free core area
   * - clock tree, after setup repair
     - -5.30
     - -5,829
     - 2,061
     - check_clocks passes (placement parasitics)
   * - global route, after setup repair
     - -5.92
     - -5,053
     - 2,119
     - overflow 0; hold -0.80 ns before repair
   * - detailed route
     -
     -
     -
     - 155 violations after 20 iterations
   * - final, extracted
     - -5.36
     - -5,143
     - 2,511
     - 2,804,273 um2

The worst setup paths start at a lane's entry FIFO read pointer (fifo_rd)
and end in the decoder state (ds) or the record stage's frame register.
Two causes remain. The CAN FD framer's two-bit step still takes about 13 ns
long after placement. Its `again` output also gates the FIFO pop, so the
pointer, the resync unit and the buffer release wait for the whole framer;
holding the entry in a register of its own for the second pass, with the
pop decided from registers only, takes that out.

Every router violation left is a Metal4 or Metal5 short of a u_res net over
the results FIFO macros (x 2,400 to 2,600 um, y 700 to 1,000 um)::

    violation type: Short
        srcs: obstruction: ... net:u_res/net69919
        bbox = (2324.5350, 933.9350) - (2324.7450, 934.2250) on Layer Metal4

The results logic is placed on both sides of the lower FIFO macro, and its
nets cannot cross the macro upright, since Metal2 and Metal4 are closed
over it. Global routing overflowed nowhere but still led these nets over
the macro. The next floorplan needs an upright channel past that macro, or
the results logic kept to one side of it.

The placed logic filled 48.5% of the free core area against 52 +/- 3%,
so the outline was re-derived after this run (specification 8.1); this
layout keeps the previous one. The clock tree, judged on placement
parasitics at the clock stage, misses on the routed block with extracted
parasitics: clk_core insertion 1.67 to 3.42 ns and skew 1.75 ns, set by the
selector's branch, whose staging registers sit beside every lane
(scripts/check_clocks.tcl with build/flow/final.spef).
