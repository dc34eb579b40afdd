// Reset synchronizer

module tsf_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sample;
  logic settled;

  // sample the pin twice
  always_ff @(posedge clk) begin
    sample <= rst_pin_n;
    settled <= sample;
  end

  // follow the pin alone for scan
  // The pin reaches no other logic in function, so every register sees the reset two edges late.
  assign rst_n = test_mode ? rst_pin_n : settled;

endmodule
