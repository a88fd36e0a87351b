.. ---------------------------------------------------------------------------
.. route-01.rst : global routing on the first and second outline
.. ---------------------------------------------------------------------------

===============================================
route-01: global routing, first and second outline
===============================================

Runs: ``make -f flow/flow.mk route`` on the clock-tree databases of
place-01 (first outline, 2,432 x 1,622 um) and of the same netlist placed on
the second outline (2,652 x 1,768 um, TAP_X 1,320, TAP_Y 880). Layer
adjustments 0.65 on Metal2, 0.50 on Metal3, 0.15 on Metal4 and Metal5.

First outline
=============

Global routing ended with overflow on every layer, worst on the vertical
ones::

    Metal2          232523        174320           74.97%    1 /  4 / 3192
    Metal3          442267        356571           80.62%    5 /  1 /  655
    Metal4          575564        281074           48.83%    1 /  5 / 4917
    Metal5          770927        406973           52.79%    6 /  1 / 1268
    Total          2101362       1245236           59.26%   15 / 12 / 10176

The overflow lay in the strip under the south lane buffers (y 200 to 400
um, the port registers and the selector) and between lane 3's buffer and
the results FIFO (x 1,400 to 1,800 um). The cause was density: repair had
taken the placed standard-cell utilization to 65.9%, where the outline was
sized for 52% of the synthesized area. The outline was enlarged so that the
placed area, repair buffers included, fills 52% (specification section 8.1).

Second outline
==============

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Second outline
   * - Placed utilization (check_floorplan.tcl)
     - 65.9%
     - 51.7%
   * - Global route overflow
     - 10,176
     - 9
   * - clk_core WNS after placement (ns)
     - -26.86
     - -28.29
   * - clk_core WNS at global route (ns)
     -
     - -28.80

Hold repair at global route found 471 endpoints with hold misses and
inserted 7 buffers; it stopped with RSZ-0064 (worst hold -0.19 ns, TNS
-0.58 ns), since most fixes would cost setup on paths that already miss by
tens of nanoseconds. The setup miss is the lanes' decode loop (runs record
place-01) and is unchanged by the outline.
