.. ---------------------------------------------------------------------------
.. trunk_plan.rst : clk_core trunk and clock trees of the block
.. ---------------------------------------------------------------------------

==========================
Prattle-SBD clock trunk
==========================

clk_core enters on the north edge, 30 um west of the keep-out, and is
carried to tap T (TAP_X, TAP_Y in the flow settings) by a trunk of placed
inverters. The layout of record is run route-31 (runs/route-31.rst), of
the RTL of 00d0729, on the 2,697 x 1,798 um outline with T at (1,348,
899) um. Its cell positions, routed layers and arrivals are read from the
routed database by scripts/gate_report.sh (make gate-report) and included
below as generated tables. The clock stage writes its pockets and the
number of cells that each step adds to its log (cts.log in the layout's
build folder); route-31's log is no longer at hand, so this plan gives
no such counts.
At T the trunk drives the clock pins of the six regional gates and the head of the ungated branch, and nothing
else. Each gate drives one root buffer beside it, and below each root a
tree is built by the tree builder for that branch alone. The sinks that
lie behind a macro row, as seen from T, are taken out of their branch and
reached by a buffer line round the end of the row, with a tree of their
own, so that no clock net has its driver and a load on opposite sides of
a row. clk_ring has a trunk of its own from the west edge to its flops in
the south-east, and clk_host a plain tree from its pin. The clock stage
(flow/cts.tcl) builds all of this from any placed database of the block,
finding the gates, ports, macros and SRAM clock pins by query. The budgets
are those of the specification's clock trunk section.

1 Structure
===========

The levels of the clk_core network, from the pin to the sinks, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Level
     - Cells
     - Placement and load
   * - Trunk
     - 6 sg13g2_inv_16
     - Straight line from the pin to T, about 380 um apart, fixed (FIRM)
   * - Tap net
     - clk_core_trunk_5
     - Six gate clock pins and clk_core_free_head, 7 loads
   * - Gates and head
     - 6 sg13g2_slgcp_1 (u_cg_*), 1 sg13g2_buf_16
     - In a row at T, fixed
   * - Branch roots
     - 7 sg13g2_buf_16
     - One beside each gate (clk_lane_k_root, clk_sel_root, clk_res_root),
       and clk_core_free_root beside the head
   * - Pocket lines
     - sg13g2_buf_4, then sg13g2_buf_16
     - From beside a root round the end of a macro row, about 400 um apart
   * - Branch and pocket trees
     - sg13g2_buf_4, _8, _16
     - Built by clock_tree_synthesis -clk_nets, one tree per net
   * - Fanout buffers
     - as the net's driver
     - One per group of up to 8 loads on a tree net that has more
   * - Detour lines
     - sg13g2_buf_16
     - From a tree driver round the end of a row to its loads beyond the
       row, about 400 um apart
   * - SRAM lines
     - sg13g2_buf_4, then sg13g2_buf_16
     - From each branch root to its SRAM clock pins, about 400 um apart
   * - Delay cells
     - sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd3_1
     - Ahead of branch roots and pocket lines, early leaf buffers and SRAM
       lines

Every clock net keeps a fanout of 8 or less, which is the kit's limit on
clocks as on data. The tree builder does not keep it at the root of a
small tree, so the stage splits every clock net with more than 8 loads
after the trees are built (section 4).

2 clk_core trunk
================

The line runs straight from the pin to T, over the Manhattan distance of
1,918 um, with its first inverter just inside the pin. Inverters are used,
in an even number, because an sg13g2_inv_16 stage is about 0.05 ns faster
than an sg13g2_buf_16 stage over the same distance. The arrivals are
those of the clock's rising edge, so an inverted stage gives its falling
output.

.. include:: trunk_stages.inc

The first inverter stands 21 um inside the pin. Each of the five stage
nets then runs as a staircase of about 170 um on Metal4 and 200 um on
Metal5, 1,862 um in all, and the tap net has 133 um of wire. No trunk cell stands on a macro or its halo. Metal5 carries no
supply straps over the standard-cell rows, only the short landings of the
supply via stacks, so the long segments are free to use it.

Clock wires are estimated at 0.65 ohm and 0.145 fF per um in every stage
(flow setup), which is the platform's Metal4 and Metal5 figures weighted
by the clock wire split of runs record route-03, with the capacitance
raised by the 19% that extraction found there. The platform's own clock
figure of 2.49 ohm per um is near Metal2, and on route-03 it put the gate
clock pins 0.21 ns later than extracted.

3 Tap T
=======

