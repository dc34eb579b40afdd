// Scan capture testbench

`timescale 1ns / 1ps

module capture_tb #(
  parameter int CHAINS = 14
);

  localparam int INPUT_BITS = 444;
  localparam int MAX_PATTERNS = 64;
  localparam int REPORTED = 8;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic snp_valid;
  logic snp_ready;
  logic [47:0] snp_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [11:0] cpl_data;
  logic [7:0] fill_valid;
  logic [7:0] fill_ready;
  logic [7:0] fill_op;
  logic [23:0] fill_walk;
  logic [271:0] fill_line;
  logic [7:0] fill_rsp_valid;
  logic [7:0] fill_rsp_retry;
  logic [23:0] fill_rsp_walk;
  logic [7:0] inv_valid;
  logic [7:0] inv_ready;
  logic [319:0] inv_data;
  logic [7:0] ack_valid;
  logic [39:0] ack_data;
  logic [7:0] core_active;
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b1;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tsf dut (.*);

  // 100 MHz test clock on clk_core, which also runs the ring domain in test_mode
  always #5 clk_core = ~clk_core;

  // FLOPS, flop_state and the tasks that deposit and sample it, one entry a flop in chain order
  `include "capture_flops.svh"

  int lengths [CHAINS];
  int offsets [CHAINS];
  int longest;
  string flop_names [];

  int pattern_count;
  string pattern_names [MAX_PATTERNS];
  logic [INPUT_BITS-1:0] pattern_inputs [MAX_PATTERNS];
  string loaded [MAX_PATTERNS][CHAINS];
  string expected [MAX_PATTERNS][CHAINS];

  // drive the functional inputs of one pattern
  task automatic apply_inputs(logic [INPUT_BITS-1:0] inputs);
    {snp_valid, snp_data, cpl_ready, fill_valid, fill_op, fill_walk, fill_line, inv_ready, ack_valid, ack_data,
     core_active, ring_in_valid, ring_in_first, ring_in_data} = inputs;
  endtask

  // read the chain lengths and flop names from the chain file
  task automatic read_chains(input string path);
    int file;
    string line;
    string name;
    int chain;
    int length;
    string scan_in_name;
    string scan_out_name;
    int found;
    int total;
    bit inverts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "capture: FAIL, cannot open the chain file %s", path);
    end
    flop_names = new[FLOPS];
    found = 0;
    total = 0;
    inverts = 1'b0;
    chain = -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() > 20 && line.substr(0, 19) == "# Every stage invert") begin
        inverts = 1'b1;
      end else if ($sscanf(line, "chain %d %s %s %d", chain, scan_in_name, scan_out_name, length) == 4) begin
        if (chain != found || chain >= CHAINS) begin
          $fatal(1, "capture: FAIL, cannot read the chain line: %s", line);
        end
        lengths[chain] = length;
        offsets[chain] = total;
        found++;
      end else if (line.len() > 2 && line.substr(0, 1) == "  " && $sscanf(line, "%s", name) == 1) begin
        if (total >= FLOPS) begin
          $fatal(1, "capture: FAIL, the chain file holds more than %0d flops", FLOPS);
        end
        flop_names[total] = name;
        total++;
      end
    end
    $fclose(file);

    // The load and unload below assume the QN-only flops of the chain file's note
    if (!inverts) begin
      $fatal(1, "capture: FAIL, the chain file does not say that every stage inverts");
    end
    if (found != CHAINS || total != FLOPS) begin
      $fatal(1, "capture: FAIL, the chain file holds %0d chains and %0d flops, not %0d and %0d", found, total,
             CHAINS, FLOPS);
    end
    longest = 0;
    foreach (lengths[i]) begin
      if (offsets[i] + lengths[i] != (i + 1 < CHAINS ? offsets[i + 1] : FLOPS)) begin
        $fatal(1, "capture: FAIL, chain %0d lists a number of flops other than %0d", i, lengths[i]);
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
    end
    $display("capture: %0d chains, %0d flops, longest %0d", CHAINS, FLOPS, longest);
  endtask

  // read a file of patterns, each with its QN values in chain order (inputs only in the load file)
  task automatic read_states(input string path, input bit with_inputs, output string states [MAX_PATTERNS][CHAINS],
                             output int count);
    int file;
    string line;
    string word;
    string bits;
    int chain;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "capture: FAIL, cannot open %s", path);
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "pattern %s", word) == 1) begin
        if (count == MAX_PATTERNS) begin
          $fatal(1, "capture: FAIL, %s holds more than %0d patterns", path, MAX_PATTERNS);
        end
        if (with_inputs) begin
          pattern_names[count] = word;
        end else if (word != pattern_names[count]) begin
          $fatal(1, "capture: FAIL, %s has pattern %s where the load file has %s", path, word,
                 pattern_names[count]);
        end
        count++;
      end else if (with_inputs && $sscanf(line, "inputs %s", bits) == 1) begin
        if (bits.len() != INPUT_BITS) begin
          $fatal(1, "capture: FAIL, pattern %s has %0d input bits, not %0d", word, bits.len(), INPUT_BITS);
        end
        for (int i = 0; i < INPUT_BITS; i++) begin
          pattern_inputs[count - 1][INPUT_BITS - 1 - i] = bits.getc(i) == "1";
        end
      end else if ($sscanf(line, "chain %d %s", chain, bits) == 2) begin
        if (count == 0 || chain < 0 || chain >= CHAINS || bits.len() != lengths[chain]) begin
          $fatal(1, "capture: FAIL, %s has a chain line that does not fit the chain file", path);
        end
        states[count - 1][chain] = bits;
      end
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "capture: FAIL, %s holds no pattern", path);
    end
  endtask

  // deposit the loaded state, clock once with scan_en low and read the flops back
  task automatic predict(int pattern, output string captured [CHAINS]);
    string bits;
    int changed;
    @(negedge clk_core);
    scan_en = 1'b0;
    apply_inputs(pattern_inputs[pattern]);
    foreach (lengths[c]) begin
      for (int k = 0; k < lengths[c]; k++) begin
        flop_state[offsets[c] + k] = loaded[pattern][c].getc(k) == "1";
      end
    end
    deposit_flops();
    @(negedge clk_core);
    sample_flops();
    changed = 0;
    foreach (lengths[c]) begin
      bits = loaded[pattern][c];
      for (int k = 0; k < lengths[c]; k++) begin
        bits.putc(k, flop_state[offsets[c] + k] ? "1" : "0");
        changed += int'(bits.getc(k) != loaded[pattern][c].getc(k));
      end
      captured[c] = bits;
    end
    $display("capture: predicted %s, %0d of %0d flops change in the capture cycle", pattern_names[pattern], changed,
             FLOPS);
  endtask

  // Each stage inverts QN, so flop k of a chain holds the bit shifted in at cycle t = longest - 1 - k,
  // inverted k + 1 times, and at unload cycle j scan_out shows flop length - 1 - j inverted j times.
  function automatic bit load_bit(int pattern, int chain, int cycle);
    int k;
    k = longest - 1 - cycle;
    if (k >= lengths[chain]) begin
      return 1'b0;
    end
    return (loaded[pattern][chain].getc(k) == "1") ^ 1'b1 ^ k[0];
  endfunction

  // load through scan_in, pulse one capture cycle, unload and compare every bit
  task automatic scan_test(int pattern, output int errors, output int compared);
    int chain_errors [CHAINS];
    int k;
    bit unloaded;
    bit predicted;
    errors = 0;
    compared = 0;
    foreach (chain_errors[c]) begin
      chain_errors[c] = 0;
    end

    @(negedge clk_core);
    scan_en = 1'b1;
    apply_inputs(pattern_inputs[pattern]);
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = load_bit(pattern, c, cycle);
      end
      @(negedge clk_core);
    end

    scan_en = 1'b0;
    @(negedge clk_core);
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle < lengths[c]) begin
          k = lengths[c] - 1 - cycle;
          unloaded = scan_out[c] ^ cycle[0];
          predicted = expected[pattern][c].getc(k) == "1";
          compared++;
          if (unloaded != predicted) begin
            if (errors < REPORTED) begin
              $display("capture: %s chain %0d flop %0d %s captured %0d, expected %0d", pattern_names[pattern], c, k,
                       flop_names[offsets[c] + k], !unloaded, !predicted);
            end
            errors++;
            chain_errors[c]++;
          end
        end
      end
      @(negedge clk_core);
    end
    foreach (chain_errors[c]) begin
      if (chain_errors[c] > 0) begin
        $display("capture: %s chain %0d has %0d mismatches", pattern_names[pattern], c, chain_errors[c]);
      end
    end
  endtask

  initial begin
    string chain_path;
    string load_path;
    string expected_path;
    string previous_path;
    string mode;
    string captured [CHAINS];
    string previous [MAX_PATTERNS][CHAINS];
    int count;
    int file;
    int errors;
    int compared;
    int total_errors;
    int differing;
    if (!$value$plusargs("chains=%s", chain_path) || !$value$plusargs("load=%s", load_path)
        || !$value$plusargs("expected=%s", expected_path) || !$value$plusargs("mode=%s", mode)) begin
      $fatal(1, "capture: FAIL, give +chains=FILE +load=FILE +expected=FILE +mode=predict|test");
    end
    read_chains(chain_path);
    read_states(load_path, 1'b1, loaded, pattern_count);
    $display("capture: %0d patterns from %s", pattern_count, load_path);
    repeat (4) @(negedge clk_core);

    if (mode == "predict") begin
      // predict every pattern, then compare with an earlier prediction from another seed if given
      file = $fopen(expected_path, "w");
      if (file == 0) begin
        $fatal(1, "capture: FAIL, cannot write %s", expected_path);
      end
      for (int p = 0; p < pattern_count; p++) begin
        predict(p, captured);
        $fwrite(file, "pattern %s\n", pattern_names[p]);
        foreach (captured[c]) begin
          $fwrite(file, "chain %0d %s\n", c, captured[c]);
          expected[p][c] = captured[c];
        end
      end
      $fclose(file);
      $display("capture: predicted %0d patterns into %s", pattern_count, expected_path);

      // A capture that depends on the random start state of anything the load does not set
      // differs between seeds, and no unload could be predicted for it.
      if ($value$plusargs("previous=%s", previous_path)) begin
        read_states(previous_path, 1'b0, previous, count);
        differing = 0;
        for (int p = 0; p < pattern_count; p++) begin
          foreach (lengths[c]) begin
            for (int k = 0; k < lengths[c]; k++) begin
              if (previous[p][c].getc(k) != expected[p][c].getc(k)) begin
                if (differing < REPORTED) begin
                  $display("capture: %s flop %s captures differently from another start state", pattern_names[p],
                           flop_names[offsets[c] + k]);
                end
                differing++;
              end
            end
          end
        end
        if (count != pattern_count || differing > 0) begin
          $display("capture: FAIL, %0d captured bits depend on the start state", differing);
        end else begin
          $display("capture: PASS, the prediction is the same from another start state");
        end
      end

    end else begin
      read_states(expected_path, 1'b0, expected, count);
      if (count != pattern_count) begin
        $fatal(1, "capture: FAIL, %s holds %0d patterns, the load file %0d", expected_path, count, pattern_count);
      end
      total_errors = 0;
      for (int p = 0; p < pattern_count; p++) begin
        scan_test(p, errors, compared);
        $display("capture: pattern %s, %0d mismatches in %0d unloaded bits", pattern_names[p], errors, compared);
        total_errors += errors;
      end
      if (total_errors == 0) begin
        $display("capture: PASS, every unloaded bit of %0d patterns as predicted", pattern_count);
      end else begin
        $display("capture: FAIL, %0d mismatches", total_errors);
      end
    end
    $finish;
  end

endmodule
