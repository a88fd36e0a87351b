.. ---------------------------------------------------------------------------
.. design_review.rst : plan review findings and their coverage
.. ---------------------------------------------------------------------------

======================
Plan review findings
======================

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. Each finding below is
a failing case that they worked through, with the fix taken into the
specification and the bench run or script that covers it. A second set of
cases, found later by reading the plan, is listed in section 2. Bench runs
are named by their plusargs (test=NAME).

1 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One staging register for all lanes: lane 1's word overwrote lane 0's
       at the next edge, and credit alone let the last segment or three lanes
       overrun a write port
     - serious
     - One 128-bit staging register per lane, a lane's request at most once
       in four cycles, tag FIFO not full in the issue condition, return rule
       for the controller, sticky port error
     - test=workload, test=port_error
   * - R2
     - Gates closed two edges after the last capture with entries unwritten,
       and a lane's gate closed with its last frame in bit recovery
     - serious
     - sel open while a staging register holds an entry, lane open while its
       busy status shows work, res open while a reset or flush is pending
     - every run: all records delivered and equal to the model at every
       segment change and run end
   * - R3
     - A core reset cleared only the write pointer, and the read side sent
       312 stale records
     - serious
     - Either reset clears both pointer pairs, and writes and res_valid wait
       for both sides
     - test=reset_core, test=reset_host
   * - R4
     - A frame completed while the ring reset crossed was matched against
       cleared terms and written
     - serious
     - The ring reset blocks record writes in clk_core through its own
       synchronizer, behind a record delay longer than that synchronizer
     - test=reset_ring
   * - R5
     - Descriptor writes and start during a core reset were dropped while
       the ring reported success
     - serious
     - core_in_reset flag in clk_ring refuses them with status 0x02
     - test=ring, test=reset_core
   * - R6
     - A registered-only res_ready dropped a beat or halved the rate
     - serious
     - res_ready drives the output register's load enable and a one-entry
       skid buffer
     - test=backpressure
   * - R7
     - Buses with no synchronization point made lanes work one at a time
     - serious
     - Throughput stated only for buses that reach a synchronization point
       within 2,048 sample times; a full head stalls its lane, records stay
       correct
     - test=handoff (segment with no synchronization point), test=workload
   * - R8
     - SPI full duplex at a four-sample bit time carries four bits per clock
     - serious
     - SPI framer, match and record path take two bits per clock per line
     - test=spi
   * - R9
     - Macro positions scaled with the outline left the die
     - serious
     - Macros anchored to edges and keep-out; floorplan check
     - scripts/check_floorplan.tcl, make check-floorplan-selftest
   * - R10
     - Each segment change cost a round trip
     - minor
     - Next segment's requests issued as soon as the current segment's last
       request is out
     - test=workload (lane_samples_per_clock)
   * - R11
     - Read latency over 64 cycles misrouted words after the tag FIFO filled
     - minor
     - Tag FIFO not full in the issue condition
     - test=port_error (latency above 64 cycles)
   * - R12
     - A continued first segment waited for ever or used a stale context
     - minor
     - First segment has an idle predecessor; handoff registers cleared at
       start
     - test=handoff (continued first segment, run twice)
   * - R13
     - Odd lane counts cannot keep every handoff adjacent
     - minor
     - Not taken: LANES is 4, where every hop is between adjacent quadrants
     - placed timing of the handoff paths (runs/)
   * - R14
     - Early SRAM clock and gate spread did not fit the skew plan
     - minor
     - Gate pins 0.95 to 1.05 ns, flops 2.2 to 2.6 ns, SRAM pins at most
       0.15 ns early
     - scripts/check_clocks.tcl (make check-clocks): passes at the clock
       stage of runs record route-03, misses on its routed block

2 Second review
===============

The cases of the second review are listed below. Each was settled in the
specification and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane started its next segment while its head awaited a context,
       and the late context met the wrong head
     - serious
     - A lane starts its next segment only after its keep-or-replay
       decision and any replay; its last context waits in its handoff
       register, and the next one is sent only into a free register
     - test=handoff; make model (handoff.m, doc/model_check.rst)
   * - S2
     - A context that no segment needs was kept and used later by the wrong
       segment, or blocked its lane
     - serious
     - A context is sent only to a continued successor, else dropped and the
       handover is complete
     - test=handoff; make model (handoff.m, doc/model_check.rst)
   * - S3
     - A reset between a record's two FIFO writes misaligned every later
       record
     - serious
     - Visible write pointer advances after both entries; an interrupted
       record is dropped whole, and during a flush the second beat of a
       record whose first beat leaves in the same cycle still leaves
     - test=reset_ring, test=reset_host, test=reset_core, test=port_error
   * - S4
     - Resets asserted asynchronously into running domains could upset the
       host or half-advance a pointer
     - serious
     - Resets enter other domains through synchronizers; pointer
       synchronizers are one stage longer
     - test=reset_core, test=reset_host, test=reset_ring; the sign-off's
       crossings check on the routed block of runs record route-03