The gates stand in one row at the height of T and the root buffers beside
them, so the gate clock pins see one trunk delay. On route-31 they arrive
within 0.002 ns of each other (regional gate report). Delay cells that
balance an early branch stand between its gate and its root (section 6).

.. include:: trunk_tap.inc

sg13g2_slgcp_1 has a 0.3 pF limit and about 4.7 ns/pF of drive at the slow
corner. Driving a tree's first wire directly, the selector gate reached
0.58 ns of slew, so each gate drives only its root buffer and the first,
sg13g2_buf_4 cells of its pocket lines. The ungated branch has
clk_core_free_head in the place of a gate, so that its pocket lines load
neither the tap net nor its root.

4 Branch trees
==============

The tree builder is run once with the branch and pocket nets listed
(-clk_nets), so that the trunk, the tap net and the pocket lines are kept
as built. Without the list it would buffer the trunk again and balance the
branches with chains of delay buffers in front of the gates. Its settings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Nets
     - clk_core_free, clk_lane[0..3], clk_sel, clk_res, the pocket nets of
       section 5, clk_ring_far, clk_ring_near, clk_host
   * - Root and tree buffers
     - sg13g2_buf_16, with sg13g2_buf_4 and sg13g2_buf_8
   * - Sink clusters
     - 8 sinks at most, 60 um diameter (the kit's fanout limit of 8)
   * - Distance between buffers
     - 400 um
   * - Non-default rules
     - none

The SRAM clock pins are taken off their branch before the trees are built
and joined again by the SRAM lines of section 7.

The tree builder feeds some leaf buffers over 500 um to 900 um of wire from
a driver that has several such loads, and those leaves arrive last. Every
clk_core tree net whose farthest buffer load lags its driver by more than
0.12 ns is therefore split: a copy of the driver beside it takes the loads
on one side of the net's long axis.

The root buffer that the tree builder puts at the head of a small pocket
tree drives every cluster of that tree, up to 32 loads on route-05.
Every clock net with more than 8 loads is therefore split after the trees
are built. Its loads are halved along the longer side of their box until
each group holds 8 or less, and each group gets a buffer of the driver's
type at its centre.

5 Pockets behind the macro rows
===============================

Metal2 and Metal4 are closed over the SRAMs and Metal5 runs east-west, so
no wire crosses a macro north to south. A tree net with its driver and a
load on opposite sides of a macro row is routed round the end of the row.
On route-03, 36 tree nets had sinks on both sides of a row, and 35 of them
were detoured, by 66 mm of clock wire in all and by up to 3.2 mm on a
single 0.5 mm net. On route-05 one such net, north of u_res/u_fifo_lo to
lane 2 leaves south of it, took 1.8 ns.

The stage therefore groups the macros into rows (macros side by side less
than 200 um apart form one row, because the port's read wires fill the
gap between the south macros). The side of a row that faces away from T is
its pocket, and a row level with T (u_res/u_fifo_lo on the 2,697 x
1,798 um outline) has a pocket on both sides. Each sink within the span of
a row goes to the pocket of the nearest row that it lies behind. A sink in
the gap between two macros of a row goes with the nearer side of that
row. For every branch with sinks in a pocket, those sinks get a net of
their own, fed by a pocket line that starts beside the branch root, runs
along the height of T to 40 um past the end of the row nearer to T, and
turns there to the median height of the pocket's sinks. On the block's
outline, with T at the core centre, the rows and the sides that hold
pockets are listed below. Which branches have sinks in a pocket, and how
many, depends on the placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Row
     - Pocket sides
   * - Lane 0 and lane 3 buffers (south row)
     - south
   * - Lane 1 and lane 2 buffers (north row)
     - north
   * - u_res/u_fifo_lo
     - south and north
   * - u_res/u_fifo_hi
     - north

The number in a pocket net's name is that of its row in the stage's list.
The descriptor table has no pocket, since no sink lies beyond it, and the
north row's pocket holds only the registers in the gap between its
macros. All of clk_res lies behind
u_res/u_fifo_lo, so its root drives only its SRAM line, and the branch is
left out of the balance.

After the trees are built, every clock net is checked again for a load
across a row from its driver, which legalization can cause by pushing a
buffer off a macro to its far side. Such loads get a detour line from the
driver round the usable end of the row, 40 um clear of the halo, to their
median point. The stage reports the number of clock nets left across a
row at its end.

6 Balance
=========

The branches differ in reach and in the gate's delay, and a tree spreads
its own sinks over up to 0.55 ns. Both are evened out with delay cells,
whose delays at the slow corner into a buffer input are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Delay (ns)
   * - sg13g2_buf_2
     - 0.14
   * - sg13g2_dlygate4sd1_1
     - 0.22
   * - sg13g2_dlygate4sd3_1
     - 0.60

All arrivals in this step are the later (or, for early sinks, the
earlier) of the rising and the falling edge, since a leaf behind a delay
cell falls later than it rises. Each branch and each pocket counts as a
branch of its own. First, each branch whose latest sink arrives early gets
delay cells ahead of its root or pocket line, until its latest sinks are
within 0.08 ns of the latest of all branches. The margin is left because a
delay cell in front of an sg13g2_buf_16 root is up to 0.1 ns slower than
its table figure (0.71 ns for sg13g2_dlygate4sd3_1). Then every leaf
buffer whose earliest sink arrives more than 0.22 ns before the latest
clk_core sink gets a delay cell in front of it, sized to bring that sink
to within 0.1 ns of the latest, as long as the leaf drives only sinks. A
sink on a net that also feeds the tree gets its own delay cell. The window
is set by the skew budget, since the clock check reads skew as the latest
late arrival less the earliest early arrival, and the 5% derates put the
early figure about 0.23 ns below the late one at 2.4 ns. After
legalization, the delay cells above any sink that ends more than 0.01 ns
past the balanced latest arrival are stepped down one size, or taken out.
All clock cells are then fixed, so that the legalization after hold repair
cannot move them. The first two steps, with a 0.22 ns window, are applied
to the two branches of clk_ring.

7 SRAM clocks
=============

Each branch's SRAM clock pins hang on a line from the output of the branch
root, starting with an sg13g2_buf_4 beside the root. Each line is then
delayed to the earliest flop arrival of clk_core, which puts the SRAM clock
pins at the early end of the window. An early SRAM clock gives the read
data (6.56 ns from clock to DOUT) the most time, and it helps hold at the
SRAM inputs. The lines are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Clock pins
   * - clk_core_free_sram
     - u_sched/u_desc/u_mem A_CLK
   * - clk_lane_k_sram
     - g_lane[k].u_lane/u_buf/u_mem A_CLK, B_CLK
   * - clk_res_sram
     - u_res/u_fifo_hi and u_fifo_lo A_CLK

On route-31 the SRAM clock pins arrive at 2.36 to 2.72 ns at the slow
corner, the descriptor table's latest at 2.718 ns (regional gate report,
section 3).

