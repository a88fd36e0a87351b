// -----------------------------------------------------------------------------
// sbd_recovery_step.sv : bit phase and idle run over one entry window
// -----------------------------------------------------------------------------

module sbd_recovery_step (
  input  logic [31:0] entry,
  input  logic [2:0]  start,
  input  logic [3:0]  limit,
  input  logic [3:0]  finish,
  input  logic [41:0] state_in,
  input  logic [15:0] nominal_time,
  input  logic [15:0] nominal_half,
  input  logic [15:0] data_time,
  input  logic [15:0] data_half,
  input  logic [19:0] idle_run,
  output logic [7:0]  strobe,
  output logic [7:0]  timeout,
  output logic [41:0] state_out
);

  // ---------------------------------------------------------------------------
  // State fields
  // ---------------------------------------------------------------------------
  logic [3:0]  prev;
  logic [15:0] phase;
  logic [19:0] run_left;
  logic        run_done;
  logic        data_phase;

  assign prev       = state_in[3:0];
  assign phase      = state_in[19:4];
  assign run_left   = state_in[39:20];
  assign run_done   = state_in[40];
  assign data_phase = state_in[41];

  logic [15:0] bit_time;
  logic [15:0] half_time;

  assign bit_time  = data_phase ? data_time : nominal_time;
  assign half_time = data_phase ? data_half : nominal_half;

  // ---------------------------------------------------------------------------
  // Line changes and low samples on channel 0
  // ---------------------------------------------------------------------------
  logic [7:0] line;
  logic [7:0] in_window;
  logic [7:0] change;
  logic [7:0] low;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      line[i]      = entry[4*i];
      in_window[i] = (i >= start) && (i < limit);
    end
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        change[i] = in_window[i] && (line[i] != prev[0]);
      end else if (i == start) begin
        change[i] = in_window[i] && (line[i] != prev[0]);
      end else begin
        change[i] = in_window[i] && (line[i] != line[i-1]);
      end
      low[i] = in_window[i] && !line[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Sample strobes and idle timeout per position
  // ---------------------------------------------------------------------------
  logic        half_small;
  logic        sum_small;
  logic [16:0] half_plus_time;
  logic        phase_small;
  logic        phase_two_small;
  logic [4:0]  phase_plus_time;

  assign half_small      = (half_time[15:3] == '0);
  assign half_plus_time  = {1'b0, half_time} + {1'b0, bit_time};
  assign sum_small       = (half_plus_time[16:3] == '0);
  assign phase_small     = (phase[15:4] == '0) && (phase[3:0] <= 4'd8);
  assign phase_plus_time = {1'b0, phase[3:0]} + {1'b0, bit_time[3:0]};
  assign phase_two_small = (phase[15:4] == '0) && (bit_time[15:4] == '0) && (phase_plus_time <= 5'd8);

  logic [7:0] seen_change;
  logic [7:0] seen_low;
  logic [2:0] distance [8];

  always_comb begin
    logic       any_change;
    logic       any_low;
    logic [2:0] last_change;
    logic [3:0] count;
    any_change  = 1'b0;
    any_low     = 1'b0;
    last_change = '0;
    for (int i = 0; i < 8; i++) begin
      if (change[i]) begin
        any_change  = 1'b1;
        last_change = i[2:0];
      end
      if (low[i]) begin
        any_low = 1'b1;
      end
      seen_change[i] = any_change;
      seen_low[i]    = any_low;
      distance[i]    = i[2:0] - last_change;
      count          = 4'(i + 1) - {1'b0, start};
      if (!in_window[i]) begin
        strobe[i] = 1'b0;
      end else if (any_change) begin
        strobe[i] = (half_small && (distance[i] == half_time[2:0]))
                 || (sum_small && (distance[i] == half_plus_time[2:0]));
      end else begin
        strobe[i] = (phase_small && (count == phase[3:0]))
                 || (phase_two_small && ({1'b0, count} == phase_plus_time));
      end
      timeout[i] = in_window[i] && !any_low && !run_done
                && (run_left[19:4] == '0) && (run_left[3:0] == count);
    end
  end

  // ---------------------------------------------------------------------------
  // State after the last sample before finish
  // ---------------------------------------------------------------------------
  logic [3:0]  prev_next;
  logic [15:0] phase_next;
  logic [19:0] run_left_next;
  logic        run_done_next;

  always_comb begin
    logic       changed;
    logic [2:0] change_at;
    logic       lowered;
    logic [2:0] low_at;
    logic [2:0] age;
    logic [2:0] beyond;
    logic [3:0] width;
    logic [3:0] overrun;
    logic [2:0] last;

    last      = 3'(finish - 4'd1);
    changed   = 1'b0;
    change_at = '0;
    lowered   = 1'b0;
    low_at    = '0;
    for (int i = 0; i < 8; i++) begin
      if (i < finish) begin
        if (change[i]) begin
          changed   = 1'b1;
          change_at = i[2:0];
        end
        if (low[i]) begin
          lowered = 1'b1;
          low_at  = i[2:0];
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      prev_next[c] = entry[4*last + c];
    end

    // phase
    width   = finish - {1'b0, start};
    age     = last - change_at;
    beyond  = age - half_time[2:0];
    overrun = width - phase[3:0];
    if (changed) begin
      if (!half_small || (age < half_time[2:0])) begin
        phase_next = half_time - {13'd0, age};
      end else if ({13'd0, beyond} < bit_time) begin
        phase_next = bit_time - {13'd0, beyond};
      end else begin
        phase_next = {bit_time[14:0], 1'b0} - {13'd0, beyond};
      end
    end else if (!phase_small || (phase[3:0] > width)) begin
      phase_next = phase - {12'd0, width};
    end else if ({12'd0, overrun} < bit_time) begin
      phase_next = bit_time - {12'd0, overrun};
    end else begin
      phase_next = {bit_time[14:0], 1'b0} - {12'd0, overrun};
    end

    // idle run
    if (lowered) begin
      run_left_next = idle_run - {17'd0, 3'(last - low_at)};
      run_done_next = 1'b0;
    end else if (run_done || ((run_left[19:4] == '0) && (run_left[3:0] <= width))) begin
      run_left_next = '0;
      run_done_next = 1'b1;
    end else begin
      run_left_next = run_left - {16'd0, width};
      run_done_next = 1'b0;
    end
  end

  assign state_out = {data_phase, run_done_next, run_left_next, phase_next, prev_next};

endmodule
