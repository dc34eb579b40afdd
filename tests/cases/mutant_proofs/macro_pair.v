// One macro shared by both tops

// Both copies read the same word at the same address, so one free word a cycle stands for the
// addressed contents of both. That holds only while the writes and the common read address are
// equal, which is asserted here.
module macro_pair (
  input             a_clk,
  input             a_ce_in,
  input             a_we_in,
  input      [7:0]  a_addr_in,
  input      [33:0] a_wd_in,
  output reg [33:0] a_rd_out,
  input             b_clk,
  input             b_ce_in,
  input             b_we_in,
  input      [7:0]  b_addr_in,
  input      [33:0] b_wd_in,
  output reg [33:0] b_rd_out
);
  (* anyseq *) wire [33:0] word;

  wire a_write = a_ce_in && a_we_in;
  wire b_write = b_ce_in && b_we_in;
  wire a_read  = a_ce_in && !a_we_in;
  wire b_read  = b_ce_in && !b_we_in;

  always @(posedge a_clk)
    if (a_read)
      a_rd_out <= word;

  always @(posedge b_clk)
    if (b_read)
      b_rd_out <= word;

  // check the pins that the shared word relies on
  always @* begin
    assert (a_clk == b_clk);
    assert (a_write == b_write);
    if (a_write)
      assert (a_addr_in == b_addr_in && a_wd_in == b_wd_in);
    if (a_read && b_read)
      assert (a_addr_in == b_addr_in);
  end
endmodule
