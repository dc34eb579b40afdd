// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 13
);

  localparam int EXTRA_CYCLES = 200;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [47:0] snp_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [11:0] cpl_data;
  logic [7:0] fill_valid = '0;
  logic [7:0] fill_ready;
  logic [7:0] fill_op = '0;
  logic [23:0] fill_walk = '0;
  logic [271:0] fill_line = '0;
  logic [7:0] fill_rsp_valid;
  logic [7:0] fill_rsp_retry;
  logic [23:0] fill_rsp_walk;
  logic [7:0] inv_valid;
  logic [7:0] inv_ready = '0;
  logic [319:0] inv_data;
  logic [7:0] ack_valid = '0;
  logic [39:0] ack_data = '0;
  logic [7:0] core_active = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b1;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tsf dut (.*);

  // 100 MHz shift clock on clk_core
  always #5 clk_core = ~clk_core;

  int lengths [CHAINS];
  bit inverts;
  int longest;
  int shortest;
  int errors;
  int chain_errors [CHAINS];

  // count a mismatch against its chain and print the first few
  task automatic mismatch(int chain, int cycle, logic expected);
    if (errors < 10) begin
      $display("scan: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
    end
    errors++;
    chain_errors[chain]++;
  endtask

  // read the chain lengths and the stage polarity from the chain file
  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int length;
    string scan_in_name;
    string scan_out_name;
    int found;
    string polarity;
    found = 0;
    inverts = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: FAIL, cannot open the chain file %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 20 && line.substr(0, 19) == "# Every stage invert") begin
        inverts = 1'b1;
      end
      if ($sscanf(line, "chain %d %s %s %d", chain, scan_in_name, scan_out_name, length) == 4) begin
        if (chain < 0 || chain >= CHAINS || scan_in_name != $sformatf("scan_in[%0d]", chain)
            || scan_out_name != $sformatf("scan_out[%0d]", chain)) begin
          $fatal(1, "scan: FAIL, cannot read the chain line: %s", line);
        end
        lengths[chain] = length;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan: FAIL, the chain file holds %0d chains, not %0d", found, CHAINS);
    end
    longest = 0;
    shortest = lengths[0];
    foreach (lengths[i]) begin
      longest = lengths[i] > longest ? lengths[i] : longest;
      shortest = lengths[i] < shortest ? lengths[i] : shortest;
    end
    polarity = inverts ? "inverting" : "non-inverting";
    $display("scan: %0d chains, %0d to %0d flops, every stage %s", CHAINS, shortest, longest, polarity);
  endtask

  // predict scan_out from the bit shifted in one chain length earlier
  function automatic logic expected_out(int chain, logic bit_in);
    return bit_in ^ (inverts & lengths[chain][0]);
  endfunction

  // flush with zeros, then walk a single one through every chain
  task automatic walking_one();
    logic resting [CHAINS];
    int arrival [CHAINS];
    int cycles;
    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (arrival[i]) begin
      arrival[i] = -1;
    end
    $display("scan: walking one, %0d cycles", cycles);
    for (int cycle = -longest - 10; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle >= 0) begin
        for (int i = 0; i < CHAINS; i++) begin
          if (scan_out[i] !== expected_out(i, cycle == lengths[i])) begin
            mismatch(i, cycle, expected_out(i, cycle == lengths[i]));
          end
          if (cycle == 0) begin
            resting[i] = scan_out[i];
          end else if (arrival[i] < 0 && scan_out[i] !== resting[i]) begin
            arrival[i] = cycle;
          end
        end
      end
      scan_in = {CHAINS{cycle == 0}};
    end

    // compare the cycle at which the one came out with the chain file
    foreach (arrival[i]) begin
      if (arrival[i] != lengths[i]) begin
        $display("scan: chain %0d, the one came out after %0d cycles, the chain file gives %0d flops", i,
                 arrival[i], lengths[i]);
        errors++;
        chain_errors[i]++;
      end
    end
  endtask

  // shift a pseudo-random pattern, one LFSR a chain
  task automatic random_pattern();
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] sent [$];
    logic [CHAINS-1:0] pattern;
    int cycles;
    cycles = longest + EXTRA_CYCLES;
    foreach (state[i]) begin
      state[i] = 32'hace1_0000 + 32'(i) * 32'h9e37;
    end
    $display("scan: pseudo-random pattern, %0d cycles", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= lengths[i] && scan_out[i] !== expected_out(i, sent[cycle - lengths[i]][i])) begin
          mismatch(i, cycle, expected_out(i, sent[cycle - lengths[i]][i]));
        end
        state[i] = {state[i][30:0], state[i][31] ^ state[i][21] ^ state[i][1] ^ state[i][0]};
        pattern[i] = state[i][0];
      end
      scan_in = pattern;
      sent.push_back(pattern);
    end
  endtask

  initial begin
    string path;
    errors = 0;
    foreach (chain_errors[i]) begin
      chain_errors[i] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: FAIL, no +chains=FILE given");
    end
    read_chains(path);
    repeat (4) @(negedge clk_core);
    walking_one();
    $display("scan: walking one done, %0d mismatches", errors);
    random_pattern();
    $display("scan: pseudo-random pattern done, %0d mismatches", errors);
    foreach (chain_errors[i]) begin
      if (chain_errors[i] > 0) begin
        $display("scan: chain %0d of %0d flops has %0d mismatches", i, lengths[i], chain_errors[i]);
      end
    end
    if (errors == 0) begin
      $display("scan: PASS, every chain shifts through exactly its length");
    end else begin
      $display("scan: FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
