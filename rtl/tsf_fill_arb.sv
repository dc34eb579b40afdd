// CACHE arbiter

module tsf_fill_arb
  import tsf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // CACHEs in the fill port registers, cycle 0
  input  logic [CORES-1:0]                cache_valid,
  input  logic [CORES-1:0][WALK_BITS-1:0] cache_walk,
  input  logic [CORES-1:0][LINE_BITS-1:0] cache_line,
  output logic [CORES-1:0]                cache_grant,

  // bank state for the next cycle
  input  logic [BANKS-1:0]                fill_credit,
  input  logic                            snoop_next_valid,
  input  logic [BANK_BITS-1:0]            snoop_next_bank,

  // launch, cycle 1
  output logic [BANKS-1:0]                fill_launch,
  output logic [LINE_BITS-1:0]            fill_line,
  output logic [CORE_BITS-1:0]            fill_core,
  output logic [WALK_BITS-1:0]            fill_walk
);

  logic [CORES-1:0]     eligible;
  logic [CORES-1:0]     after_last;
  logic [CORES-1:0]     first_after;
  logic [CORES-1:0]     first_any;
  logic [CORE_BITS-1:0] last;
  logic [CORE_BITS-1:0] winner;
  logic [LINE_BITS-1:0] winner_line;
  logic [WALK_BITS-1:0] winner_walk;
  logic                 launch_valid;

  // one-hot of the lowest set bit
  function automatic logic [CORES-1:0] lowest(input logic [CORES-1:0] bits);
    logic [CORES-1:0] below;
    below[0] = 1'b0;
    for (int c = 1; c < CORES; c++)
      below[c] = below[c-1] | bits[c-1];
    return bits & ~below;
  endfunction

  // keep every CACHE out of the bank that the next snoop launches into
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      eligible[c]   = cache_valid[c]
                      && fill_credit[cache_line[c][BANK_BITS-1:0]]
                      && !(snoop_next_valid && cache_line[c][BANK_BITS-1:0] == snoop_next_bank);
      after_last[c] = CORE_BITS'(c) > last;
    end
  end

  // pick round-robin, starting after the last winner
  always_comb begin
    first_after = lowest(eligible & after_last);
    first_any   = lowest(eligible);
    cache_grant = (|first_after) ? first_after : first_any;
    winner      = '0;
    winner_line = '0;
    winner_walk = '0;
    for (int c = 0; c < CORES; c++) begin
      winner      = winner | ({CORE_BITS{cache_grant[c]}} & CORE_BITS'(c));
      winner_line = winner_line | ({LINE_BITS{cache_grant[c]}} & cache_line[c]);
      winner_walk = winner_walk | ({WALK_BITS{cache_grant[c]}} & cache_walk[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      last         <= '0;
    end else begin
      launch_valid <= |cache_grant;
      if (|cache_grant)
        last <= winner;
    end
  end

  always_ff @(posedge clk) begin
    fill_line <= winner_line;
    fill_core <= winner;
    fill_walk <= winner_walk;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_launch
    assign fill_launch[b] = launch_valid && fill_line[BANK_BITS-1:0] == BANK_BITS'(b);
  end

endmodule
