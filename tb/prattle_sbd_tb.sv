// -----------------------------------------------------------------------------
// prattle_sbd_tb.sv : Prattle-SBD self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module prattle_sbd_tb;

    // -------------------------------------------------------------------------
    // Pins
    // -------------------------------------------------------------------------

    logic         clk_core = 1'b0;
    logic         clk_host = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_host_n = 1'b0;
    logic         rst_ring_n = 1'b0;

    logic [27:0]  mem_req_addr;
    logic         mem_req_valid;
    logic         mem_req_ready;
    logic [511:0] mem_rd_data;
    logic         mem_rd_valid;

    logic [63:0]  res_data;
    logic         res_last;
    logic         res_valid;
    logic         res_ready = 1'b0;

    logic [7:0]   ring_in_data = 8'h00;
    logic         ring_in_frame = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;

    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    logic [7:0]   scan_out;

    prattle_sbd dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .mem_req_addr   (mem_req_addr),
        .mem_req_valid  (mem_req_valid),
        .mem_req_ready  (mem_req_ready),
        .mem_rd_data    (mem_rd_data),
        .mem_rd_valid   (mem_rd_valid),
        .clk_host       (clk_host),
        .rst_host_n     (rst_host_n),
        .res_data       (res_data),
        .res_last       (res_last),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    sbd_tb_memory u_memory (
        .clk           (clk_core),
        .rst_n         (rst_core_n),
        .mem_req_addr  (mem_req_addr),
        .mem_req_valid (mem_req_valid),
        .mem_req_ready (mem_req_ready),
        .mem_rd_data   (mem_rd_data),
        .mem_rd_valid  (mem_rd_valid)
    );

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------

    real core_period = 8.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.0;
        #1.0;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #1.37;
        forever #5.0 clk_host = ~clk_host;
    end

    initial begin
        #2.91;
        forever #20.0 clk_ring = ~clk_ring;
    end

    // -------------------------------------------------------------------------
    // Errors and finish
    // -------------------------------------------------------------------------

    string test = "workload";
    string test_list = "workload";
    int    errors = 0;
    int    notes  = 0;
    real   deadline_ns = 1.0e6;

    task automatic fail(input string message);
        errors++;
        if (errors <= 60)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    task automatic finish_bench();
        errors += u_memory.errors;
        $display("SUMMARY test=%s errors=%0d memory_errors=%0d records=%0d beats=%0d time_ns=%0.0f",
                 test_list, errors, u_memory.errors, rx_records.size(), beat_count, $realtime);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin : watchdog
        forever begin
            #1000;
            if ($realtime > deadline_ns) begin
                fail($sformatf("watchdog: test %s still running at %0.0f ns", test, $realtime));
                finish_bench();
            end
        end
    end

    // -------------------------------------------------------------------------
    // Case files
    // -------------------------------------------------------------------------

    logic [31:0]  runs_info  [0:511];
    logic [47:0]  ring_list  [0:4095];
    logic [127:0] exp_list   [0:8191];
    int           run_count;

    function automatic int run_field(input int run, input int field);
        return int'(runs_info[3 + 8 * run + field]);
    endfunction

    task automatic load_case();
        string prefix;
        prefix = {"tests/cases/", test};
        $readmemh({prefix, ".runs.hex"}, runs_info);
        $readmemh({prefix, ".ring.hex"}, ring_list);
        $readmemh({prefix, ".exp.hex"}, exp_list);
        run_count = int'(runs_info[0]);
        if (run_count < 1 || run_count > 60) begin
            fail($sformatf("case files for %s missing or unreadable", test));
            finish_bench();
        end
        u_memory.load({prefix, ".mem.hex"}, runs_info[1], runs_info[2]);
    endtask

    // -------------------------------------------------------------------------
    // Host sink
    // -------------------------------------------------------------------------

    int          ready_mode    = 0;     // 0 steady high, 1 random, 2 held low
    int          ready_percent = 100;
    logic [63:0] first_beat;
    bit          first_held    = 0;
    int          reset_epoch   = 0;
    int          first_epoch   = 0;
    longint      beat_count    = 0;
    logic [127:0] rx_records[$];

    always @(negedge clk_host) begin
        case (ready_mode)
            0:       res_ready = 1'b1;
            1:       res_ready = ($urandom % 100) < ready_percent;
            default: res_ready = 1'b0;
        endcase
    end

    always @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            first_held = 0;
        end else begin
            if (res_valid && res_ready) begin
                beat_count++;
                if (!res_last) begin
                    if (first_held) begin
                        if (first_epoch != reset_epoch) begin
                            notes++;
                            $display("NOTE %0.1f ns: first beat %016h cut by a reset, dropped", $realtime, first_beat);
                        end else
                            fail($sformatf("two first beats in a row: %016h then %016h", first_beat, res_data));
                    end
                    first_beat  = res_data;
                    first_held  = 1;
                    first_epoch = reset_epoch;
                end else begin
                    if (!first_held)
                        fail($sformatf("second beat %016h without a first beat", res_data));
                    else
                        rx_records.push_back({first_beat, res_data});
                    first_held = 0;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Register ring master
    // -------------------------------------------------------------------------

    localparam logic [7:0] NODE = 8'h50;
    localparam logic [7:0] DONE = 8'h01;
    localparam logic [7:0] REFUSED = 8'h02;
    localparam logic [7:0] UNKNOWN = 8'h03;

    localparam logic [15:0] CTRL     = 16'h0000;
    localparam logic [15:0] STATUS   = 16'h0001;
    localparam logic [15:0] RUN      = 16'h0002;
    localparam logic [15:0] PROTO    = 16'h0003;
    localparam logic [15:0] CHANNELS = 16'h0004;
    localparam logic [15:0] BIT_TIME = 16'h0005;
    localparam logic [15:0] MATCH    = 16'h0006;
    localparam logic [15:0] SAMPLE_POINT = 16'h0007;

    // Sends a packet of any length and returns what came out one cycle later.
    // Inputs change and outputs are read at the falling edge, away from the
    // rising edge that the block uses. A gap of one idle cycle leaves the
    // frame after the last byte to the next packet's first look.
    task automatic ring_raw(input logic [7:0] bytes_in[], output logic [7:0] bytes_out[],
                            output bit framed_ok, input int gap = 2);
        int n;
        logic [8:0] seen [];
        n = bytes_in.size();
        seen = new[n + 2];
        seen[n + 1] = 9'h000;
        for (int k = 0; k < n + gap; k++) begin
            @(negedge clk_ring);
            seen[k] = {ring_out_frame, ring_out_data};
            if (k < n) begin
                ring_in_frame = 1'b1;
                ring_in_data  = bytes_in[k];
            end else begin
                ring_in_frame = 1'b0;
                ring_in_data  = 8'h00;
            end
        end
        bytes_out = new[n];
        framed_ok = !seen[0][8] && !seen[n + 1][8];
        for (int k = 0; k < n; k++) begin
            bytes_out[k] = seen[k + 1][7:0];
            if (!seen[k + 1][8])
                framed_ok = 0;
        end
    endtask

    task automatic ring_packet(input logic [7:0] node, input logic [7:0] command,
                               input logic [15:0] address, input logic [31:0] data,
                               output logic [7:0] packet[]);
        packet = new[9];
        packet[0] = node;
        packet[1] = command;
        packet[2] = address[15:8];
        packet[3] = address[7:0];
        packet[4] = data[31:24];
        packet[5] = data[23:16];
        packet[6] = data[15:8];
        packet[7] = data[7:0];
        packet[8] = 8'h00;
    endtask

    task automatic ring_access(input logic [7:0] node, input logic [7:0] command,
                               input logic [15:0] address, input logic [31:0] data,
                               output logic [7:0] status, output logic [31:0] read_data,
                               input int gap = 2);
        logic [7:0] packet[];
        logic [7:0] answer[];
        bit framed;
        ring_packet(node, command, address, data, packet);
        ring_raw(packet, answer, framed, gap);
        if (!framed)
            fail($sformatf("ring: frame of packet to %02h address %04h not repeated one cycle later", node, address));
        for (int k = 0; k < 4; k++)
            if (answer[k] != packet[k])
                fail($sformatf("ring: byte %0d changed from %02h to %02h", k, packet[k], answer[k]));
        if (node != NODE || command != 8'h02)
            for (int k = 4; k < 8; k++)
                if (answer[k] != packet[k])
                    fail($sformatf("ring: data byte %0d changed from %02h to %02h (node %02h command %02h)",
                                   k, packet[k], answer[k], node, command));
        if (node != NODE && answer[8] != 8'h00)
            fail($sformatf("ring: packet for node %02h got status %02h", node, answer[8]));
        status    = answer[8];
        read_data = {answer[4], answer[5], answer[6], answer[7]};
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [7:0] expect_status);
        logic [7:0] status;
        logic [31:0] unused;
        ring_access(NODE, 8'h01, address, data, status, unused);
        if (status != expect_status)
            fail($sformatf("ring: write %04h <= %08h returned status %02h, expected %02h",
                           address, data, status, expect_status));
    endtask

    task automatic ring_read(input logic [15:0] address, input logic [7:0] expect_status,
                             output logic [31:0] value);
        logic [7:0] status;
        ring_access(NODE, 8'h02, address, 32'h0, status, value);
        if (status != expect_status)
            fail($sformatf("ring: read %04h returned status %02h, expected %02h", address, status, expect_status));
    endtask

    task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] value;
        ring_read(address, DONE, value);
        if (value != expected)
            fail($sformatf("ring: register %04h reads %08h, expected %08h", address, value, expected));
    endtask

    function automatic bit same_bytes(input logic [7:0] a[], input logic [7:0] b[]);
        if (a.size() != b.size())
            return 0;
        foreach (a[k])
            if (a[k] != b[k])
                return 0;
        return 1;
    endfunction

    task automatic read_status(output logic [31:0] value);
        ring_read(STATUS, DONE, value);
    endtask

    // -------------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------------

    int run_mark = 0;
    int current_run = 0;

    task automatic load_run(input int run);
        int first;
        int count;
        first = run_field(run, 0);
        count = run_field(run, 1);
        for (int i = 0; i < count; i++)
            ring_write(ring_list[first + i][47:32], ring_list[first + i][31:0], DONE);
    endtask

    task automatic start_run(input int run);
        current_run = run;
        run_mark = rx_records.size();
        ring_write(CTRL, 32'h1, DONE);
    endtask

    task automatic wait_done(input real limit_ns);
        logic [31:0] value;
        real give_up;
        give_up = $realtime + limit_ns;
        forever begin
            read_status(value);
            if (!value[0] && value[1])
                break;
            if ($realtime > give_up) begin
                fail($sformatf("run %0d not done after %0.0f ns (STATUS %08h)", current_run, limit_ns, value));
                break;
            end
        end
        if (value[2])
            fail($sformatf("run %0d: STATUS.port_error set with a controller that keeps the rule", current_run));
    endtask

    // Segments whose records are left free and not compared
    logic [255:0] free_segments = '0;

    // With BIT_TIME beyond its bound the records of continued segments are
    // free. Their continued bits come from the run's DESC_HI writes.
    task automatic set_free_segments(input int run);
        int first;
        int index;
        logic [31:0] options;
        logic [47:0] write;
        free_segments = '0;
        options = run_field(run, 7);
        if (!options[8])
            return;
        first = 0;
        for (int i = 0; i < run_field(run, 1); i++) begin
            write = ring_list[run_field(run, 0) + i];
            if (write[47:32] == RUN)
                first = int'(write[7:0]);
        end
        for (int j = 1; j < run_field(run, 4); j++) begin
            index = (first + j) % 256;
            for (int i = 0; i < run_field(run, 1); i++) begin
                write = ring_list[run_field(run, 0) + i];
                if (write[47:32] == 16'h1001 + 16'(2 * index))
                    free_segments[j] = write[12];
            end
        end
    endtask

    // waits for the run's records, then a little longer for extras
    task automatic wait_records(input int run, input real limit_ns);
        real give_up;
        int  seen;
        int  due;
        give_up = $realtime + limit_ns;
        seen = run_mark;
        due = 0;
        forever begin
            for (; seen < rx_records.size(); seen++)
                if (!free_segments[rx_records[seen][112:105]])
                    due++;
            if (due >= run_field(run, 3) || $realtime >= give_up)
                break;
            @(posedge clk_host);
        end
        repeat (200) @(posedge clk_host);
    endtask

    // -------------------------------------------------------------------------
    // Record comparison
    // -------------------------------------------------------------------------

    function automatic string fields(input logic [127:0] r);
        return $sformatf("proto=%0d match=%h len=%0d flag=%0d rep=%0d str=%0d fe=%0d ce=%0d seg=%0d off=%0d z=%0h id=%04h data=%016h",
                         r[127:126], r[125:122], r[121:118], r[117], r[116], r[115], r[114], r[113],
                         r[112:105], r[104:84], r[83:80], r[79:64], r[63:0]);
    endfunction

    function automatic string differences(input logic [127:0] got, input logic [127:0] want);
        string s;
        s = "";
        if (got[127:126] != want[127:126]) s = {s, $sformatf(" protocol %0d/%0d", got[127:126], want[127:126])};
        if (got[125:122] != want[125:122]) s = {s, $sformatf(" match %h/%h", got[125:122], want[125:122])};
        if (got[121:118] != want[121:118]) s = {s, $sformatf(" length %0d/%0d", got[121:118], want[121:118])};
        if (got[117] != want[117]) s = {s, $sformatf(" flag %0d/%0d", got[117], want[117])};
        if (got[116] != want[116]) s = {s, $sformatf(" replayed %0d/%0d", got[116], want[116])};
        if (got[115] != want[115]) s = {s, $sformatf(" straddle %0d/%0d", got[115], want[115])};
        if (got[114] != want[114]) s = {s, $sformatf(" format_error %0d/%0d", got[114], want[114])};
        if (got[113] != want[113]) s = {s, $sformatf(" crc_error %0d/%0d", got[113], want[113])};
        if (got[112:105] != want[112:105]) s = {s, $sformatf(" segment %0d/%0d", got[112:105], want[112:105])};
        if (got[104:84] != want[104:84]) s = {s, $sformatf(" offset %0d/%0d", got[104:84], want[104:84])};
        if (got[83:80] != want[83:80]) s = {s, $sformatf(" reserved %h/%h", got[83:80], want[83:80])};
        if (got[79:64] != want[79:64]) s = {s, $sformatf(" id %04h/%04h", got[79:64], want[79:64])};
        if (got[63:0] != want[63:0]) s = {s, $sformatf(" data %016h/%016h", got[63:0], want[63:0])};
        return s;
    endfunction

    // Records of one segment must leave in frame order. Replayed records are
    // ordered among themselves, apart from the live ones that can leave first.
    task automatic compare_run(input int run, input int from, input int upto, input bit complete,
                               input string label);
        logic [127:0] queue [0:511][$];
        logic [127:0] taken [$];
        logic [127:0] extra [$];
        int first;
        int count;
        int missing;
        int matched;
        int free;
        first = run_field(run, 2);
        count = run_field(run, 3);
        free = 0;
        for (int i = 0; i < count; i++) begin
            logic [127:0] e;
            e = exp_list[first + i];
            queue[{e[112:105], e[116]}].push_back(e);
        end
        matched = 0;
        for (int n = from; n < upto; n++) begin
            logic [127:0] r;
            int key;
            int found;
            r = rx_records[n];
            if (free_segments[r[112:105]]) begin
                free++;
                continue;
            end
            key = {r[112:105], r[116]};
            found = -1;
            foreach (queue[key][k])
                if (queue[key][k] == r && found < 0)
                    found = k;
            if (found == 0) begin
                void'(queue[key].pop_front());
                taken.push_back(r);
                matched++;
            end else if (found > 0) begin
                if (complete) begin
                    fail($sformatf("%s run %0d: record out of order in segment %0d, %0d earlier records still due: %s",
                                   label, run, r[112:105], found, fields(r)));
                    queue[key].delete(found);
                end else begin
                    // records lost to a reset
                    repeat (found)
                        void'(queue[key].pop_front());
                    void'(queue[key].pop_front());
                end
                taken.push_back(r);
                matched++;
            end else begin
                bit duplicate;
                duplicate = 0;
                foreach (taken[k])
                    if (taken[k] == r)
                        duplicate = 1;
                if (duplicate)
                    fail($sformatf("%s run %0d: duplicate record %s", label, run, fields(r)));
                else begin
                    fail($sformatf("%s run %0d: extra record %s", label, run, fields(r)));
                    extra.push_back(r);
                end
            end
        end
        missing = 0;
        if (complete) begin
            for (int key = 0; key < 512; key++)
                foreach (queue[key][k]) begin
                    logic [127:0] e;
                    bit paired;
                    e = queue[key][k];
                    missing++;
                    fail($sformatf("%s run %0d: missing record %s", label, run, fields(e)));
                    paired = 0;
                    foreach (extra[x])
                        if (!paired && extra[x][112:105] == e[112:105] &&
                            (extra[x][104:84] == e[104:84] || extra[x][79:0] == e[79:0])) begin
                            $display("    differs from received (received/expected):%s", differences(extra[x], e));
                            paired = 1;
                        end
                end
        end
        if (free != 0)
            $display("NOTE %s run %0d: %0d records of continued segments not compared", label, run, free);
        $display("CHECK %s run %0d: %0d expected, %0d received, %0d matched, %0d missing, %0d extra",
                 label, run, count, upto - from - free, matched, missing, extra.size());
    endtask

    task automatic run_full(input int run, input real limit_ns);
        load_run(run);
        start_run(run);
        wait_done(limit_ns);
        wait_records(run, 50000.0);
        compare_run(run, run_mark, rx_records.size(), 1, test);
    endtask

    // -------------------------------------------------------------------------
    // Single-segment runs
    // -------------------------------------------------------------------------

    bit          request_armed = 0;
    bit          request_seen  = 0;
    logic [27:0] request_first;

    always @(posedge clk_core)
        if (request_armed && !request_seen && mem_req_valid) begin
            request_first = mem_req_addr;
            request_seen  = 1;
        end

    function automatic logic [63:0] segment(input logic [27:0] address, input int words, input int stamp);
        return {19'(stamp), 1'b0, 16'(words), address};
    endfunction

    // DESC_HI is retried while refused, since a write cut by a reset may
    // still be on its way to the table.
    task automatic write_descriptor(input int index, input logic [63:0] value);
        logic [7:0] status;
        logic [31:0] unused;
        int tries;
        ring_write(16'h1000 + 16'(2 * index), value[31:0], DONE);
        status = REFUSED;
        for (tries = 0; tries < 20 && status == REFUSED; tries++)
            ring_access(NODE, 8'h01, 16'h1001 + 16'(2 * index), value[63:32], status, unused);
        if (status != DONE)
            fail($sformatf("DESC_HI %0d returned status %02h after %0d tries", index, status, tries));
    endtask

    // Configuration of a run without its descriptors and RUN
    task automatic load_config(input int run);
        int first;
        first = run_field(run, 0);
        for (int i = 0; i < run_field(run, 1); i++)
            if (ring_list[first + i][47:32] < 16'h1000 && ring_list[first + i][47:32] != RUN)
                ring_write(ring_list[first + i][47:32], ring_list[first + i][31:0], DONE);
    endtask

    // Runs one segment from descriptor index and returns its first request.
    // A run that starts elsewhere than expected is stopped at once, to keep
    // a cleared descriptor (65,536 words from address 0) from running on.
    task automatic run_one(input int index, input logic [27:0] expected, output logic [27:0] first);
        ready_mode = 0;
        request_seen = 0;
        request_armed = 1;
        ring_write(RUN, 32'h100 | 32'(index), DONE);
        ring_write(CTRL, 32'h1, DONE);
        for (int k = 0; k < 500 && !request_seen; k++)
            @(posedge clk_core);
        request_armed = 0;
        first = request_seen ? request_first : 28'hxxxxxxx;
        if (!request_seen)
            fail($sformatf("no memory request in a run of descriptor %0d", index));
        if (request_seen && first == expected)
            wait_done(50000.0);
        else
            ring_write(CTRL, 32'h2, DONE);
        #2000;
    endtask

    // -------------------------------------------------------------------------
    // Reset pins
    // -------------------------------------------------------------------------

    // Core reset, asserted at a time unrelated to any clock edge, or with
    // on_edge in the time step of a rising clk_core edge. The port checks
    // must then read the values from before that step, as a checker that
    // reads rst_core_n after the edge and mem_req_valid before its reset
    // takes effect would fail on a correct design.
    task automatic pulse_core_reset(input real length_ns, input bit on_edge = 0);
        if (on_edge)
            @(posedge clk_core);
        else
            #(0.37 + ($urandom % 700) / 100.0);
        rst_core_n = 1'b0;
        reset_epoch++;
        #0.5;
        if (mem_req_valid)
            fail("mem_req_valid did not fall at once with rst_core_n");
        #(length_ns);
        rst_core_n = 1'b1;
    endtask

    always @(posedge clk_ring)
        if (!rst_ring_n && ring_out_frame)
            fail("ring_out_frame high during a ring reset");

    task automatic wait_core_released();
        logic [31:0] value;
        repeat (40) begin
            read_status(value);
            if (!value[3])
                return;
        end
        fail("STATUS.core_in_reset still set long after rst_core_n rose");
    endtask

    // -------------------------------------------------------------------------
    // Ports in reset
    // -------------------------------------------------------------------------

    // A port leaves reset two of its clock cycles after the pin rises. The
    // counts start at the first edge, so that a random start is not judged
    // before the reset has acted.
    int core_edges = 0;
    int host_edges = 0;
    bit core_judged = 0;
    bit host_judged = 0;

    always @(posedge clk_core or negedge rst_core_n)
        if (!rst_core_n)
            core_edges <= 0;
        else if (core_edges < 2)
            core_edges <= core_edges + 1;

    always @(posedge clk_host or negedge rst_host_n)
        if (!rst_host_n)
            host_edges <= 0;
        else if (host_edges < 2)
            host_edges <= host_edges + 1;

    always @(posedge clk_core)
        core_judged <= 1;

    always @(posedge clk_host)
        host_judged <= 1;

    a_req_in_reset: assert property (@(posedge clk_core) disable iff (!core_judged)
        !rst_core_n |-> !mem_req_valid)
        else fail("a_req_in_reset: mem_req_valid high while rst_core_n is low");

    a_req_release: assert property (@(posedge clk_core) disable iff (!core_judged)
        rst_core_n && core_edges < 2 |-> !mem_req_valid)
        else fail($sformatf("a_req_release: mem_req_valid high at clk_core edge %0d after rst_core_n rose",
                            core_edges + 1));

    a_res_in_reset: assert property (@(posedge clk_host) disable iff (!host_judged)
        !rst_host_n |-> !res_valid)
        else fail("a_res_in_reset: res_valid high while rst_host_n is low");

    a_res_release: assert property (@(posedge clk_host) disable iff (!host_judged)
        rst_host_n && host_edges < 2 |-> !res_valid)
        else fail($sformatf("a_res_release: res_valid high at clk_host edge %0d after rst_host_n rose",
                            host_edges + 1));

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    task automatic test_workload();
        longint unsigned total;
        longint unsigned word_start, word_end, cycle_start, cycle_end;
        real time_start, time_end, rate;
        u_memory.set_latency(20);
        u_memory.ready_percent = 100;
        ready_mode = 0;
        total = run_field(0, 6);
        load_run(0);
        start_run(0);

        wait (u_memory.returned_count >= 1024);
        @(posedge clk_core);
        word_start  = u_memory.returned_count;
        cycle_start = u_memory.cycle;
        time_start  = $realtime;
        wait (u_memory.returned_count >= total - 1536);
        @(posedge clk_core);
        word_end  = u_memory.returned_count;
        cycle_end = u_memory.cycle;
        time_end  = $realtime;
        rate = real'(word_end - word_start) * 32.0 / 4.0 / real'(cycle_end - cycle_start);

        wait_done(400000.0);
        wait_records(0, 50000.0);
        compare_run(0, run_mark, rx_records.size(), 1, test);

        $display("FIGURE lane_samples_per_clock %0.3f", rate);
        $display("FIGURE full_start_ns %0.0f", time_start);
        $display("FIGURE full_end_ns %0.0f", time_end);
        if (rate < 7.8)
            fail($sformatf("lane_samples_per_clock %0.3f below 7.8", rate));

        // all lanes stopped, clocks running
        #1000;
        $display("FIGURE idle_start_ns %0.0f", $realtime);
        #5000;
        $display("FIGURE idle_end_ns %0.0f", $realtime);
    endtask

    task automatic test_protocol();
        for (int run = 0; run < run_count; run++) begin
            u_memory.set_latency(12 + 7 * run);
            u_memory.ready_percent = run == 0 ? 100 : 85;
            u_memory.drift_percent = run == 1 ? 2 : 0;
            ready_mode = run == 1 ? 1 : 0;
            ready_percent = 80;
            run_full(run, 400000.0);
        end
        if (test == "uart")
            status_at_run_end();
    endtask

    // One-segment runs of 1 to 7 words, with STATUS read back to back (one
    // idle ring cycle between packets) across the end of each run. Random
    // request acceptance and 0 to 9 idle ring cycles before the first read
    // move the end of the run over every byte of the reads.
    task automatic status_at_run_end();
        logic [7:0]  packet[];
        logic [7:0]  answer[];
        logic [31:0] value;
        bit          framed;
        bit          done_seen;
        int          words;
        int          after;
        int          both;
        int          again;

        u_memory.drift_percent = 0;
        ready_mode = 0;
        load_config(0);
        for (int k = 0; k < 7; k++)
            write_descriptor(240 + k, segment(28'(runs_info[1]) + 28'(16 * k), 1 + k, k));
        ring_packet(NODE, 8'h02, STATUS, 32'h0, packet);
        both = 0;
        again = 0;

        for (int n = 0; n < 210; n++) begin
            words = 1 + n % 7;
            u_memory.ready_percent = 50 + $urandom % 50;
            ring_write(RUN, 32'h100 + 32'(239 + words), DONE);
            current_run = n;
            ring_write(CTRL, 32'h1, DONE);
            repeat ((n / 7) % 10) @(negedge clk_ring);

            done_seen = 0;
            after = 0;
            for (int k = 0; k < 100 && after < 3; k++) begin
                ring_raw(packet, answer, framed, 1);
                if (!framed || answer[8] != DONE)
                    fail($sformatf("ring: STATUS read returned status %02h", answer[8]));
                value = {answer[4], answer[5], answer[6], answer[7]};
                if (value[1:0] == 2'b11) begin
                    both++;
                    fail($sformatf("STATUS %08h: running and done both set at the end of a %0d-word run",
                                   value, words));
                end else if (done_seen && value[0]) begin
                    again++;
                    fail($sformatf("STATUS %08h: running again after done was read, %0d-word run",
                                   value, words));
                end
                if (value[1])
                    done_seen = 1;
                if (done_seen)
                    after++;
            end
            if (!done_seen)
                fail($sformatf("STATUS.done not read in 100 reads after the start of a %0d-word run", words));
        end
        $display("CHECK STATUS at the end of 210 runs: %0d reads with running and done, %0d with running after done",
                 both, again);
    endtask

    // Read latency 4 unless the run sets its own, so that a lane's context
    // can arrive soon after the next lane has found its synchronization
    // point. STATUS.done comes after the run's last record is in the FIFO,
    // so a short wait for the records is enough, and a missing one costs
    // little bench time.
    task automatic test_canfd_iso();
        for (int run = 0; run < run_count; run++) begin
            logic [31:0]     options;
            longint unsigned words_before;
            options = run_field(run, 7);
            u_memory.set_latency(options[7:0] != 8'd0 ? int'(options[7:0]) : 4);
            u_memory.ready_percent = 100;
            ready_mode = 0;
            set_free_segments(run);
            load_run(run);
            words_before = u_memory.returned_count;
            start_run(run);
            fork
                if (options[9])
                    port_rate(run, words_before);
                wait_done(400000.0);
            join
            wait_records(run, 5000.0);
            compare_run(run, run_mark, rx_records.size(), 1, test);
        end
        free_segments = '0;
    endtask

    // Samples per lane per clk_core cycle from the first to the last port
    // word of the run, against the throughput of interface section 8
    task automatic port_rate(input int run, input longint unsigned base);
        longint unsigned words;
        longint unsigned first_cycle;
        real             rate;
        words = longint'(run_field(run, 6));
        wait (u_memory.returned_count > base);
        first_cycle = u_memory.cycle;
        wait (u_memory.returned_count >= base + words);
        rate = real'(words) * 32.0 / 4.0 / real'(u_memory.cycle - first_cycle + 1);
        $display("CHECK %s run %0d: %0d port words in %0d cycles, %0.3f samples per lane per clock",
                 test, run, words, u_memory.cycle - first_cycle + 1, rate);
        if (rate < 7.8)
            fail($sformatf("%s run %0d: %0.3f samples per lane per clock, below 7.8", test, run, rate));
    endtask

    task automatic test_handoff();
        for (int run = 0; run < run_count; run++) begin
            u_memory.set_latency(run == 4 ? 40 : 18);
            u_memory.ready_percent = run == 1 ? 70 : 100;
            ready_mode = 0;
            run_full(run, 400000.0);
        end
    endtask

    task automatic test_backpressure();
        u_memory.set_latency(24);
        u_memory.ready_percent = 60;
        u_memory.drift_percent = 1;
        ready_mode = 1;
        ready_percent = 50;
        load_run(0);
        start_run(0);
        #8000;

        // hold res_ready low until the FIFO fills, then one beat every cycle
        ready_mode = 2;
        #30000;
        if (!res_valid)
            fail("no record waiting after 30 us with res_ready low");
        ready_mode = 0;
        repeat (2) @(posedge clk_host);
        for (int k = 0; k < 128; k++) begin
            @(negedge clk_host);
            if (!res_valid)
                fail($sformatf("beat missing in cycle %0d after res_ready rose with the FIFO full", k));
        end
        ready_mode = 1;
        ready_percent = 35;

        wait_done(400000.0);
        ready_mode = 0;
        wait_records(0, 50000.0);
        compare_run(0, run_mark, rx_records.size(), 1, test);
    endtask

    task automatic test_reset_core();
        logic [31:0] value;
        int mark;
        u_memory.set_latency(16);
        u_memory.ready_percent = 100;
        ready_mode = 1;
        ready_percent = 20;
        load_run(0);
        start_run(0);
        #9000;

        fork
            pulse_core_reset(3000.0);
            begin
                #600;
                read_status(value);
                if (!value[3] || value[0])
                    fail($sformatf("STATUS %08h during a core reset: core_in_reset must be set and running clear", value));
                ring_write(16'h1001, 32'h0, REFUSED);
                ring_write(CTRL, 32'h1, REFUSED);
                ring_write(MATCH, 32'h0, DONE);
            end
        join
        mark = rx_records.size();
        compare_run(0, run_mark, mark, 0, "aborted");

        // the core port is served from its third cycle
        ready_mode = 0;
        repeat (2) @(posedge clk_core);
        if (mem_req_valid)
            fail("memory request after a core reset without a start");
        wait_core_released();
        #5000;
        if (rx_records.size() > mark + 1)
            fail($sformatf("%0d records arrived after the core reset cleared the FIFO", rx_records.size() - mark));
        if (rx_records.size() > mark)
            compare_run(0, mark, rx_records.size(), 0, "after core reset");

        short_core_resets();
        start_after_core_reset();

        u_memory.set_latency(30);
        run_full(1, 400000.0);
        read_status(value);
        if (value[3:0] != 4'b0010)
            fail($sformatf("STATUS %08h after the fresh run", value));

        desc_write_core_reset();
    endtask

    // Short core resets while the host side holds records, one of them with
    // the first beat of a record taken and its second beat still waiting,
    // and the last one on a rising clk_core edge.
    task automatic short_core_resets();
        logic [31:0] value;
        int mark;
        load_run(0);
        for (int n = 0; n < 5; n++) begin
            ready_mode = 2;
            start_run(0);
            #(5000 + 900 * n);
            if (n == 1) begin
                wait (res_valid && !res_last);
                @(posedge clk_host);
                ready_mode = 0;
                @(posedge clk_host);
                ready_mode = 2;
            end

            mark = rx_records.size();
            pulse_core_reset(n < 4 ? 12.0 + 45.0 * n : 12.0, n == 4);
            wait_core_released();
            read_status(value);
            if (value[0])
                fail($sformatf("STATUS %08h: run still running after a short core reset", value));

            ready_mode = 1;
            ready_percent = 60;
            #3000;
            ready_mode = 0;
            #2000;
            if (rx_records.size() > mark + 1)
                fail($sformatf("%0d records arrived after a core reset of %0.0f ns", rx_records.size() - mark,
                               n < 4 ? 12.0 + 45.0 * n : 12.0));
            compare_run(0, mark, rx_records.size(), 0, "after short core reset");
        end
    endtask

    // The run is started at the first start that the ring takes after a core
    // reset, with res_ready high from the release, so its first records are
    // read as soon as the host side lets them through.
    task automatic start_after_core_reset();
        logic [7:0] status;
        logic [31:0] unused;
        int tries;
        ring_write(CTRL, 32'h2, DONE);
        load_run(0);
        ready_mode = 0;
        pulse_core_reset(60.0);
        current_run = 0;
        run_mark = rx_records.size();
        status = REFUSED;
        for (tries = 0; tries < 20 && status == REFUSED; tries++)
            ring_access(NODE, 8'h01, CTRL, 32'h1, status, unused);
        if (status != DONE)
            fail($sformatf("start after a core reset returned status %02h after %0d tries", status, tries));
        wait_done(400000.0);
        wait_records(0, 50000.0);
        compare_run(0, run_mark, rx_records.size(), 1, "started after core reset");
    endtask

    // DESC_LO 7 and DESC_HI 7 one idle cycle apart, with rst_core_n falling
    // while byte 6, 7 or 8 of DESC_HI passes. Tries 0 to 39 hold the reset
    // for 20 clk_core cycles, tries 40 to 79 for 6 to 30 ns, which can end
    // before core_in_reset is set. The answer decides the descriptor that the
    // next run must read. Odd tries write the old descriptor twice, so the
    // race meets both an odd and an even count of earlier descriptor writes,
    // which a write handshake by toggle can tell apart.
    task automatic desc_write_core_reset();
        logic [63:0] old_desc;
        logic [63:0] new_desc;
        logic [7:0]  packet_lo[];
        logic [7:0]  packet_hi[];
        logic [7:0]  answer[];
        logic [7:0]  status;
        logic [27:0] first;
        bit          framed;
        int          counts[3];
        int          long_wrong;
        int          byte_index;
        real         position;
        real         phase;
        real         low_ns;

        // few requests are accepted before a run from a wrong address is stopped
        u_memory.set_latency(16);
        u_memory.ready_percent = 5;
        ready_mode = 0;
        old_desc = segment(28'(runs_info[1]) + 28'h040, 4, 7);
        new_desc = segment(28'(runs_info[1]) + 28'h080, 4, 8);
        ring_packet(NODE, 8'h01, 16'h1000 + 16'd14, new_desc[31:0], packet_lo);
        ring_packet(NODE, 8'h01, 16'h1001 + 16'd14, new_desc[63:32], packet_hi);
        counts = '{0, 0, 0};
        long_wrong = 0;

        for (int n = 0; n < 80; n++) begin
            repeat (1 + n % 2)
                write_descriptor(7, old_desc);
            position   = 3.0 * (n % 40) + ($urandom % 100) / 100.0;
            byte_index = 6 + int'($floor(position / 40.0));
            phase      = position - 40.0 * (byte_index - 6);
            low_ns     = n < 40 ? 20.0 * core_period : 6.0 + ((7 * n) % 25);

            fork
                begin
                    ring_raw(packet_lo, answer, framed, 1);
                    if (!framed || answer[8] != DONE)
                        fail($sformatf("DESC_LO 7 before a core reset returned status %02h", answer[8]));
                    ring_raw(packet_hi, answer, framed);
                    if (!framed)
                        fail("ring: DESC_HI 7 not repeated one cycle later during a core reset");
                    status = answer[8];
                end
                begin
                    repeat (11 + byte_index) @(negedge clk_ring);
                    #(phase);
                    rst_core_n = 1'b0;
                    reset_epoch++;
                    #(low_ns);
                    rst_core_n = 1'b1;
                end
            join
            wait_core_released();

            current_run = 7;
            run_one(7, status == REFUSED ? old_desc[27:0] : new_desc[27:0], first);
            if (status == DONE && first != new_desc[27:0]) begin
                counts[2]++;
                long_wrong += n < 40;
                fail($sformatf("DESC_HI 7 answered 01 with rst_core_n low %0.1f ns from byte %0d + %0.2f ns, but the run read %07h, not the new %07h",
                               low_ns, byte_index, phase, first, new_desc[27:0]));
            end else if (status == REFUSED && first != old_desc[27:0]) begin
                counts[2]++;
                long_wrong += n < 40;
                fail($sformatf("DESC_HI 7 answered 02 with rst_core_n low %0.1f ns from byte %0d + %0.2f ns, but the run read %07h, not the old %07h",
                               low_ns, byte_index, phase, first, old_desc[27:0]));
            end else if (status != DONE && status != REFUSED) begin
                counts[2]++;
                long_wrong += n < 40;
                fail($sformatf("DESC_HI 7 during a core reset returned status %02h", status));
            end else
                counts[status == DONE ? 0 : 1]++;
        end
        $display("CHECK descriptor write over a core reset: %0d done, %0d refused, %0d wrong (%0d of 40 long resets, %0d of 40 short)",
                 counts[0], counts[1], counts[2], long_wrong, counts[2] - long_wrong);
    endtask

    task automatic test_reset_host();
        int mark;
        u_memory.set_latency(16);
        u_memory.ready_percent = 100;
        ready_mode = 1;
        ready_percent = 45;
        load_run(0);
        start_run(0);
        for (int n = 0; n < 3; n++) begin
            #(6000 + 1700 * n);
            #(($urandom % 1000) / 100.0);
            ready_mode = 2;
            rst_host_n = 1'b0;
            #0.4;
            if (res_valid)
                fail("res_valid did not fall at once with rst_host_n");
            #(120.0 + 40 * n);
            rst_host_n = 1'b1;

            // an access in the first cycle after release: res_ready high for the third edge
            @(posedge clk_host);
            #1;
            ready_mode = 0;
            repeat (50) @(posedge clk_host);
            #1;
            ready_mode = 1;
        end
        wait_done(400000.0);
        ready_mode = 0;
        #20000;
        compare_run(0, run_mark, rx_records.size(), 0, "host reset");

        ready_mode = 1;
        ready_percent = 90;
        run_full(1, 400000.0);

        // Run 2 is decoded while the host side is in reset, so the lanes
        // hold their records until the release and none may be lost.
        ready_mode = 0;
        rst_host_n = 1'b0;
        load_run(2);
        start_run(2);
        #15000;
        rst_host_n = 1'b1;
        wait_done(400000.0);
        wait_records(2, 50000.0);
        compare_run(2, run_mark, rx_records.size(), 1, "held records");
    endtask

    task automatic test_reset_ring();
        logic [7:0] packet[];
        logic [7:0] answer[];
        logic [31:0] value;
        bit framed;
        int mark;
        u_memory.set_latency(16);
        u_memory.ready_percent = 100;
        ready_mode = 1;
        ready_percent = 30;
        // equal to the bit times of run 0, so the decode is unchanged
        ring_write(SAMPLE_POINT, 32'h0004_0008, DONE);
        load_run(0);
        start_run(0);
        #7000;
        @(posedge clk_ring);
        #(3.0 + ($urandom % 3000) / 100.0);
        rst_ring_n = 1'b0;
        reset_epoch++;
        #0.5;
        if (ring_out_frame)
            fail("ring_out_frame did not fall at once with rst_ring_n");
        #600;
        rst_ring_n = 1'b1;

        // a read in the first ring cycle after the port leaves reset
        repeat (2) @(posedge clk_ring);
        packet = new[9];
        packet = '{NODE, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_raw(packet, answer, framed);
        if (!framed || answer[8] != DONE)
            fail($sformatf("ring: first access after a ring reset not served (status %02h)", answer[8]));
        value = {answer[4], answer[5], answer[6], answer[7]};
        if (value[0])
            fail($sformatf("STATUS %08h: the run was not aborted by the ring reset", value));
        ring_expect(PROTO, 32'h0);
        ring_expect(MATCH, 32'h0);
        ring_expect(BIT_TIME, 32'h0);
        ring_expect(SAMPLE_POINT, 32'h0);
        ring_expect(16'h0010, 32'h0);

        ready_mode = 0;
        #20000;
        mark = rx_records.size();
        compare_run(0, run_mark, mark, 0, "ring reset");

        ready_mode = 1;
        ready_percent = 90;
        run_full(1, 400000.0);

        ring_reset_in_replay();
        desc_write_ring_reset();
    endtask

    // A ring reset clears every configuration register, so only the run's
    // nonzero settings are written again, RUN among them.
    task automatic restore_config(input int run);
        int first;
        first = run_field(run, 0);
        for (int i = 0; i < run_field(run, 1); i++)
            if (ring_list[first + i][47:32] < 16'h1000 && ring_list[first + i][31:0] != 32'h0)
                ring_write(ring_list[first + i][47:32], ring_list[first + i][31:0], DONE);
    endtask

    // Ring resets in run 2 (short continued I2C segments) at fixed times
    // after the start. Each group of five surrounds a moment at which a lane
    // ends a head replay after the configuration has cleared but before the
    // abort reaches the lane. A group spans 16 ns, so it still meets the
    // moment if the lanes shift by a clk_core cycle. The same run follows
    // every reset and must match fully.
    task automatic ring_reset_in_replay();
        real         delays[$];
        logic [31:0] value;
        delays = '{898.0, 902.0, 906.0, 910.0, 914.0,
                   1038.0, 1042.0, 1046.0, 1050.0, 1054.0,
                   1310.0, 1314.0, 1318.0, 1322.0, 1326.0};
        u_memory.set_latency(16);
        u_memory.ready_percent = 100;
        ready_mode = 0;
        load_run(2);
        foreach (delays[n]) begin
            start_run(2);
            #(delays[n]);
            rst_ring_n = 1'b0;
            reset_epoch++;
            repeat (2 + n % 4) @(posedge clk_ring);
            #(7.0 + n % 5);
            rst_ring_n = 1'b1;

            repeat (2) @(posedge clk_ring);
            read_status(value);
            if (value[0])
                fail($sformatf("STATUS %08h: run 2 not aborted by a ring reset %0.1f ns after its start",
                               value, delays[n]));
            ring_expect(PROTO, 32'h0);
            ring_expect(CHANNELS, 32'h0);
            ring_expect(BIT_TIME, 32'h0);
            ring_expect(RUN, 32'h0);
            #1000;
            compare_run(2, run_mark, rx_records.size(), 0, $sformatf("ring reset at %0.0f ns", delays[n]));

            restore_config(2);
            start_run(2);
            wait_done(400000.0);
            wait_records(2, 50000.0);
            compare_run(2, run_mark, rx_records.size(), 1, test);
        end
    endtask

    // Descriptor 0 holds a segment while DESC_HI 5 is written, and rst_ring_n
    // falls 8 to 32 ns after the clk_ring edge that takes its byte 8. The
    // next run from descriptor 0 must still read that segment.
    task automatic desc_write_ring_reset();
        logic [63:0] zero_desc;
        logic [63:0] fifth_desc;
        logic [7:0]  packet_hi[];
        logic [7:0]  answer[];
        logic [27:0] first;
        bit          framed;
        int          wrong;
        real         delay;

        // few requests are accepted before a run from a wrong address is stopped
        u_memory.set_latency(16);
        u_memory.ready_percent = 5;
        ready_mode = 0;
        zero_desc  = segment(28'(runs_info[1]) + 28'h080, 4, 9);
        fifth_desc = segment(28'(runs_info[1]) + 28'h100, 4, 10);
        ring_packet(NODE, 8'h01, 16'h1001 + 16'd10, fifth_desc[63:32], packet_hi);
        wrong = 0;

        for (int n = 0; n < 40; n++) begin
            write_descriptor(0, zero_desc);
            ring_write(16'h1000 + 16'd10, fifth_desc[31:0], DONE);
            delay = 8.0 + 24.0 * n / 39.0;

            // the status byte is cut by the reset and not judged
            fork
                ring_raw(packet_hi, answer, framed);
                begin
                    repeat (9) @(negedge clk_ring);
                    @(posedge clk_ring);
                    #(delay);
                    rst_ring_n = 1'b0;
                    reset_epoch++;
                    repeat (4) @(posedge clk_ring);
                    #(delay);
                    rst_ring_n = 1'b1;
                end
            join
            repeat (2) @(posedge clk_ring);

            load_config(0);
            current_run = 0;
            run_one(0, zero_desc[27:0], first);
            if (first != zero_desc[27:0]) begin
                wrong++;
                fail($sformatf("run of descriptor 0 read %07h, not %07h, after rst_ring_n fell %0.1f ns after DESC_HI 5 byte 8",
                               first, zero_desc[27:0], delay));
            end
        end
        $display("CHECK descriptor 0 over a ring reset after DESC_HI 5: %0d of 40 runs read another address", wrong);
    endtask

    task automatic test_ring();
        logic [7:0] packet[];
        logic [7:0] answer[];
        logic [7:0] status;
        logic [31:0] value;
        bit framed;
        logic [15:0] rw_address [0:25];
        logic [31:0] rw_mask    [0:25];
        int count;

        read_status(value);
        if (value[3:0] != 4'h0)
            fail($sformatf("STATUS %08h after reset", value));

        // every read-write register
        count = 0;
        rw_address[count] = RUN;      rw_mask[count++] = 32'h0001FFFF;
        rw_address[count] = PROTO;    rw_mask[count++] = 32'h0000001F;
        rw_address[count] = CHANNELS; rw_mask[count++] = 32'h0000FFFF;
        rw_address[count] = BIT_TIME; rw_mask[count++] = 32'hFFFFFFFF;
        rw_address[count] = MATCH;    rw_mask[count++] = 32'h0000001F;
        rw_address[count] = SAMPLE_POINT; rw_mask[count++] = 32'hFFFFFFFF;
        for (int t = 0; t < 4; t++) begin
            for (int k = 0; k < 4; k++) begin
                rw_address[count] = 16'h0010 + 16'(4 * t + k);
                rw_mask[count++] = 32'hFFFFFFFF;
            end
            rw_address[count] = 16'h0020 + 16'(t);
            rw_mask[count++] = 32'hFFFFFFFF;
        end
        for (int n = 0; n < count; n++) begin
            logic [31:0] pattern;
            pattern = $urandom;
            ring_write(rw_address[n], 32'hFFFFFFFF, DONE);
            ring_expect(rw_address[n], rw_mask[n]);
            ring_write(rw_address[n], pattern, DONE);
            ring_expect(rw_address[n], pattern & rw_mask[n]);
        end

        // unknown commands and addresses, write-only registers
        ring_read(CTRL, UNKNOWN, value);
        ring_read(16'h1000, UNKNOWN, value);
        ring_read(16'h11FF, UNKNOWN, value);
        ring_read(16'h0008, UNKNOWN, value);
        ring_read(16'h0030, UNKNOWN, value);
        ring_read(16'h2000, UNKNOWN, value);
        ring_write(16'h0FFF, 32'h1, UNKNOWN);
        ring_write(16'h0024, 32'h1, UNKNOWN);
        ring_access(NODE, 8'h03, MATCH, 32'h1, status, value);
        if (status != UNKNOWN)
            fail($sformatf("ring: command 03 returned status %02h", status));
        ring_access(NODE, 8'h00, MATCH, 32'h1, status, value);
        if (status != UNKNOWN)
            fail($sformatf("ring: command 00 returned status %02h", status));
        ring_write(MATCH, 32'h5, DONE);

        // packets for other nodes pass unchanged and do nothing
        ring_access(8'h51, 8'h01, MATCH, 32'h1A, status, value);
        ring_access(8'h00, 8'h02, MATCH, 32'h0, status, value);
        ring_access(8'hD0, 8'h01, MATCH, 32'h1B, status, value);
        ring_expect(MATCH, 32'h5);

        // short packets pass unchanged and do nothing
        packet = new[8];
        packet = '{NODE, 8'h01, 8'h00, 8'h06, 8'h00, 8'h00, 8'h00, 8'h1C};
        ring_raw(packet, answer, framed);
        if (!framed || !same_bytes(answer, packet))
            fail("ring: eight-byte packet not forwarded as it came");
        packet = new[4];
        packet = '{NODE, 8'h01, 8'h00, 8'h06};
        ring_raw(packet, answer, framed);
        if (!framed || !same_bytes(answer, packet))
            fail("ring: four-byte packet not forwarded as it came");
        ring_expect(MATCH, 32'h5);

        // a long packet: bytes after the ninth pass unchanged
        packet = new[12];
        packet = '{NODE, 8'h01, 8'h00, 8'h06, 8'h00, 8'h00, 8'h00, 8'h03, 8'h00, 8'hA1, 8'hB2, 8'hC3};
        ring_raw(packet, answer, framed);
        if (!framed || answer[8] != DONE || answer[9] != 8'hA1 || answer[10] != 8'hB2 || answer[11] != 8'hC3)
            fail($sformatf("ring: long packet answered %02h %02h %02h %02h", answer[8], answer[9], answer[10], answer[11]));
        ring_expect(MATCH, 32'h3);

        ring_write(CTRL, 32'h2, DONE);
        read_status(value);
        if (value[3:0] != 4'h0)
            fail($sformatf("STATUS %08h after a stop while stopped", value));

        // while running: configuration writes and start are refused
        u_memory.set_latency(20);
        u_memory.ready_percent = 15;
        load_run(0);
        start_run(0);
        read_status(value);
        if (!value[0])
            fail($sformatf("STATUS %08h: running not set after start", value));
        ring_write(RUN, 32'h0, REFUSED);
        ring_write(PROTO, 32'h1, REFUSED);
        ring_write(CHANNELS, 32'h0, REFUSED);
        ring_write(BIT_TIME, 32'h4, REFUSED);
        ring_write(MATCH, 32'h10, REFUSED);
        ring_write(16'h0010, 32'h1, REFUSED);
        ring_write(16'h001F, 32'h1, REFUSED);
        ring_write(16'h0022, 32'h1, REFUSED);
        ring_write(CTRL, 32'h1, REFUSED);
        ring_write(16'h1000 + 2 * 200, 32'h0, DONE);
        ring_write(16'h1001 + 2 * 200, 32'h0, DONE);
        ring_expect(PROTO, ring_list[run_field(0, 0)][31:0]);
        wait_done(400000.0);
        wait_records(0, 50000.0);
        compare_run(0, run_mark, rx_records.size(), 1, test);

        // during a core reset: descriptor writes and start refused, the rest kept
        fork
            pulse_core_reset(6000.0);
            begin
                #500;
                read_status(value);
                if (!value[3])
                    fail($sformatf("STATUS %08h: core_in_reset not set during a core reset", value));
                ring_write(16'h1001, 32'h0, REFUSED);
                ring_write(CTRL, 32'h1, REFUSED);
                ring_write(16'h1000, 32'h0, DONE);
                ring_expect(PROTO, ring_list[run_field(0, 0)][31:0]);
            end
        join
        wait_core_released();

        // the same run again straight after the release
        u_memory.ready_percent = 100;
        run_full(0, 400000.0);
    endtask

    task automatic test_port_error();
        logic [31:0] value;
        bit seen;
        real give_up;

        // a controller that breaks the return rule
        u_memory.set_latency(10);
        u_memory.break_rule = 1;
        load_run(0);
        start_run(0);
        seen = 0;
        give_up = $realtime + 60000.0;
        while (!seen && $realtime < give_up) begin
            read_status(value);
            seen = value[2];
        end
        if (!seen)
            fail("STATUS.port_error not set by a controller that breaks the return rule");
        ring_write(CTRL, 32'h2, DONE);
        pulse_core_reset(500.0);
        u_memory.break_rule = 0;
        wait_core_released();
        #5000;
        $display("NOTE %0d records of the broken run ignored", rx_records.size() - run_mark);

        // a latency above 64 cycles: slower, never misrouted
        u_memory.set_latency(80);
        u_memory.ready_percent = 100;
        run_full(1, 400000.0);
        read_status(value);
        if (value[2])
            fail("STATUS.port_error set at a latency of 80 cycles");
        $display("NOTE latency 80: at most %0d requests outstanding", u_memory.outstanding_max);
        if (u_memory.outstanding_max < 60)
            fail($sformatf("latency 80 never filled the port (%0d outstanding)", u_memory.outstanding_max));
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    // Every domain reset again between tests of one run
    task automatic reset_all();
        ready_mode = 0;
        u_memory.break_rule = 0;
        u_memory.drift_percent = 0;
        #3.3;
        rst_ring_n = 1'b0;
        rst_host_n = 1'b0;
        rst_core_n = 1'b0;
        reset_epoch++;
        #200.0;
        rst_ring_n = 1'b1;
        #31.1  rst_host_n = 1'b1;
        #47.7  rst_core_n = 1'b1;
        #300;
    endtask

    // A run may list several tests joined by '+', which run in turn
    initial begin
        string tests[$];
        int from;
        if (!$value$plusargs("test=%s", test_list))
            test_list = "workload";
        from = 0;
        for (int i = 0; i <= test_list.len(); i++)
            if (i == test_list.len() || test_list[i] == "+") begin
                tests.push_back(test_list.substr(from, i - 1));
                from = i + 1;
            end
        deadline_ns = test_list == "workload" ? 600000.0 : 2500000.0;

        foreach (tests[k]) begin
            test = tests[k];
            deadline_ns = $realtime + (test == "workload" ? 600000.0 : 2500000.0);
            if (k > 0)
                reset_all();
            load_case();
            $display("TEST %s: %0d runs, clk_core %0.2f ns", test, run_count, core_period);
            if (k == 0) begin
                #100.3 rst_ring_n = 1'b1;
                #31.1  rst_host_n = 1'b1;
                #47.7  rst_core_n = 1'b1;
                #300;
            end

            case (test)
                "workload":     test_workload();
                "uart":         test_protocol();
                "spi":          test_protocol();
                "i2c":          test_protocol();
                "canfd":        test_protocol();
                "handoff":      test_handoff();
                "backpressure": test_backpressure();
                "reset_core":   test_reset_core();
                "reset_host":   test_reset_host();
                "reset_ring":   test_reset_ring();
                "ring":         test_ring();
                "port_error":   test_port_error();
                "short_frames": test_protocol();
                "canfd_iso":    test_canfd_iso();
                "canfd_window": test_canfd_iso();
                default:        fail($sformatf("unknown test %s", test));
            endcase
        end
        finish_bench();
    end

endmodule
