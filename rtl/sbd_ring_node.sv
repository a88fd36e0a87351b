// -----------------------------------------------------------------------------
// sbd_ring_node.sv : register ring packet node, address 0x50
// -----------------------------------------------------------------------------

module sbd_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  access_command,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_strobe,
  input  logic [31:0] read_data,
  input  logic [7:0]  access_status
);

  localparam logic [7:0] NodeAddress = 8'h50;
  localparam logic [7:0] CommandRead = 8'h02;

  logic [3:0]  byte_index;
  logic        addressed;
  logic [31:0] read_hold;
  logic        read_packet;
  logic [7:0]  out_byte;

  // ---------------------------------------------------------------------------
  // Packet fields
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index     <= '0;
      addressed      <= 1'b0;
      access_command <= '0;
      access_addr    <= '0;
      access_wdata   <= '0;
    end else if (!ring_in_frame) begin
      byte_index     <= '0;
    end else begin
      if (byte_index != 4'd9) begin
        byte_index <= byte_index + 4'd1;
      end

      case (byte_index)
        4'd0:    addressed          <= (ring_in_data == NodeAddress);
        4'd1:    access_command     <= ring_in_data;
        4'd2:    access_addr[15:8]  <= ring_in_data;
        4'd3:    access_addr[7:0]   <= ring_in_data;
        4'd4,
        4'd5,
        4'd6,
        4'd7:    access_wdata       <= {access_wdata[23:0], ring_in_data};
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Byte replacement
  // ---------------------------------------------------------------------------

  // The register is sampled once, at byte 4, so the four read bytes agree
  assign read_packet   = ring_in_frame & addressed & (access_command == CommandRead);
  assign access_strobe = ring_in_frame & addressed & (byte_index == 4'd8);

  always_comb begin
    out_byte = ring_in_data;
    if (read_packet) begin
      case (byte_index)
        4'd4:    out_byte = read_data[31:24];
        4'd5:    out_byte = read_hold[23:16];
        4'd6:    out_byte = read_hold[15:8];
        4'd7:    out_byte = read_hold[7:0];
        default: ;
      endcase
    end
    if (access_strobe) begin
      out_byte = access_status;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (read_packet && byte_index == 4'd4) begin
      read_hold <= read_data;
    end
  end

  // Every byte leaves exactly one cycle after it arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_byte;
      ring_out_frame <= ring_in_frame;
    end
  end

endmodule
