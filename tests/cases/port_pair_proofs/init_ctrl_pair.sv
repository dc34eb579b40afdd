// Initialization control against a mutated copy, with the sweep set read as the banks read it
module init_ctrl_pair (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_active,
  input  logic flush_busy
);
  logic       sweep_active [2];
  logic [7:0] sweep_set [2];
  logic       flush_start [2];
  logic       init_done [2];
  logic       ports_open [2];

  tsf_init_ctrl golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_active (mbist_active),
    .flush_busy   (flush_busy),
    .sweep_active (sweep_active[0]),
    .sweep_set    (sweep_set[0]),
    .flush_start  (flush_start[0]),
    .init_done    (init_done[0]),
    .ports_open   (ports_open[0])
  );

  tsf_init_ctrl_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_active (mbist_active),
    .flush_busy   (flush_busy),
    .sweep_active (sweep_active[1]),
    .sweep_set    (sweep_set[1]),
    .flush_start  (flush_start[1]),
    .init_done    (init_done[1]),
    .ports_open   (ports_open[1])
  );

  // reset both in the first cycle, as every reset of the core domain does before the sweep
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // A bank takes its macro address from sweep_set only while sweep_active is high.
  always @* begin
    if (started) begin
      assert (sweep_active[0] == sweep_active[1]);
      assert (flush_start[0] == flush_start[1]);
      assert (init_done[0] == init_done[1]);
      assert (ports_open[0] == ports_open[1]);
      if (sweep_active[0])
        assert (sweep_set[0] == sweep_set[1]);
    end
  end
endmodule