8 clk_ring and clk_host
=======================

The clk_ring pin is on the west edge, and all but a few of its flops lie
in the south-east, so a tree grown over all of them from the pin reached
3.1 ns on an earlier outline. The stage splits the flops by distance. Those
nearer the pin than to their median point form clk_ring_near, whose root
stands at the pin, and the rest form clk_ring_far. A line of 8
sg13g2_inv_16 runs from the pin at (0, 947.9) um to the far flops' median
point, where clk_ring_far_root drives the far tree. The near branch is
delayed to the far one as in section 6.

clk_host enters on the east edge beside its flops and the read ports of the
results FIFO, and its tree is built from the pin.

9 Measured arrivals
===================

The figures below are those of route-31, read from its routed database
with the flow's extraction, scaled to the sign-off's RC corners, one
corner per timing session, with propagated clocks and the 5% derates
(regional gate report). Earliest is the earliest early arrival and latest
the latest late arrival, and skew is their difference, as the clock check
reads it.

.. include:: trunk_regions.inc

The limits are 2.7 ns of insertion and 0.6 ns of skew in every domain,
1.2 ns at the gate clock pins and 0.2 ns of spread. route-31 meets the
gate limits (0.612 ns at the latest, 0.002 ns of spread), clk_host (0.758
ns, 0.124 ns) and clk_ring (1.839 ns, 0.412 ns), and misses clk_core's
insertion (2.946 ns) and skew (0.761 ns).

10 Open points
==============

clk_core's insertion on route-31 is 2.95 ns and its skew 0.76 ns at the
slow corner against 2.7 and 0.6 ns (make check-clocks, both modes; falling
edge 2.94 and 0.75 ns). The earliest pins are the ungated branch's (2.185
ns) and lane 1's (2.224 ns), and the latest the ungated branch's (2.946
ns) and lanes 0 and 1 (2.912 and 2.923 ns; gate report, section 3). No
region alone meets both limits: the lanes' skews are 0.57 to 0.70 ns. The
clock stage's estimates put the latest pins on the south pockets' lines,
and the stage that staggers the pocket lines and balances on incremental
global routes took the extracted insertion from route-24's 3.20 ns to
2.95 ns. A non-default rule or a pre-route for the late feed lines has not
been tried.

The figures come from the flow's own extraction. The sign-off's clock
check, on its own extraction, passes (signoff-19).
