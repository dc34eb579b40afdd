// Fill port against a mutated copy, behind the port gate
module fill_port_pair #(
  parameter int MIN_LOW = 2
) (
  input  logic        pin_free,
  input  logic [49:0] core_free
);
  (* anyconst *) logic test_mode;

  // run clk at half the step rate
  logic clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // change the inputs only with a rising edge of clk
  logic [49:0] core_held;
  logic        pin_held;
  logic [49:0] core_in;
  logic        rst_pin_n;

  assign core_in   = clk ? core_free : core_held;
  assign rst_pin_n = clk ? pin_free : pin_held;

  always @($global_clock) begin
    core_held <= core_in;
    pin_held  <= rst_pin_n;
  end

  // hold the pin low at MIN_LOW or more rising edges of each pulse, the first pulse at power-up
  // MIN_LOW is 2 for the rule of three edges, whose first edge may come too soon to be seen.
  logic [1:0] low_edges = 2'd0;
  logic       powered = 1'b0;

  always_ff @(posedge clk) begin
    powered <= 1'b1;
    if (rst_pin_n)
      low_edges <= 2'd0;
    else if (low_edges != 2'(MIN_LOW))
      low_edges <= low_edges + 2'd1;
  end

  always @* begin
    if (!powered || (low_edges != 2'd0 && low_edges != 2'(MIN_LOW)))
      assume (!rst_pin_n);
  end

  // split the inputs
  logic                 scan_en;
  logic                 fill_valid;
  logic                 fill_op;
  logic [2:0] fill_walk;
  logic [33:0] fill_line;
  logic                 cache_grant;
  logic                 commit_valid;
  logic                 commit_retry;
  logic [2:0] commit_walk;
  logic                 active_pin;
  logic                 mbist_active;
  logic                 flush_busy;

  assign {scan_en, fill_valid, fill_op, fill_walk, fill_line, cache_grant, commit_valid, commit_retry, commit_walk,
          active_pin, mbist_active, flush_busy} = core_in;

  // reset, core_active and ports_open as the top forms them
  logic rst_n;
  logic settled;
  logic active;
  logic sweep_active;
  logic [7:0] sweep_set;
  logic flush_start;
  logic init_done;
  logic ports_open;

  tsf_reset_sync u_reset (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .settled   (settled)
  );

  tsf_sync u_active (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (active_pin),
    .q     (active)
  );

  tsf_init_ctrl u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_active (mbist_active),
    .flush_busy   (flush_busy),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .flush_start  (flush_start),
    .init_done    (init_done),
    .ports_open   (ports_open)
  );

  // both ports on the same inputs
  logic                 ready [2];
  logic                 read_valid [2];
  logic [2:0] read_walk [2];
  logic [33:0] read_line [2];
  logic                 cache_valid [2];
  logic [2:0] cache_walk [2];
  logic [33:0] cache_line [2];
  logic                 rsp_valid [2];
  logic                 rsp_retry [2];
  logic [2:0] rsp_walk [2];

  tsf_fill_port golden (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .core_active    (active),
    .fill_valid     (fill_valid),
    .fill_ready     (ready[0]),
    .fill_op        (fill_op),
    .fill_walk      (fill_walk),
    .fill_line      (fill_line),
    .read_valid     (read_valid[0]),
    .read_walk      (read_walk[0]),
    .read_line      (read_line[0]),
    .cache_valid    (cache_valid[0]),
    .cache_walk     (cache_walk[0]),
    .cache_line     (cache_line[0]),
    .cache_grant    (cache_grant),
    .commit_valid   (commit_valid),
    .commit_retry   (commit_retry),
    .commit_walk    (commit_walk),
    .fill_rsp_valid (rsp_valid[0]),
    .fill_rsp_retry (rsp_retry[0]),
    .fill_rsp_walk  (rsp_walk[0])
  );

  tsf_fill_port_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ports_open     (ports_open),
    .core_active    (active),
    .fill_valid     (fill_valid),
    .fill_ready     (ready[1]),
    .fill_op        (fill_op),
    .fill_walk      (fill_walk),
    .fill_line      (fill_line),
    .read_valid     (read_valid[1]),
    .read_walk      (read_walk[1]),
    .read_line      (read_line[1]),
    .cache_valid    (cache_valid[1]),
    .cache_walk     (cache_walk[1]),
    .cache_line     (cache_line[1]),
    .cache_grant    (cache_grant),
    .commit_valid   (commit_valid),
    .commit_retry   (commit_retry),
    .commit_walk    (commit_walk),
    .fill_rsp_valid (rsp_valid[1]),
    .fill_rsp_retry (rsp_retry[1]),
    .fill_rsp_walk  (rsp_walk[1])
  );

  // gate the ready and valid outputs as the top does
  logic out_enable;

  assign out_enable = rst_pin_n && settled;

  // start comparing the internal outputs once the reset has acted at two edges
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_n)
      reset_edges <= reset_edges == 2'd2 ? 2'd2 : 2'd0;
    else if (reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
  end

  // compare the ports in every step, and the signals to the walk tracker and fill arbiter under their valids
  always @* begin
    assert ((ready[0] && out_enable) == (ready[1] && out_enable));
    assert ((rsp_valid[0] && out_enable) == (rsp_valid[1] && out_enable));
    if (reset_edges == 2'd2) begin
      assert (rsp_retry[0] == rsp_retry[1]);
      assert (rsp_walk[0] == rsp_walk[1]);
      assert (read_valid[0] == read_valid[1]);
      assert (cache_valid[0] == cache_valid[1]);
      if (read_valid[0])
        assert (read_walk[0] == read_walk[1] && read_line[0] == read_line[1]);
      if (cache_valid[0])
        assert (cache_walk[0] == cache_walk[1] && cache_line[0] == cache_line[1]);
    end
  end
endmodule
