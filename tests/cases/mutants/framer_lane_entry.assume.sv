// -----------------------------------------------------------------------------
// framer_lane_entry.assume.sv : framer inputs that a lane can present
// -----------------------------------------------------------------------------

module framer_lane_entry_assume
  import sbd_pkg::*;
#(
  parameter bit IDLE_HIGH = 1'b1
)
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  can_events_t events,
  input  logic [7:0]  hold,
  input  logic        hold_lead,
  input  logic        wait_end,
  output logic        holds
);

  // Events of the entry's own line. A second pass takes only the line and
  // change events from its entry, and the tables from the next one.
  can_events_t expected;
  logic        events_match;

  sbd_canfd_events u_events (
    .cfg    (cfg),
    .line   (events.line),
    .events (expected)
  );

  always_comb begin
    if (state_in.again)
      events_match = events.change == expected.change
                  && events.strobe_n == expected.strobe_n
                  && events.strobe_d == expected.strobe_d
                  && events.first_n == expected.first_n
                  && events.first_d == expected.first_d
                  && events.low_before == expected.low_before
                  && events.since == expected.since;
    else
      events_match = events == expected;
  end

  // Hold mask of the hunt: a leading run, high where it ends inside the entry
  logic leading;
  logic held_high;

  assign leading   = ((hold + 8'd1) & hold) == 8'd0;
  assign held_high = (hold == 8'hFF) || ((events.line & hold) == hold);

  // An idle state never asks for a second pass, and follows a high sample
  // unless the pass before it held every sample and this entry is held from
  // its start
  logic idle_high;

  assign idle_high = !IDLE_HIGH || state_in.mode != 2'd0 || (!state_in.again && (state_in.prev[0] || hold[0]));

  // The point's wait end comes on a replay's first pass, which holds
  // nothing, and the point ends a high run that covers the entry's first
  // sample and the one before it
  logic point_pass;

  assign point_pass = !wait_end || (!state_in.again && hold == 8'd0
                                    && state_in.prev[0] && events.line[0]);

  assign holds = events_match && leading && held_high
              && (hold_lead == (hold[0] && !state_in.again)) && idle_high && point_pass;

endmodule
