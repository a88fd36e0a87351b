.. ---------------------------------------------------------------------------
.. route-32.rst : antenna diodes beside the SRAMs' pins, to GDS
.. ---------------------------------------------------------------------------

==========================================================
route-32: SRAM pin diodes, the RTL of 00d0729 to GDS
==========================================================

Run. route-32 is ``make -f flow/flow.mk THREADS=12 cts`` at 725e671 and
then ``make -f flow/flow.mk THREADS=12 gds`` at 2af2fe4 in the same folder
(build/flow), on the RTL of 00d0729 as route-31. The stages up to the
clock tree are route-31's flow and reproduce its figures exactly. From
global route on, flow/sram_diodes.tcl puts an sg13g2_antennanp within
40 um of every SRAM input pin and every cell input that an SRAM output
drives: after the hold repair at global route, and again after each ECO
round's repair, whose buffers and moves leave some pins without one. The
final stage is the flow's: finish, eco_1, eco_2, eco_repeat, antenna,
antenna_2, eco_last, antenna_last. Figures are the flow's own reports,
slow corner, func, unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-31
     - route-32
     - Minutes
   * - synthesis, placement, clock stage
     - 91,928 cells; -1.895 ns placed; -2.054 ns after the tree
     - the same figures
     - 6, 48, 73
   * - global route, after hold repair and the second route
     - -3.630 ns, TNS -1,224.8 ns, 2,210 endpoints
     - -4.275 ns, TNS -1,370.5 ns, 2,360 endpoints; 2,391 pins, 2,379
       diodes added, 4 pins of the descriptor table (A_DIN[60] and its
       neighbours) with their diode 42 to 44 um away after legalization;
       no overflow, 48.17% of the resources
     - 34
   * - detailed route
     - 0 violations, 31 minutes
     - 0 violations
     - 59
   * - first extraction (finish)
     - -5.217 ns
     - -4.306 ns, TNS -450.0 ns, 1,169 endpoints
     - 4
   * - ECO round 1
     - -0.864 ns, hold -0.388 ns
     - -0.911 ns, TNS -59.2 ns, 345 endpoints, hold +0.026 ns; 4 diodes
       added; 28 pins left without a diode within 40 um after
       legalization moved their new or resized loads (up to 272 um)
     - 38
   * - ECO round 2
     - -0.631 ns
     - -0.793 ns, TNS -23.0 ns, 229 endpoints, hold +0.029 ns; 29 diodes
       added, 9 pins left
     - 25
   * - repeat round
     - -0.580 ns
     - -0.679 ns, TNS -9.6 ns, 88 endpoints, hold +0.032 ns; 13 diodes
       added, 4 pins left
     - 27

   * - antenna round (two repair rounds)
     - -0.609 ns, 3 nets left
     - -0.751 ns, TNS -10.5 ns, 97 endpoints; check_antennas 255 nets
       before, 23 after the first repair, 1 after the second; hold
       -0.179 ns after the reroute
     - 40
   * - second antenna round
     - no net left
     - no net left after its repair; hold -0.179 ns
     - 21
   * - last ECO round
     - -0.589 ns, TNS -5.7 ns, 72 endpoints, hold +0.031 ns
     - -0.753 ns, TNS -8.4 ns, 62 endpoints, hold +0.031 ns; 40 new or
       resized cells, 4 diodes added
     - 26
   * - last antenna round
     - no antenna net
     - one net repaired, none left; -0.753 ns, TNS -8.4 ns, 62
       endpoints, hold +0.031 ns; GDS streamed at 03:37 UTC
     - 20

The final stage took 3.4 hours against route-31's 1.8, and the whole run
7.0 hours from synthesis to GDS. ECO rounds route again each net whose pins changed, and with the diodes
each round's detailed route took about twice route-31's time.

GDS antennas after ECO round 1. Setup reads 0.16 ns worse than route-31 at the end (-0.753 against -0.589
ns in the flow); the worst paths were not read for this record. Each ECO
round adds one diode to each of the descriptor table's four pins whose
diode legalization puts 42 to 44 um away, so those pins end with several.

GDS antennas after ECO round 1. The GDS streamed from ECO round 1's
database (build/eco1_probe, ahead of the antenna rounds) was measured by
``scripts/antenna_gds.py`` (3 threads, 56 minutes): 1,718 items over 220
on 418 gate shapes, 608 from 200 to 220. Two shapes lie inside an SRAM,
lane 0's A_DIN[19] (248 on Metal3): its diode stands about 20 um away and the
router joined it through Metal4, while the pin's Metal3 runs 225 um to the
east. check_antennas found 255 nets before the antenna round on the same
database, that net among them, so the antenna rounds repair it and most
of the rest; the final GDS is the measurement that counts.

GDS antennas after the second antenna round. The GDS streamed from the
second antenna round's database (build/ant2_probe, before the last ECO
and antenna rounds) was measured the same way (4 threads, 62 minutes):
0 items over 220, the check passes; 8 gate shapes of 4 cell inputs, none
inside an SRAM, stand from 200.3 to 203.0 (Metal4 and the cumulative
layers above). The final GDS differs from it by the last ECO round (40
new or resized cells) and the last antenna round (one net); its own
measurement (``make antenna-gds``, 8 threads) had not ended at this
commit.

Sign-off, in part. ``signoff run signoff/prattle_sbd.toml --only`` every
check but drc, bench, coverage, mutants and gatesim, with ``--out
build/signoff/prattle_sbd_nodrc``, at 2af2fe4's flow after ``make -f
flow/handoff.mk handoff-views`` (views not committed), started at 03:41
UTC. By 03:57 lock, rebuilt (7 of 7), design, size, placement, structure,
grid, antenna, equiv, macros (11 of 11), crossings (7 of 7), parasitics,
electrical (19 of 19) and corners (12 of 12) had passed; slack was open
on two items: setup -0.75332 ns at the slow corner in func (lane 3's
ds[64] to u_record.c_valid, 62 of 30,897 endpoints, 8.44 ns in all) and
hold -0.040308 ns at the fast corner in shift (scan_in[0] to
u_port/port_data[4] SCD, one endpoint), a hold miss that route-31 does
not have. By 04:11 power, clocks (22 of 22), constrained, exceptions and
sdc had passed too, and by 04:21 routing, ir and lvs (11 of 11); rtl had
not reported at this commit, and drc has not been run on route-32. ``make scan-shift`` passes
on its netlist.

Clocks. ``make check-clocks`` on the final database (extracted, 5% derate)
reads clk_core insertion 2.13 to 2.95 ns and skew 0.82 ns on the rising
edge in func (2.94 and 0.79 ns falling), against route-31's 2.95 and 0.76
ns; clk_host 0.75 and 0.13 ns. Both clk_core figures miss their targets,
as on route-31.
