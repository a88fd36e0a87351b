.. ---------------------------------------------------------------------------
.. trunk_plan.rst : clk_core trunk and clock trees of the block
.. ---------------------------------------------------------------------------

==========================
Prattle-SBD clock trunk
==========================

clk_core enters on the north edge, 30 um west of the keep-out, and is
carried to tap T (TAP_X, TAP_Y in the flow settings) by a trunk of placed
inverters. The figures below are from the 2,652 x 1,768 um outline, with T
at (1,320, 880) um. At T the
trunk drives the clock pins of the six regional gates and the root of the
ungated branch, and nothing else. Each gate drives one root buffer beside
it, and below each root a tree is built by the tree builder for that branch
alone. clk_ring has a trunk of its own from the west edge to its flops in
the south-east, and clk_host a plain tree from its pin. The clock stage
(flow/cts.tcl) builds all of this from any placed database of the block,
finding the gates, ports and SRAM clock pins by query. The budgets are those
of the specification's clock trunk section.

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
     - Straight line from the pin to T, about 370 um apart, fixed (FIRM)
   * - Tap net
     - clk_core_trunk_5
     - Six gate clock pins and clk_core_free_root, 7 loads
   * - Gates
     - 6 sg13g2_slgcp_1 (u_cg_*)
     - In a row at T, 20 um apart, fixed
   * - Branch roots
     - 7 sg13g2_buf_16
     - One beside each gate as its only load (clk_lane_k_root, clk_sel_root,
       clk_res_root), and clk_core_free_root at T
   * - Branch trees
     - sg13g2_buf_4, _8, _16
     - Built by clock_tree_synthesis -clk_nets, one tree per branch net
   * - SRAM lines
     - sg13g2_buf_4, then sg13g2_buf_16
     - From each branch root to its SRAM clock pins, about 380 um apart
   * - Delay cells
     - sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd3_1
     - Ahead of branch roots, early leaf buffers and SRAM lines

Every clock net keeps a fanout of 8 or less, which is the kit's limit on
clocks as on data.

2 clk_core trunk
================

The trunk cells are listed below, with their origins in the final run. The
line runs straight from the pin to T, so its length is the Manhattan
distance of 1,890 um. Inverters are used, in an even number, because an
sg13g2_inv_16 stage is about 0.05 ns faster than an sg13g2_buf_16 stage
over the same 370 um. That took the gate clock pins from 1.00 ns to
0.74 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Cell
     - Type
     - Origin (um)
     - Output edge (ns)
   * - clk_core_trunk_0
     - sg13g2_inv_16
     - 2,321.8, 1,746.4
     - 0.11, inverted
   * - clk_core_trunk_1
     - sg13g2_inv_16
     - 2,121.1, 1,576.3
     - 0.25
   * - clk_core_trunk_2
     - sg13g2_inv_16
     - 1,921.0, 1,406.2
     - 0.36, inverted
   * - clk_core_trunk_3
     - sg13g2_inv_16
     - 1,720.8, 1,236.1
     - 0.49
   * - clk_core_trunk_4
     - sg13g2_inv_16
     - 1,520.2, 1,062.2
     - 0.60, inverted
   * - clk_core_trunk_5
     - sg13g2_inv_16
     - 1,320.0, 892.1
     - 0.74

No trunk cell stands on a macro or its halo. The trunk nets are routed
with the other clock nets on Metal3 to Metal5 (the routing stage's clock
layers). Metal5 carries no power over the standard-cell rows, so the long
segments are free to use it. The arrivals in this document use the
platform's clock wire estimate of 2.49 ohm and 0.145 fF per um, which is
also what the clock check reads. Metal4 and Metal5 have about a quarter of
that resistance, so the routed trunk is expected to be faster.

3 Tap T
=======

The cells at T are listed below. The gates stand in one row at the height
of T and the root buffers beside them, so the tap net spans about 130 um
and the gate clock pins see one trunk delay.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Gate
     - Origin (um)
     - Root buffer
   * - u_cg_lane[0]
     - 1,260.0, 880.7
     - clk_lane_0_root
   * - u_cg_lane[1]
     - 1,282.1, 880.7
     - clk_lane_1_root
   * - u_cg_lane[2]
     - 1,299.8, 877.0
     - clk_lane_2_root
   * - u_cg_lane[3]
     - 1,321.9, 880.7
     - clk_lane_3_root
   * - u_cg_res
     - 1,342.1, 880.7
     - clk_res_root
   * - u_cg_sel
     - 1,359.8, 877.0
     - clk_sel_root
   * - (ungated)
     - none
     - clk_core_free_root at 1,320.0, 865.6

