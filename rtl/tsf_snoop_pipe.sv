// Snoop port and launch

module tsf_snoop_pipe
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ports_open,

  // snoop port
  input  logic                  snp_valid,
  output logic                  snp_ready,
  input  logic [SNOOP_BITS-1:0] snp_data,

  // credits
  input  logic [SHOOTDOWN_FREE_BITS-1:0] shootdown_free,
  input  logic [SLOT_BITS-1:0]  free_slots,
  output logic                  accept_valid,

  // bank launch, cycle 1
  input  logic [BANKS-1:0]      launch_credit,
  output logic [BANKS-1:0]      snoop_launch,
  output logic [LINE_BITS-1:0]  snoop_line,
  output logic [TXN_BITS-1:0]   snoop_txn,

  // tracker compare and fill arbitration
  output logic                  snoop_compare,
  output logic [LINE_BITS-1:0]  snoop_next_line,
  output logic                  snoop_next_valid,
  output logic [BANK_BITS-1:0]  snoop_next_bank
);

  localparam int ENTRY_WIDTH = TXN_BITS + LINE_BITS;
  localparam int LINE_LOW    = ADDR_BITS - LINE_BITS;

  // port register and skid
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic                   skid_valid;
  logic [ENTRY_WIDTH-1:0] skid;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic                   accept;
  logic                   pop;
  logic                   head_load;
  logic                   skid_load;
  logic                   head_clk;
  logic                   skid_clk;

  // cycle 1
  logic                   s1_valid;
  logic                   s1_first;
  logic [ENTRY_WIDTH-1:0] s1;
  logic                   s1_launch;
  logic                   s1_clk;

  // snoops in cycles 2 to 4
  logic [2:0]             launched;
  logic [2:0]             in_flight;
  logic [1:0]             occupancy;

  assign incoming  = {snp_data[SNOOP_BITS-1:ADDR_BITS], snp_data[ADDR_BITS-1:LINE_LOW]};
  assign accept    = snp_valid && snp_ready;
  assign s1_launch = |snoop_launch;
  assign pop       = head_valid && (!s1_valid || s1_launch);
  assign head_load = pop ? (skid_valid || accept) : (accept && !head_valid);
  assign skid_load = accept && head_valid && !(pop && !skid_valid);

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

  tsf_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (pop && skid_valid) ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  always_ff @(posedge s1_clk) begin
    s1 <= head;
  end

  // launch into the bank of the line when its queue has a credit
  for (genvar b = 0; b < BANKS; b++) begin : gen_launch
    assign snoop_launch[b] = s1_valid && s1[BANK_BITS-1:0] == BANK_BITS'(b) && launch_credit[b];
  end

  assign snoop_line = s1[LINE_BITS-1:0];
  assign snoop_txn  = s1[ENTRY_WIDTH-1:LINE_BITS];

  // count the snoops that may still take a shootdown entry
  always_comb begin
    occupancy = 2'(head_valid) + 2'(skid_valid);
    in_flight = 3'(occupancy) + 3'(s1_valid) + 3'(launched[0]) + 3'(launched[1]) + 3'(launched[2]);
  end

  // The ready register looks one cycle ahead, so it counts the snoop that may be accepted in
  // this cycle and the one of cycle 0 that the completion buffer has not yet seen.
  logic [1:0] occupancy_next;
  logic       shootdown_room;
  logic       slots_free;

  assign occupancy_next = occupancy + 2'(accept) - 2'(pop);
  assign shootdown_room = shootdown_free > SHOOTDOWN_FREE_BITS'(in_flight) + SHOOTDOWN_FREE_BITS'(accept);
  assign slots_free     = free_slots > SLOT_BITS'(accept_valid) + SLOT_BITS'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      s1_valid     <= 1'b0;
      s1_first     <= 1'b0;
      launched     <= '0;
      accept_valid <= 1'b0;
      snp_ready    <= 1'b0;
    end else begin
      head_valid   <= pop ? (skid_valid || accept) : (head_valid || accept);
      skid_valid   <= pop ? (skid_valid && accept) : (skid_valid || (accept && head_valid));
      s1_valid     <= pop || (s1_valid && !s1_launch);
      s1_first     <= pop;
      launched     <= {launched[1:0], s1_launch};
      accept_valid <= accept;
      snp_ready    <= ports_open && occupancy_next < 2'd2 && shootdown_room && slots_free;
    end
  end

  // tracker compare and the snoop that launches next
  assign snoop_compare    = s1_valid && s1_first;
  assign snoop_next_line  = head[LINE_BITS-1:0];
  assign snoop_next_valid = (s1_valid && !s1_launch) || head_valid;
  assign snoop_next_bank  = (s1_valid && !s1_launch) ? s1[BANK_BITS-1:0] : head[BANK_BITS-1:0];

endmodule
