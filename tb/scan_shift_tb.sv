// -----------------------------------------------------------------------------
// scan_shift_tb.sv : pattern shift through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 3;
  localparam int MAX_BITS = 16384;
  localparam int HEAD_BITS = 768;
  localparam int REPORT_LIMIT = 4;

  logic         clk_core = 1'b0;
  logic         clk_host = 1'b0;
  logic         clk_ring = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic [27:0]  mem_req_addr;
  logic         mem_req_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic         res_valid;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  // Shift mode, with the reset pins held released
  prattle_sbd dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .mem_req_addr   (mem_req_addr),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (1'b0),
    .mem_rd_data    (512'd0),
    .mem_rd_valid   (1'b0),
    .clk_host       (clk_host),
    .rst_host_n     (1'b1),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clocks
  // The three pins run at the 25 MHz shift rate with unrelated phases, as
  // a tester may give them.
  initial forever #20.0 clk_core = ~clk_core;
  initial #7.0 forever #20.0 clk_host = ~clk_host;
  initial #13.0 forever #20.0 clk_ring = ~clk_ring;

  // Chain table
  string domain_names [DOMAINS] = '{"clk_core", "clk_host", "clk_ring"};
  int chain_length [CHAINS];
  int chain_domain [CHAINS];
  int pattern_bits;
  int total_edges;

  task automatic read_chains(input string path);
    int file;
    int fields;
    int index;
    int length;
    string line;
    string clock_name;
    string input_name;
    string output_name;
    bit found [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL (cannot open chain table %s)", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      fields = $sscanf(line, "chain %d %s %s %s %d", index, clock_name, input_name, output_name, length);
      if (fields != 5)
        continue;
      if (index < 0 || index >= CHAINS || length < 1 || found[index]
          || input_name != $sformatf("scan_in[%0d]", index) || output_name != $sformatf("scan_out[%0d]", index)) begin
        $display("SCAN_SHIFT FAIL (bad chain table line: %s)", line);
        $finish;
      end
      chain_domain[index] = -1;
      for (int domain = 0; domain < DOMAINS; domain++)
        if (clock_name == domain_names[domain])
          chain_domain[index] = domain;
      if (chain_domain[index] < 0) begin
        $display("SCAN_SHIFT FAIL (chain %0d on unknown clock %s)", index, clock_name);
        $finish;
      end
      chain_length[index] = length;
      found[index] = 1'b1;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++)
      if (!found[chain]) begin
        $display("SCAN_SHIFT FAIL (chain %0d missing from %s)", chain, path);
        $finish;
      end
  endtask

  // Patterns
  // Each chain gets alternating bits, bit pairs, a lone one among zeros, a
  // lone zero among ones and then a pseudo-random run as long as the
  // longest chain. The lone bits and the random seed differ per chain, so
  // that two crossed chains also fail.
  logic pattern [CHAINS][MAX_BITS];

  task automatic build_patterns(input int longest);
    logic [15:0] lfsr;

    pattern_bits = HEAD_BITS + longest;
    if (2 * pattern_bits > MAX_BITS) begin
      $display("SCAN_SHIFT FAIL (chain of %0d flops exceeds the pattern store)", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h0101 * chain);
      for (int k = 0; k < pattern_bits; k++) begin
        if (k < 128)
          pattern[chain][k] = k[0] ^ chain[0];
        else if (k < 256)
          pattern[chain][k] = k[1];
        else if (k < 512)
          pattern[chain][k] = (k == 256 + 32 + 16 * chain);
        else if (k < HEAD_BITS)
          pattern[chain][k] = (k != 512 + 32 + 16 * chain);
        else begin
          pattern[chain][k] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Shift and compare
  // Bit k enters at rising edge k + 1 and reaches scan_out after edge
  // k + length. Both scan_out and scan_in are handled on the falling edge,
  // half a period away from the flops.
  int edges [DOMAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic observed [CHAINS][MAX_BITS];

  task automatic shift_step(input int domain);
    int k;
    logic bit_out;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain[chain] != domain)
        continue;
      bit_out = scan_out[chain];
      observed[chain][edges[domain]] = bit_out;
      k = edges[domain] - chain_length[chain];
      if (k >= 0 && k < pattern_bits) begin
        compared[chain]++;
        if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
          unknowns[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
            $display("  chain %0d: scan_out %b after edge %0d, expected %b", chain, bit_out, edges[domain], pattern[chain][k]);
        end
        else if (bit_out !== pattern[chain][k]) begin
          mismatches[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORT_LIMIT)
            $display("  chain %0d: scan_out %b after edge %0d, expected %b", chain, bit_out, edges[domain], pattern[chain][k]);
        end
      end
      scan_in[chain] = edges[domain] < pattern_bits ? pattern[chain][edges[domain]] : 1'b0;
    end
  endtask

  always @(posedge clk_core) edges[0]++;
  always @(posedge clk_host) edges[1]++;
  always @(posedge clk_ring) edges[2]++;

  always @(negedge clk_core) if (total_edges > 0) shift_step(0);
  always @(negedge clk_host) if (total_edges > 0) shift_step(1);
  always @(negedge clk_ring) if (total_edges > 0) shift_step(2);

  // Length seen on a failing chain
  // The whole pattern is searched for at every delay that the run covers,
  // so that a chain that is too short or too long reports its real length.
  function automatic int measured_length(input int chain);
    int delay;
    int k;

    for (delay = 1; delay + pattern_bits <= total_edges; delay++) begin
      for (k = 0; k < pattern_bits; k++)
        if (observed[chain][delay + k] !== pattern[chain][k])
          break;
      if (k == pattern_bits)
        return delay;
    end
    return -1;
  endfunction

  // Run
  string chain_file;

  initial begin
    int longest;
    int failures;
    int found;
    string verdict;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN_SHIFT FAIL (no +chains=FILE given)");
      $finish;
    end
    read_chains(chain_file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    build_patterns(longest);

    // Shift until every domain has seen the whole pattern come out, with
    // one spare edge for a chain one flop longer than its table entry
    total_edges = longest + pattern_bits + 1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    wait (edges[0] >= total_edges && edges[1] >= total_edges && edges[2] >= total_edges);
    #1.0;

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] == pattern_bits)
        $display("chain %0d  %s  length %4d  compared %4d  mismatches %4d  unknown %4d  pass", chain,
                 domain_names[chain_domain[chain]], chain_length[chain], compared[chain], mismatches[chain], unknowns[chain]);
      else begin
        failures++;
        found = measured_length(chain);
        if (found < 0)
          verdict = "FAIL (pattern not found at any length)";
        else
          verdict = $sformatf("FAIL (pattern found at length %0d)", found);
        $display("chain %0d  %s  length %4d  compared %4d  mismatches %4d  unknown %4d  %s", chain,
                 domain_names[chain_domain[chain]], chain_length[chain], compared[chain], mismatches[chain], unknowns[chain],
                 verdict);
      end
    end
    if (failures == 0)
      $display("SCAN_SHIFT PASS (%0d chains, %0d bits each)", CHAINS, pattern_bits);
    else
      $display("SCAN_SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
    $finish;
  end

endmodule