sg13g2_slgcp_1 has a 0.3 pF limit and about 4.7 ns/pF of drive at the slow
corner. Driving a tree's first wire directly, the selector gate reached
0.58 ns of slew, so each gate drives only its root buffer.

4 Branch trees
==============

The tree builder is run once with the branch nets listed (-clk_nets), so
that the trunk and the tap net are kept as built. Without the list it
would buffer the trunk again and balance the branches with chains of delay
buffers in front of the gates, as it did in the previous stage. Its
settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting
     - Value
   * - Nets
     - clk_core_free, clk_lane[0..3], clk_sel, clk_res, clk_ring_far,
       clk_ring_near, clk_host
   * - Root and tree buffers
     - sg13g2_buf_16, with sg13g2_buf_4 and sg13g2_buf_8
   * - Sink clusters
     - 8 sinks at most, 60 um diameter (the kit's fanout limit of 8)
   * - Distance between buffers
     - 400 um
   * - Non-default rules
     - none

The SRAM clock pins are taken off their branch before the trees are built
and joined again by the SRAM lines of section 6.

The tree builder feeds some leaf buffers over 500 um to 900 um of wire from
a driver that has several such loads, and those leaves arrive last. Every
clk_core tree net whose farthest buffer load lags its driver by more than
0.12 ns is therefore split: a copy of the driver beside it takes the loads
on one side of the net's long axis.

5 Balance
=========

The branches differ in reach and in the gate's delay, and a tree spreads its
own sinks over up to 0.55 ns. Both are evened out with delay cells, whose
delays at the slow corner into a buffer input are listed below.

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
cell falls later than it rises. First, each branch whose latest sink
arrives early gets delay cells ahead of its root until the latest sinks of
all branches agree within about 0.1 ns. Then every leaf buffer whose
earliest sink arrives more than 0.22 ns before the latest clk_core sink
gets a delay cell in front of it, sized to bring that sink to within
0.1 ns of the latest, as long as the leaf drives only sinks. A sink on a
net that also feeds the tree gets its own delay cell. The window is set by
the skew budget, since the clock check reads skew as the latest late
arrival less the earliest early arrival, and the 5% derates put the early
figure about 0.23 ns below the late one at 2.4 ns. After legalization,
the delay cells above any sink that ends more than 0.01 ns past the
balanced latest arrival are stepped down one size, or taken out. All clock
cells are then fixed, so that the legalization after hold repair cannot
move them.
The first two steps, with a 0.22 ns window, are applied to the two
branches of clk_ring.

6 SRAM clocks
=============

Each branch's SRAM clock pins hang on a line from the output of the branch
root, starting with an sg13g2_buf_4 beside the root. Each line is then
delayed to the earliest flop arrival of clk_core, which puts the SRAM clock
pins at the early end of the window. An early SRAM clock gives the read
data (6.56 ns from clock to DOUT) the most time, and it helps hold at the
SRAM inputs. The lines are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Line
     - Clock pins
     - Cells
   * - clk_core_free_sram
     - u_sched/u_desc/u_mem A_CLK
     - 6
   * - clk_lane_k_sram
     - g_lane[k].u_lane/u_buf/u_mem A_CLK, B_CLK
     - 3 to 5 each
   * - clk_res_sram
     - u_res/u_fifo_hi and u_fifo_lo A_CLK
     - 4

7 clk_ring and clk_host
=======================

The clk_ring pin is on the west edge, and 917 of its 930 flops lie in the
south-east, so a tree grown over all of them from the pin reached 3.1 ns.
The stage splits the flops by distance. Those nearer the pin than to their
median point (13 flops) form clk_ring_near, whose root stands at the pin,
and the rest form clk_ring_far. A line of 8 sg13g2_inv_16 runs from the pin
(14.9, 786.2) to the median point (2,106.7, 347.8), where
clk_ring_far_root drives the far tree. The near branch is delayed to the
far one as in section 5.

clk_host enters on the east edge beside its flops and the read ports of the
results FIFO, and its tree is built from the pin.

8 Measured arrivals
===================

The figures below are from run cts2-02, which is flow/cts.tcl on the placed
database of the current netlist, followed by scripts/check_clocks.tcl on its
cts.odb. They are at the slow corner, with propagated clocks, placement
wire estimates and the 5% derates, and they pass every limit of that check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before
     - cts2-02
     - Limit
   * - clk_core insertion, rising / falling (ns)
     - 2.08 to 2.74 / 2.03 to 2.70
     - 2.22 to 2.68 / 2.19 to 2.68
     - 2.7
   * - clk_core skew, rising / falling (ns)
     - 0.66 / 0.67
     - 0.46 / 0.48
     - 0.6
   * - clk_ring insertion, rising (ns)
     - 1.46 to 1.78
     - 1.46 to 1.78
     - 2.7
   * - clk_ring skew, rising / falling (ns)
     - 0.33 / 0.36
     - 0.33 / 0.36
     - 0.6
   * - clk_host insertion, rising (ns)
     - 0.64 to 0.82
     - 0.64 to 0.82
     - 2.7
   * - clk_host skew, rising / falling (ns)
     - 0.18 / 0.15
     - 0.18 / 0.15
     - 0.6
   * - Gate clock pins (ns)
     - 0.74
     - 0.74
     - 1.2
   * - Gate clock pin spread (ns)
     - 0.00
     - 0.00
     - 0.2

The "Before" column is the previous version of the stage on the same
netlist. Its early figures are the sinks of lane 3 that arrive at 2.30 ns
on the late corner, read through the early derate, and its latest sinks
moved by 0.07 ns when the legalization after hold repair shifted tree
buffers.

The stage split 33 tree nets, added about 1,150 leaf delay cells, and
stepped delay cells down 87 times after legalization. The arrivals by
branch, from reports/cts_branches.txt of the same run, are listed below,
as the earlier and later of the two edges. The figures written after
repair (reports/cts_branches_repaired.txt) are the same.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Branch
     - Sinks
     - Earliest (ns)
     - Latest (ns)
   * - clk_core_free
     - 1,307
     - 2.463
     - 2.675
   * - clk_lane[0]
     - 1,801
     - 2.452
     - 2.673
   * - clk_lane[1]
     - 1,801
     - 2.473
     - 2.677
   * - clk_lane[2]
     - 1,801
     - 2.458
     - 2.677
   * - clk_lane[3]
     - 1,801
     - 2.453
     - 2.630
   * - clk_res
     - 220
     - 2.442
     - 2.653
   * - clk_sel
     - 528
     - 2.456
     - 2.664
   * - SRAM clock pins, clk_core
     - 11
     - 2.425
     - 2.608
   * - clk_ring_far
     - 927
     - 1.611
     - 1.785
   * - clk_ring_near
     - 3
     - 1.755
     - 1.814

9 Open points
=============

Clock slew was estimated only, in run cts-01 on the previous netlist, at
the typical corner on the same wire estimate, and has not been measured
again. Six flop clock pins are above 150 ps (worst 263 ps, at
g_lane[2].u_lane/rec_data[111]), all driven straight from branch buffers
of the tree with 650 um of wire. The inputs of tree buffers fare worse, up
to 0.57 ns at clkbuf_leaf_10_clk_sel, where one net of the selector's tree
joins its north and south groups 1,400 um apart. Buffering such wires more
often was tried: buffers every 300 um raised the latest clk_core sink from
2.69 ns to 2.76 ns, over the insertion limit. On this wire estimate, which
is close to Metal2's resistance, the slew and insertion limits cannot both
be met at this spread of the lanes, so the slew must be judged again on
the routed and extracted block.

Insertion is 0.02 ns inside the 2.7 ns limit. It is set by the natural
latest leaves of lanes 0, 1 and 2 and of the ungated branch, which the
tree builder feeds over 500 um or more of wire and which no delay cell can
bring earlier.
The figures come from placement estimates, not from extracted parasitics.
