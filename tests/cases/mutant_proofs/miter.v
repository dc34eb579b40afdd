// Miter of the unchanged and the mutated top

module miter (
  input          clk_ring_free,
  input          rst_core_free,
  input          rst_ring_free,
  input  [7:0]   core_active,
  input  [432:0] core_free,
  input  [17:0]  ring_free
);
  (* anyconst *) reg test_mode;
  (* anyconst *) reg mbist_mode;

  // run clk_core at half the step rate
  reg       clk_core = 1'b0;
  reg [3:0] step = 4'd0;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (step != 4'd15)
      step <= step + 4'd1;
  end

  // change the core inputs only with a rising clk_core edge
  // A flop samples the value of the step before its edge, so a change in the step of the edge
  // arrives after the edge, as from a flop of the sender.
  reg  [432:0] core_held;
  wire [432:0] core_in = clk_core ? core_free : core_held;

  always @($global_clock)
    core_held <= core_in;

  // the ring inputs follow clk_core in test_mode
  reg  [17:0] ring_held;
  wire [17:0] ring_in = (test_mode && !clk_core) ? ring_held : ring_free;

  always @($global_clock)
    ring_held <= ring_in;

  // hold clk_ring low in the first step, as clk_core is, so no edge is seen at power-up
  wire       clk_ring = step != 4'd0 && clk_ring_free;

  // hold both resets at the start
  wire       ring_clock = test_mode ? clk_core : clk_ring;
  reg        ring_clock_last = 1'b1;
  reg  [2:0] ring_edges = 3'd0;

  always @($global_clock) begin
    ring_clock_last <= ring_clock;
    if (ring_clock && !ring_clock_last && ring_edges != 3'd7)
      ring_edges <= ring_edges + 3'd1;
  end

  wire rst_core_n = step >= 4'd8 && rst_core_free;
  wire rst_ring_n = ring_edges >= 3'd5 && rst_ring_free;

  // split the inputs
  wire         snp_valid = core_in[0];
  wire [47:0]  snp_data  = core_in[48:1];
  wire         cpl_ready = core_in[49];
  wire [7:0]   fill_valid = core_in[57:50];
  wire [7:0]   fill_op    = core_in[65:58];
  wire [23:0]  fill_walk  = core_in[89:66];
  wire [271:0] fill_line  = core_in[361:90];
  wire [7:0]   inv_ready  = core_in[369:362];
  wire [7:0]   ack_valid  = core_in[377:370];
  wire [39:0]  ack_data   = core_in[417:378];
  wire         scan_en    = core_in[418];
  wire [13:0]  scan_in    = core_in[432:419];

  wire         ring_in_valid = ring_in[0];
  wire         ring_in_first = ring_in[1];
  wire [15:0]  ring_in_data  = ring_in[17:2];

  // both tops on the same inputs
  wire [449:0] golden_out;
  wire [449:0] mutant_out;

  tsf golden (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .snp_valid      (snp_valid),
    .snp_ready      (golden_out[0]),
    .snp_data       (snp_data),
    .cpl_valid      (golden_out[1]),
    .cpl_ready      (cpl_ready),
    .cpl_data       (golden_out[13:2]),
    .fill_valid     (fill_valid),
    .fill_ready     (golden_out[21:14]),
    .fill_op        (fill_op),
    .fill_walk      (fill_walk),
    .fill_line      (fill_line),
    .fill_rsp_valid (golden_out[29:22]),
    .fill_rsp_retry (golden_out[37:30]),
    .fill_rsp_walk  (golden_out[61:38]),
    .inv_valid      (golden_out[69:62]),
    .inv_ready      (inv_ready),
    .inv_data       (golden_out[389:70]),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .core_active    (core_active),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (golden_out[390]),
    .ring_out_first (golden_out[391]),
    .ring_out_data  (golden_out[407:392]),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (golden_out[421:408])
  );

  tsf_mutant mutant (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .snp_valid      (snp_valid),
    .snp_ready      (mutant_out[0]),
    .snp_data       (snp_data),
    .cpl_valid      (mutant_out[1]),
    .cpl_ready      (cpl_ready),
    .cpl_data       (mutant_out[13:2]),
    .fill_valid     (fill_valid),
    .fill_ready     (mutant_out[21:14]),
    .fill_op        (fill_op),
    .fill_walk      (fill_walk),
    .fill_line      (fill_line),
    .fill_rsp_valid (mutant_out[29:22]),
    .fill_rsp_retry (mutant_out[37:30]),
    .fill_rsp_walk  (mutant_out[61:38]),
    .inv_valid      (mutant_out[69:62]),
    .inv_ready      (inv_ready),
    .inv_data       (mutant_out[389:70]),
    .ack_valid      (ack_valid),
    .ack_data       (ack_data),
    .core_active    (core_active),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (mutant_out[390]),
    .ring_out_first (mutant_out[391]),
    .ring_out_data  (mutant_out[407:392]),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (mutant_out[421:408])
  );

  assign golden_out[449:422] = '0;
  assign mutant_out[449:422] = '0;

`ifdef VALID_DATA
  // compare each data output only while its valid is high
  // A transfer happens only with the valid high, so the data outputs are free in other cycles.
  // The valid and ready outputs are still compared in every step.
  reg [449:0] care;
  integer     core;

  always @* begin
    care = {450{1'b1}};
    care[13:2] = {12{golden_out[1]}};
    for (core = 0; core < 8; core = core + 1) begin
      care[30 + core] = golden_out[22 + core];
      care[38 + 3 * core +: 3] = {3{golden_out[22 + core]}};
      care[70 + 40 * core +: 40] = {40{golden_out[62 + core]}};
    end
    care[407:391] = {17{golden_out[390]}};
  end

  always @*
    assert ((golden_out & care) == (mutant_out & care));
`else
  // compare every output in every step
  always @*
    assert (golden_out == mutant_out);
`endif
endmodule
