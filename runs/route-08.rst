.. ---------------------------------------------------------------------------
.. route-08.rst : the whole flow at the sign-off's RC corners (stopped)
.. ---------------------------------------------------------------------------

=========================================================
route-08: the whole flow at the sign-off's RC corners
=========================================================

Run: ``make -f flow/flow.mk gds FLOW_DIR=build/r11``, 8 threads, with the
flow of commit 543492f (estimates at the sign-off's RC corners) and the RTL
of d1339c2; synthesis was taken from route-07 (same RTL and script).

Figures are the flow's own reports, which from this commit read the
sign-off's corners: the slow corner's capacitance 1.12 times nominal, the
fast corner's 0.88 times, 20 ohm a via.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Other
   * - placement (ideal clocks, before repair)
     - -3.83
     - -2,231
     - 1,712
     - 2,785,477 um2
   * - clock tree, after setup repair
     - -2.80
     - -2,050
     - 1,742
     - repair from -4.20 ns, 1,600 passes; 2,949,815 um2
   * - global route, before repair
     - -3.21
     - -2,903
     - 2,510
     - no overflow
   * - detailed route
     -
     -
     -
     - stopped in the fourth iteration (5,872 violations after the
       third, where route-07 had 5,901 before converging to 0)

The first attempt at this run built the clock tree with the signal wires
estimated at half their capacitance: the clock stage's
``set_wire_rc -signal -layer Metal3`` without a corner read no per-corner
layer figures, and repair reported -0.57 ns where a fresh timer on the
same database read -2.75 ns. The clock stage now sets the one-layer
estimate per corner (flow/cts.tcl) and the figures above are from the
corrected run.

Judged with the same timer and estimates on a fresh load, route-07's
clock-tree database reads -1.99 ns (TNS -1,443 ns) and this run's -2.75 ns
(TNS -1,646 ns): the placement of this run is the weaker one, and the
difference comes before any repair. Detailed routing was stopped to give
the cores to the ECO on route-07's routed database (route-09), which had
reached -1.58 ns routed at the sign-off's slow corner after one ECO round. This layout was not
finished, and it is not the one signed.

A region that held the results unit's cells between its two FIFOs was
tried on this run's placement first, in INCLUSIVE and EXCLUSIVE form; the
timing-driven placer stopped with RSZ-2008 on both (runs/route-07.rst).
