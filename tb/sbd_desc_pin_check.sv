// -----------------------------------------------------------------------------
// sbd_desc_pin_check.sv : descriptor table pins move only on clk_core
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sbd_desc_pin_check;

    prattle_sbd_tb bench ();

    // The table keeps its contents over a core reset, so its enable, write
    // enable, address and data may change only at a rising edge of its own
    // clock. A change at any other time (a reset that clears the registers
    // behind the pins) can write an entry other than the one addressed.
    realtime last_edge = -1.0;
    int      changes   = 0;

    always @(posedge bench.dut.u_sched.u_desc.u_mem.A_CLK)
        last_edge = $realtime;

    always @(bench.dut.u_sched.u_desc.u_mem.A_MEN or bench.dut.u_sched.u_desc.u_mem.A_WEN or
             bench.dut.u_sched.u_desc.u_mem.A_ADDR or bench.dut.u_sched.u_desc.u_mem.A_DIN)
        if (last_edge >= 0.0 && $realtime != last_edge) begin
            changes++;
            if (changes <= 10)
                $display("ERROR %0.1f ns: a_desc_pins: descriptor table pins changed %0.3f ns after the last clk_core edge (MEN %b WEN %b ADDR %02h, rst_core_n %b)",
                         $realtime, $realtime - last_edge, bench.dut.u_sched.u_desc.u_mem.A_MEN,
                         bench.dut.u_sched.u_desc.u_mem.A_WEN, bench.dut.u_sched.u_desc.u_mem.A_ADDR,
                         bench.rst_core_n);
        end

    final
        $display("CHECK descriptor table pins: %0d changes away from a clk_core edge", changes);

endmodule
