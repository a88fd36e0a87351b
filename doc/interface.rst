.. ---------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and reset behaviour
.. ---------------------------------------------------------------------------

=========================
Prattle-SBD interface
=========================

Prattle-SBD reads acquisition memory over a 512-bit memory port, decodes one
serial bus from four of its sixteen logic channels, and delivers one 128-bit
record per decoded frame on a 64-bit results stream. It is configured over the
chip's register ring. Everything below is seen at the block's pins, and is
enough to verify the block from.

1 Ports
=======

The ports are listed below by interface. Every output is driven by a register.
A transfer on a valid/ready pair takes place at a rising edge of its clock at
which both are high.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_core
     - in
     -
     - Core clock, 125 MHz, synchronous with the memory port
   * - rst_core_n
     - in
     - async
     - Core reset, active low
   * - mem_req_addr[27:0]
     - out
     - clk_core
     - Port-word address of a read request
   * - mem_req_valid
     - out
     - clk_core
     - Request present; held with its address until accepted
   * - mem_req_ready
     - in
     - clk_core
     - Controller accepts the request
   * - mem_rd_data[511:0]
     - in
     - clk_core
     - Returned port word
   * - mem_rd_valid
     - in
     - clk_core
     - mem_rd_data holds a word (no back-pressure)
   * - clk_host
     - in
     -
     - Host clock, 100 MHz, asynchronous to the others
   * - rst_host_n
     - in
     - async
     - Host reset, active low
   * - res_data[63:0]
     - out
     - clk_host
     - Record beat
   * - res_last
     - out
     - clk_host
     - Marks the second beat of a record
   * - res_valid
     - out
     - clk_host
     - res_data and res_last hold a beat
   * - res_ready
     - in
     - clk_host
     - Host takes the beat
   * - clk_ring
     - in
     -
     - Register ring clock, 25 MHz, asynchronous to the others
   * - rst_ring_n
     - in
     - async
     - Ring reset, active low
   * - ring_in_data[7:0], ring_in_frame
     - in
     - clk_ring
     - Ring bytes from the previous node
   * - ring_out_data[7:0], ring_out_frame
     - out
     - clk_ring
     - Ring bytes to the next node
   * - scan_en
     - in
     -
     - Scan shift enable; opens every clock gate
   * - test_mode
     - in
     -
     - Selects the reset pins in place of the reset synchronizers
   * - scan_in[7:0], scan_out[7:0]
     - in/out
     - shift clocks
     - Scan chains; both are 0 in functional mode

2 Memory port
=============

2.1 Requests
------------

The block issues at most one request per clk_core cycle. mem_req_valid, once
high, stays high with the same mem_req_addr until it is accepted. Addresses
count port words of 64 bytes. Requests of one segment are issued in address
order, and requests of the lanes are interleaved in rotation.

2.2 Returned words
------------------

The controller returns one word per request, in request order, with
mem_rd_valid high for one cycle per word. It must meet the rules below, which
the block relies on.

- A word never returns sooner after the previous word than its request was
  accepted after the previous request. A fixed read latency with stalls of
  the whole pipeline meets this.
- The read latency is at most 60 cycles for full rate. Longer latencies are
  served at a lower rate, because at most 64 requests are outstanding.
- A core reset also resets the controller's read queue. Words for requests
  made before a core reset must not be returned after it.

A word that arrives less than four clk_core cycles after the previous word
for the same lane, or with no request outstanding, sets the sticky port
error bit of STATUS and is dropped. Other words that break the first rule
are taken.

2.3 Port word format
--------------------

Bit 16t + c of a port word holds channel c at sample time t, with t = 0 the
oldest of its 32 sample times.

3 Results stream
================

Each record leaves as two beats: beat 0 carries record bits 127:64 with
res_last low, and beat 1 carries bits 63:0 with res_last high. res_valid may
be low between records and between the two beats of one record. While
res_ready stays high and records are waiting, one beat leaves per clk_host
cycle. A beat is never lost or repeated under any pattern of res_ready.
res_valid, once high, stays high with the same res_data and res_last until
the beat is taken, except that a host reset clears it and a core reset
withdraws a first beat not yet taken. The results FIFO holds 255 records.

