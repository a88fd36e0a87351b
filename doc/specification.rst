.. ---------------------------------------------------------------------------
.. specification.rst : Prattle-SBD design specification
.. ---------------------------------------------------------------------------

==========================
Prattle-SBD specification
==========================

Prattle-SBD is the serial-bus decode and search engine of the acquisition
ASIC. It reads segments of acquisition memory from the DDR3 controller,
decodes one serial bus (UART, SPI, I2C or CAN FD) in four lanes that work on
consecutive segments at once, matches every frame against four value-and-mask
terms and writes one 128-bit record per frame to an asynchronous results
FIFO. What is seen at the pins is given in the Prattle-SBD interface
document. This document gives the structure behind it.

1 Units
=======

The block is one level, prattle_sbd, with the parameter LANES (4). Its
units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - Instance
     - Module
     - Clock
     - Function
   * - u_port
     - sbd_port_in
     - clk_core, ungated
     - Registers mem_rd_data and mem_rd_valid at the pins
   * - u_sched
     - sbd_scheduler
     - clk_core, ungated
     - Descriptor table, requests, credits, tag FIFO, gate enables, run control
   * - u_sel
     - sbd_selector
     - gate sel
     - Channel extraction, one 128-bit staging register per lane
   * - g_lane[k].u_lane
     - sbd_lane
     - gate lane k
     - Sample buffer, decode, match, handoff, replay, record queue
   * - u_res
     - sbd_results
     - gate res and clk_host
     - Record arbiter, results FIFO, output stream
   * - u_ring
     - sbd_ring_node
     - clk_ring
     - Ring packets
   * - u_cfg
     - sbd_config
     - clk_ring
     - Configuration and status registers, descriptor write staging
   * - u_cg_lane[k], u_cg_sel, u_cg_res
     - sbd_clock_gate
     - clk_core
     - Regional clock gates, placed at the trunk tap

Inside a lane the submodules are sbd_bit_recovery, sbd_destuff,
sbd_framer_uart, sbd_framer_spi, sbd_framer_i2c, sbd_framer_canfd, sbd_crc,
sbd_match, sbd_resync and sbd_record. SRAMs, clock gates and synchronizers
stand behind the wrappers sbd_sram_1p_256x64, sbd_sram_2p_512x32,
sbd_clock_gate, sbd_sync and sbd_reset_sync. The macro inside each SRAM
wrapper is the instance u_mem.

2 Unit interfaces
=================

2.1 Scheduler to lane
---------------------

The scheduler opens segments in order and hands each to its lane through a
two-entry segment queue in the lane. The signals are below, one set per
lane.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Dir
     - Meaning
   * - seg_push
     - in
     - Adds a segment to the lane's queue (one cycle)
   * - seg_number[7:0]
     - in
     - Segment number within the run
   * - seg_length[16:0]
     - in
     - Length in port words, 1 to 65,536
   * - seg_continued
     - in
     - The segment continues its predecessor (never set for segment 0)
   * - seg_successor_continued
     - in
     - Segment j+1 exists in this run and is continued
   * - seg_room
     - out
     - The queue has a free entry
   * - credit_return
     - out
     - One buffer word (four entries) was freed this cycle
   * - lane_busy
     - out
     - Registered: the lane holds a word, a queued segment, a pinned head, a
       queued record, an expected or outgoing context, or work in its pipeline
   * - run_clear
     - in
     - Clears the lane's segment, buffer, handoff and record state; the
       scheduler holds every gate open while it is high

The scheduler reads descriptor j+1 before it pushes segment j, so that
seg_successor_continued is known. It pushes segment j+LANES to a lane as
soon as the last request of that lane's previous segment has been issued,
while seg_room is high.

2.2 Selector to lane
--------------------

The lane keeps the write pointer of its sample buffer. The selector writes
one 32-bit entry per cycle with buf_wr_valid and buf_wr_data[31:0], entry
bit 4t + k holding lane channel k at sample time t. The four entries of a
port word are written in order of sample time in the four cycles after the
word is loaded into the lane's staging register.

2.3 Lane to lane
----------------

