// -----------------------------------------------------------------------------
// sbd_resync.sv : synchronization point of a continued segment (interface 7)
// -----------------------------------------------------------------------------
// Looks for the first synchronization point of a segment: the end of one
// character time of high level (UART), of 11 Tn samples of high level
// (CAN FD), a change of CS (SPI) or a start or stop condition (I2C). The two
// sample rules of SPI and I2C need the previous sample, so they apply from the
// segment's second sample on. While the lane hunts, every sample before the
// point is held, so the framers stay idle and only follow the line. The unit
// also records whether all held samples showed idle levels, for the keep
// decision.
//
// The unit works on an entry as it moves from the lane's entry FIFO into the
// head register, one cycle ahead of its decode, and registers the entry's
// hold mask, found flag and point offset with the head. The decode loop then
// starts from the hold mask's flops. Entries of the first pass reach the
// head in order and each is decoded before the next one enters, so the
// state after the head entry is the state the lane asks for at its pop.
// Replayed entries step nothing; their found flag and offset are the
// state's, which no first-pass entry changes during a replay.
module sbd_resync
  import sbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  lane_cfg_t              cfg,
  input  logic                   clear,      // a segment starts
  input  logic                   load,       // an entry moves into the head register
  input  logic                   replay,     // the entry is replayed
  input  logic                   hunting,    // hold samples before the point
  input  logic [31:0]            entry,
  input  logic [17:0]            entry_index,
  // registered with the head entry
  output logic [7:0]             hold,
  output logic [7:0]             hold_d,     // what hold takes at the clock edge
  output logic                   found_now,  // found, up to and including the head entry
  output logic [20:0]            sync_off_now,
  // state after the first-pass entries loaded so far
  output logic                   found,
  output logic [20:0]            sync_off,
  output logic [17:0]            sync_entry,
  output logic                   head_idle
);

  logic [3:0]  prev;
  logic        prev_valid;
  logic [19:0] need;

  logic [3:0]  prev_next;
  logic [19:0] need_next;
  logic        idle_next;
  logic [7:0]  hold_next;
  logic        found_next;
  logic [20:0] off_next;
  logic        step;

  assign step = load && !replay;

  // The high run is kept as the samples still missing to one character time
  // (UART) or 11 Tn (CAN FD). Whether it ends at each sample of the next
  // entry is registered with it, so the hold mask starts from flops.
  logic [7:0] need_met;

  function automatic logic [7:0] met(input logic [19:0] missing);
    logic [7:0] r;
    for (int i = 0; i < 8; i++)
      r[i] = (missing[19:4] == 16'd0) && (missing[3:0] <= 4'(i + 1));
    return r;
  endfunction

  always_comb begin
    logic [3:0]  p;
    logic        pv;
    logic        f;
    logic        idle_all;
    logic        no_low;
    logic [3:0]  since_low;
    p            = prev;
    pv           = prev_valid;
    f            = found;
    idle_all     = head_idle;
    no_low       = 1'b1;
    since_low    = 4'd0;
    off_next     = sync_off;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] smp;
      logic       at_point;
      logic       idle_level;
      smp = entry[4*i +: 4];
      if (smp[0])
        since_low = since_low + 4'd1;
      else begin
        no_low    = 1'b0;
        since_low = 4'd0;
      end
      unique case (cfg.protocol)
        PROTOCOL_SPI: begin
          at_point   = pv && (smp[1] != p[1]);
          idle_level = smp[1];
        end
        PROTOCOL_I2C: begin
          at_point   = pv && smp[0] && p[0] && (smp[1] != p[1]);
          idle_level = smp[0] && smp[1];
        end
        default: begin
          at_point   = no_low && need_met[i];
          idle_level = smp[0];
        end
      endcase
      if (!f && at_point) begin
        f            = 1'b1;
        off_next     = {entry_index, 3'(i)};
      end
      hold_next[i] = hunting && !replay && !f;
      if (hold_next[i] && !idle_level)
        idle_all = 1'b0;
      p  = smp;
      pv = 1'b1;
    end
    found_next = f;
    prev_next = p;
    if (no_low)
      need_next = (need < 20'd8) ? 20'd0 : need - 20'd8;
    else if (cfg.char_time > {16'd0, since_low})
      need_next = cfg.char_time - {16'd0, since_low};
    else
      need_next = 20'd0;
    idle_next = idle_all;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev       <= 4'hF;
      prev_valid <= 1'b0;
      need       <= '0;
      need_met   <= '1;
      found      <= 1'b0;
      sync_off   <= '0;
      sync_entry <= '0;
      head_idle  <= 1'b1;
    end else if (clear) begin
      prev       <= 4'hF;
      prev_valid <= 1'b0;
      need       <= cfg.char_time;
      need_met   <= met(cfg.char_time);
      found      <= 1'b0;
      sync_off   <= '0;
      sync_entry <= '0;
      head_idle  <= 1'b1;
    end else if (step) begin
      prev       <= prev_next;
      prev_valid <= 1'b1;
      need       <= need_next;
      need_met   <= met(need_next);
      found      <= found_next;
      sync_off   <= off_next;
      if (found_next && !found)
        sync_entry <= entry_index;
      head_idle  <= idle_next;
    end
  end

  assign hold_d = load ? hold_next : hold;

  // Head-stage outputs. A replayed entry holds nothing and carries the
  // state's found flag and offset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold         <= '0;
      found_now    <= 1'b0;
      sync_off_now <= '0;
    end else if (load) begin
      hold         <= hold_next;
      found_now    <= replay ? found : found_next;
      sync_off_now <= replay ? sync_off : off_next;
    end
  end

endmodule
