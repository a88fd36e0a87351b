.. ---------------------------------------------------------------------------
.. handoff.rst : views of the routed block for chip integration
.. ---------------------------------------------------------------------------

==========================
Prattle-SBD hand-off views
==========================

The block is handed to chip integration as its routed layout and three
views derived from it: an abstract LEF, Liberty timing views for each mode
and corner, and the mode constraints in sdc/. ``make handoff
LAYOUT=<layout folder>`` writes them all into build/handoff from a routed
layout folder (build/flow by default) and reads each one back with a check
of the project's own. The layout of record is run route-31 (runs/route-31.rst),
of the RTL of 00d0729; its views are committed in views/, and the
sign-off compares them with the rebuilt ones (signoff-19). The sizes and digests of
the large files stand in the hand-off manifest, which the same command
writes.

1 Files
=======

The hand-off folder holds the files listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (build/handoff/)
     - Content
   * - layout/prattle_sbd.gds, .odb, .def
     - Routed block, copied from the layout folder
   * - layout/prattle_sbd.v, prattle_sbd_pg.v
     - Final netlist, without and with the VDD and VSS pins
   * - layout/prattle_sbd_rcmax.spef, _rcnom, _rcmin
     - Extracted parasitics at the maximum, nominal and minimum RC
       (capacitance unit 1.12, 1 and 0.88 pF)
   * - lef/prattle_sbd.lef
     - Abstract (section 2), committed as views/prattle_sbd.lef
   * - lib/prattle_sbd_MODE_CORNER.lib
     - Timing views (section 3), committed in views/
   * - sdc/prattle_sbd_MODE_model.sdc
     - The mode's constraints without set_driving_cell, as the views were
       made

2 Abstract
==========

2.1 Outline
-----------

The block is 2,697 x 1,798 um less the 300 x 300 um keep-out at the
north-east corner, which holds the chip PLL. The LEF gives the die as its
SIZE and the L-shaped outline as two OVERLAP rectangles, (0, 0) to
(2,697, 1,498) and (0, 1,498) to (2,397, 1,798). The keep-out holds no
shape of the block on any layer, and no pin or obstruction of the LEF.

2.2 Pins
--------

The signal pins are the layout's own shapes, as write_abstract_lef writes
them. They sit on the die edge on the layers below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Layer
     - Pins
   * - South
     - Metal2
     - mem_rd_data, mem_rd_valid, mem_req_addr, mem_req_valid,
       mem_req_ready, rst_core_n
   * - North
     - Metal2
     - clk_core, 30 um west of the keep-out
   * - East
     - Metal3
     - res_data, res_valid, res_last, res_ready, clk_host, rst_host_n
   * - West
     - Metal3
     - ring_in_data, ring_in_frame, ring_out_data, ring_out_frame,
       clk_ring, rst_ring_n, scan_in, scan_out, scan_en, test_mode

Each signal pin carries the gate area (ANTENNAGATEAREA) and the diffusion
area (ANTENNADIFFAREA) of the cell pins on its net inside the block, summed
from the kit's cell views. Inputs reach a buffer and, where the flow put one,
an antenna diode, and outputs are driven by a buffer. VDD and VSS are the
grid's TopMetal1 straps, 4 um wide at a 60 um pitch (89 straps). Straps
under the keep-out stop 1.64 um short of it.

2.3 Obstructions
----------------

Metal1 to Metal5 and TopMetal1 are obstructed over the whole outline
except round the pins. Each signal pin stands in a notch as deep as the pin
and wider by the layer's minimum spacing (0.21 um on Metal2 and Metal3) on
both sides, so that the chip's router reaches it from the die edge. The
obstruction abuts the pin's inner end, where its own wire continues into
the block. On TopMetal1 the obstruction leaves 1.64 um beside each strap.
TopMetal2 belongs to the chip and carries no pin or obstruction. Cut layers
are not obstructed, since every metal around them is.

3 Timing views
==============

