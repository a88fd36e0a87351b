.. ---------------------------------------------------------------------------
.. model_check.rst : Murphi models of the handoff and lane pipeline
.. ---------------------------------------------------------------------------

==========================
Prattle-SBD model checking
==========================

The segment handoff, keep-or-replay and credit protocol of the lanes is
checked by two Murphi models in model/murphi. The first, handoff.m, is a
message model: every rule is one message or one local step, and a message
that its receiver does not expect in its present state is an error. The
second, lane_pipe.m, steps the lane's control pipeline one clk_core cycle
per rule, with the buffer addresses, the regional gates and the registered
busy status, and reads the handoff register in one cycle and writes it in a
later one as the RTL does. make model generates each verifier with rumur
(four threads, deadlock detection on stuttering), compiles it with gcc -O2
-mcx16 and runs it for at most 300 s. The target fails unless both
verifiers finish their exploration with no error.

1 Sizes
=======

Each model runs at the smallest size at which its requests collide. The
sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - handoff.m
     - lane_pipe.m
     - Block
   * - Lanes
     - 3
     - 2
     - 4
   * - Segments in a run
     - 5
     - 4
     - 1 to 256
   * - Buffer, in port words
     - 2
     - 3
     - 128
   * - Segment length, in port words
     - 1 to 3
     - 1 to 3
     - 1 to 65,536
   * - Tag FIFO entries
     - 2
     - 2
     - 64
   * - Pinned regions per lane
     - 1 (a count)
     - 2
     - as many as fit
   * - Continuation flags
     - all 16 sets
     - all 8 sets
     - any

Segment 0 always starts from an idle bus, so only the flags of segments 1
and up vary. Five segments on three lanes are the fewest at which two lanes
each decode two segments, so a lane can finish its second segment while its
own handoff register still holds the context of its first. Every collision
below was reached by a probe invariant before the sizes were fixed:

- a head that fills the buffer before its segment ends
- a word of the lane's next segment behind a pinned head
- a context for a lane's next segment while it still decodes the current one
- a lane whose final context waits for its own handoff register to be taken

2 Rules and properties
======================

Both models follow the rules of the specification (section 4) and the
handoff signals of section 2.3. A continued segment hunts for its
synchronization point, and every word up to the one that holds the point
stays pinned. The keep-or-replay decision is taken at the end of the first
pass, after the lane's own final context has been sent when its point is
known, or at once when the head fills the buffer. A keep needs the point,
an idle context and a head of idle levels. The last two are data, so the
models leave either outcome open once the point is known. A context goes
only into a free handoff register and stays there until the successor
takes it at its decision, while the sender goes on with its next segment.
Segments are pushed in order, each once its lane has issued the last
request of the previous one.

The properties are listed below. Every "error" is raised inside the rule
that would break it.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Kind
     - Property
     - handoff
     - lane_pipe
   * - Ownership
     - A word reaches only a lane whose current or next segment it belongs
       to, a head is pinned only by a continued segment and is released
       exactly once, and a replay never runs for a closed segment
     - yes
     - yes
   * - Data
     - The context applied is the predecessor's and is final, no context
       reaches a segment that starts idle, no entry is read free or from
       another segment, and no write lands on a live entry
     - yes
     - yes
   * - Credit
     - Credit plus words in flight, unread words and pinned words equals
       the buffer, and every credit is back at the run's end
     - yes
     - yes
   * - Order
     - Each segment's records complete once, and a lane decodes only its
       own segments, the oldest first
     - yes
     - yes
   * - Gating
     - No lane works, and no buffer write lands, while its gate is closed,
       and the registered busy status covers every kind of lane work
     - no
     - yes
   * - Latency
     - The decision follows the final context within four cycles
     - no
     - yes
   * - Progress
     - No state is stuck (deadlock detection), and every run can end
       (liveness)
     - both
     - deadlock

3 Runs
======

