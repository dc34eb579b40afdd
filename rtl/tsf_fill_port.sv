// Fill port of one core

module tsf_fill_port
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ports_open,
  input  logic                  core_active,

  // fill port
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic                  fill_op,
  input  logic [WALK_BITS-1:0]  fill_walk,
  input  logic [LINE_BITS-1:0]  fill_line,

  // READ to the walk tracker, cycle 0
  output logic                  read_valid,
  output logic [WALK_BITS-1:0]  read_walk,
  output logic [LINE_BITS-1:0]  read_line,

  // CACHE to the fill arbiter, cycle 0
  output logic                  cache_valid,
  output logic [WALK_BITS-1:0]  cache_walk,
  output logic [LINE_BITS-1:0]  cache_line,
  input  logic                  cache_grant,

  // response from the commit, cycle 4
  input  logic                  commit_valid,
  input  logic                  commit_retry,
  input  logic [WALK_BITS-1:0]  commit_walk,

  // response port, cycle 6
  output logic                  fill_rsp_valid,
  output logic                  fill_rsp_retry,
  output logic [WALK_BITS-1:0]  fill_rsp_walk
);

  localparam int ENTRY_WIDTH = WALK_BITS + LINE_BITS;

  // READ register
  // A READ never waits behind a CACHE of another walk: it arms its tracker entry in the cycle after
  // its handshake, because the walker may start its memory read right after that handshake.
  logic                   accept;
  logic                   accept_read;
  logic                   accept_cache;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic                   read_clk;
  logic [ENTRY_WIDTH-1:0] read_entry;

  assign incoming     = {fill_walk, fill_line};
  assign accept       = fill_valid && fill_ready;
  assign accept_read  = accept && fill_op == OP_READ;
  assign accept_cache = accept && fill_op == OP_CACHE;

  tsf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (accept_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= accept_read && core_active;
    end
  end

  assign read_walk = read_entry[LINE_BITS+:WALK_BITS];
  assign read_line = read_entry[LINE_BITS-1:0];

  // CACHE port register and skid
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] skid;
  logic                   pop;
  logic                   head_load;
  logic                   skid_load;
  logic                   head_clk;
  logic                   skid_clk;
  logic [1:0]             occupancy_next;

  assign pop       = head_valid && cache_grant;
  assign head_load = pop ? (skid_valid || accept_cache) : (accept_cache && !head_valid);
  assign skid_load = accept_cache && head_valid && !(pop && !skid_valid);

  tsf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tsf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && skid_valid) ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  assign occupancy_next = 2'(head_valid) + 2'(skid_valid) + 2'(accept_cache) - 2'(pop);

  // empty the port without a response while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst_n || !core_active) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      head_valid <= pop ? (skid_valid || accept_cache) : (head_valid || accept_cache);
      skid_valid <= pop ? (skid_valid && accept_cache) : (skid_valid || (accept_cache && head_valid));
      fill_ready <= ports_open && occupancy_next < 2'd2;
    end
  end

  // CACHE to the arbiter
  assign cache_valid = head_valid;
  assign cache_walk  = head[LINE_BITS+:WALK_BITS];
  assign cache_line  = head[LINE_BITS-1:0];

  // response station and edge register
  logic                 station_valid;
  logic                 station_retry;
  logic [WALK_BITS-1:0] station_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_valid  <= 1'b0;
      station_retry  <= 1'b0;
      station_walk   <= '0;
      fill_rsp_valid <= 1'b0;
      fill_rsp_retry <= 1'b0;
      fill_rsp_walk  <= '0;
    end else begin
      station_valid  <= commit_valid && core_active;
      station_retry  <= commit_retry;
      station_walk   <= commit_walk;
      fill_rsp_valid <= station_valid && core_active;
      fill_rsp_retry <= station_retry;
      fill_rsp_walk  <= station_walk;
    end
  end

endmodule