Lane k hands its final context to lane (k+1) mod LANES with ctx_valid,
ctx_data and ctx_ready. The context stays in the sender's handoff register
until the receiver takes it at its keep-or-replay decision, which reads the
register directly. A context is sent only when the sending segment's
seg_successor_continued is set; otherwise it is dropped and the handover
counts as complete. A lane starts decoding its next segment only after the
current segment's keep-or-replay decision and any replay are complete; it
may start while its own handoff register still holds the last context, and
then waits, before it sends its next context, until the register is free.
Words of the next segment may arrive in the buffer meanwhile.

2.4 Lane to results
-------------------

Each lane offers its oldest queued record with rec_valid and rec_data[127:0],
and the results arbiter takes it with rec_ready, round robin over the lanes.
The arbiter writes one record every two cycles as two FIFO entries, and the
write pointer that the host side sees advances only after both entries are
written.

2.5 Configuration
-----------------

Configuration registers live in clk_ring and reach clk_core as static
signals. They are written only while the engine is stopped, and start
crosses through a synchronizer after the last write, so every bit is stable
for longer than its set_max_delay bound before a lane reads it.

3 Data flow and pipeline
========================

A port word carries 32 sample times of 16 channels. Its path through the
block is listed below, one step per row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Step
     - Unit
     - Action
   * - 1
     - u_sched
     - Issues one request per cycle at most, in lane rotation. A request for
       lane k needs the tag FIFO not full, room in lane k's buffer for the
       word and every word still in flight to it, and lane k's previous
       request at least four cycles old. The lane number is pushed into a
       64-entry tag FIFO.
   * - 2
     - u_port
     - Registers mem_rd_data and mem_rd_valid at the pins.
   * - 3
     - u_sel
     - Loads the word's four lane channels into lane k's staging register
       and writes them as four buffer entries over the next four cycles.
   * - 4
     - lane
     - Reads one entry (eight sample times) per cycle, finds its bit
       samples and events, frames, checks the CRC and matches (section
       3.1).
   * - 5
     - u_res
     - Takes one record every two cycles from the lanes' queues and writes
       it as two 64-bit FIFO entries.
   * - 6
     - u_res
     - Sends one 64-bit beat per clk_host cycle on res_data.

A lane's write port takes one entry per cycle, so a lane absorbs one port
word every four cycles, and four lanes keep the port at one word per cycle.
The tag FIFO covers a controller read latency of 60 cycles at full rate.
The host side carries 50 M records/s, which is one record per 80 samples in
each lane when all four lanes run at full rate. Denser records slow the
lanes by back-pressure and are never lost.

The throughput figure (lane_samples_per_clock, at least 7.8) holds for
segments of 1,024 port words or more, heads that average no more than 512
sample times, buses that reach a synchronization point within 2,048 sample
times of a segment start, and no more than one record per 80 samples per
lane. A replayed head of h samples costs h/8 cycles of its lane.

3.1 Decode loop
---------------

A lane's decoder state (the context that is also handed to the next lane)
is updated once per buffer entry, so the logic from that register back to
itself must settle in one clk_core cycle. The framers therefore never step
through the eight samples one by one. Each finds the entry's events in
parallel from the registered state and the entry: line changes, bit samples
(a change restarts the phase at floor(T/2), a bit sample reloads T),
clock edges and start or stop conditions. Only the few events that can fall
in one entry then step the control state. Values that depend on the
configuration alone (T/2, character times, and the CAN FD bit-rate switch
counts, which the configuration unit forms from BIT_TIME and SAMPLE_POINT)
come from a copy of the configuration registered in the lane's clock. The high-level run is kept as
the samples still missing to the idle time, and its comparisons with 0 to
8 are held as flags beside it, so the loop starts from no arithmetic
compare. In the CAN FD framer a field that ends in an entry (identifier,
length or data byte) is held with its target in the decoder state and
written to the record fields at the start of the next entry, where a frame
start also clears them, so no late decision of an entry selects the record
fields. No bit that completes one of these fields can end a frame, so the
frame that ends in an entry takes a field of that entry only from its
first bit.

