// -----------------------------------------------------------------------------
// prattle_sbd.sv : Prattle-SBD serial-bus decode and search engine, top level
// -----------------------------------------------------------------------------
// Units and instance names follow specification section 1. clk_core is
// ungated for the scheduler and the port input registers only; every other
// core unit runs on one of the six regional gates (four lanes, sel, res).
// scan_out is tied low here; the scan chains are stitched after synthesis.

module prattle_sbd
  import sbd_pkg::*;
#(
  parameter int LANES = 4
) (
  // Core clock and memory port
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [27:0]  mem_req_addr,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  input  logic [511:0] mem_rd_data,
  input  logic         mem_rd_valid,

  // Host results stream
  input  logic         clk_host,
  input  logic         rst_host_n,
  output logic [63:0]  res_data,
  output logic         res_last,
  output logic         res_valid,
  input  logic         res_ready,

  // Register ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Ring domain: reset, node and configuration
  // ---------------------------------------------------------------------------
  logic rst_ring_sync_n;

  sbd_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  logic [7:0]  access_command;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_strobe;
  logic [31:0] access_read_data;
  logic [7:0]  access_status;

  sbd_ring_node u_ring (
    .clk            (clk_ring),
    .rst_n          (rst_ring_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .access_command (access_command),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .read_data      (access_read_data),
    .access_status  (access_status)
  );

  logic         rst_core_sync_n;
  logic [1:0]   status_code;
  logic         status_port_error;
  logic         start_ack;
  logic         desc_ack;
  logic         start_toggle;
  logic         stop_toggle;
  logic         desc_request;
  logic [7:0]   desc_index;
  logic [63:0]  desc_data;
  logic [7:0]   cfg_run_first;
  logic [8:0]   cfg_run_count;
  logic [1:0]   cfg_protocol;
  logic         cfg_parity;
  logic         cfg_odd;
  logic         cfg_spi_falling;
  logic [15:0]  cfg_channels;
  logic [15:0]  cfg_bit_time;
  logic [15:0]  cfg_data_bit_time;
  logic [19:0]  cfg_char_time;
  logic [15:0]  cfg_switch_data;
  logic [15:0]  cfg_switch_delimiter;
  logic [15:0]  cfg_switch_ack;
  logic [15:0]  cfg_half_delimiter;
  logic [3:0]   cfg_match_enable;
  logic         cfg_matched_only;
  logic [319:0] cfg_term_value;
  logic [319:0] cfg_term_mask;

  sbd_config u_cfg (
    .clk                  (clk_ring),
    .rst_n                (rst_ring_sync_n),
    .access_command       (access_command),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_strobe        (access_strobe),
    .read_data            (access_read_data),
    .access_status        (access_status),
    .core_reset_n         (rst_core_sync_n),
    .status_code          (status_code),
    .status_port_error    (status_port_error),
    .start_ack            (start_ack),
    .desc_ack             (desc_ack),
    .start_toggle         (start_toggle),
    .stop_toggle          (stop_toggle),
    .desc_request         (desc_request),
    .desc_index           (desc_index),
    .desc_data            (desc_data),
    .cfg_run_first        (cfg_run_first),
    .cfg_run_count        (cfg_run_count),
    .cfg_protocol         (cfg_protocol),
    .cfg_parity           (cfg_parity),
    .cfg_odd              (cfg_odd),
    .cfg_spi_falling      (cfg_spi_falling),
    .cfg_channels         (cfg_channels),
    .cfg_bit_time         (cfg_bit_time),
    .cfg_data_bit_time    (cfg_data_bit_time),
    .cfg_char_time        (cfg_char_time),
    .cfg_switch_data      (cfg_switch_data),
    .cfg_switch_delimiter (cfg_switch_delimiter),
    .cfg_switch_ack       (cfg_switch_ack),
    .cfg_half_delimiter   (cfg_half_delimiter),
    .cfg_match_enable     (cfg_match_enable),
    .cfg_matched_only     (cfg_matched_only),
    .cfg_term_value       (cfg_term_value),
    .cfg_term_mask        (cfg_term_mask)
  );

  lane_cfg_t lane_cfg;
  assign lane_cfg = {cfg_protocol, cfg_parity, cfg_odd, cfg_spi_falling,
                     cfg_bit_time, cfg_data_bit_time, cfg_char_time,
                     cfg_switch_data, cfg_switch_delimiter, cfg_switch_ack, cfg_half_delimiter};

  // ---------------------------------------------------------------------------
  // Core domain: port input and scheduler (ungated)
  // ---------------------------------------------------------------------------
  logic [511:0]     port_data;
  logic             port_valid;

  sbd_port_in u_port (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_valid (mem_rd_valid),
    .port_data    (port_data),
    .port_valid   (port_valid)
  );

  logic             rst_host_sync_n;
  logic             core_hold_n;
  logic             fifo_clear;
  logic             ring_abort;
  logic [LANES-1:0] sel_load;
  logic [LANES-1:0] stage_busy;
  logic [LANES-1:0] stage_full;
  logic             run_clear;
  logic [LANES-1:0] seg_push;
  logic [7:0]       seg_number;
  logic [16:0]      seg_length;
  logic             seg_continued;
  logic             seg_successor_continued;
  logic [LANES-1:0] seg_room;
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] rec_valid;
  logic             res_busy;
  logic [LANES-1:0] lane_gate_en;
  logic             sel_gate_en;
  logic             res_gate_en;

  sbd_scheduler #(
    .LANES (LANES)
  ) u_sched (
    .clk                     (clk_core),
    .rst_core_n              (rst_core_n),
    .test_mode               (test_mode),
    .rst_ring_sync_n         (rst_ring_sync_n),
    .rst_host_sync_n         (rst_host_sync_n),
    .rst_core_sync_n         (rst_core_sync_n),
    .core_hold_n             (core_hold_n),
    .fifo_clear              (fifo_clear),
    .ring_abort              (ring_abort),
    .start_toggle            (start_toggle),
    .stop_toggle             (stop_toggle),
    .desc_request            (desc_request),
    .desc_index              (desc_index),
    .desc_data               (desc_data),
    .cfg_run_first           (cfg_run_first),
    .cfg_run_count           (cfg_run_count),
    .status_code             (status_code),
    .status_port_error       (status_port_error),
    .start_ack               (start_ack),
    .desc_ack                (desc_ack),
    .mem_req_addr            (mem_req_addr),
    .mem_req_valid           (mem_req_valid),
    .mem_req_ready           (mem_req_ready),
    .port_valid              (port_valid),
    .sel_load                (sel_load),
    .stage_busy              (stage_busy),
    .stage_full              (stage_full),
    .run_clear               (run_clear),
    .seg_push                (seg_push),
    .seg_number              (seg_number),
    .seg_length              (seg_length),
    .seg_continued           (seg_continued),
    .seg_successor_continued (seg_successor_continued),
    .seg_room                (seg_room),
    .credit_return           (credit_return),
    .lane_busy               (lane_busy),
    .rec_valid               (rec_valid),
    .res_busy                (res_busy),
    .lane_gate_en            (lane_gate_en),
    .sel_gate_en             (sel_gate_en),
    .res_gate_en             (res_gate_en)
  );

  // ---------------------------------------------------------------------------
  // Regional clock gates, placed at the trunk tap
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] clk_lane;
  logic             clk_sel;
  logic             clk_res;

  sbd_clock_gate u_cg_lane [LANES-1:0] (
    .clk         (clk_core),
    .enable      (lane_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  sbd_clock_gate u_cg_sel (
    .clk         (clk_core),
    .enable      (sel_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_sel)
  );

  sbd_clock_gate u_cg_res (
    .clk         (clk_core),
    .enable      (res_gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_res)
  );

  // ---------------------------------------------------------------------------
  // Selector
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]    buf_wr_valid;
  logic [LANES*32-1:0] buf_wr_data;

  sbd_selector #(
    .LANES (LANES)
  ) u_sel (
    .clk          (clk_sel),
    .rst_n        (rst_core_sync_n),
    .run_clear    (run_clear),
    .cfg_channels (cfg_channels),
    .port_data    (port_data),
    .load         (sel_load),
    .stage_busy   (stage_busy),
    .stage_full   (stage_full),
    .buf_wr_valid (buf_wr_valid),
    .buf_wr_data  (buf_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]     ctx_valid;
  dec_state_t           ctx_data [LANES];
  logic [LANES-1:0]     ctx_ready;
  logic [LANES*128-1:0] rec_data;
  logic [LANES-1:0]     rec_ready;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int Pred = (k + LANES - 1) % LANES;
    localparam int Succ = (k + 1) % LANES;

    sbd_lane u_lane (
      .clk                     (clk_lane[k]),
      .rst_n                   (rst_core_sync_n),
      .run_clear               (run_clear),
      .cfg                     (lane_cfg),
      .match_enable            (cfg_match_enable),
      .matched_only            (cfg_matched_only),
      .term_value              (cfg_term_value),
      .term_mask               (cfg_term_mask),
      .seg_push                (seg_push[k]),
      .seg_number              (seg_number),
      .seg_length              (seg_length),
      .seg_continued           (seg_continued),
      .seg_successor_continued (seg_successor_continued),
      .seg_room                (seg_room[k]),
      .credit_return           (credit_return[k]),
      .lane_busy               (lane_busy[k]),
      .buf_wr_valid            (buf_wr_valid[k]),
      .buf_wr_data             (buf_wr_data[32*k +: 32]),
      .ctx_out_valid           (ctx_valid[k]),
      .ctx_out_data            (ctx_data[k]),
      .ctx_out_ready           (ctx_ready[Succ]),
      .succ_clock_on           (lane_gate_en[Succ]),
      .ctx_in_valid            (ctx_valid[Pred]),
      .ctx_in_data             (ctx_data[Pred]),
      .ctx_in_ready            (ctx_ready[k]),
      .rec_valid               (rec_valid[k]),
      .rec_data                (rec_data[128*k +: 128]),
      .rec_ready               (rec_ready[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  sbd_results #(
    .LANES (LANES)
  ) u_res (
    .clk             (clk_res),
    .rst_n           (rst_core_sync_n),
    .fifo_clear      (fifo_clear),
    .ring_abort      (ring_abort),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .res_busy        (res_busy),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .test_mode       (test_mode),
    .rst_host_sync_n (rst_host_sync_n),
    .core_hold_n     (core_hold_n),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_valid       (res_valid),
    .res_ready       (res_ready)
  );

endmodule
