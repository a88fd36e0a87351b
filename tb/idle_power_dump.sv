// -----------------------------------------------------------------------------
// idle_power_dump.sv : switching activity dump for the power windows
// -----------------------------------------------------------------------------

// Dump window
// Counting starts before the window and the run stops at its end, so that a
// second run stopped at the window's start can be subtracted.
module idle_power_dump;
    string dump_file;
    real   from_ns;
    real   to_ns;

    initial begin
        if ($value$plusargs("dump_file=%s", dump_file)
            && $value$plusargs("dump_from_ns=%f", from_ns)
            && $value$plusargs("dump_to_ns=%f", to_ns)) begin
            $dumpfile(dump_file);
            #(from_ns);
            $dumpvars(2, prattle_sbd_tb.dut);
            #(to_ns - from_ns);
            $display("DUMP END %0.0f", $realtime);
            $finish;
        end
    end
endmodule

bind prattle_sbd_tb idle_power_dump u_idle_power_dump ();
