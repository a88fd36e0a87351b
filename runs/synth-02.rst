.. ---------------------------------------------------------------------------
.. synth-02.rst : two synthesis mappings tried for the decode loop
.. ---------------------------------------------------------------------------

=====================================================
synth-02: delay target and delay-led lane mapping
=====================================================

Run: ``make -f flow/flow.mk synth`` at commit 2a6f876 in a flow folder of
its own, twice, against the default run (ABC_PERIOD_PS = 8000, ABC's
default script), which gives 81,177 cells. Both runs aimed at the placed
clk_core path of route-07, whose worst path (head entry to the record
stage's f_valid) runs through about forty cells.

The first run set ABC_PERIOD_PS = 5500, the period less the register
overhead, the 0.24 ns uncertainty, the 5% derate and a share for wires.
ABC did read the target (``&nf -D 5500``), but the netlist written was
byte for byte the default one, so the delay target does not steer the
mapping of this design.

The second run mapped with a delay-led script without buffer insertion
(``strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c``).
Its cell count per unit is below.

.. list-table::
   :header-rows: 1

   * - Instance
     - Default script (cells)
     - Delay-led script (cells)
   * - g_lane[0..3].u_lane, each
     - 17,213 to 17,271
     - 20,866 to 20,923
   * - u_sel
     - 2,702
     - 7,473
   * - u_sched
     - 3,720
     - 4,128
   * - u_cfg
     - 2,543
     - 3,435
   * - u_res
     - 2,484
     - 3,259
   * - total
     - 81,177 (2,346,946 um2)
     - 102,752 (2,399,493 um2)

The delay-led mapping adds only 2% of area but 27% of cells, mostly small
gates, and 102,752 cells is over the sign-off's size bar (1.5 times the
64,000-cell ceiling, 96,000).

A third run mapped the lanes alone with that script (ABC_LANE_SCRIPT,
flow/abc_lane.script) and the rest with the default one. Each lane grew
from about 17,220 to about 20,880 cells, and the block to 95,790 cells
(2,380,179 um2), 210 under the bar. Since the lanes' decode loop holds
every failing path of route-07, this mapping was taken on to layout as
route-11.

A fourth run mapped only the four framers (sbd_framer_*) with that script,
kept as modules of their own through mapping so that the script could
reach them alone. It gave 102,004 cells (2,508,828 um2): each lane grew by
about 5,100 cells, more than with the whole lane mapped, since the framer
boundaries stop the optimization across them. It is over the bar and was
stopped at placement; the option is not in the flow.
