// -----------------------------------------------------------------------------
// four_state_tb.sv : no control output unknown after reset (Icarus)
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  logic         clk_core = 1'b0;
  logic         clk_host = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_host_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [27:0]  mem_req_addr;
  logic         mem_req_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic         res_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  prattle_sbd dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .mem_req_addr   (mem_req_addr),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (1'b1),
    .mem_rd_data    (512'd0),
    .mem_rd_valid   (1'b0),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Clocks
  always #4.0  clk_core = ~clk_core;
  always #5.0  clk_host = ~clk_host;
  always #20.0 clk_ring = ~clk_ring;

  // Resets, and the check from the third ring cycle after release
  integer failures = 0;
  integer checks = 0;

  initial begin
    if (!$test$plusargs("no_reset")) begin
      #3.0;
      rst_core_n = 1'b0;
      rst_host_n = 1'b0;
      rst_ring_n = 1'b0;
      #200.0;
    end else begin
      rst_core_n = 1'bx;
      rst_host_n = 1'bx;
      rst_ring_n = 1'bx;
      #200.0;
    end
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    rst_ring_n = 1'b1;
    #200.0;
    repeat (400) begin
      @(posedge clk_core);
      checks = checks + 1;
      if ((^{mem_req_valid, res_valid, res_last, ring_out_frame, scan_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("unknown control output at %0t: mem_req_valid %b res_valid %b res_last %b ring_out_frame %b scan_out %b",
                   $time, mem_req_valid, res_valid, res_last, ring_out_frame, scan_out);
      end
    end
    if (failures == 0)
      $display("FOUR_STATE PASS (%0d cycles checked)", checks);
    else
      $display("FOUR_STATE FAIL (%0d of %0d cycles with an unknown control output)", failures, checks);
    $finish;
  end

endmodule