The record format is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - protocol
     - 0 UART, 1 SPI, 2 I2C, 3 CAN FD, as configured
   * - 125:122
     - match
     - Bit t is set when match term t hit the frame
   * - 121:118
     - length
     - Bytes in the frame (saturating at 15), or the DLC for CAN FD
   * - 117
     - flag
     - CAN FD: FDF bit. I2C: address not acknowledged. Else 0
   * - 116
     - replayed
     - The frame was decoded during a head replay
   * - 115
     - straddle
     - The frame began in the previous segment
   * - 114
     - format_error
     - Framing, stuffing, form or bit-count error
   * - 113
     - crc_error
     - CRC, stuff-count or parity error
   * - 112:105
     - segment
     - Segment number within the run, 0 for the first
   * - 104:84
     - offset
     - Sample time of the frame's first sample within its segment (0 when straddle is set)
   * - 83:80
     -
     - 0
   * - 79:64
     - id
     - Identifier, see section 6
   * - 63:0
     - data
     - First eight data bytes, byte i in bits 8i+7:8i, zero beyond the length

Records of one segment leave in the order of their frames among those with
the same replayed bit. The records of a segment's first pass, from its
synchronization point on, can leave before the records of its replayed
head, which then follow in their own order. Records of different segments
may interleave in any order. The sample offset of a
frame is the index, counted from the segment's first sample time, of the
sample that starts it (UART start edge, SPI chip-select fall, I2C start
condition, CAN start-of-frame edge). Of a start edge that bounces (a rise
that no bit sample sees), it is the first fall.

4 Register ring
===============

4.1 Packets
-----------

The ring carries packets of exactly nine bytes, one byte per clk_ring cycle,
with ring_in_frame high on every byte and low for at least one cycle between
packets. The bytes are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Field
     - Meaning
   * - 0
     - node
     - Destination node address; this block answers to 0x50
   * - 1
     - command
     - 0x01 write, 0x02 read
   * - 2, 3
     - address
     - Register address, most significant byte first
   * - 4 to 7
     - data
     - Write data, or space for read data, most significant byte first
   * - 8
     - status
     - 0x00 from the sender, written by the addressed node

ring_out repeats ring_in one clk_ring cycle later. In a packet addressed to
this block, bytes 4 to 7 of a read are replaced by the register value, and
byte 8 is replaced by the status below. Other packets pass unchanged. A
packet whose frame falls before byte 8 has no effect, and bytes 4 to 7 of
a read may already carry the register value. Bytes after the ninth of a longer packet are forwarded unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status
     - Meaning
   * - 0x01
     - Done. A write has taken effect by the end of the status byte
   * - 0x02
     - Refused: see the refusal rules in section 4.3. Nothing changes
   * - 0x03
     - Unknown command, unknown address, a read of a write-only register, or
       a write of a read-only register. A read answered 0x03 returns 0 in
       bytes 4 to 7

4.2 Registers
-------------

The registers are 32 bits wide. Bits not listed read as 0 and are ignored
on write. All configuration registers reset to 0 on a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - CTRL
     - W
     - [0] start, [1] stop. Writing 1 to both at once is a stop
   * - 0x0001
     - STATUS
     - R
     - [0] running, [1] done, [2] port_error, [3] core_in_reset
   * - 0x0002
     - RUN
     - RW
     - [7:0] first descriptor index, [16:8] segment count (1 to 256; 0 is taken as 256)
   * - 0x0003
     - PROTO
     - RW
     - [1:0] protocol, [2] UART parity enable, [3] UART odd parity, [4] SPI samples on the falling SCK edge
   * - 0x0004
     - CHANNELS
     - RW
     - [4k+3:4k] port channel (0 to 15) of lane channel k, k = 0 to 3
   * - 0x0005
     - BIT_TIME
     - RW
     - [15:0] nominal bit time, [31:16] CAN FD data bit time, in samples (4 or more).
       The data bit time is at most twice the nominal one. Beyond that, five
       equal data bits can outlast 11 nominal bits. The records of continued
       segments are then free, and the run still ends normally
   * - 0x0006
     - MATCH
     - RW
     - [3:0] term enables, [4] record matched frames only
   * - 0x0007
     - SAMPLE_POINT
     - RW
     - [15:0] CAN FD nominal sample point, [31:16] CAN FD data sample point, in
       samples from the start of a bit (1 to the bit time; 0 is taken as the
       bit time)
   * - 0x0010 + 4t
     - VALUE_LO t
     - RW
     - Term t value for data bits 31:0
   * - 0x0011 + 4t
     - VALUE_HI t
     - RW
     - Term t value for data bits 63:32
   * - 0x0012 + 4t
     - MASK_LO t
     - RW
     - Term t mask for data bits 31:0
   * - 0x0013 + 4t
     - MASK_HI t
     - RW
     - Term t mask for data bits 63:32
   * - 0x0020 + t
     - ID t
     - RW
     - [15:0] term t id value, [31:16] term t id mask
   * - 0x1000 + 2i
     - DESC_LO i
     - W
     - Descriptor bits 31:0. DESC_LO of any i loads one holding register,
       which the next DESC_HI writes into its own descriptor
   * - 0x1001 + 2i
     - DESC_HI i
     - W
     - Descriptor i bits 63:32; writes the whole descriptor to the table

