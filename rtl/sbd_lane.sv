// -----------------------------------------------------------------------------
// sbd_lane.sv : one decode lane (specification sections 2 and 4)
// -----------------------------------------------------------------------------
// A lane owns a 512-entry sample buffer, a two-entry segment queue, the decode
// pipeline, the handoff registers and a record queue. Segments are decoded in
// order. A continued segment is first decoded while hunting for its
// synchronization point, with its head pinned in the buffer; when the previous
// segment's final context arrives the head is kept or replayed from that
// context. A head that fills the buffer is replayed at once and decoding goes
// on from the replayed state.
//
// Pipeline: issue (read address) -> macro read -> read register (plain, no
// logic at the macro pins) -> entry FIFO -> decode (framers, resync) -> frame
// register -> match and record queue.

module sbd_lane
  import sbd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run_clear,

  // Static configuration
  input  lane_cfg_t                cfg,
  input  logic [3:0]               match_enable,
  input  logic                     matched_only,
  input  logic [319:0]             term_value,
  input  logic [319:0]             term_mask,

  // Scheduler
  input  logic                     seg_push,
  input  logic [7:0]               seg_number,
  input  logic [16:0]              seg_length,
  input  logic                     seg_continued,
  input  logic                     seg_successor_continued,
  output logic                     seg_room,
  output logic                     credit_return,
  output logic                     lane_busy,

  // Selector
  input  logic                     buf_wr_valid,
  input  logic [31:0]              buf_wr_data,

  // Handoff to the successor lane
  output logic                     ctx_out_valid,
  output dec_state_t               ctx_out_data,
  input  logic                     ctx_out_ready,
  input  logic                     succ_clock_on,

  // Handoff from the predecessor lane
  input  logic                     ctx_in_valid,
  input  dec_state_t               ctx_in_data,
  output logic                     ctx_in_ready,

  // Results
  output logic                     rec_valid,
  output logic [127:0]             rec_data,
  input  logic                     rec_ready
);

  // ---------------------------------------------------------------------------
  // Control states
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    C_IDLE    = 3'd0,
    C_RUN     = 3'd1,
    C_WAITCTX = 3'd2,
    C_REPLAY  = 3'd3,
    C_DONE    = 3'd4
  } ctrl_t;

  ctrl_t ctrl;

  // ---------------------------------------------------------------------------
  // Configuration, registered in the lane's own clock
  // ---------------------------------------------------------------------------
  // The copy keeps the paths from the configuration registers out of the
  // decode loop. It loads only while the lane is idle: a ring reset clears
  // the configuration a few cycles before run_clear arrives, and a segment
  // must be decoded and judged with the configuration it started with.
  lane_cfg_t cfg_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cfg_q <= '0;
    else if (ctrl == C_IDLE)
      cfg_q <= cfg;
  end

  // ---------------------------------------------------------------------------
  // Segment queue
  // ---------------------------------------------------------------------------
  logic [7:0]  q_number    [2];
  logic [16:0] q_length    [2];
  logic        q_continued [2];
  logic        q_successor [2];
  logic [1:0]  q_count;
  logic        q_pop;

  assign seg_room = q_count != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_count <= '0;
      for (int i = 0; i < 2; i++) begin
        q_number[i]    <= '0;
        q_length[i]    <= '0;
        q_continued[i] <= 1'b0;
        q_successor[i] <= 1'b0;
      end
    end else if (run_clear) begin
      q_count <= '0;
    end else begin
      if (q_pop) begin
        q_number[0]    <= q_number[1];
        q_length[0]    <= q_length[1];
        q_continued[0] <= q_continued[1];
        q_successor[0] <= q_successor[1];
      end
      if (seg_push) begin
        logic [1:0] at;
        at = q_count - 2'(q_pop);
        q_number[at[0]]    <= seg_number;
        q_length[at[0]]    <= seg_length;
        q_continued[at[0]] <= seg_continued;
        q_successor[at[0]] <= seg_successor_continued;
      end
      q_count <= q_count + 2'(seg_push) - 2'(q_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample buffer and pointers (entries)
  // ---------------------------------------------------------------------------
  // Positions count entries modulo 2^16 and the macro address is the low
  // nine bits. Every distance in use is below 2^15, so positions are
  // compared only for equality or through 16-bit differences. The skips
  // that a long wait beside a pinned head adds up to may wrap them.
  // A pinned head occupies head_size positions from head_start once its
  // point and tail are read. When the writer comes round to such a head it
  // skips it, and the reader follows the same skip, so the rest of the
  // buffer stays in use. A head that begins before a skip still ahead of
  // the reader spans that skip (the old head's addresses), and its replay
  // follows it. Credit is returned only for addresses that lie free, in
  // order, ahead of the writer.
  logic [15:0] wp;          // next position the selector writes
  logic [15:0] rp;          // next position of the first pass to read
  logic [9:0]  avail;       // entries written and not yet read
  logic [15:0] cons_pos;    // next position the first pass decodes
  logic [15:0] head_start;
  logic [15:0] head_size;
  logic        head_pinned;
  logic        head_fixed;  // the synchronization point and tail are read
  logic        fix_pending; // head_size is formed in the next cycle
  logic [9:0]  fix_limit;
  logic        skip_valid;
  logic [15:0] skip_at;
  logic [15:0] skip_dist;
  logic [15:0] write_pos;
  logic [15:0] read_pos;
  logic        head_frag;
  logic [15:0] frag_at;
  logic [15:0] frag_dist;
  logic [15:0] frag_from;   // head entries ahead of the skip
  logic [15:0] frag_base;   // head_start + frag_dist
  logic [15:0] replay_pos;
  logic [10:0] granted;     // entries the writer may still write

  logic        issue;
  logic [8:0]  issue_addr;
  logic [31:0] read_data;

  sbd_sram_2p_512x32 u_buf (
    .write_clk  (clk),
    .write_en   (buf_wr_valid),
    .write_addr (write_pos[8:0]),
    .write_data (buf_wr_data),
    .read_clk   (clk),
    .read_en    (issue),
    .read_addr  (issue_addr),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Current segment
  // ---------------------------------------------------------------------------
  logic [7:0]  cur_number;
  logic [18:0] cur_entries;
  logic        cur_continued;
  logic        cur_successor;
  logic [18:0] e_issue;     // entries of the first pass issued
  logic [18:0] e_rep;       // entries of the replay issued
  logic [18:0] rep_end;
  logic [18:0] tail_end;    // replay end once the tail is read
  logic        tail_read;   // the first pass has read the tail
  logic        hunt_mode;   // first pass of a continued segment, before any replay
  logic        head_done;   // keep or replay is complete
  logic        ctx_sent;
  logic        redo;        // a first-pass record of the tail was dropped for the replay
  logic        withhold;    // the record capture drops such a record
  logic        held_open;   // the head stays open and first-pass records are dropped
  logic        park_start;  // a window record waits until the two waits meet
  logic        parked;
  logic        park_dropped;
  logic        park_force;
  logic        park_hold;   // the tail stays open while a record is parked
  logic        tail_done;   // the tail is read and closes the head
  logic        tail_sent;   // the same, known without the decoder state

  // ---------------------------------------------------------------------------
  // Read pipeline and entry FIFO
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [17:0] index;
    logic [15:0] pos;
    logic        replay;
  } tag_t;

  logic        p1_valid;
  tag_t        p1_tag;
  logic        p2_valid;
  tag_t        p2_tag;
  logic [31:0] p2_data;

  logic [31:0] fifo_data [4];
  tag_t        fifo_tag  [4];
  logic [1:0]  fifo_rd;
  logic [1:0]  fifo_wr;
  logic [2:0]  fifo_count;
  logic        pop;
  logic        room;
  logic        drained;

  logic        head_valid;
  logic        head_load;
  logic        second;

  assign room    = (fifo_count + 3'(p1_valid) + 3'(p2_valid)) < 3'd4;
  assign drained = !p1_valid && !p2_valid && (fifo_count == 3'd0) && !head_valid && !second;

  logic        run_issue;
  logic        rep_issue;
  logic        buffer_full;

  // The head fills the buffer: the writer is held at the head and all is read
  assign buffer_full = head_pinned && (avail == 10'd0)
                     && (head_fixed ? (head_size > 16'd508)
                                    : ((wp - head_start) >= 16'd512));
  assign run_issue   = (ctrl == C_RUN) && room && (avail != 10'd0) && (e_issue != cur_entries);
  assign rep_issue   = (ctrl == C_REPLAY) && room && (e_rep != rep_end);
  assign issue       = run_issue || rep_issue;
  assign issue_addr  = rep_issue ? replay_pos[8:0] : read_pos[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_tag   <= '0;
      p2_valid <= 1'b0;
      p2_tag   <= '0;
    end else if (run_clear) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
      p1_tag   <= rep_issue ? {e_rep[17:0], replay_pos, 1'b1} : {e_issue[17:0], read_pos, 1'b0};
      p2_valid <= p1_valid;
      p2_tag   <= p1_tag;
    end
  end

  // Read data is registered at the macro pins with no logic between
  always_ff @(posedge clk) begin
    p2_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd    <= '0;
      fifo_wr    <= '0;
      fifo_count <= '0;
      for (int i = 0; i < 4; i++) begin
        fifo_data[i] <= '0;
        fifo_tag[i]  <= '0;
      end
    end else if (run_clear) begin
      fifo_rd    <= '0;
      fifo_wr    <= '0;
      fifo_count <= '0;
    end else begin
      if (p2_valid) begin
        fifo_data[fifo_wr] <= p2_data;
        fifo_tag[fifo_wr]  <= p2_tag;
        fifo_wr            <= fifo_wr + 2'd1;
      end
      if (head_load)
        fifo_rd <= fifo_rd + 2'd1;
      fifo_count <= fifo_count + 3'(p2_valid) - 3'(head_load);
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the FIFO
  // ---------------------------------------------------------------------------
  // The entry being decoded and its CAN FD line events stand in registers, so
  // the decode loop starts from flops and not from the FIFO read mux.
  logic [31:0] fifo_head;
  logic [7:0]  fifo_line;
  can_events_t fifo_events;
  logic [31:0] head_entry;
  tag_t        head_tag;
  can_events_t head_events;

  assign fifo_head = fifo_data[fifo_rd];
  assign head_load = (fifo_count != 3'd0) && (!head_valid || pop);

  for (genvar i = 0; i < 8; i++) begin : g_fifo_line
    assign fifo_line[i] = fifo_head[4*i];
  end

  sbd_canfd_events u_canfd_events (
    .cfg    (cfg_q),
    .line   (fifo_line),
    .events (fifo_events)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_tag   <= '0;
    end else if (run_clear) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head_tag   <= fifo_tag[fifo_rd];
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_entry  <= fifo_head;
      head_events <= fifo_events;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  dec_state_t  ds;
  logic [31:0] pass_entry;
  logic [31:0] entry;
  tag_t        tag;
  logic [20:0] offset;
  logic        frame_ready;

  assign entry  = pass_entry;
  assign tag    = head_tag;

  // A CAN FD entry with a third bit sample is decoded over two cycles, and an
  // SPI or I2C entry in which several frames end takes one pass per frame.
  // The head moves on after the first pass, and the later passes take the
  // entry from a copy, so the pop depends on registers only. The UART framer
  // passes the flag (ds.again) on from the cleared state, so the pass select
  // is taken from the register with no protocol term. The hold mask of the
  // pass is selected a cycle ahead (pass_hold, below), as the events are.
  logic        decode;
  logic [7:0]  hold;
  tag_t        held_tag;
  logic [7:0]  held_hold;
  can_events_t held_events;
  tag_t        pass_tag;
  logic [7:0]  pass_hold;
  can_events_t pass_events;

  assign second      = ds.again;
  assign decode      = frame_ready && (head_valid || second);
  assign pop         = frame_ready && head_valid && !second;
  assign pass_tag    = second ? held_tag : tag;
  assign offset      = {pass_tag.index, 3'd0};

  // A second pass decodes the bit sample held in the decoder state, so it
  // reads only the line and change events of the held copy. The tables after
  // a bit sample, and the CRC delimiter strobes that only a first pass reads,
  // come from the head unselected, which keeps the pass select off 464 bits
  // at the start of the decode loop. The line and change events
  // of the pass, the head's or the held copy's, are selected a cycle ahead
  // into registers of their own (pass_sel, below), so the pass select is off
  // the decode loop too.
  can_events_t pass_sel;

  always_comb begin
    pass_events            = head_events;
    pass_events.line       = pass_sel.line;
    pass_events.change     = pass_sel.change;
    pass_events.strobe_n   = pass_sel.strobe_n;
    pass_events.strobe_d   = pass_sel.strobe_d;
    pass_events.first_n    = pass_sel.first_n;
    pass_events.first_d    = pass_sel.first_d;
    pass_events.low_before = pass_sel.low_before;
    pass_events.since      = pass_sel.since;
  end

  logic        held_found;
  logic [20:0] held_off;
  logic        found_now;
  logic [20:0] sync_off_now;

  always_ff @(posedge clk) begin
    if (pop) begin
      held_tag    <= tag;
      held_events <= head_events;
      held_found  <= found_now;
      held_off    <= sync_off_now;
    end
  end

  // A later pass also holds the samples of the frames taken before it
  logic [7:0] taken;

  always_ff @(posedge clk) begin
    if (decode)
      held_hold <= pass_hold | taken;
  end

  logic [7:0]  line;
  for (genvar i = 0; i < 8; i++) begin : g_line
    assign line[i] = entry[4*i];
  end

  // Synchronization point. The unit takes each entry as it loads into the
  // head register and registers the entry's hold mask, found flag and point
  // offset with it (hunt_mode is steady while entries are in flight: it
  // changes only at a segment start and at the keep-or-replay decision, when
  // the pipeline is drained).
  logic        found;
  logic [7:0]  hold_d;
  logic [20:0] sync_off;
  logic [17:0] sync_entry;
  logic        head_idle;
  logic        seg_start;

  sbd_resync u_resync (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg          (cfg_q),
    .clear        (seg_start || run_clear),
    .load         (head_load),
    .replay       (fifo_tag[fifo_rd].replay),
    .hunting      (hunt_mode),
    .entry        (fifo_head),
    .entry_index  (fifo_tag[fifo_rd].index),
    .hold         (hold),
    .hold_d       (hold_d),
    .found_now    (found_now),
    .sync_off_now (sync_off_now),
    .found        (found),
    .sync_off     (sync_off),
    .sync_entry   (sync_entry),
    .head_idle    (head_idle)
  );

  // Framers
  logic       hold_lead;
  logic       wait_end;
  dec_state_t uart_next, spi_next, i2c_next, can_next;
  logic       uart_emit, spi_emit, i2c_emit, can_emit;
  logic [7:0] spi_taken, i2c_taken;
  logic       can_again;
  frame_t     uart_frame, spi_frame, i2c_frame, can_frame;

  sbd_framer_uart u_uart (
    .cfg       (cfg_q),
    .state_in  (ds),
    .line      (line),
    .hold      (pass_hold),
    .offset    (offset),
    .state_out (uart_next),
    .emit      (uart_emit),
    .frame     (uart_frame)
  );

  sbd_framer_spi u_spi (
    .cfg       (cfg_q),
    .state_in  (ds),
    .entry     (entry),
    .hold      (pass_hold),
    .offset    (offset),
    .state_out (spi_next),
    .emit      (spi_emit),
    .frame     (spi_frame),
    .taken     (spi_taken)
  );

  sbd_framer_i2c u_i2c (
    .state_in  (ds),
    .entry     (entry),
    .hold      (pass_hold),
    .offset    (offset),
    .state_out (i2c_next),
    .emit      (i2c_emit),
    .frame     (i2c_frame),
    .taken     (i2c_taken)
  );

  sbd_framer_canfd u_canfd (
    .cfg       (cfg_q),
    .state_in  (ds),
    .events    (pass_events),
    .hold      (pass_hold),
    .hold_lead (hold_lead),
    .wait_end  (wait_end),
    .offset    (offset),
    .state_out (can_next),
    .emit      (can_emit),
    .frame     (can_frame),
    .again     (can_again)
  );

  dec_state_t ds_next;
  logic       emit;
  frame_t     frame;

  always_comb begin
    unique case (cfg_q.protocol)
      PROTOCOL_UART: begin ds_next = uart_next; emit = uart_emit; frame = uart_frame; taken = '0;        end
      PROTOCOL_SPI:  begin ds_next = spi_next;  emit = spi_emit;  frame = spi_frame;  taken = spi_taken; end
      PROTOCOL_I2C:  begin ds_next = i2c_next;  emit = i2c_emit;  frame = i2c_frame;  taken = i2c_taken; end
      default:       begin ds_next = can_next;  emit = can_emit;  frame = can_frame;  taken = '0;        end
    endcase
  end

  // Head frames are told apart in the record stage, off the decode loop
  logic        eff_found;
  logic [20:0] eff_off;
  logic        frame_valid;

  // A second pass takes the found flag and offset held with its entry; a
  // replayed entry carries the state's, which the unit registers with it
  assign eff_found   = second ? held_found : found_now;
  assign eff_off     = second ? held_off : sync_off_now;
  assign frame_valid = decode && emit;

  // ---------------------------------------------------------------------------
  // Context
  // ---------------------------------------------------------------------------
  function automatic logic frame_open(input dec_state_t s, input logic [1:0] protocol);
    unique case (protocol)
      PROTOCOL_UART: return s.st > 5'd1;
      PROTOCOL_SPI:  return s.st[0];
      PROTOCOL_I2C:  return s.st[0];
      default:       return s.mode == 2'd2;
    endcase
  endfunction

  // The context stays in the sender's handoff register until this lane takes
  // it at its keep-or-replay decision. The sender goes on with its next
  // segment meanwhile, and waits only before it sends its next context.
  logic ctx_take;
  logic ctx_send;

  assign ctx_in_ready = ctx_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_out_valid <= 1'b0;
      ctx_out_data  <= '0;
    end else if (run_clear) begin
      ctx_out_valid <= 1'b0;
    end else begin
      if (ctx_send) begin
        ctx_out_valid <= cur_successor;
        ctx_out_data  <= ds;
      end else if (ctx_out_valid && ctx_out_ready && succ_clock_on) begin
        ctx_out_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic all_read;
  logic keep;

  assign all_read  = e_issue == cur_entries;
  assign keep      = found && head_idle && !frame_open(ctx_in_data, cfg_q.protocol)
                   && (tail_read || !all_read) && !redo && !withhold;
  assign seg_start = (ctrl == C_IDLE) && (q_count != 2'd0);
  assign q_pop     = seg_start;
  assign ctx_take  = (ctrl == C_WAITCTX) && ctx_in_valid;

  // The final context is due at the end of the first pass once the head
  // needs no replay or its tail is read, else at the end of the replay. A
  // tail that runs past the segment end can hold a frame that is still open
  // there, which only the replay's state carries.
  logic run_end;
  logic replay_end;
  logic send_due;

  assign run_end    = (ctrl == C_RUN) && all_read && drained;
  assign replay_end = (ctrl == C_REPLAY) && (e_rep == rep_end) && drained;
  assign send_due   = !ctx_sent && ((run_end && (head_done || tail_sent))
                                 || (replay_end && all_read));
  assign ctx_send   = send_due && !ctx_out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl          <= C_IDLE;
      cur_number    <= '0;
      cur_entries   <= '0;
      cur_continued <= 1'b0;
      cur_successor <= 1'b0;
      e_issue       <= '0;
      e_rep         <= '0;
      rep_end       <= '0;
      hunt_mode     <= 1'b0;
      head_done     <= 1'b1;
      ctx_sent      <= 1'b0;
      head_start    <= '0;
      head_pinned   <= 1'b0;
    end else if (run_clear) begin
      ctrl        <= C_IDLE;
      head_pinned <= 1'b0;
      hunt_mode   <= 1'b0;
    end else begin
      if (run_issue)
        e_issue <= e_issue + 19'd1;
      if (rep_issue)
        e_rep <= e_rep + 19'd1;
      if (ctx_send)
        ctx_sent <= 1'b1;

      unique case (ctrl)
        C_IDLE: begin
          if (seg_start) begin
            cur_number    <= q_number[0];
            cur_entries   <= (q_length[0] == 17'd0) ? 19'h40000 : {q_length[0], 2'b00};
            cur_continued <= q_continued[0];
            cur_successor <= q_successor[0];
            e_issue       <= '0;
            hunt_mode     <= q_continued[0];
            head_done     <= !q_continued[0];
            ctx_sent      <= 1'b0;
            head_start    <= read_pos;
            head_pinned   <= q_continued[0];
            ctrl          <= C_RUN;
          end
        end
        C_RUN: begin
          if (run_end && !withhold && !parked && !(send_due && ctx_out_valid)) begin
            if (head_done)
              ctrl <= C_DONE;
            else
              ctrl <= C_WAITCTX;
          end else if (drained && buffer_full && !parked) begin
            ctrl <= C_WAITCTX;
          end
        end
        C_WAITCTX: begin
          if (ctx_in_valid) begin
            if (keep) begin
              head_pinned <= 1'b0;
              head_done   <= 1'b1;
              hunt_mode   <= 1'b0;
              if (all_read)
                ctrl <= C_DONE;
              else
                ctrl <= C_RUN;
            end else begin
              e_rep       <= '0;
              rep_end     <= (all_read && tail_done) ? tail_end : e_issue;
              ctrl        <= C_REPLAY;
            end
          end
        end
        C_REPLAY: begin
          if (replay_end && !(send_due && ctx_out_valid)) begin
            head_pinned <= 1'b0;
            head_done   <= 1'b1;
            hunt_mode   <= 1'b0;
            if (all_read)
              ctrl <= C_DONE;
            else
              ctrl <= C_RUN;
          end
        end
        C_DONE: begin
          head_pinned <= 1'b0;
          ctrl        <= C_IDLE;
        end
        default: ctrl <= C_IDLE;
      endcase
    end
  end

  // Decoder state. A CAN FD pass takes the framer's state through a single
  // select at the register. The other framers, the segment start, the
  // predecessor's context and the run clear are resolved ahead of that
  // select, off the CAN FD loop.
  dec_state_t other_next;
  dec_state_t ds_rest;
  logic       take_can;

  always_comb begin
    unique case (cfg_q.protocol)
      PROTOCOL_UART: other_next = uart_next;
      PROTOCOL_SPI:  other_next = spi_next;
      PROTOCOL_I2C:  other_next = i2c_next;
      default:       other_next = ds;
    endcase
    take_can = decode && cfg_q.protocol == PROTOCOL_CANFD;
    ds_rest  = decode ? other_next : ds;
    if (ctrl == C_IDLE && seg_start) begin
      take_can = 1'b0;
      ds_rest  = reset_state();
    end
    if (ctrl == C_WAITCTX && ctx_in_valid && !keep) begin
      take_can         = 1'b0;
      ds_rest          = ctx_in_data;
      ds_rest.straddle = frame_open(ctx_in_data, cfg_q.protocol);
    end
    if (run_clear) begin
      take_can = 1'b0;
      ds_rest  = reset_state();
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ds <= reset_state();
    else
      ds <= take_can ? can_next : ds_rest;
  end

  // Pass events a cycle ahead: pass_sel holds at every cycle what
  // "second ? held_events : head_events" gives, since second_d is what the
  // second-pass flag (ds.again) takes at the clock edge, and the two
  // copies take their own next values.
  logic        second_d;
  can_events_t head_events_d;
  can_events_t held_events_d;

  // The entry of the pass is selected the same way (pass_entry). A later
  // pass takes the entry of the pass before it, so no held copy is needed.
  // Its select (entry_again_d) follows only the SPI and I2C flags, which
  // keeps the CAN FD flag off 32 more loads. The CAN FD framer reads no
  // entry, so pass_entry may lag the head in a CAN FD run.
  logic        entry_again;
  logic        entry_again_d;
  logic [31:0] head_entry_d;
  logic [7:0]  held_hold_d;

  always_comb begin
    unique case (cfg_q.protocol)
      PROTOCOL_SPI: entry_again = spi_next.again;
      PROTOCOL_I2C: entry_again = i2c_next.again;
      default:      entry_again = 1'b0;
    endcase
    second_d      = decode ? ds_next.again : ds.again;
    entry_again_d = decode ? entry_again : ds.again;
    if (ctrl == C_IDLE && seg_start) begin
      second_d      = 1'b0;              // ds <= reset_state()
      entry_again_d = 1'b0;
    end
    if (ctrl == C_WAITCTX && ctx_in_valid && !keep) begin
      second_d      = ctx_in_data.again; // ds <= ctx_in_data
      entry_again_d = ctx_in_data.again;
    end
    if (run_clear) begin
      second_d      = 1'b0;              // ds <= reset_state()
      entry_again_d = 1'b0;
    end
    head_events_d = head_load ? fifo_events : head_events;
    held_events_d = pop ? head_events : held_events;
    head_entry_d  = head_load ? fifo_head : head_entry;
    held_hold_d   = decode ? (pass_hold | taken) : held_hold;
  end

  always_ff @(posedge clk) begin
    pass_sel   <= second_d ? held_events_d : head_events_d;
    pass_entry <= entry_again_d ? pass_entry : head_entry_d;
  end

  // The head's hold mask resets to zero with the lane, as does this copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_hold <= '0;
    else
      pass_hold <= second_d ? held_hold_d : hold_d;
  end

  // Checked in simulation: pass_hold is the pass's hold mask at every cycle
  a_pass_hold: assert property (@(posedge clk) disable iff (!rst_n)
    pass_hold == (second ? held_hold : hold));

  // Checked in simulation: at every pass, pass_sel holds the selected events.
  function automatic logic [58:0] pass_fields(input can_events_t e);
    return {e.line, e.change, e.strobe_n, e.strobe_d, e.first_n, e.first_d,
            e.low_before, e.since};
  endfunction

  a_pass_sel: assert property (@(posedge clk) disable iff (!rst_n)
    decode |-> pass_fields(pass_sel) == pass_fields(second ? held_events : head_events));

  // Checked in simulation: the first pass of a UART, SPI or I2C entry reads
  // the head entry.
  a_pass_entry: assert property (@(posedge clk) disable iff (!rst_n)
    (decode && !second && cfg_q.protocol != PROTOCOL_CANFD) |-> pass_entry == head_entry);

  // The CAN FD framer forces the idle state when a first pass holds its
  // first sample. hold_lead registers that term a cycle ahead, from the
  // head's next hold mask and the next second-pass flag, so the start
  // state's mode is formed from flops. The head's hold mask resets to zero
  // with the lane, as does hold_lead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_lead <= 1'b0;
    else
      hold_lead <= hold_d[0] && !second_d;
  end

  // Checked in simulation: at every pass, hold_lead is the pass's term.
  a_hold_lead: assert property (@(posedge clk) disable iff (!rst_n)
    decode |-> hold_lead == (pass_hold[0] && !second));

  // A replay ends a CAN FD wait after an error at the point, as the first
  // pass does, so the state it hands on agrees with the first pass after
  // the point. The flag marks the first pass over the replayed entry that
  // holds the point, registered a cycle ahead as hold_lead is. The samples
  // of that entry before the point are high, so no frame starts early.
  logic point_here;
  logic point_here_d;

  assign point_here_d = head_load ? (fifo_tag[fifo_rd].replay && found
                                     && fifo_tag[fifo_rd].index == sync_entry)
                                  : point_here;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_here <= 1'b0;
      wait_end   <= 1'b0;
    end else begin
      point_here <= point_here_d;
      wait_end   <= point_here_d && !second_d;
    end
  end

  // Checked in simulation: at every pass, wait_end is the pass's term.
  a_wait_end: assert property (@(posedge clk) disable iff (!rst_n)
    decode |-> wait_end == (point_here && !second));

  // Checked in simulation: in a CAN FD run the decoder state's field end
  // flags agree with its field and count at every pass.
  a_can_last: assert property (@(posedge clk) disable iff (!rst_n)
    (decode && cfg_q.protocol == PROTOCOL_CANFD)
      |-> ds.can_last == can_field_last(ds.count, ds.st, ds.crc21sel));

  // CAN FD data bit time within twice the nominal one (interface 4.2)
  logic within_bound;

  assign within_bound = cfg_q.protocol != PROTOCOL_CANFD
                     || {1'b0, cfg_q.data_bit_time} <= {cfg_q.bit_time, 1'b0};

  // A frame that began in the last pass (can_begun) began after the point,
  // as the CAN FD tail is at least one entry long
  function automatic logic head_frame_open(input dec_state_t s, input logic [1:0] protocol,
                                           input logic [20:0] point);
    return frame_open(s, protocol) && !s.can_begun && (s.straddle || s.start_off < point);
  endfunction

  // Checked in simulation: a replay that ends with its tail leaves no frame
  // open that began before the point. Beyond the BIT_TIME bound five data
  // bits can outlast 11 Tn, and such a frame is left open.
  a_tail_closed: assert property (@(posedge clk) disable iff (!rst_n)
    (within_bound && replay_end && all_read && tail_read) |-> !head_frame_open(ds, cfg_q.protocol, sync_off));

  // ---------------------------------------------------------------------------
  // Pointers and credit
  // ---------------------------------------------------------------------------
  logic              write_skip;
  logic [9:0]        head_limit;
  logic              release_head;
  logic signed [11:0] free_ahead;

  // Once the point is known every entry of the head has been written, so the
  // writer meets the head's first address only when it comes round to it.
  assign write_skip = head_pinned && head_fixed && (wp[8:0] == head_start[8:0]);
  assign write_pos  = write_skip ? wp + head_size : wp;

  // Checked in simulation: no write lands in a pinned head whose point is known
  a_head_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (buf_wr_valid && head_pinned && head_fixed)
      |-> ({1'b0, 9'(write_pos[8:0] - head_start[8:0])} >= head_size[9:0]) && (head_size[15:10] == 6'd0));
  assign read_pos   = (skip_valid && rp == skip_at) ? rp + skip_dist : rp;
  assign replay_pos = (head_frag && ({6'd0, e_rep[9:0]} >= frag_from)) ? frag_base + {6'd0, e_rep[9:0]}
                                                                     : head_start + {6'd0, e_rep[9:0]};

  // A decoded entry of the first pass stays pinned up to the end of the word
  // that ends the tail
  assign head_limit = ({3'd0, tag.index[8:2]} + 10'd1) << 2;

  // Tail of the head. A CAN FD frame can still be open at the point, in its
  // last EOF bits, and only the replay finishes it. It ends within
  // 4 Tn + 2 Td samples of the point (at most four nominal bits, or two data
  // bits and the nominal bits after them, follow the 11 Tn of high level).
  // A dominant EOF bit in that window reads as a start of frame to the first
  // pass, which finds an error in the flag after it within seven bits. The
  // tail covers the window, those seven bits and five entries for the record
  // to reach the capture register, so such a record is dropped while the
  // head is still open. Frames of the other protocols end at their point
  // at the latest.
  logic [18:0] window_samples;
  logic [21:0] tail_samples;
  logic [18:0] window_span;
  logic [15:0] tail_size;
  logic [15:0] tail_left;
  logic        tail_pop;

  assign window_samples = {1'b0, cfg_q.bit_time, 2'b00} + {2'b00, cfg_q.data_bit_time, 1'b0} + 19'd7;
  assign tail_samples   = {3'd0, window_samples} + {3'd0, cfg_q.bit_time, 3'b000}
                        - {6'd0, cfg_q.bit_time} + 22'd40;
  assign tail_pop       = pop && !tag.replay && head_pinned && found_now && !head_fixed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_size   <= '0;
      window_span <= '0;
    end else if (cfg_q.protocol == PROTOCOL_CANFD) begin
      tail_size   <= (tail_samples[21:19] != 3'd0) ? 16'hFFFF : tail_samples[18:3];
      window_span <= window_samples;
    end else begin
      tail_size   <= '0;
      window_span <= '0;
    end
  end

  // Dropped record of the tail. A first-pass record with an error whose
  // frame starts in the window may belong to a frame still open at the
  // point, so it is dropped and the head is replayed from the previous
  // state in any case. That replay records the window's frames as they
  // really are.
  //
  // After a dropped record the first pass reads on only where its later
  // decoding cannot depend on the previous state. A window frame that is six
  // dominant bits from its start of frame has a stuff error on its first
  // stuff bit (flag_shape, read from the decoder state that the error left),
  // which is how an error or overload flag after a dominant EOF bit reads.
  // The error falls on a low sample, so the first pass waits from the same
  // last low sample as a decoder in which a frame was open at the point.
  // Such a record is dropped, and the replay decides it.
  //
  // Any other window record with an error is parked in the record stage
  // while the first pass waits. A decoder in which a frame was open at the
  // point ends that frame at the window frame's first low bit and waits from
  // the last low sample after it, so its wait can end before the first
  // pass's. The first low sample after the error's entry tells the two
  // apart. When both still wait there, or both start a frame there, or the
  // first pass has left its wait before it, the two decoders agree from then
  // on, the parked record leaves as final and the first pass reads on. When
  // only the other decoder could start a frame there, the head stays open
  // (held_open): the tail does not close it, the parked record and the first
  // pass's later records are dropped, and the replay at the previous state
  // decodes up to where the first pass stands and records every frame there.
  logic in_window;
  logic flag_shape;

  assign flag_shape = ds.mode == 2'd1 && ds.st == 5'd1
                    && ((ds.count == 5'd4 && ds.field[3:0] == 4'd0)
                     || (ds.count == 5'd5 && ds.field[4:1] == 4'd0));
  assign park_start = withhold && !flag_shape && !redo && !held_open;
  assign park_hold  = park_start || parked;
  assign tail_done  = tail_read && !held_open && !park_hold;

  // A first pass that ends while a record is being dropped or parked waits
  // for the decision before it sends its context, so that the send enable,
  // like the keep decision, is formed without the decoder state. A drop sets
  // redo, which rules out a keep in any case.
  assign tail_sent  = tail_read && !held_open && !withhold && !parked;

  always_comb begin
    logic [21:0] window_end;
    window_end = {1'b0, eff_off} + {3'd0, window_span};
    in_window  = eff_found && !can_frame.straddle && (can_frame.start_off >= eff_off)
               && ({1'b0, can_frame.start_off} < window_end);
  end

  // High run of the first pass's samples up to the last decoded entry
  logic [19:0] high_run;
  logic        first_pass;

  assign first_pass = decode && !second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      high_run <= '0;
    else if (first_pass) begin
      if (pass_events.line == 8'hFF)
        high_run <= (high_run > 20'hFFFF7) ? 20'hFFFFF : high_run + 20'd8;
      else
        high_run <= {16'd0, pass_events.since};
    end
  end

  // Entry under watch: its line, the high run before it, and whether the
  // first pass was waiting when it began. It is judged once every pass over
  // it is decoded.
  logic [17:0] emit_index;
  logic [17:0] park_index;
  logic        watch_valid;
  logic [7:0]  watch_line;
  logic [19:0] watch_run;
  logic        watch_wait;
  logic [17:0] watch_index;
  logic        decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_index  <= '0;
      watch_valid <= 1'b0;
      watch_line  <= '0;
      watch_run   <= '0;
      watch_wait  <= 1'b0;
      watch_index <= '0;
      decoded     <= 1'b0;
    end else begin
      decoded <= decode;
      if (frame_valid)
        emit_index <= pass_tag.index;
      if (run_clear || seg_start)
        watch_valid <= 1'b0;
      else if (first_pass) begin
        watch_valid <= 1'b1;
        watch_line  <= pass_events.line;
        watch_run   <= high_run;
        watch_wait  <= ds.mode == 2'd1;
        watch_index <= pass_tag.index;
      end
    end
  end

  // The other decoder could start a frame at the entry's first low sample.
  // The margin of eight samples takes a start there whenever it is near,
  // so a doubtful case holds the head open and is decoded again.
  logic       watch_judged;
  logic       watch_low;
  logic [2:0] watch_first;
  logic       other_start;
  logic       park_agree;
  logic       park_differ;

  always_comb begin
    watch_low   = watch_line != 8'hFF;
    watch_first = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (!watch_line[i])
        watch_first = 3'(i);
    other_start  = watch_low
                 && ({1'b0, watch_run} + {18'd0, watch_first} + 21'd8 >= {1'b0, cfg_q.char_time});
    watch_judged = watch_valid && decoded && !ds.again && (watch_index > park_index);
    if (!watch_wait)
      park_agree = 1'b1;
    else if (watch_low)
      park_agree = other_start ? (ds.mode == 2'd2) : (ds.mode == 2'd1);
    else
      park_agree = ds.mode != 2'd1;
    park_differ = watch_wait && watch_low && !park_agree;
  end

  // A parked record still undecided when the first pass stops is decoded
  // again with the head
  assign park_force = parked && (ctrl == C_RUN) && drained && (all_read || buffer_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      redo         <= 1'b0;
      held_open    <= 1'b0;
      parked       <= 1'b0;
      park_dropped <= 1'b0;
      park_index   <= '0;
    end else if (run_clear || seg_start || release_head) begin
      redo         <= 1'b0;
      held_open    <= 1'b0;
      parked       <= 1'b0;
      park_dropped <= 1'b0;
    end else begin
      if (withhold && !park_start && !parked)
        redo <= 1'b1;
      if (park_start && !parked) begin
        parked     <= 1'b1;
        park_index <= emit_index;
      end
      if (parked && ((watch_judged && park_differ) || park_force)) begin
        parked       <= 1'b0;
        park_dropped <= 1'b1;
        redo         <= 1'b1;
        held_open    <= 1'b1;
      end else if (parked && watch_judged && park_agree) begin
        parked <= 1'b0;
      end
    end
  end

  // Checked in simulation: the other decoder is still waiting when the
  // record is parked, so the error's own entry needs no judgement
  a_park_entry: assert property (@(posedge clk) disable iff (!rst_n)
    (park_start && !parked) |-> ({1'b0, high_run} + 21'd8 < {1'b0, cfg_q.char_time}));

  // Checked in simulation: a parked record is decided before the first pass
  // leaves its wait for a frame
  a_park_wait: assert property (@(posedge clk) disable iff (!rst_n)
    !(parked && frame_valid && !pass_tag.replay));

  // Checked in simulation: after a dropped record no other first-pass frame
  // starts in the window, since the first pass waits 11 Tn after the error.
  a_redo_single: assert property (@(posedge clk) disable iff (!rst_n)
    (within_bound && (redo || withhold) && frame_valid && !pass_tag.replay) |-> !in_window);

  // Checked in simulation: a dropped record finds its head still pinned
  a_redo_pinned: assert property (@(posedge clk) disable iff (!rst_n)
    (redo || withhold) |-> (head_pinned && !head_done));

  // Checked in simulation: a parked record finds the head not yet closed, so
  // a head held open after it still holds every entry from its start
  a_redo_open: assert property (@(posedge clk) disable iff (!rst_n)
    park_hold |-> !head_fixed);

  // Checked in simulation: a head held open stays open and pinned until it
  // is replayed, and the first pass sends no context meanwhile
  a_held_open: assert property (@(posedge clk) disable iff (!rst_n)
    held_open |-> (redo && head_pinned && !head_done && !head_fixed && !fix_pending && !tail_read));

  a_held_context: assert property (@(posedge clk) disable iff (!rst_n)
    (ctx_send && (held_open || park_hold)) |-> (ctrl == C_REPLAY));

  // The head is released when its keep or replay is complete
  assign release_head = head_pinned && (((ctrl == C_WAITCTX) && ctx_in_valid && keep)
                      || (replay_end && !(send_due && ctx_out_valid)));

  // Free addresses ahead of the writer, up to the oldest entry still needed,
  // less a head that the writer will skip on the way. One skip is kept for
  // the reader: with one pending, the writer waits short of the next. The
  // windows and their credit margins are formed side by side and selected
  // at the end, to keep the credit decision within a cycle. The window up to
  // a head whose point is not yet known is formed beside the one up to the
  // consumer, so the head state only selects.
  logic give;

  always_comb begin
    logic [8:0]         to_head;
    logic [15:0]        span;
    logic [15:0]        span_open;
    logic [15:0]        span_skip;
    logic signed [16:0] window;
    logic signed [16:0] window_open;
    logic signed [16:0] window_skip;
    logic               skip_ahead;
    logic               second_ahead;
    logic signed [11:0] margin;
    logic signed [11:0] margin_open;
    logic signed [11:0] margin_skip;
    logic signed [11:0] margin_head;

    to_head      = head_start[8:0] - wp[8:0];
    span         = cons_pos + 16'd512 - wp;
    span_open    = head_start + 16'd512 - wp;
    span_skip    = cons_pos - head_size + 16'd512 - wp;
    window       = {span[15], span};
    window_open  = {span_open[15], span_open};
    window_skip  = {span_skip[15], span_skip};
    skip_ahead   = head_pinned && head_fixed && ($signed({8'd0, to_head}) < window);
    second_ahead = skip_ahead && skip_valid && ($signed({8'd0, to_head}) < window_skip);
    margin       = 12'(window) - $signed({1'b0, granted});
    margin_open  = 12'(window_open) - $signed({1'b0, granted});
    margin_skip  = 12'(window_skip) - $signed({1'b0, granted});
    margin_head  = 12'({8'd0, to_head}) - $signed({1'b0, granted});
    if (second_ahead) begin
      free_ahead = 12'({8'd0, to_head});
      margin     = margin_head;
    end else if (skip_ahead) begin
      free_ahead = 12'(window_skip);
      margin     = margin_skip;
    end else if (head_pinned && !head_fixed) begin
      free_ahead = 12'(window_open);
      margin     = margin_open;
    end else begin
      free_ahead = 12'(window);
    end

    // one word of credit per cycle, while the free space covers it
    give = !margin[11] && (margin[10:2] != 9'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp            <= '0;
      rp            <= '0;
      avail         <= '0;
      cons_pos      <= '0;
      head_size     <= '0;
      head_fixed    <= 1'b0;
      fix_pending   <= 1'b0;
      fix_limit     <= '0;
      tail_left     <= '0;
      tail_read     <= 1'b0;
      tail_end      <= '0;
      skip_valid    <= 1'b0;
      skip_at       <= '0;
      skip_dist     <= '0;
      head_frag     <= 1'b0;
      frag_at       <= '0;
      frag_dist     <= '0;
      granted       <= 11'd512;
      credit_return <= 1'b0;
    end else if (run_clear) begin
      wp            <= '0;
      rp            <= '0;
      avail         <= '0;
      cons_pos      <= '0;
      head_fixed    <= 1'b0;
      fix_pending   <= 1'b0;
      tail_read     <= 1'b0;
      skip_valid    <= 1'b0;
      head_frag     <= 1'b0;
      granted       <= 11'd512;
      credit_return <= 1'b0;
    end else begin
      if (buf_wr_valid) begin
        wp <= write_pos + 16'd1;
        if (write_skip) begin
          skip_valid <= 1'b1;
          skip_at    <= wp;
          skip_dist  <= head_size;
        end
      end
      if (run_issue) begin
        rp <= read_pos + 16'd1;
        if (skip_valid && rp == skip_at)
          skip_valid <= 1'b0;
      end
      avail <= avail + 10'(buf_wr_valid) - 10'(run_issue);
      if (pop && !tag.replay)
        cons_pos <= tag.pos + 16'd1;

      // Head size, a cycle after the point is found. The limit is
      // registered first, so the point's wide fan-out and the size's carry
      // chain fall in separate cycles. Until head_fixed is set the writer's
      // credit stops short of the head's first address, so the extra cycle
      // only delays credit.
      if (seg_start) begin
        head_fixed  <= 1'b0;
        fix_pending <= 1'b0;
        tail_left   <= tail_size;
        tail_read   <= 1'b0;
        head_frag   <= q_continued[0] && skip_valid && (rp != skip_at);
        frag_at     <= skip_at;
        frag_dist   <= skip_dist;
      end else if (release_head) begin
        head_fixed  <= 1'b0;
        fix_pending <= 1'b0;
        head_frag   <= 1'b0;
      end else if (park_hold || held_open) begin
        fix_pending <= 1'b0;
        tail_read   <= 1'b0;
      end else if (fix_pending) begin
        head_fixed  <= 1'b1;
        fix_pending <= 1'b0;
        head_size   <= {6'd0, fix_limit}
                     + ((head_frag && ({6'd0, fix_limit} > frag_from)) ? frag_dist : 16'd0);
      end else if (tail_pop) begin
        if (tail_left == 16'd0) begin
          fix_pending <= 1'b1;
          fix_limit   <= head_limit;
          tail_read   <= 1'b1;
          tail_end    <= {1'b0, tag.index} + 19'd1;
        end else begin
          tail_left <= tail_left - 16'd1;
        end
      end

      credit_return <= give;
      if (give)
        granted <= granted + 11'd4 - 11'(buf_wr_valid);
      else
        granted <= granted - 11'(buf_wr_valid);
    end
  end

  // The skip's offset in the head and the base past it are registered from
  // head_start, frag_at and frag_dist, which are set at the segment start.
  // Neither is read before the first decode of the segment, several cycles
  // later, so the replay address and the head size add no subtraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_from <= '0;
      frag_base <= '0;
    end else begin
      frag_from <= frag_at - head_start;
      frag_base <= head_start + frag_dist;
    end
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  logic rec_busy;

  sbd_record u_record (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (run_clear),
    .protocol     (cfg_q.protocol),
    .match_enable (match_enable),
    .matched_only (matched_only),
    .term_value   (term_value),
    .term_mask    (term_mask),
    .frame_valid  (frame_valid),
    .frame_in     (frame),
    .replay       (pass_tag.replay),
    .in_window    (in_window),
    .head_open    (!head_done && head_pinned && !head_fixed && !fix_pending),
    .redo         (redo),
    .held_open    (held_open),
    .withhold     (withhold),
    .park         (park_start),
    .parked       (parked),
    .park_dropped (park_dropped),
    .continued    (cur_continued),
    .point_found  (eff_found),
    .point_off    (eff_off),
    .segment      (cur_number),
    .frame_ready  (frame_ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .busy         (rec_busy)
  );

  // ---------------------------------------------------------------------------
  // Busy status (registered)
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= (ctrl != C_IDLE) || (q_count != 2'd0) || (avail != 10'd0) || !drained
                 || (granted != 11'd512) || credit_return || head_pinned
                 || rec_busy || ctx_out_valid || ctx_in_valid || seg_push
                 || buf_wr_valid;
    end
  end

endmodule