3 Cases found after the first layouts
=====================================

The cases below were found in the bench, in gate-level runs and in the
layouts after RTL freeze. Each names the run that showed it and the run
that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An SPI entry with two chip-select falls and two rises, or an I2C
       entry with two start conditions, gave one record where interface
       sections 6.3 and 6.4 ask for one per frame (266, 270 and 228 records
       missing in the three short_frames runs on the RTL of ba66d84)
     - serious
     - Each pass of the SPI and I2C framers records the first frame that
       ends in it and asks for another pass of the same entry for the rest,
       holding the samples already taken
     - test=short_frames (runs 0 to 2, every position in the step)
   * - C2
     - mem_req_valid seen high during a core reset in one gate-level run
     - none in the design
     - The bench read rst_core_n at the clock edge and mem_req_valid before
       the reset had cleared it; a reset that falls on a clk_core edge
       (about one in 700) showed it. The check is now an assertion that
       mem_req_valid and res_valid are low while their domain is in reset
       and at the first two edges after release
     - test=reset_core (a reset on a clk_core edge), test=reset_host,
       make gate-reset and make gate-reset-selftest on the routed netlist
   * - C3
     - Scan chain 7 could end on a synchronizer's first stage: the flow
       matched synchronizer scopes by their dotted names, and the database
       separates module instances with slashes
     - minor
     - Both separators are matched, and the flow stops when a synchronizer
       has no first stage
     - flow/scan.tcl in every layout; the sign-off's crossings check
   * - C4
     - Placement and the clock tree timed with wire figures fitted to other
       designs; route-20 read -0.42 ns after the tree and -3.27 ns at
       global route
     - serious
     - Wire RC fitted to route-20's slow-corner extraction (RC_MODE
       calibrated), setup repair on global-route parasitics
     - runs/calibrate-01.rst, make calibrate-rc on each routed layout
   * - C5
     - clk_core skew 0.68 ns against 0.6 ns on route-20: record registers
       in the pockets behind the results FIFOs at 2.66 ns, selector
       registers at 2.19 ns
     - serious
     - Clock wires estimated with the fitted figure at the clock stage, and
       a delay cell at the head of each early subtree on the extracted
       wires in the clock round (flow/clock_balance.tcl)
     - make check-clocks on the routed block, both modes
   * - C6
     - A ring reset while lanes end head replays: PROTO clears in clk_ring
       at once, and run_clear reaches the lanes two to three clk_core
       cycles later, so a replay ending in that window was judged as UART
       and a_tail_closed stopped the simulation (15 of 15 resets of
       reset_ring run 2 on the RTL of 060488e)
     - minor
     - The lane's configuration copy loads only while the lane is idle, so
       a segment is decoded and judged with the configuration it started
       with until run_clear
     - test=reset_ring (run 2, fifteen resets at replay ends)
   * - C7
     - A CAN FD frame still open at the synchronization point and ended by
       a dominant seventh EOF bit: the first pass took that bit as a start
       of frame and recorded a final format error one sample after the
       point (three extra records in each of canfd_iso runs 30 to 32 on the
       RTL of 060488e). With a data bit time above 2.2 nominal ones the
       point could fall inside a data field
     - minor
     - A first-pass record with an error whose frame starts within
       4 Tn + 2 Td + 7 samples of the point is dropped, and the head and
       its tail of 11 Tn + 2 Td + 47 samples are replayed in any case.
       BIT_TIME bounds the data bit time to twice the nominal one
       (interface sections 4.2 and 7)
     - test=canfd+canfd_iso (canfd_iso runs 30 to 32, and the ACKed
       frame of each run, whose flag record must come)
   * - C8
     - Buffer positions of 16 bits advance by a head's size at every lap
       of the writer round a pinned head. After 128 laps the position
       wrapped onto the head, the skip's full-position test failed and the
       writer overwrote the head (canfd_iso run 33 on the RTL of bce72b5:
       a head of 504 entries, two records missing and three extra)
     - serious
     - Positions are compared only for equality of the address and through
       16-bit differences, so a wrap changes nothing; a_head_kept checks
       that no write lands in a pinned head
     - test=canfd+canfd_iso (canfd_iso run 33)
   * - C9
     - A withheld first-pass record of the window stopped the lane until
       the previous segment's state arrived, so the lanes ran one after
       another (2.05 samples per lane per cycle in canfd_iso run 34 on the
       RTL of bce72b5)
     - minor
     - The record is dropped and the lane reads on; the head is replayed
       in any case and the replay records the window's frames
     - test=canfd+canfd_iso (canfd_iso run 34, at least 7.8 samples per
       lane per cycle from the first to the last port word)
   * - C10
     - A frame that starts after the point while the first pass's wait
       after an error is ended there was lost when the tail ran past the
       segment's end: the replay's state, sent in place of the first
       pass's, was still waiting (canfd_iso runs 37 and 38 on the RTL of
       bce72b5, eight of sixteen records missing in each)
     - minor
     - The replay also ends a CAN FD wait after an error at the point's
       entry (wait_end), so its final state agrees with the first pass
     - test=canfd+canfd_iso (canfd_iso runs 37 and 38)
   * - C11
     - Beyond the BIT_TIME bound a point can fall inside a data field, and
       a_tail_closed stopped the simulation (canfd_iso runs 35 and 36 on
       the RTL of bce72b5)
     - minor
     - a_tail_closed and a_redo_single judge only data bit times within
       twice the nominal one, where interface section 4.2 defines the
       records. Beyond it the check does not run, which leaves such runs
       unchecked by it
     - test=canfd+canfd_iso (canfd_iso runs 35 and 36, records of
       continued segments not compared)
   * - C12
     - A CAN FD record of the window dropped for an error that is not a
       flag's (an extended-format frame right after the point) came from
       the replay after the first-pass records of the segment's later
       frames, against the order of interface section 3 (canfd_iso runs 39
       and 40 on the RTL of 936ca6a)
     - minor
     - Only a drop that reads as a flag (six dominant bits from the start
       of frame) lets the first pass read on with final records. Any other
       window record with an error is held in the record stage until the
       lane has compared the first pass with a decoder in which a frame
       was open at the point (C15); where they can differ, the head stays
       open (held_open), the first pass drops its later records, and the
       replay decodes to the first pass's position and records every frame
       in order. A drop that reads as a flag but has a record is C14
     - test=canfd+canfd_iso (canfd_iso runs 39 and 40; run 34 for the
       rate past a flag, at least 7.8 samples per lane per cycle)
   * - C13
     - After a lone dominant seventh EOF bit of a frame open at the point,
       the first pass took the bit for a start of frame, waited 11 Tn from
       its stuff error six bits later, and a frame that started up to 5 Tn
       after the true wait's end was recorded by neither pass (canfd_iso
       runs 41 to 43 on the RTL of 936ca6a)
     - minor
     - The same fix as C12. That stuff error falls on a recessive bit, so
       the record is held; the frame after the true wait starts while the
       first pass still waits, so the lane drops the held record, holds
       the head open and the replay records the frame
     - test=canfd+canfd_iso (canfd_iso runs 41 to 43)
   * - C14
     - A CAN FD window frame that starts with six dominant bits and has a
       record in the true state (a stuff error at its first stuff bit, or
       an error flag on an idle bus) gets that record from the replay when
       the previous state arrives, after the first-pass records of the
       segment's later frames (canfd_window run 0: offset 667 leaves after
       offsets 1419 to 4084)
     - minor
     - Open. Whether the window frame has a record depends on the previous
       state, which arrives when the predecessor ends its segment. Holding
       the later records until then needs room for 409 records (52 kbit)
       a lane in a segment of 1,024 words at interface section 8's record
       rate, and more in longer ones, against the lane's 16 kbit sample
       buffer. Holding the first pass instead costs the rate (C15)
     - test=canfd_window run 0, a listed miss
   * - C15
     - After a dropped window record that does not read as a flag (an
       extended-format frame right after the point), the lane held the
       head open and read at most a buffer of 4,096 samples before it
       waited for the previous state, so the lanes read one after another:
       1.967 samples per lane per cycle where interface section 8 gives
       7.8 (canfd_window run 1 on the RTL of 00d0729)
     - minor
     - Fixed. Such a record is held in the record stage (park) while the
       first pass reads on. At the first dominant level after the error,
       or when the first pass's wait ends, the lane compares the first
       pass with a decoder in which a frame was open at the point (the high
       run before that level against the CAN idle time, with eight samples
       of margin). Where they decode alike from then on, the held record
       leaves as final in its place; where they can differ, or the first
       pass ends with the record still held, the record is dropped and the
       head held open as before. Assertions a_park_entry and a_park_wait
       hold the two waits' relation in simulation
     - test=canfd_window run 1 (7.988 samples per lane per cycle, 915 of
       915 records); canfd_iso runs 39 to 43 for the held head
   * - C16
     - The held record of C15 leaves as final when the two decoders agree
       on what follows, without the previous state. On a bus that breaks
       the protocol with a dominant EOF bit of a frame open at the point
       that no flag follows, and then no frame start until the first
       pass's wait ends, the record of the first pass's false frame leaves,
       which the replay at the previous state would not give (found by
       reasoning about the fix of C15; canfd_window run 2 gives two extra
       records with format_error at the dominant EOF bit)
     - minor
     - Open. Whether such a frame has a record depends on the previous
       state, as in C14; holding the head open for every such record
       costs the rate (C15). The same kind of bus already gets a
       first-pass record for a whole frame sent from inside another
       frame's EOF (interface section 7)
     - test=canfd_window run 2, a listed miss