Term t hits a frame when its enable is set and every bit that its mask sets
is equal in the key and the value. The key is {id[15:0], data[63:0]} of the
record, with data bytes beyond the frame's length taken as 0. With MATCH[4]
set, frames that hit no term produce no record.

STATUS.running is set by start and cleared when the run ends, by stop, or
by a core or ring reset. STATUS.done is set when the last segment of a run
has been decoded and all its records have been written to the results FIFO.
done and port_error are cleared by start. A core reset clears done and
port_error, and a ring reset leaves them. running and done are never read
set together: a read before the end of a run shows running alone and a read
after it done alone. A stop that meets the end of a run may leave done set
or clear. After a stop, running clears once every word already requested
has returned, and until then configuration writes and start are refused.
STATUS.core_in_reset follows rst_core_n through a
synchronizer in clk_ring.

4.3 Refusal and ordering rules
------------------------------

A request that is refused returns status 0x02 and changes nothing.

- A write of RUN, PROTO, CHANNELS, BIT_TIME, SAMPLE_POINT, MATCH or a term
  register is refused while STATUS.running is set.
- start is refused while running, and while core_in_reset is set.
- A DESC_HI write is refused while core_in_reset is set, and while the
  previous descriptor write has not reached the table and been
  acknowledged. A DESC_HI answered done is written to the table even when a
  core reset follows before it arrives, in which case it is written after
  the reset.
- stop is always done; it has no effect while the engine is stopped.
  After a stop, running clears once every word already requested has
  returned, and until then configuration writes and start are refused.
- Reads are never refused.

A descriptor write and a scheduler read can meet on the table's single
port. The scheduler's read goes first and the write waits. A descriptor that
the running scheduler has already read keeps its old value for that run.
Whether a descriptor written during a run is seen by that run depends on the
order in which the two reach the table, so software must write a run's
descriptors before its start.

5 Descriptors and runs
======================

A descriptor is 64 bits, in the format below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 27:0
     - address
     - Port-word address of the segment's first word
   * - 43:28
     - length
     - Length in port words (1 to 65,535; 0 is taken as 65,536)
   * - 44
     - continued
     - The segment continues the previous segment's acquisition
   * - 63:45
     - timestamp
     - Kept for software; the block does not read it

Addresses wrap from 0xFFFFFFF to 0.

A run decodes segments 0 to count-1, using descriptor (first + j) mod 256
for segment j. Segment j is decoded by lane j mod 4. Segment 0 and every
segment whose continued bit is clear start from an idle bus. A continued
segment is decoded as the continuation of segment j-1. The run ends when
every segment has been decoded and its records written to the results FIFO.
A frame that is still incomplete at the end of the run's last segment, or
at the end of a segment whose successor is not continued, produces no
record.

6 Protocols
===========

All four lane channels come from CHANNELS. Bit times (T) are in samples and
must be 4 or more, and SPI and I2C clocks must have periods of at least 4
samples. The behaviour below is exact, because records are compared bit for
bit.

6.1 Bit sampling for UART and CAN FD
------------------------------------

Every change of the data line restarts the bit phase. The line is sampled
floor(T/2) samples after the first sample that shows the new level, and
every T samples after that until the next change. A change at a scheduled
sample restarts the phase, and no bit is taken there. At a segment start
from an idle bus the previous level of every lane channel is taken as high,
so a low first sample is a change.

6.2 UART
--------

Lane channel 0 is the receive line. A character is a low start bit, eight
data bits least significant first, an optional parity bit (PROTO[2], even or
odd by PROTO[3]) and a high stop bit. A start bit that is sampled high is
ignored. A frame is a message of characters: it ends when the line has been
high for one character time (10 T, or 11 T with parity) after a stop bit,
counted from its last rise,
when its eighth character ends, or at a character with a low stop bit.
The record's id is 0, length is the number of characters, and data holds
them in order. A parity error sets crc_error, and a low stop bit sets
format_error. The character with the low stop bit is counted and stored.
After a low stop bit the decoder waits for the line to be
high for one character time before it looks for a start bit.

6.3 SPI
-------

