// Reset synchronizer

module tsf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sample;
  logic settled;
  logic test_mode_n;

  // sample the pin twice
  always_ff @(posedge clk) begin
    sample <= rst_pin_n;
    settled <= sample;
  end

  // follow the pin alone for scan
  // Kit cells keep synthesis from adding a consensus term, through which the raw pin would reach
  // every register with test_mode low. So every register sees the reset two edges late.
  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(rst_pin_n),
    .A2(test_mode),
    .B1(settled),
    .B2(test_mode_n),
    .Y (rst_n)
  );

endmodule
