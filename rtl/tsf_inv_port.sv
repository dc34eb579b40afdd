// Invalidate and acknowledge port of one core

module tsf_inv_port
  import tsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_active,
  input  inv_msg_t            choice,
  output logic                credit_return,
  output logic                inv_valid,
  input  logic                inv_ready,
  output logic [INV_BITS-1:0] inv_data,
  input  logic                ack_valid,
  input  logic [ACK_BITS-1:0] ack_data,
  output ack_msg_t            ack,
  output logic                flush_delivered
);

  // The edge register holds one credit and the store the others, so the choice is always taken.
  localparam int STORE      = INV_CREDITS - 1;
  localparam int STORE_BITS = $clog2(STORE);
  localparam int FILL_BITS  = $clog2(STORE + 1);

  // next store index with wrap
  function automatic logic [STORE_BITS-1:0] advance(input logic [STORE_BITS-1:0] index);
    return (index == STORE_BITS'(STORE - 1)) ? '0 : index + 1'b1;
  endfunction

  // edge register
  logic                  out_valid;
  logic [INV_BITS-1:0]   out_data;

  // store behind the edge register
  logic [STORE-1:0][INV_BITS-1:0] store_data;
  logic [STORE_BITS-1:0] store_read;
  logic [STORE_BITS-1:0] store_write;
  logic [FILL_BITS-1:0]  store_fill;

  // move the invalidates
  logic                  push;
  logic                  store_empty;
  logic                  out_free;
  logic                  bypass;
  logic                  store_push;
  logic                  store_pop;
  logic [INV_BITS-1:0]   choice_data;

  assign push = choice.valid & core_active;
  assign store_empty = store_fill == '0;
  assign out_free = !out_valid | inv_ready;
  assign bypass = store_empty & out_free;
  assign store_push = push & !bypass;
  assign store_pop = out_free & !store_empty;
  assign choice_data = {choice.kind, choice.entry, choice.line};

  // write every choice into the store, and count it only when it did not go straight to the edge
  for (genvar i = 0; i < STORE; i++) begin : gen_store
    logic store_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (store_write == STORE_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [INV_BITS-1:0] data;

    always_ff @(posedge store_clk) begin
      data <= choice_data;
    end

    assign store_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read <= '0;
      store_write <= '0;
      store_fill <= '0;
    end else if (!core_active) begin
      store_read <= '0;
      store_write <= '0;
      store_fill <= '0;
    end else begin
      if (store_push) begin
        store_write <= advance(store_write);
      end
      if (store_pop) begin
        store_read <= advance(store_read);
      end
      store_fill <= store_fill + FILL_BITS'(store_push) - FILL_BITS'(store_pop);
    end
  end

  // load the edge register
  logic out_clk;

  tsf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free & (push | !store_empty)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic [INV_BITS-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      if (store_read == STORE_BITS'(i)) begin
        store_head = store_data[i];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    out_data <= store_empty ? choice_data : store_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!core_active) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= push | !store_empty;
    end
  end

  assign inv_valid = out_valid;
  assign inv_data = out_data;

  // return a credit for every invalidate that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_valid & inv_ready & core_active;
    end
  end

  // register the acknowledge at the edge and in the station
  logic                edge_valid;
  logic [ACK_BITS-1:0] edge_data;
  logic                station_valid;
  logic [ACK_BITS-1:0] station_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      station_valid <= 1'b0;
    end else begin
      edge_valid <= ack_valid;
      station_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= ack_data;
    station_data <= edge_data;
  end

  assign ack = {station_valid, station_data};

  // delay the flush-all handshake like the acknowledge
  // The pulse passes the same two registers as an acknowledge, so an acknowledge that reached the
  // port on the handshake edge or before is applied no later than the pulse, and is not counted.
  logic [1:0] out_kind;
  logic       flush_edge;
  logic       flush_station;

  assign out_kind = out_data[INV_BITS-1-:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_edge <= 1'b0;
      flush_station <= 1'b0;
    end else begin
      flush_edge <= out_valid & inv_ready & core_active & ((out_kind == KIND_FLUSH) | (out_kind == KIND_RESET_FLUSH));
      flush_station <= flush_edge;
    end
  end

  assign flush_delivered = flush_station;

  // check that the store never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(store_push & !store_pop & (store_fill == FILL_BITS'(STORE))));

endmodule
