.. ---------------------------------------------------------------------------
.. route-20.rst : the RTL of ba66d84 to GDS
.. ---------------------------------------------------------------------------

======================================
route-20: the RTL of ba66d84 to GDS
======================================

Run. route-20 is ``make gds`` in a fresh folder (build/s21) on the RTL of
commit ba66d84 (runs/place-08.rst) with the flow of commit 410cad1 and its
defaults: setup repair at placement with a second repair on the
legalized placement, setup repair after the clock tree, three ECO rounds
against the extracted parasitics, the antenna stage, a closing ECO round,
the repeater round and the clock round, each followed by the antenna stage
again, then the last ECO round of commit 5a1be66 (see below). Placement ran at 12 threads, the later stages at 14. Figures are
the flow's own reports, slow corner, func; placement and the clock tree
with the estimates, later stages at the sign-off's RC corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-18 (RTL 57ef61f)
     - route-20
   * - placement
     - -2.24 ns, TNS -780 ns (no repair at placement)
     - -0.162 ns, TNS -2.24 ns, 35 endpoints
   * - clock tree
     - -1.03 ns, TNS -465 ns
     - -0.418 ns, TNS -9.26 ns, 47 endpoints
   * - global route, overflow
     - 47
     - 0
   * - detailed route
     - 0 violations
     - 0 violations (20 minutes at 14 threads)
   * - finish (extracted)
     - -10.22 ns, TNS -3,097 ns
     - -3.09 ns, TNS -923 ns
   * - ECO round 1
     - -1.49 ns, TNS -114 ns
     - -0.440 ns, TNS -24.4 ns, 276 endpoints
   * - ECO round 2
     - -1.10 ns, TNS -58 ns
     - -0.310 ns, TNS -11.1 ns, 148 endpoints
   * - ECO round 3
     - -1.19 ns, TNS -53 ns
     - -0.258 ns, TNS -9.89 ns, 132 endpoints
   * - antenna stage
     - -1.17 ns, TNS -54 ns
     - -0.347 ns, TNS -9.86 ns, 127 endpoints
   * - closing ECO round, antenna stage
     - -1.05 ns, TNS -61.5 ns, 297 endpoints
     - -0.358 ns, TNS -2.68 ns, 31 endpoints
   * - repeater round, antenna stage
     - -0.73 ns, TNS -63.2 ns, 310 endpoints
     - -0.284 ns, TNS -2.27 ns, 31 endpoints (2 buffers, on wires of
       0.457 and 0.431 ns); hold +0.028 ns
   * - clock round, antenna stage
     - -0.729 ns (one buffer)
     - -0.284 ns, TNS -2.28 ns, 31 endpoints (4 buffers at clock pins of
       0.161 to 0.164 ns slew); 0 detailed-route and 0 antenna
       violations; 3,080,452 um2, 65%
   * - last ECO round (5a1be66), antenna stage
     - (none)
     - -0.322 ns, TNS -1.85 ns, 19 endpoints; hold +0.033 ns
   * - last ECO round again (b16ce22), antenna stage
     - (none)
     - -0.350 ns, TNS -2.21 ns, 27 endpoints; hold +0.033 ns; 0
       detailed-route and 0 antenna violations; 3,080,749 um2, 65%

The stages from the clock tree to GDS took 2 hours 16 minutes at 14
threads (route-18: about 4 hours 40 minutes at 8, with manual steps).
Global routing left no overflow, where route-18 left 47 edges, and the
extraction after detailed routing read -3.09 ns against -10.22 ns: the
capture register lets the decode loop end beside the framer, and no
record path crossed the die on an unbuffered wire.

After the closing round, the worst paths were lane 1's frame register
(u_record.f[52], placed in the pocket north of the results FIFOs) to its
record keep flag, through the match logic and two wires of 0.5 pF, and
lane 0's point entry (sync_entry) to its head size through a 16-bit
carry chain behind a 0.32 pF wire. The repeater round buffered the two
wires of the first (-0.36 to -0.28 ns). The second remains the worst
path, with lane 2's second-pass flag to its capture register next
(-0.19 ns).

Last round. The partial sign-off run with --record on the layout above
failed its electrical check at one pin: u_res/u_fifo_hi's output
B_DOUT[8] drove 66.16 fF at the slow corner against the SRAM's 64 fF,
in both modes. The antenna stage after the clock round had put a diode
on that net, and no load repair followed it. A last full ECO round with
the closing round's margin now runs after the clock round, then the
antenna stage again (ECO_LAST, commit 5a1be66). Its first run on
route-20 left the pin as it was (66.16 fF at the next partial sign-off),
since the project's sizing skipped macro drivers: it sized 2 drivers and
put in 4 driver buffers, and the worst slack moved from -0.284 to -0.322
ns (TNS -1.85 ns, 19 endpoints). The sizing now buffers a macro output
over its limit at the pin (commit b16ce22), and the last round was run
again on that database: 1 buffer at the SRAM pin, worst slack -0.350 ns,
TNS -2.21 ns over 27 endpoints, hold +0.033 ns, 0 detailed-route and 0
antenna violations. Each full round moves the worst slack by a few tens
of picoseconds either way while the total stays about the same. Both
runs used the commands that flow/flow.mk gives the round, on route-20's
database; the final stage of a fresh ``make flow`` runs the round once,
with the sizing of b16ce22.

Sign-off of this layout: runs/signoff-13.rst.

