// -----------------------------------------------------------------------------
// framer_lane_entry_any_idle.assume.sv : lane entry without the idle level
// -----------------------------------------------------------------------------

`include "framer_lane_entry.assume.sv"

module framer_lane_entry_any_idle_assume
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  can_events_t events,
  input  logic [7:0]  hold,
  input  logic        hold_lead,
  output logic        holds
);

  framer_lane_entry_assume #(
    .IDLE_HIGH (1'b0)
  ) u_entry (
    .cfg       (cfg),
    .state_in  (state_in),
    .events    (events),
    .hold      (hold),
    .hold_lead (hold_lead),
    .holds     (holds)
  );

endmodule
