// -----------------------------------------------------------------------------
// sbd_record.sv : record assembly, matching and the lane's record queue
// -----------------------------------------------------------------------------
// A decoded frame is taken into the capture register beside the decoder,
// moves to the frame register, is matched, packed into the 128-bit record
// (interface section 3) and queued. With MATCH[4] set a frame
// that hits no term is dropped here. The queue offers its oldest record to the
// results arbiter.

module sbd_record
  import sbd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic [1:0]    protocol,
  input  logic [3:0]    match_enable,
  input  logic          matched_only,
  input  logic [319:0]  term_value,
  input  logic [319:0]  term_mask,
  // from the decoder
  input  logic          frame_valid,
  input  frame_t        frame_in,
  input  logic          replay,
  input  logic          in_window,
  input  logic          head_open,
  input  logic          redo,
  input  logic          held_open,
  output logic          withhold,
  input  logic          park,
  input  logic          parked,
  input  logic          park_dropped,
  input  logic          continued,
  input  logic          point_found,
  input  logic [20:0]   point_off,
  input  logic [7:0]    segment,
  output logic          frame_ready,
  // to the results arbiter
  output logic          rec_valid,
  output logic [127:0]  rec_data,
  input  logic          rec_ready,
  output logic          busy
);

  localparam int Depth = 2;

  // ---------------------------------------------------------------------------
  // Capture and frame registers
  // ---------------------------------------------------------------------------
  // The capture register takes the decoder's frame, so that the decode loop
  // ends in registers that can stand beside the framer. The frame register
  // after it feeds the match terms, whose values come from the
  // configuration registers and draw the match logic away from the lane;
  // the wire between the two carries no logic.
  logic        c_valid;
  frame_t      c;
  logic        c_replay;
  logic        c_window;
  logic        c_open;
  logic        c_redo;
  logic        c_held;
  logic        c_continued;
  logic        c_found;
  logic [20:0] c_point;
  logic [7:0]  c_segment;
  logic        f_ready;

  logic        f_valid;
  frame_t      f;
  logic        f_replay;
  logic        f_window;
  logic        f_redo;
  logic        f_held;
  logic        f_drop;
  logic        f_park;
  logic        f_continued;
  logic        f_found;
  logic [20:0] f_point;
  logic [7:0]  f_segment;
  logic        f_move;

  logic [1:0] count;
  logic       queue_full;

  // A first-pass frame with an error that starts in the tail's window of a
  // head still waiting for its keep-or-replay decision is dropped, or parked
  // in the record register until the lane decides it (park). A dropped
  // frame is recorded by the replay. While the lane holds the head open,
  // every first-pass frame is dropped, and the replay records every frame
  // it decodes.
  logic drop;

  assign withhold = c_valid && !c_replay && c_open && c_window && (c.fe || c.ce);
  assign drop     = (withhold && !park) || (!c_replay && c_held);

  logic       r_valid;
  logic       r_keep;
  logic       r_park;
  logic       r_ready;
  logic       r_wait;
  logic       r_gone;

  assign queue_full  = count == 2'(Depth);
  assign r_wait      = r_park && parked;
  assign r_gone      = r_park && park_dropped;
  assign r_ready     = !r_valid || !r_keep || r_gone || (!queue_full && !r_wait);
  assign f_move      = f_valid && r_ready;
  assign f_ready     = !f_valid || r_ready;
  assign frame_ready = !c_valid || f_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid     <= 1'b0;
      c           <= '0;
      c_replay    <= 1'b0;
      c_window    <= 1'b0;
      c_open      <= 1'b0;
      c_redo      <= 1'b0;
      c_held      <= 1'b0;
      c_continued <= 1'b0;
      c_found     <= 1'b0;
      c_point     <= '0;
      c_segment   <= '0;
    end else if (clear) begin
      c_valid <= 1'b0;
    end else if (frame_ready) begin
      // The capture loads on every decode, valid or not, to keep the late
      // emit decision off the load enable; only c_valid carries it.
      c_valid     <= frame_valid;
      c           <= frame_in;
      c_replay    <= replay;
      c_window    <= in_window;
      c_open      <= head_open;
      c_redo      <= redo;
      c_held      <= held_open;
      c_continued <= continued;
      c_found     <= point_found;
      c_point     <= point_off;
      c_segment   <= segment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid    <= 1'b0;
      f           <= '0;
      f_replay    <= 1'b0;
      f_window    <= 1'b0;
      f_redo      <= 1'b0;
      f_held      <= 1'b0;
      f_drop      <= 1'b0;
      f_park      <= 1'b0;
      f_continued <= 1'b0;
      f_found     <= 1'b0;
      f_point     <= '0;
      f_segment   <= '0;
    end else if (clear) begin
      f_valid <= 1'b0;
    end else if (f_ready) begin
      f_valid     <= c_valid;
      f           <= c;
      f_replay    <= c_replay;
      f_window    <= c_window;
      f_redo      <= c_redo;
      f_held      <= c_held;
      f_drop      <= drop;
      f_park      <= park;
      f_continued <= c_continued;
      f_found     <= c_found;
      f_point     <= c_point;
      f_segment   <= c_segment;
    end
  end

  // ---------------------------------------------------------------------------
  // Matching and packing
  // ---------------------------------------------------------------------------
  // A frame is replayed when it straddles, or the segment has no point yet,
  // or it began before the point (interface section 7). During a replay only
  // those frames are recorded; the others were recorded in the first pass.
  logic head_frame;
  logic f_replayed;

  assign head_frame = f.straddle || !f_found || (f.start_off < f_point);
  assign f_replayed = f_continued && head_frame;

  logic [3:0]   hit;
  logic [127:0] record;
  logic         keep;

  sbd_match u_match (
    .id         (f.id),
    .data       (f.data),
    .enable     (match_enable),
    .term_value (term_value),
    .term_mask  (term_mask),
    .hit        (hit)
  );

  always_comb begin
    record = '0;
    record[127:126] = protocol;
    record[125:122] = hit;
    record[121:118] = (f.length > 7'd15) ? 4'd15 : f.length[3:0];
    record[117]     = f.flag;
    record[116]     = f_replayed;
    record[115]     = f.straddle;
    record[114]     = f.fe;
    record[113]     = f.ce;
    record[112:105] = f_segment;
    record[104:84]  = f.start_off;
    record[79:64]   = f.id;
    record[63:0]    = f.data;
  end

  assign keep = (!matched_only || (hit != 4'd0)) && !f_drop
              && (!f_replay || head_frame || (f_redo && f_window) || f_held);

  // Checked in simulation: no first-pass frame is queued while the head is
  // held open, and a replay that records past the window follows a drop
  a_held_first: assert property (@(posedge clk) disable iff (!rst_n)
    (f_valid && f_held && !f_replay) |-> !keep);

  a_held_redo: assert property (@(posedge clk) disable iff (!rst_n)
    (f_valid && f_held) |-> f_redo);

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------
  // The match terms come from the ring clock's configuration registers, so
  // the match result is registered before it steers the queue.
  logic [127:0] r_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_keep  <= 1'b0;
      r_park  <= 1'b0;
      r_data  <= '0;
    end else if (clear) begin
      r_valid <= 1'b0;
    end else if (r_ready) begin
      r_valid <= f_move;
      if (f_move) begin
        r_keep <= keep;
        r_park <= f_park;
        r_data <= record;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------
  logic [127:0] slot [Depth];
  logic         push;
  logic         pop;

  assign push      = r_valid && r_keep && !r_gone && !r_wait && !queue_full;
  assign pop       = rec_valid && rec_ready;
  assign rec_valid = count != 2'd0;
  assign rec_data  = slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      unique case ({push, pop})
        2'b10: begin
          slot[count[0]] <= r_data;
          count          <= count + 2'd1;
        end
        2'b01: begin
          slot[0] <= slot[1];
          count   <= count - 2'd1;
        end
        2'b11: begin
          if (count == 2'd1)
            slot[0] <= r_data;
          else begin
            slot[0] <= slot[1];
            slot[1] <= r_data;
          end
        end
        default: ;
      endcase
    end
  end

  assign busy = c_valid || f_valid || r_valid || (count != 2'd0);

endmodule
