// Ring clock select

module tsf_clock_mux (
  input  logic clk_ring,
  input  logic clk_core,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // run the ring domain on clk_core for scan
  // Kit cells keep synthesis from adding a consensus term, which would let clk_core reach the
  // ring registers with test_mode low.
  INVx1_ASAP7_75t_R u_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_core),
    .A2(test_mode),
    .B1(clk_ring),
    .B2(test_mode_n),
    .Y (clk_out)
  );

endmodule