Lane channels 0 to 3 are SCK, CS (active low), MOSI and MISO. A frame is one
period of CS low. MOSI and MISO are read at the sample where SCK first
shows its new level on the sampling edge (rising, or falling with PROTO[4])
while CS is low, most significant bit first, eight bits a byte. The record's
data holds the first eight MOSI bytes, its id the first two MISO bytes (byte
0 in bits 7:0), and its length the number of whole MOSI bytes. Every CS low
period gives a record, at the sample where CS rises. A frame that ends with a
partial byte sets format_error. Bits of a partial byte are stored in
neither data nor id.

6.4 I2C
-------

Lane channels 0 and 1 are SCL and SDA. A start condition is SDA falling
while SCL is high in this and the previous sample, a stop condition SDA
rising under the same rule. SDA is read at the sample where SCL first shows
high. The bit counts when SCL falls again, and a start or stop condition
before that withdraws it. A frame runs from a start condition to the next stop or start
condition, and its record leaves there. The first byte (address and R/W bit)
goes in id[7:0], and the bytes after it in data. Every ninth bit is the
acknowledge and is not stored. flag is set when the address byte is not
acknowledged (SDA high). length counts the data bytes. A stop or start
condition in the middle of a byte sets format_error. A byte counts once
its eighth bit is read, and a condition before its acknowledge bit still
sets format_error.

6.5 CAN FD
----------

Lane channel 0 is the bus, with dominant low. Frames use the base format
(11-bit identifier), classical or FD.

- A classical frame (FDF low) is SOF, ID[10:0], RTR, IDE, FDF, DLC[3:0],
  data (0 to 8 bytes, none when RTR is set), CRC-15, CRC delimiter, ACK
  slot, ACK delimiter and seven EOF bits.
- An FD frame (FDF high) is SOF, ID[10:0], RRS, IDE, FDF, res, BRS, ESI,
  DLC[3:0], data (0 to 8, 12, 16, 20, 24, 32, 48 or 64 bytes), the stuff
  count, the CRC (CRC-17 up to 16 bytes, CRC-21 above), CRC delimiter, ACK
  slot, ACK delimiter and seven EOF bits.
- With BRS set, the data bit rate runs from the sample point of BRS to the
  sample point of the CRC delimiter, with SPn and SPd from SAMPLE_POINT.
  Bits from ESI to the last CRC bit last Td samples, BRS lasts
  Lb = SPn + Td - SPd samples and the CRC delimiter Ld = SPd + Tn - SPn.
  ESI is sampled SPn - floor(Tn/2) + Td - SPd + floor(Td/2) samples after
  the BRS sample, the CRC delimiter ceil(Td/2) + floor(Ld/2) samples after
  the last CRC bit's sample, and the ACK slot ceil(Ld/2) + floor(Tn/2)
  samples after the delimiter's sample, unless a change of the line comes
  first. A change within the delimiter restarts the phase at floor(Ld/2).
  Each of the three distances is limited to 1 to 65,535 samples.
- After five equal bits from SOF to the end of the data field (classical: to
  the end of the CRC), a stuff bit of the other level follows and is
  removed. A sixth equal bit there is a stuff error. In an FD frame whose
  data field (or DLC, without data) ends on five equal bits, the fixed stuff
  bit before the stuff count takes the place of the dynamic stuff bit that
  they call for. No dynamic stuff bit is sent there, and the stuff count does
  not count one.
- In an FD frame a fixed stuff bit, the complement of the bit before it,
  precedes the stuff count and follows every fourth bit of the stuff count
  and CRC together (six fixed stuff bits with CRC-17, seven with CRC-21).
  The stuff count is the number of dynamic stuff bits modulo 8 in Gray code
  (0 000, 1 001, 2 011, 3 010, 4 110, 5 111, 6 101, 7 100) followed by its
  even parity bit.
- CRC-15 uses polynomial 0x4599 from 0, over SOF to the end of the data
  without stuff bits. CRC-17 uses 0x1685B from 0x10000 and CRC-21 uses
  0x102899 from 0x100000, over SOF to the end of the data with the dynamic
  stuff bits, followed by the four stuff-count bits.
- The record leaves after the last EOF bit, or at the bit where an error is
  found. id[10:0] holds the identifier, length the DLC, flag the FDF bit.
  A wrong CRC or stuff count sets crc_error. A stuff error, a wrong fixed
  stuff bit, a dominant CRC delimiter or ACK delimiter, a dominant bit in
  the first six EOF bits, or IDE set sets format_error. A wrong stuff count
  is found at its parity bit and a wrong CRC at its last bit, and every
  other error at the bit that breaks the rule. Fields not complete when an
  error ends the frame are free. The res bit is not checked. After an error
  the decoder waits for eleven recessive nominal bit times (11 Tn samples
  of high level), counted from the bit where the error is found, before it
  looks for SOF.
