.. ---------------------------------------------------------------------------
.. signoff-07.rst : sign-off of route-10 before its closing ECO round
.. ---------------------------------------------------------------------------

=====================================================================
signoff-07: route-10 before its closing ECO round (stopped in DRC)
=====================================================================

Run: ``signoff run signoff/prattle_sbd.toml --out build/signoff/prattle_sbd_07``
(signoff 1.6d) at commit 7fd6524, on route-10 after its three ECO rounds
and first antenna stage, both modes, every corner. It was stopped during
DRC, once signoff-08 had started on the layout after the closing round,
so drc, record, levels, goals and faults have no result.

Every other check passed but three. These failures led to the closing ECO
round (runs/route-10.rst).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - -1.572 ns at the slow corner in func, lane 3 cfg_q[56] to
       ds[342]; 714 of 26,445 endpoints, 298.3 ns in all
   * - electrical
     - one pin: g_lane[3].u_lane/place60904/X (sg13g2_buf_1) 307.8 fF
       against 300 fF at the slow corner, both modes
   * - antenna
     - one net: net63551 on Metal4 at lane 3's cfg_q[26] D pin, ratio
       222.71 against 200
   * - the other 25 that ran
     - pass (lvs, routing, ir, power, clocks, gatesim, equiv, mutants
       and the rest)