Bit times of 4 samples or more allow at most two bit samples per entry on a
clean line, and three when the line changes less than a bit time after a
sample. The CAN FD framer steps at most two bits per cycle; an entry with a
third bit sample is decoded over two cycles, so a clean bus keeps eight
samples per clock. The entry being decoded stands in a head register after
the lane's entry FIFO, together with its CAN FD line events (changes, half
bit strobes and the next bit sample and frame start after each sample
time), which depend on the entry and the configuration alone. The head
moves on after an entry's first pass, and the second pass decodes a held
copy of the entry's line events, tag and hold mask, so the FIFO pop depends
on registers only. The second pass decodes the sample held in the decoder
state and reads no table after a bit sample, so those tables are taken
from the head without a select. The line and change events that a pass
reads, the head's or the held copy's, are selected one cycle ahead, from
the value that the second-pass flag takes at the clock edge, into
registers of their own, so the pass select is off the decode loop as well;
a simulation assertion in the lane holds them to the select at every
decode. The framer forms the step of an entry's first bit for both of its
values, and that of its second bit for all four values of the two bits,
from state known at the start of the entry; the two bit samples, found
late from the bit-timing count, only select among the steps. The second
bit's value, the third-sample flag and the phase count are formed for each
of the eight possible first bit samples as well, so the first sample only
selects among them. The decoder state takes the CAN FD framer's state
through one select, with the other framers, the segment start, the context
load and the run clear resolved ahead of it, and the hold mask of a pass is
registered a cycle ahead like the line events. The resynchronization unit works on each
entry as it loads into the head register, one cycle ahead of its decode,
and registers the entry's hold mask, found flag and point offset with the
head, so the decode loop starts from the hold mask's flops; a second pass
takes the flag and offset held with its entry. This is exact because
first-pass entries load in order, each is popped before the next loads,
and the hunt flag changes only at a segment start and at the
keep-or-replay decision, when the lane's pipeline is drained. The unit
also registers, with its missing high run, whether the run ends at each
sample of the next entry. It applies each entry's CRC steps at the start of the next entry. The decoded
frame is taken into a capture register beside the framer, so that the
decode loop ends there, and moves on to the frame register of the record
stage, whose match logic is drawn towards the configuration registers that
hold the terms. The choice between a first-pass frame and a head frame
(section 4) and the match against the four terms are made in the record
stage, two and three cycles after decode.

SPI and I2C frames can be shorter than an entry, so one entry can hold the
ends of several frames. A pass of these framers records only the first
frame that ends in it, with the offset of its own chip-select fall or start
condition, and sets the pass flag when a second frame also ends in the
entry. The next pass of the same entry holds the samples that the passes
before it took: up to and including the chip-select rise for SPI, and up to
the ending condition for I2C, because a repeated start there also opens the
next frame. An I2C pass that follows starts with no frame open and with the
previous sample of the entry's first pass. An entry thus takes one cycle
for every frame that ends in it, which the limit of one record per 80
samples keeps rare. The hold mask of the next pass is registered at the end
of each pass. The entry that the UART, SPI and I2C framers read is selected
one cycle ahead into a register of its own, like the line events, from the
SPI and I2C pass flags alone. A later pass reads the entry of the pass
before it, so no held copy of the entry is needed.

4 Segments, handoff and replay
==============================

Segment j of a run is decoded by lane j mod LANES. The scheduler issues the
requests of a lane's next segment as soon as the last request of its current
segment is out, so the port keeps running across segment changes. The
decoding rules at a boundary are given in the interface document (section
7), and the unit signals in section 2.3 above. The rules below decide what
happens when segments finish out of order.

- The first segment of a run has an idle predecessor, and every handoff
  register is cleared at start.
- A lane hands over its final context only when the next segment exists and
  is continued. Otherwise the context is dropped and the handover is
  complete at once, both for the lane's next segment and for its gate.
- A lane starts decoding its next segment only after the current segment's
  keep-or-replay decision and any replay are complete, and sends a context
  only into a free handoff register.
- A segment with no synchronization point hands over its context only after
  its own replay.
- The oldest open segment can always finish, because its predecessor has
  closed. A lane whose head fills its buffer stops taking credit until it
  replays, and the scheduler serves the other lanes meanwhile.
- The head stays where it was written. The writer skips a head whose
  synchronization point is known when it comes round to it a lap later,
  and the reader follows the same skip; a head whose point is not yet
  known stops the writer at its first entry. Credit is returned only for
  addresses that lie free, in order, ahead of the writer. When a head fills
  the buffer, the lane waits for the context and replays at once, and then
  decodes the rest of the segment from the replayed state.
