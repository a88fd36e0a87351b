// -----------------------------------------------------------------------------
// sg13g2_sdfrbpq_model.v : behavioural scan flops for netlist activity runs
// -----------------------------------------------------------------------------
// Use these in place of the kit's table-based flops when the netlist runs in
// the Verilator build. With zero delay, data races through a table flop that
// sits behind more clock buffers than its source, while a nonblocking update
// samples every flop before any of them changes.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule
