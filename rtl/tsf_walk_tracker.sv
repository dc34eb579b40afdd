// Walk tracker

module tsf_walk_tracker
  import tsf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [CORES-1:0]                    core_active,

  // READs in the fill port registers, cycle 0
  input  logic [CORES-1:0]                    read_valid,
  input  logic [CORES-1:0][WALK_BITS-1:0]     read_walk,
  input  logic [CORES-1:0][LINE_BITS-1:0]     read_line,

  // snoop in its first cycle 1, and the snoop that enters cycle 1 next
  input  logic                                snoop_compare,
  input  logic [LINE_BITS-1:0]                snoop_line,
  input  logic [LINE_BITS-1:0]                snoop_next_line,

  // CACHE in cycles 3 and 4
  input  logic                                fill3_valid,
  input  logic [CORE_BITS-1:0]                fill3_core,
  input  logic [WALK_BITS-1:0]                fill3_walk,
  input  logic [LINE_BITS-1:0]                fill3_line,
  input  logic                                fill4_valid,
  input  logic [CORE_BITS-1:0]                fill4_core,
  input  logic [WALK_BITS-1:0]                fill4_walk,
  output logic                                fill_tracked
);

  logic [CORES-1:0][WALKS_PER_CORE-1:0] armed;
  logic [CORES-1:0][WALKS_PER_CORE-1:0] stale;
  logic [CORES-1:0][WALKS_PER_CORE-1:0] write;
  logic [CORES-1:0][WALKS_PER_CORE-1:0] match;
  logic [CORES-1:0][WALKS_PER_CORE-1:0] select3;
  logic [CORES-1:0][WALKS_PER_CORE-1:0] release4;
  logic [LINE_BITS-1:0]                 entry_line [CORES][WALKS_PER_CORE];

  for (genvar c = 0; c < CORES; c++) begin : gen_core
    for (genvar w = 0; w < WALKS_PER_CORE; w++) begin : gen_walk
      logic                 line_clk;
      logic [LINE_BITS-1:0] line;

      // decode the requests of this entry
      assign write[c][w]    = read_valid[c] && read_walk[c] == WALK_BITS'(w);
      assign match[c][w]    = snoop_compare && armed[c][w] && line == snoop_line;
      assign select3[c][w]  = fill3_valid && fill3_core == CORE_BITS'(c) && fill3_walk == WALK_BITS'(w);
      assign release4[c][w] = fill4_valid && fill4_core == CORE_BITS'(c) && fill4_walk == WALK_BITS'(w);

      tsf_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (write[c][w]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk) begin
        line <= read_line[c];
      end

      // A READ in the commit cycle of the same walk arms the entry again, and the commit
      // still clears the stale bit that it has consumed.
      // disarm every walk of a core in reset
      always_ff @(posedge clk) begin
        if (!rst_n || !core_active[c]) begin
          armed[c][w] <= 1'b0;
          stale[c][w] <= 1'b0;
        end else begin
          if (write[c][w])
            armed[c][w] <= 1'b1;
          else if (release4[c][w])
            armed[c][w] <= 1'b0;
          if (release4[c][w])
            stale[c][w] <= 1'b0;
          else if (match[c][w])
            stale[c][w] <= 1'b1;
        end
      end

      assign entry_line[c][w] = line;
    end
  end

  // judge the CACHE one cycle ahead of its commit
  logic                 entry_ready;
  logic [LINE_BITS-1:0] selected_line;
  logic                 tracked_ahead;
  logic                 next_same_line;

  always_comb begin
    entry_ready   = 1'b0;
    selected_line = '0;
    for (int c = 0; c < CORES; c++)
      for (int w = 0; w < WALKS_PER_CORE; w++) begin
        entry_ready   = entry_ready | (select3[c][w] & armed[c][w] & !stale[c][w] & !match[c][w] & !write[c][w]);
        selected_line = selected_line | ({LINE_BITS{select3[c][w]}} & entry_line[c][w]);
      end
  end

  // Between cycle 3 and the commit only the snoop that enters cycle 1 can change the entry, so
  // its line is compared with the CACHE line a cycle early too. A READ of the same walk in that
  // window breaks the walk order, and the CACHE is retried.
  always_ff @(posedge clk) begin
    tracked_ahead  <= entry_ready && selected_line == fill3_line;
    next_same_line <= snoop_next_line == fill3_line;
  end

  assign fill_tracked = tracked_ahead && !(snoop_compare && next_same_line);

endmodule