- Buffer positions are 16-bit counts of entries. Each skip adds the head's
  size, so a long wait beside a pinned head can wrap them. Every distance
  in use is below 2^15 entries, so positions are compared only for
  equality or through 16-bit differences, and the writer meets the head at
  every lap.
- A CAN FD frame can still be open at its synchronization point, in its
  last EOF bits, and its record leaves within 4 Tn + 2 Td + 7 samples of
  the point (the window). The head is therefore pinned together with a tail
  of floor((11 Tn + 2 Td + 47)/8) entries after the point's entry (none for
  the other protocols), and a replay that starts once the whole segment has
  been read ends after that tail, whenever the context arrives. The record
  stage drops replayed frames that start at or after the point, so no
  record is doubled. If the tail runs past the segment's end, the lane
  sends the replay's final state as its context, not the first pass's.
  The replay therefore ends a wait after an error at the point's entry, as
  the first pass does.
- A dominant EOF bit of a frame still open at the point reads as a start of
  frame to the first pass, which finds an error in the flag after it within
  seven nominal bits. The tail covers the window, those seven bits and five
  entries of pipeline, so such a record reaches the record stage's capture
  register while the whole head is still pinned and open. A first-pass
  record with an error whose frame starts in the window is dropped there,
  and the lane's redo flag forces a replay at the context. That replay
  records the window's frames without replayed set.
- Whether the first pass reads on with final records is taken from the
  decoder state that the dropped record's error leaves. A stuff error with
  the identifier at its fourth bit and every bit from the start of frame
  dominant is how an overload or error flag after the open frame's dominant
  EOF bit reads. That error falls on a low sample, so the first pass waits
  for 11 Tn of high level from the same last low sample as the true state,
  whether the true state was in the open frame or idle, and the two agree
  from there. The tail then closes the head and the replay ends with it.
  Only whether the dropped frame has a record is left to the replay, so a
  record that it gives there leaves after the first pass's later records.
  That breaks the order of interface section 3 and is an open defect
  (design review C14).
- After any other dropped record the true state can end its wait up to six
  bits before the first pass does (a lone dominant EOF bit with high level
  after it), and the first pass would miss a frame that starts in between.
  The lane therefore sets held_open. The tail no longer closes the head,
  the first pass drops its records, and the writer stops at the head's
  first entry, so the lane waits for the context once the segment is read
  or the buffer is full. The replay then runs to the first pass's position
  and records every frame it decodes, and the lane sends the replay's state
  or goes on decoding from it. The lane then reads at most a buffer from
  the head's start before it waits, so its rate falls below the figure of
  interface section 8 (an open defect, design review C15).
- The lane holds its configuration copy from the segment's start to its
  end, so a ring reset that clears the configuration ahead of run_clear
  changes no decoder state within the segment.

5 Memories
==========

The block holds the seven SRAMs below, all of the kit's bm_bist macros.
BIST inputs are tied inactive, byte masks to all ones, and A_DLY and B_DLY
to 1.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Instance
     - Macro
     - Use and clocks
   * - u_sched.u_desc.u_mem
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Descriptor table, clk_core ungated
   * - g_lane[k].u_lane.u_buf.u_mem
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Sample buffer, both ports on lane k's gate
   * - u_res.u_fifo_lo.u_mem, u_res.u_fifo_hi.u_mem
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Results FIFO, write on gate res, read on clk_host

The 2P clock-to-DOUT is 6.56 ns at the slow corner (6.89 ns with the 5%
derate), so read data is registered at the macro pins with no logic between.
DIN hold is 1.05 ns and ADDR hold 0.85 ns at the slow corner, so each SRAM
input needs about 0.5 ns of hold buffering there.

6 Clocks, gating and resets
===========================

6.1 Clocks
----------

The clocks are listed below. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps in every mode.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - Clock
     - func (ns)
     - shift (ns)
     - Pin side
     - Relation
   * - clk_core
     - 8.0
     - 40.0
     - north
     - synchronous with the memory port
   * - clk_host
     - 10.0
     - 40.0
     - east
     - asynchronous
   * - clk_ring
     - 40.0
     - 40.0
     - west
     - asynchronous

6.2 Regional gates
------------------

