// -----------------------------------------------------------------------------
// sbd_selector.sv : lane channel extraction and sample buffer writes
// -----------------------------------------------------------------------------

module sbd_selector #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_clear,
  input  logic [15:0]         cfg_channels,
  input  logic [511:0]        port_data,
  input  logic [LANES-1:0]    load,
  output logic [LANES-1:0]    stage_busy,
  output logic [LANES-1:0]    stage_full,
  output logic [LANES-1:0]    buf_wr_valid,
  output logic [LANES*32-1:0] buf_wr_data
);

  // ---------------------------------------------------------------------------
  // Channel extraction
  // ---------------------------------------------------------------------------

  // Every lane decodes the same four port channels, so one extractor serves all
  logic [127:0] extracted;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      for (int k = 0; k < 4; k++) begin
        extracted[4*t+k] = port_data[16*t+int'(cfg_channels[4*k+:4])];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage
    logic [127:0] staging;
    logic [3:0]   remaining;

    // Entries leave oldest first from the low end
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        staging   <= '0;
        remaining <= '0;
      end else if (run_clear) begin
        remaining <= '0;
      end else if (load[lane]) begin
        staging   <= extracted;
        remaining <= 4'b1111;
      end else begin
        staging   <= {32'd0, staging[127:32]};
        remaining <= {1'b0, remaining[3:1]};
      end
    end

    assign buf_wr_valid[lane]          = remaining[0];
    assign buf_wr_data[32*lane+:32]    = staging[31:0];
    assign stage_busy[lane]            = remaining[0];
    assign stage_full[lane]            = remaining[1];
  end

endmodule
