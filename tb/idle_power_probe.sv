// -----------------------------------------------------------------------------
// idle_power_probe.sv : switching activity of netlist nets in the power windows
// -----------------------------------------------------------------------------

// Window times
module idle_power_windows;
    real     full_from_ns;
    real     full_to_ns;
    real     idle_from_ns;
    real     idle_to_ns;
    longint  full_from = 0;
    longint  full_to = 0;
    longint  idle_from = 0;
    longint  idle_to = 0;
    bit      enabled = 0;

    initial begin
        if ($value$plusargs("full_from_ns=%f", full_from_ns)
            && $value$plusargs("full_to_ns=%f", full_to_ns)
            && $value$plusargs("idle_from_ns=%f", idle_from_ns)
            && $value$plusargs("idle_to_ns=%f", idle_to_ns)) begin
            full_from = longint'(full_from_ns * 1000.0);
            full_to = longint'(full_to_ns * 1000.0);
            idle_from = longint'(idle_from_ns * 1000.0);
            idle_to = longint'(idle_to_ns * 1000.0);
            enabled = 1;
        end
    end
endmodule

bind prattle_sbd_tb idle_power_windows u_idle_power_windows ();

// Net counter
// Counts each net's toggles and its time high, in picoseconds, within each
// window, and prints them by index when the run ends. The nets come in as one
// vector that the activity script binds to the netlist's flat net list.
module idle_power_nets #(
    parameter int COUNT = 1
) (
    input wire [COUNT-1:0] nets
);
    timeunit 1ps;
    timeprecision 1ps;

    localparam int WORDS = (COUNT + 63) / 64;

    wire [WORDS*64-1:0] padded = {{(WORDS * 64 - COUNT){1'b0}}, nets};

    longint full_toggles [WORDS*64];
    longint idle_toggles [WORDS*64];
    longint full_high [WORDS*64];
    longint idle_high [WORDS*64];
    longint last [WORDS*64];

    function automatic longint overlap(longint start, longint stop, longint from, longint to);
        longint low;
        longint high;
        low = start > from ? start : from;
        high = stop < to ? stop : to;
        return high > low ? high - low : 0;
    endfunction

    function automatic void count_high(int index, longint stop);
        full_high[index] += overlap(last[index], stop, prattle_sbd_tb.u_idle_power_windows.full_from,
                                    prattle_sbd_tb.u_idle_power_windows.full_to);
        idle_high[index] += overlap(last[index], stop, prattle_sbd_tb.u_idle_power_windows.idle_from,
                                    prattle_sbd_tb.u_idle_power_windows.idle_to);
    endfunction

    for (genvar w = 0; w < WORDS; w++) begin : word
        logic [63:0] previous = 64'b0;

        always @(padded[w*64 +: 64]) begin
            logic [63:0] value;
            logic [63:0] changed;
            longint now;
            value = padded[w*64 +: 64];
            changed = value ^ previous;
            now = $time;
            for (int b = 0; b < 64; b++) begin
                if (changed[b]) begin
                    if (!value[b])
                        count_high(w * 64 + b, now);
                    if (now > prattle_sbd_tb.u_idle_power_windows.full_from
                        && now <= prattle_sbd_tb.u_idle_power_windows.full_to)
                        full_toggles[w * 64 + b]++;
                    if (now > prattle_sbd_tb.u_idle_power_windows.idle_from
                        && now <= prattle_sbd_tb.u_idle_power_windows.idle_to)
                        idle_toggles[w * 64 + b]++;
                    last[w * 64 + b] = now;
                end
            end
            previous = value;
        end
    end

    final begin
        if (prattle_sbd_tb.u_idle_power_windows.enabled) begin
            for (int i = 0; i < COUNT; i++) begin
                if (padded[i])
                    count_high(i, $time);
                $display("ACTIVITY %0d %0d %0d %0d %0d", i, full_toggles[i], full_high[i], idle_toggles[i],
                         idle_high[i]);
            end
        end
    end
endmodule