clk_core has exactly six regional gates at four lanes, listed below. Each
enable is a scheduler register. Only the scheduler and the port input
registers are ungated.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Open while
   * - lane k
     - from the cycle before the selector's first write of a word into the
       lane's buffer, and while the lane's registered busy status is set or
       a word for it is pending, and during run_clear
   * - sel
     - any request is outstanding or any staging register holds an
       unwritten entry
   * - res
     - any lane offers a record, a record is being written, or a FIFO reset
       is pending

The enable path runs from a scheduler register clocked at a leaf (about
2.4 ns) to a gate clock pin (about 1.0 ns) of the next edge, which leaves
about 5.5 ns. It is timed by the clock-gating setup and hold checks on
propagated clocks.

6.3 Resets
----------

Each domain has an active-low reset with asynchronous assertion and
release through its own sbd_reset_sync. Where a reset must act in another
running domain, it enters that domain through a synchronizer, so running
logic sees it only on its own clock edges. The crossings of resets are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - From
     - Into
     - Action
   * - rst_core_n
     - clk_host
     - Clears the host side of the results FIFO
   * - rst_host_n
     - clk_core
     - Clears the core side of the results FIFO and holds record writes
   * - rst_ring_n
     - clk_core
     - Blocks every record write and aborts the run
   * - rst_core_n
     - clk_ring
     - Sets core_in_reset, which refuses descriptor writes and start

The Gray pointers of the results FIFO pass through synchronizers one stage
longer than those of the resets, so a cleared pointer is never seen before
its reset. Records pass through a delay longer than the ring-reset
synchronizer before the FIFO write, so no record decoded after the
configuration starts to clear is written.

A descriptor write crosses from clk_ring as a four-phase request and
acknowledge. The ring raises the request with the index and data, which
have no reset and change only at a DESC_HI that is taken. The scheduler
writes the table when it sees the request with its acknowledge low, raises
the acknowledge at the edge where the macro takes the write, and drops it
once the request has fallen. A core reset before that edge leaves the
request standing, so the descriptor is written again after the release. A
ring reset drops the request but keeps the index and data, so the
descriptor is written whole or not at all.

running and done cross to clk_ring as one two-bit code (00 idle, 01
running, 11 done) in which every change flips one bit. A core reset clears
bit 0 at once and bit 1 at the next clk_core edge, and the ring reads 10 as
neither. The start acknowledge follows the code by two cycles. The ring
shows a start in flight as running from the write until its acknowledge
returns, and a core reset that clears the acknowledge does not set it.

The enable registers of the descriptor table take the core reset
synchronously, and its address and data registers have no reset, so a
reset never moves the macro's pins between clk_core edges. The lane
buffers and the results FIFO are written from registers with an
asynchronous core reset. Their contents are discarded by that reset.

7 Modes and scan
================

The modes are func and shift. In shift, test_mode and scan_en are 1, every
clock pin runs at 25 MHz, scan_en opens every gate through its test enable,
and test_mode selects the reset pins in place of the reset synchronizers.
There are eight scan chains, each within one clock domain. No chain ends on
the first stage of a synchronizer.

8 Floorplan
===========

8.1 Outline
-----------

The outline is sized so that the placed standard cells, with scan flops and
the buffers that placement repair adds, fill 52% of the core area left by
the keep-out and the macros. The figures below come from the first complete
synthesis (runs record synth-01) and its first placement (runs record
place-01).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard-cell area after synthesis (86,185 cells, 10,090 flops)
     - 1,272,800 um2
   * - Scan flip-flops, about 15 um2 more each
     - 151,400 um2
   * - Placement repair, 13,400 buffers (26% on top)
     - 377,000 um2
   * - Placed standard-cell area
     - 1,801,200 um2
   * - Free area at 52% utilization
     - 3,463,800 um2
   * - Six RM_IHPSG13_2P_512x32 (685.49 x 219.77 um)
     - 903,900 um2
   * - One RM_IHPSG13_1P_256x64 (784.48 x 118.78 um)
     - 93,200 um2
   * - Macros with their 10 um row halo
     - 1,027,000 um2
   * - Keep-out, 300 x 300 um at the north-east corner
     - 90,000 um2
   * - Core area needed
     - 4,580,800 um2

With a 3:2 outline and a 10 um margin, (1.5 H - 20)(H - 20) = 4,580,800
um2 gives H = 1,767 um, a die of 2,652 x 1,768 um. A first outline of
2,432 x 1,622 um, sized from the synthesized area alone, placed at 65.9%
and overflowed global routing by 10,176 edges.

