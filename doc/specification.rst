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
ctx_data and ctx_ready. The receiver holds one context. A context is sent
only when the sending segment's seg_successor_continued is set; otherwise it
is dropped and the handover counts as complete. At most four cycles pass
from the sender's context register to the receiver's keep-or-replay
decision register. A lane starts decoding its next segment only after the
current segment's keep-or-replay decision, any replay and its handover are
complete. Words of the next segment may arrive in the buffer meanwhile.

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