Every run below used a verifier generated with rumur --threads 4 and
compiled with gcc -std=c11 -O2 -mcx16, on a machine shared with layout
runs. The final runs are those of make model.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 10 28

   * - Model and state
     - States
     - Rules fired
     - Time (s)
     - Result
   * - handoff.m as first written
     - over 37,390,000
     - over 39,770,000
     - 300
     - time-out, no result
   * - handoff.m, final
     - 2,633,773
     - 10,846,739
     - 108
     - no error
   * - lane_pipe.m as first written
     - 3
     - 3
     - 0
     - busy invariant after "start run"
   * - lane_pipe.m, busy set at start
     - 844,040
     - 3,412,547
     - 55
     - undefined head_ptr in replay
   * - lane_pipe.m, empty replay fixed
     - over 3,700,000
     - over 4,470,000
     - 300
     - time-out, no result
   * - lane_pipe.m, final
     - 1,085,791
     - 7,209,296
     - 105
     - no error

The final report lines of make model are below.

.. code-block:: text

   handoff: pass, 2633773 states, 10846739 rules fired in 108s. (108 s wall, 4 threads)
   lane_pipe: pass, 1085791 states, 7209296 rules fired in 105s. (105 s wall, 4 threads)
   MODEL PASS

The script was seen to fail on a copy of both models in which the handoff
invariant "a lane decodes only its own segments" was negated, run as
MODEL_DIR=build/model_selftest/murphi scripts/run_models.sh. It reported
handoff as failed, lane_pipe as passed and ended with MODEL FAIL and exit
status 1. With rumur removed from PATH it ends with "MODEL FAIL (rumur not
installed)".

4 Findings
==========

The models found one conflict between the documents. The interface
document (section 3) says that records of one segment leave in the order of
their frames. The specification (section 4) and the RTL let the records
after the synchronization point leave at once, and the replay adds the head
records later, so a segment that replays sends some records out of frame
order. A handoff model with the literal rule fails in five steps:

1. Run with segment 1 continued.
2. Lane 1 decodes word 0 of segment 1 without a point, so it is pinned.
3. Lane 1 decodes word 1, which holds the point and ends the segment. Its
   records after the point leave.
4. Lane 0 hands over the final context of segment 0.
5. Lane 1 decides to replay and replays words 0 and 1. Their head records
   leave after those of step 3.

This is not a fault of the design. The testbench already compares records
of one segment in frame order within each value of the replayed bit, with
replayed records allowed to follow the others. The final model checks that
rule, and the interface document must state it in place of its present
sentence.

The drafts had the model faults below, all fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Fix
   * - lane_pipe: "start run" opened segments with the busy status clear, so
       the busy invariant failed at once. The start state itself was sound,
       and its undefined fields are idle fields.
     - The push sets the busy status, as seg_push does in the lane and opens
       the gate in the scheduler
   * - lane_pipe: a stopped hunt with an empty head replayed from an
       undefined head pointer
     - The head pointer is read only for a non-empty head
   * - lane_pipe: a receiving register in every lane and one more on the
       hop to lane 0 freed the sender's register before the decision, a
       buffer that the design does not have
     - The decision reads the predecessor's register directly and frees it
   * - Both: a keep needed an empty head, where the design keeps any head of
       idle levels and frees it without a replay
     - Keep is open once the point is known and frees the head
   * - Both: the decision could be taken as soon as the point was found
     - The decision waits as in section 2
   * - handoff: the word that holds the point was freed at once, and
       segments of different lanes were opened out of order
     - That word is pinned with the head, and segments are pushed in order

To bring handoff.m under five minutes, the run length fell from six
segments to five, segment 0's flag was fixed, and the idle context and idle
head became a choice at the decision in place of two state bits. lane_pipe.m
lost its fixed flag in the same way.

5 What is left out
==================

The models leave out the cases below, which stay with the testbench.

- lane_pipe.m stops a hunting lane whose reader meets a skipped head of the
  lane's earlier segment, until the context arrives. The design instead
  lets the new head span that skip and replays across it, so that path of
  the RTL is not checked, and the model holds one stall that the
  specification does not state.
- handoff.m keeps the buffer as a count of words, so the rule that credit
  is returned only for free addresses in order ahead of the writer is
  checked in lane_pipe.m alone, at two lanes.
- Neither model reaches a third open segment per lane (the lane's two-entry
  queue), the four-cycle request age, the staging registers, the record
  queue depth or the results arbiter.
- Frame contents are not modelled. A record stands for its word, so the
  straddle flag and the order of frames inside a word are not checked.
- The four-cycle handoff bound is met by construction, because the model
  reads the register in the next cycle. The path delay across the macros
  is a timing check.
- Resets and run aborts are not modelled. A run ends only when every
  segment has closed.