The outline is re-derived whenever a placement leaves the 52% band, from
the placed standard-cell area (with scan flops and repair buffers) of that
placement, the macros with their halo (1,126,600 um2) and the keep-out in
the core (84,100 um2). The table below lists the placements that set the
outline.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Placement
     - Die of the placement
     - Utilization
     - Outline derived from it
   * - route-03 (75,330 cells)
     - 2,652 x 1,768 um
     - 48.5%
     - 2,584 x 1,723 um
   * - place-03 (110,666 cells)
     - 2,584 x 1,723 um
     - 58.5%
     - 2,697 x 1,798 um

In place-03 the lane's head registers (section 3.1) and the delay-oriented
technology mapping of synthesis had grown the placed area to about 1,846,000 um2. At 52% it
needs 3,550,300 um2 of free area and a core of 4,761,000 um2, and
(1.5 H - 20)(H - 20) = 4,761,000 um2 gives H = 1,798 um. The die is
2,697 x 1,798 um, the core 2,677 x 1,778 um (4,675,600 um2 without the
keep-out), and tap T lies at its centre (1,348 um, 899 um). Synthesis went
back to ABC's default mapping after that placement, since the delay
mapping exceeded the cell limit, and the placement of route-05 on this
outline fills 50.0% of the free area. The placement of route-06, with the
restructured decode loop (81,177 cells) and one tie cell for each constant
pin, fills 49.9%.

8.2 Placement of the units
--------------------------

The memory port's 513 read pins run along the south edge, in bit order
under the port input registers; the request pins follow east of them. The
four lane buffers stand in two rows: lanes 0 and 3 in the south row,
flipped so that their pins face north, lanes 1 and 2 along the north edge
with their pins facing south, so that the lane logic sits in the band
between them. The two results FIFO macros stand on the east edge below the
keep-out, next to the host pins, and the descriptor table in the south-east
corner beside the scheduler's request pins. The ring pins are on the west
edge, the host pins on the east edge below the keep-out, and clk_core on
the north edge 30 um west of the keep-out.

Signal routing does not cross the SRAMs on Metal2 to Metal4. Their views
block those layers only shape by shape, and wires laid in the gaps short to
the array supply pins, so the flow obstructs the three layers over each
macro except a 2 um strip along its pin edge. Metal5 crosses the macros
between their supply straps. Metal1 is also obstructed within 1 um of each
macro, because the kit's spacing rule from wide Metal1 to the macro edge
(M1.e) is not among the router's rules.

9 Clock trunk
=============

clk_core enters on the north edge beside the keep-out and runs as a trunk
to tap T at the centre of the core (1,292, 861) um, in the logic band.
The six regional gates (four lanes, sel, res) stand together at T, so that their clock pins
see one trunk delay, and the ungated branch for the scheduler and the port
input registers starts there too. Below each gate a tree of the kit's
buffers, clustered by eight for the fanout limit, reaches its unit's flops
and SRAM clock pins. clk_host and clk_ring have trees of their own from
their pins. The budgets at the slow corner are an insertion delay of at
most 2.7 ns and a skew of at most 0.6 ns at every flop and SRAM clock pin
of each domain, and gate clock pins at most 1.2 ns after the pin and within
0.2 ns of each other.

10 Power
========

The grid has Metal1 rails under every row and TopMetal1 straps, 4 um wide
at a 60 um pitch, which are the block's supply pins. Each SRAM's upright
Metal4 supply pins are crossed by Metal5 straps, 2 um wide at a 20 um
pitch, which join the TopMetal1 straps above. No Metal5 lies over the
standard-cell rows. Static IR drop is at most 3% of the supply on each
rail. With all lanes stopped and clocks running, standard-cell power is at
most 15% of the full-load power of the sustained workload; the six regional
gates are what keeps it there.

11 Verification
===============

The reference model (model/sbd_model.py) turns descriptor tables and sample
streams into the records the block must produce; model/gen_cases.py writes
the bench's stimulus and expected records into tests/cases. The
self-checking bench (tb/) compares every record with the model's in twelve
runs: the sustained workload, one run per protocol, handoff, back-pressure,
each domain's reset alone, the ring, and the port's error and latency
rules. The plan review table (design review document) names the run that
covers each finding.

