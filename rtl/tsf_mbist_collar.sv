// Memory BIST collar

module tsf_mbist_collar
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  func_ce,
  input  logic                  func_we,
  input  logic [SET_BITS-1:0]   func_addr,
  input  logic [ENTRY_BITS-1:0] func_wdata,
  output logic [ENTRY_BITS-1:0] func_rdata,
  input  mbist_cmd_t            bist_cmd,
  output logic                  fail
);

  logic                  bist_clear;
  logic                  bist_ce;
  logic                  bist_we;
  logic                  bist_cmp_en;
  logic [SET_BITS-1:0]   bist_addr;
  logic                  bist_wr_checker;
  logic                  bist_wr_invert;
  logic                  bist_cmp_checker;
  logic                  bist_cmp_invert;
  logic                  bist_cmp_addr0;

  logic                  bist_select;
  logic                  func_select;
  logic                  macro_ce;
  logic                  macro_we;
  logic [SET_BITS-1:0]   macro_addr;
  logic [ENTRY_BITS-1:0] macro_wdata;
  logic [ENTRY_BITS-1:0] macro_rdata;

  logic [ENTRY_BITS-1:0] expected;
  logic                  mismatch;

  logic                  bypass_clk;
  logic [ENTRY_BITS-1:0] bypass;

  // register the broadcast command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp_en <= 1'b0;
    end else begin
      bist_clear <= bist_cmd.clear;
      bist_ce <= bist_cmd.ce;
      bist_we <= bist_cmd.we;
      bist_cmp_en <= bist_cmd.cmp_en;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= bist_cmd.addr;
    bist_wr_checker <= bist_cmd.wr_checker;
    bist_wr_invert <= bist_cmd.wr_invert;
    bist_cmp_checker <= bist_cmd.cmp_checker;
    bist_cmp_invert <= bist_cmd.cmp_invert;
    bist_cmp_addr0 <= bist_cmd.cmp_addr0;
  end

  // select the macro inputs
  // Both selects come from static pins, so the chip enable stays a single AND-OR level.
  assign bist_select = mbist_mode & ~test_mode;
  assign func_select = ~mbist_mode & ~test_mode;

  assign macro_ce = (bist_select & bist_ce) | (func_select & func_ce);
  assign macro_we = mbist_mode ? bist_we : func_we;
  assign macro_addr = mbist_mode ? bist_addr : func_addr;
  assign macro_wdata = mbist_mode ? mbist_word(bist_wr_checker, bist_wr_invert, bist_addr[0]) : func_wdata;

  tsf_sram u_sram (
    .clk  (clk),
    .ce   (macro_ce),
    .we   (macro_we),
    .addr (macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // compare the read data one cycle after the read
  assign expected = mbist_word(bist_cmp_checker, bist_cmp_invert, bist_cmp_addr0);
  assign mismatch = |(macro_rdata ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_cmp_en && mismatch) begin
      fail <= 1'b1;
    end
  end

  // bypass register for scan
  // It is clocked only in test_mode or during shift, so it does not toggle with the functional write data.
  tsf_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (test_mode),
    .test_enable(scan_en),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= func_wdata ^ {{(ENTRY_BITS - SET_BITS - 2){1'b0}}, func_we, func_ce, func_addr};
  end

  // return the macro data, or the bypass in test_mode
  assign func_rdata = test_mode ? bypass : macro_rdata;

endmodule
