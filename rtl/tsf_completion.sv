// Completion buffer

module tsf_completion
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  accept_valid,
  input  snoop_result_t         snoop_result,
  input  logic                  snoop_taken,
  output logic [SLOT_BITS-1:0]  result_slot,
  input  logic                  resolve_valid,
  input  logic [SLOT_BITS-1:0]  resolve_slot,
  input  logic [COUNT_BITS-1:0] resolve_count,
  output logic [SLOT_BITS-1:0]  free_slots,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [CPL_BITS-1:0]   cpl_data
);

  // The delay line holds an acceptance in cycles 1 to CPL_DELAY-2, so the head can leave
  // in cycle CPL_DELAY-1 and reach the edge register in cycle CPL_DELAY.
  localparam int AGE_STAGES = CPL_DELAY - 2;

  // next slot index with wrap
  function automatic logic [SLOT_BITS-1:0] advance(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(CPL_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // slots
  logic [CPL_SLOTS-1:0][TXN_BITS-1:0]   slot_txn;
  logic [CPL_SLOTS-1:0]                 slot_resolved;
  logic [CPL_SLOTS-1:0][COUNT_BITS-1:0] slot_count;

  // order and age
  logic [SLOT_BITS-1:0]  head;
  logic [AGE_STAGES-1:0] age;
  logic [SLOT_BITS-1:0]  ripe;

  // edge register and skid
  logic                  out_valid;
  logic [CPL_BITS-1:0]   out_data;
  logic                  skid_valid;
  logic [CPL_BITS-1:0]   skid_data;

  // write the slots in cycle 4 and on resolve
  for (genvar s = 0; s < CPL_SLOTS; s++) begin : gen_slot
    logic write_result;
    logic write_resolve;
    logic txn_clk;
    logic state_clk;

    assign write_result = snoop_result.valid & (result_slot == SLOT_BITS'(s));
    assign write_resolve = resolve_valid & (resolve_slot == SLOT_BITS'(s));

    tsf_clock_gate u_txn_gate (
      .clk         (clk),
      .enable      (write_result),
      .test_enable (scan_en),
      .gated_clk   (txn_clk)
    );

    tsf_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (write_result | write_resolve),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    logic [TXN_BITS-1:0]   txn;
    logic                  resolved;
    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge txn_clk) begin
      txn <= snoop_result.txn;
    end

    always_ff @(posedge state_clk) begin
      if (write_result) begin
        resolved <= !snoop_taken;
        count <= '0;
      end else begin
        resolved <= 1'b1;
        count <= resolve_count;
      end
    end

    assign slot_txn[s] = txn;
    assign slot_resolved[s] = resolved;
    assign slot_count[s] = count;

    // check that a slot is never written twice in one cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(write_result & write_resolve));
  end

  // age every acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else begin
      age <= {age[AGE_STAGES-2:0], accept_valid};
    end
  end

  // release the head
  logic                head_go;
  logic [CPL_BITS-1:0] head_data;

  logic                head_resolved;

  always_comb begin
    head_resolved = 1'b0;
    head_data = '0;
    for (int s = 0; s < CPL_SLOTS; s++) begin
      if (head == SLOT_BITS'(s)) begin
        head_resolved = slot_resolved[s];
        head_data = {slot_txn[s], slot_count[s]};
      end
    end
  end

  assign head_go = (ripe != '0) & head_resolved & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      result_slot <= '0;
      ripe <= '0;
      free_slots <= SLOT_BITS'(CPL_SLOTS);
    end else begin
      if (head_go) begin
        head <= advance(head);
      end
      if (snoop_result.valid) begin
        result_slot <= advance(result_slot);
      end
      ripe <= ripe + SLOT_BITS'(age[AGE_STAGES-1]) - SLOT_BITS'(head_go);
      free_slots <= free_slots - SLOT_BITS'(accept_valid) + SLOT_BITS'(head_go);
    end
  end

  // drive the port from the edge register, skid behind it
  logic out_load;

  assign out_load = !out_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | head_go;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid | head_go;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load & (skid_valid | head_go)) begin
      out_data <= skid_valid ? skid_data : head_data;
    end
    if (!out_load & head_go) begin
      skid_data <= head_data;
    end
  end

  assign cpl_valid = out_valid;
  assign cpl_data = out_data;

  // check the slot credit and the age of the head
  assert property (@(posedge clk) disable iff (!rst_n) accept_valid |-> free_slots != '0);
  assert property (@(posedge clk) disable iff (!rst_n) ripe <= SLOT_BITS'(CPL_SLOTS));

endmodule
