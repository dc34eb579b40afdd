// Control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  localparam int CORES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int SNOOPS = 24;
  localparam int WALKS = 4;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [47:0] snp_data = '0;
  logic cpl_valid;
  logic cpl_ready = 1'b1;
  logic [11:0] cpl_data;
  logic [CORES-1:0] fill_valid = '0;
  logic [CORES-1:0] fill_ready;
  logic [CORES-1:0] fill_op = '0;
  logic [CORES*3-1:0] fill_walk = '0;
  logic [CORES*34-1:0] fill_line = '0;
  logic [CORES-1:0] fill_rsp_valid;
  logic [CORES-1:0] fill_rsp_retry;
  logic [CORES*3-1:0] fill_rsp_walk;
  logic [CORES-1:0] inv_valid;
  logic [CORES-1:0] inv_ready = '1;
  logic [CORES*40-1:0] inv_data;
  logic [CORES-1:0] ack_valid = '0;
  logic [CORES*5-1:0] ack_data = '0;
  logic [CORES-1:0] core_active = '1;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b0;
  logic mbist_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [tsf_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [tsf_pkg::SCAN_CHAINS-1:0] scan_out;

  tsf dut (.*);

  // core clock 1.0 GHz, ring clock 100 MHz
  always #0.5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  // acknowledge every invalidate one cycle after it is taken
  always @(posedge clk_core) begin
    for (int c = 0; c < CORES; c++) begin
      ack_valid[c] <= inv_valid[c] === 1'b1 && inv_ready[c];
      if (inv_valid[c] === 1'b1) begin
        ack_data[c*5 +: 5] <= {inv_data[c*40+38 +: 2] != 2'd0, inv_data[c*40+34 +: 4]};
      end
    end
  end

  // check every control output at each falling core clock edge once the resets have acted
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int unknown_by_output [string];

  task automatic check_output(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    string bits;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      if (unknown_cycles < 20) begin
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        $display("xcheck: %0.1f ns %s is %s", $realtime, name, bits);
      end
      unknown_cycles++;
      unknown_by_output[name]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_output("snp_ready", 64'(snp_ready), 1);
      check_output("cpl_valid", 64'(cpl_valid), 1);
      check_output("fill_ready", 64'(fill_ready), CORES);
      check_output("fill_rsp_valid", 64'(fill_rsp_valid), CORES);
      check_output("inv_valid", 64'(inv_valid), CORES);
      check_output("ring_out_valid", 64'(ring_out_valid), 1);
      check_output("scan_out", 64'(scan_out), tsf_pkg::SCAN_CHAINS);
      checked_cycles++;
    end
  end

  // send one walker report on core 0 and wait until the port takes it
  task automatic fill(logic op, int walk, logic [33:0] line);
    @(negedge clk_core);
    fill_valid[0] = 1'b1;
    fill_op[0] = op;
    fill_walk[2:0] = 3'(walk);
    fill_line[33:0] = line;
    do @(posedge clk_core); while (fill_ready[0] !== 1'b1);
    @(negedge clk_core);
    fill_valid[0] = 1'b0;
  endtask

  int snoops_sent;
  int responses;

  always @(posedge clk_core) begin
    if (fill_rsp_valid[0] === 1'b1) begin
      responses++;
    end
  end

  initial begin
    int waited;
    snoops_sent = 0;
    responses = 0;

    // hold both resets over several edges of each clock, then release them
    $display("xcheck: resets asserted from X");
    #40 checking = 1'b1;
    #20 rst_ring_n = 1'b1;
    #10 rst_core_n = 1'b1;
    $display("xcheck: resets released at %0.1f ns, idle for %0d cycles", $realtime, IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // wait until the ports open after the sweep and the flush-all
    waited = 0;
    while (snp_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (snp_ready === 1'b1) begin
      $display("xcheck: ports open at %0.1f ns", $realtime);
    end else begin
      $display("xcheck: FAIL, snp_ready did not rise after reset");
      $error("snp_ready did not rise");
    end

    // a few snoops and walks
    fork
      begin
        for (int i = 0; i < SNOOPS; i++) begin
          @(negedge clk_core);
          snp_valid = 1'b1;
          snp_data = {8'(i), 40'h12_3456_0000 + 40'(i % 6) * 40'h40};
          do @(posedge clk_core); while (snp_ready !== 1'b1);
          snoops_sent++;
        end
        @(negedge clk_core);
        snp_valid = 1'b0;
      end
      begin
        for (int walk = 0; walk < WALKS; walk++) begin
          fill(1'b0, walk, 34'h048d_1580 + 34'(walk));
          fill(1'b1, walk, 34'h048d_1580 + 34'(walk));
        end
      end
    join
    repeat (200) @(negedge clk_core);
    $display("xcheck: %0d snoops and %0d walks sent, %0d fill responses on core 0", snoops_sent, WALKS,
             responses);

    foreach (unknown_by_output[name]) begin
      $display("xcheck: %s unknown in %0d of %0d cycles", name, unknown_by_output[name], checked_cycles);
    end
    if (unknown_cycles == 0 && checked_cycles > 0) begin
      $display("xcheck: PASS, every control output known in %0d cycles", checked_cycles);
    end else begin
      $display("xcheck: FAIL, %0d unknown outputs in %0d cycles", unknown_cycles, checked_cycles);
      $error("unknown control outputs");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20000;
    $display("xcheck: FAIL, watchdog expired after %0d unknown outputs", unknown_cycles);
    $error("watchdog expired");
    $finish;
  end

endmodule