- A dominant seventh EOF bit is no error. The frame ends there and its record
  leaves without error flags, and the decoder then waits for 11 Tn samples
  of high level as after an error, so the overload flag that follows gives
  no record.
- The ACK slot is not checked. After a recessive seventh EOF bit, the first
  dominant level is SOF.

7 Segment boundaries
====================

A lane that starts a continued segment does not know the bus state, so it
hunts for a synchronization point: the end of 11 Tn samples of high level
(CAN FD), the end of one character time of high level (UART), a start or
stop condition (I2C), or a change of CS (SPI). A synchronization point
also ends a wait after an error, for the first pass and for the replay
of the head. Frames after that point are final and their records leave at
once. The samples before it are the head.
When the previous segment's final decoder state arrives, the lane decodes
the head again from that state, which completes the frame that straddles the
boundary and every frame in the head. Those records have replayed set, and
the straddling one also has straddle set. If the previous segment ended on
an idle bus and the head holds only idle levels (high on every UART or CAN
line, CS high, SCL and SDA high), no replay is needed and no records come
from the head.

A head is at most 4,096 sample times. For CAN FD it counts a tail of
11 Tn + 2 Td + 47 samples after the point as well, in whole entries. A lane
whose head reaches that size stops until the previous state arrives, so
throughput falls, but the records stay correct. The same holds for a
segment with no synchronization point at all.

A CAN FD frame still open at the point ends within 4 Tn + 2 Td + 7 samples
of it (the window), and a dominant EOF bit there reads as a start of frame
to the first pass. When the first pass finds an error in a frame that starts
in the window, before the head is kept or replayed, its record is dropped.
When the previous state arrives, the head is decoded again in any case, and
that pass records the window's frames as they are, without replayed set, in
their place among the segment's records.

An error that does not read as a flag (six dominant bits from the start of
frame) cannot follow a frame open at the point on a bus that keeps the
protocol, so its record is held in the lane, not dropped, while the first
pass reads on in its wait after the error. A decoder in which a frame was
open at the point would end that frame at the window frame's first
dominant bit and wait from the last dominant sample after it. At the first
dominant level after the error, or when the first pass's wait ends, the
lane compares the two decoders: if both still wait, both start a frame
there, or the first pass's wait has ended, they decode alike from then on,
and the held record leaves as final, in its place. If only the other
decoder could start a frame there, or the first pass ends its segment with
the record still held, the record is dropped, the head is held open, the
first pass drops its later records, and the replay at the previous state
records every frame up to where the first pass stands. On a bus that
breaks the protocol by a dominant EOF bit that no flag follows, a held
record can leave that the previous state would not give.

A frame that starts in the window and ends without an error is recorded by
the first pass, since only a bus that breaks the protocol sends a whole
frame from inside another frame's EOF.

8 Throughput
============

With segments of 1,024 port words or more, heads that average no more than
512 sample times and no more than one record per 80 samples in each lane,
the block accepts 7.8 or more samples per lane per clk_core cycle. The
testbench's sustained workload measures this as lane_samples_per_clock.

9 Resets
========

Each domain has its own reset with asynchronous assertion and synchronized
release. A reset of one domain has the outcomes below. In every case the
domain's own ports leave reset two of their clock cycles after the reset pin
rises, and a transfer in the cycle after that is served.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - rst_core_n
     - Aborts the run and every segment, drops outstanding requests, and
       clears the results FIFO with the records in it. mem_req_valid falls
       at once and mem_rd_valid is ignored. STATUS.running falls, and
       core_in_reset is set in clk_ring, where descriptor writes and start
       are refused until it clears. Configuration and descriptors are kept.
       A record whose first beat has been taken still leaves whole. A start
       in the two clk_ring cycles before core_in_reset is set may be
       answered done, and the reset then aborts the run.
   * - rst_host_n
     - Clears the results FIFO with the records in it. res_valid falls at
       once. The lanes keep decoding, and their records wait until both
       sides of the FIFO are out of reset. A record cut between its two FIFO
       entries is dropped whole.
   * - rst_ring_n
     - Clears the configuration and the ring node, and aborts the run.
       ring_out_frame falls at once. No record decoded after the
       configuration starts to clear reaches the results stream. Records
       already in the FIFO are kept, and so is the descriptor table. A
       DESC_HI answered done just before the reset is written whole to its
       own index or not at all.

10 Modes
========

In functional mode scan_en and test_mode are 0. In scan shift both are 1,
every clock pin runs at 25 MHz, every clock gate is open, and the reset pins
reach the registers directly.