Each view is written by write_timing_model in an OpenROAD session of its
own (flow/handoff_model.tcl) that loads one corner's libraries, the
layout's SPEF of the matching RC corner and one mode's constraints, with
propagated clocks. The six views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 12 30 26

   * - View (views/)
     - Mode
     - Libraries
     - Parasitics
   * - prattle_sbd_func_slow.lib
     - func
     - slow_1p08V_125C
     - maximum RC
   * - prattle_sbd_func_typ.lib
     - func
     - typ_1p20V_25C
     - nominal
   * - prattle_sbd_func_fast.lib
     - func
     - fast_1p32V_m40C (SRAM m55C)
     - minimum RC
   * - prattle_sbd_shift_slow.lib
     - shift
     - slow_1p08V_125C
     - maximum RC
   * - prattle_sbd_shift_typ.lib
     - shift
     - typ_1p20V_25C
     - nominal
   * - prattle_sbd_shift_fast.lib
     - shift
     - fast_1p32V_m40C (SRAM m55C)
     - minimum RC

A view holds a setup and a hold constraint at every input against each
clock edge that its paths reach, with the reset pins' recovery given as
setup, and a clock-to-output table on the output load at every output.
Clock-to-output is the latest arrival only. The clock pins carry the
block's insertion delay as clock tree paths, and every pin carries the
capacitance of its net inside the block, which the chip's timer adds to the
load it drives. The constants of the mode's case analysis (scan_en,
test_mode, and scan_in in func) have no arc.

The views carry no derate. write_timing_model sets the SDC's 5% derates
aside, so the chip must apply its own. The constraints are scalars taken
with an ideal edge at the input, because the mode's SDC is copied without
set_driving_cell. The reset pins have no removal figure, since the SDC
takes their hold relation out.

Note that write_timing_model sets the SDC's output loads aside while the
parasitics keep the load they were first timed with until the SPEF is read
again. The session therefore clears the loads and reads the SPEF once more
before it writes the view (runs/handoff-01.rst).

4 Checks
========

Each part of the hand-off is read back by a check of the project's own,
and each check has a self-test that must fail on a wrong input. The checks
and their results on route-31 are given in section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Target
     - Compares
     - Self-test (must fail)
   * - handoff-layout-check
     - Each copy with the layout's file by digest, DEF header and pins,
       netlist ports against the DEF pins, SPEF design, capacitance unit and
       closed nets, GDS top cell and extent
     - handoff-layout-selftest: a SPEF cut short, a renamed netlist port
   * - handoff-lef-check
     - LEF against the GDS: outline, keep-out on every layer, pin shapes,
       layers and labels, supply straps, TopMetal2, metal under the
       obstructions, antenna figures present
     - handoff-lef-selftest: a pin moved one track, an obstruction in the
       keep-out, a Metal5 obstruction taken away
   * - handoff-lib-check
     - Each view, port by port, with the flat routed block at its corner
       and mode (scripts/flat_ports.tcl): setup, hold and clock to output
       within 2% (or 0.5 ps)
     - handoff-lib-selftest: one clock-to-output table 5% late

The flat figures are read with the same constraints and without derates.
Clock to output is compared at the SDC's 10 fF load, to which the table
lookup adds the view's own pin capacitance, as OpenSTA does when it times
the view in a chip netlist. The metal check accepts, inside a pin's notch,
metal that touches the pin, which is the pin's own wire. The database copy
is checked by its digest only.

4.1 Results on route-31
-----------------------

Every check passes on route-31 (make handoff at 59e0de9, whose manifest
is doc/handoff_manifest.rst), and every self-test fails as it must. Every
view lies within 0.09% of the flat block's timing over every arc that it
holds except the clock tree paths; the per-view counts of compared arcs
and the pins of the largest differences were not recorded for that run.
The func views hold 527 setup, 524 hold and 104 clock-to-output arcs, and
the shift views 538, 532 and 112 (counted in views/). The flat figures
come from the same timer and reckon a margin as write_timing_model does
(data arrival less the clock's insertion delay plus the check's own
margin), so the comparison finds faults of the session, the view's tables
and their load model, but not a fault that the timer shares with itself.
Each view is also read with the abstract by OpenROAD with no warning
(scripts/read_views.tcl).

4.2 Figures for integration
---------------------------

Some ring inputs carry long wires to their buffers inside the block. The
typical views give ring_in_data[6] and ring_in_data[7] a pin capacitance
of 195 and 125 fF and ring_in_data[0] to [5] 15 to 54 fF (216 fF for
ring_in_data[6] in the slow view), where the pins average 11 fF. The clock
pins present 48 fF (clk_core), 64 fF (clk_host) and 51 fF (clk_ring) in
the typical views.
