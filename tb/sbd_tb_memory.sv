// -----------------------------------------------------------------------------
// sbd_tb_memory.sv : DDR3 controller read-port model for the testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sbd_tb_memory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [27:0]  mem_req_addr,
    input  logic         mem_req_valid,
    output logic         mem_req_ready,
    output logic [511:0] mem_rd_data,
    output logic         mem_rd_valid
);

    localparam int WORDS = 32768;

    logic [511:0] image [0:WORDS-1];

    // Settings, changed by the testbench between runs
    int unsigned base_address = 0;
    int unsigned image_words  = 0;
    int          latency      = 16;
    int          ready_percent = 100;
    int          drift_percent = 0;
    int          drift_limit   = 8;
    bit          break_rule    = 0;

    // Statistics
    longint unsigned cycle          = 0;
    longint unsigned accepted_count = 0;
    longint unsigned returned_count = 0;
    int              outstanding_max = 0;
    int              errors          = 0;
    longint unsigned first_return_cycle = 0;

    typedef struct {
        logic [27:0]     address;
        longint unsigned due;
        longint unsigned accepted_at;
    } request_t;

    request_t        pending[$];
    int              drift = 0;
    longint unsigned last_accept = 0;
    longint unsigned last_due    = 0;
    logic            held_valid  = 0;
    logic [27:0]     held_address;

    task automatic load(input string path, input int unsigned base, input int unsigned words);
        $readmemh(path, image);
        base_address = base;
        image_words  = words;
    endtask

    // The return rule holds across runs as well, so a lower latency than
    // the one already in effect only shows after a core reset.
    task automatic set_latency(input int cycles);
        latency = cycles;
        drift   = 0;
    endtask

    function automatic int outstanding();
        return int'(accepted_count - returned_count);
    endfunction

    // Return path and request acceptance
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending.delete();
            mem_rd_valid  <= 1'b0;
            mem_req_ready <= 1'b0;
            held_valid    <= 1'b0;
            drift         =  0;
            last_due      =  0;
            last_accept   =  0;
            accepted_count = returned_count;
        end else begin
            cycle = cycle + 1;

            // a word presented last cycle was taken at this edge
            if (mem_rd_valid)
                returned_count = returned_count + 1;

            // requests must hold until accepted
            if (held_valid && (!mem_req_valid || mem_req_addr != held_address)) begin
                $display("ERROR memory: request %07h withdrawn or changed before acceptance at %0t",
                         held_address, $time);
                errors++;
            end

            if (mem_req_valid && mem_req_ready) begin
                request_t r;
                longint unsigned due;
                r.address     = mem_req_addr;
                r.accepted_at = cycle;
                due = cycle + latency + drift;

                // A word never returns sooner after the previous one than its
                // request followed the previous request, so the latency only grows.
                if (!break_rule && due < last_due + (cycle - last_accept))
                    due = last_due + (cycle - last_accept);

                // broken controller: hold one word in eight, then bunch the next ones behind it
                if (break_rule && accepted_count % 8 == 3)
                    due = due + 6;
                if (due <= last_due)
                    due = last_due + 1;
                r.due = due;
                last_due    = due;
                last_accept = cycle;
                pending.push_back(r);
                accepted_count = accepted_count + 1;
                if (mem_req_addr < base_address[27:0] || mem_req_addr >= base_address[27:0] + image_words[27:0]) begin
                    $display("ERROR memory: request for %07h outside the acquisition window at %0t",
                             mem_req_addr, $time);
                    errors++;
                end
            end
            held_valid   <= mem_req_valid && !mem_req_ready;
            held_address <= mem_req_addr;

            if (outstanding() > outstanding_max)
                outstanding_max = outstanding();
            if (outstanding() > 64) begin
                $display("ERROR memory: %0d requests outstanding at %0t (limit 64)", outstanding(), $time);
                errors++;
            end

            if (pending.size() != 0 && pending[0].due <= cycle) begin
                request_t r;
                r = pending.pop_front();
                mem_rd_valid <= 1'b1;
                mem_rd_data  <= image[r.address - base_address[27:0]];
                if (first_return_cycle == 0)
                    first_return_cycle = cycle;
            end else begin
                mem_rd_valid <= 1'b0;
                mem_rd_data  <= {16{cycle[31:0]}};
            end

            if (drift_percent != 0 && drift < drift_limit && ($urandom % 100) < drift_percent)
                drift = drift + 1;
            mem_req_ready <= ($urandom % 100) < ready_percent;
        end
    end

endmodule
