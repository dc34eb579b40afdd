// Ring node

module tsf_ring_node
  import tsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_in_valid,
  input  logic                     ring_in_first,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_first,
  output logic [RING_BITS-1:0]     ring_out_data,
  output logic                     req,
  output logic                     req_write,
  output logic [REG_ADDR_BITS-1:0] req_addr,
  output logic [RING_BITS-1:0]     req_wdata,
  input  logic                     ack,
  input  logic [RING_BITS-1:0]     ack_rdata
);

  localparam int LAST = RING_DELAY - 1;
  localparam int HOP_BITS = 6;

  // header fields
  localparam int HOP_LSB = 10;
  localparam int WRITE_BIT = 9;
  localparam int DONE_BIT = 8;

  logic                 framed;
  logic                 take;

  logic [LAST:0]        stage_valid;
  logic [LAST:0]        stage_first;
  logic [RING_BITS-1:0] stage_data [LAST];
  logic [LAST-1:3]      stage_owned;

  logic                 ack_sync;
  logic                 busy;
  logic                 start;
  logic                 finished;
  logic                 complete;
  logic                 leaving_header;
  logic                 leaving_owned;
  logic                 give_up;
  logic                 reading;
  logic                 insert;
  logic [RING_BITS-1:0] read_data;
  logic [RING_BITS-1:0] header_out;

  // wait for a first flit after reset
  assign take = ring_in_valid && (framed || ring_in_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (ring_in_valid && ring_in_first) begin
      framed <= 1'b1;
    end
  end

  // delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:0], take};
      stage_first <= {stage_first[LAST-1:0], take && ring_in_first};
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    for (int s = 1; s < LAST; s++) begin
      stage_data[s] <= stage_data[s-1];
    end
  end

  // start an access for a header addressed here once its data flit is in
  // The start waits until the data flit has been in for two edges, the latency of the reset
  // synchronizer, so a data flit that arrives after the reset pin has fallen never starts one.
  assign busy = req || ack_sync;
  assign start = stage_valid[2] && stage_first[2] && !stage_data[2][DONE_BIT] &&
                 stage_data[2][RING_BITS-1:HOP_LSB] == '0 && stage_valid[1] && !stage_first[1] && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_owned <= '0;
    end else begin
      stage_owned <= {stage_owned[LAST-2:3], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      req_write <= stage_data[2][WRITE_BIT];
      req_addr <= stage_data[2][REG_ADDR_BITS-1:0];
      req_wdata <= stage_data[1];
    end
  end

  // crossing, ring half
  // The synchronizer is not reset, so an acknowledge still high after a ring reset keeps the
  // crossing busy until the register side has dropped it.
  tsf_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d  (ack),
    .q  (ack_sync)
  );

  assign complete = finished || (req && ack_sync);
  assign leaving_header = stage_valid[LAST-1] && stage_first[LAST-1];
  assign leaving_owned = leaving_header && stage_owned[LAST-1];
  assign give_up = leaving_owned && !complete;

  // Drop the request when the header leaves unanswered, because the register side ignores a
  // request that outlives its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync || give_up) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else if (start) begin
      finished <= 1'b0;
    end else if (req && ack_sync) begin
      finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req && ack_sync) begin
      read_data <= ack_rdata;
    end
  end

  // rewrite the leaving header
  // A header that leaves with done low always has its hop decremented, also the one addressed
  // here, so no later node takes a failed access for its own.
  always_comb begin
    header_out = stage_data[LAST-1];
    if (!stage_data[LAST-1][DONE_BIT]) begin
      if (leaving_owned && complete) begin
        header_out[DONE_BIT] = 1'b1;
      end else begin
        header_out[RING_BITS-1:HOP_LSB] = stage_data[LAST-1][RING_BITS-1:HOP_LSB] - HOP_BITS'(1);
      end
    end
  end

  assign reading = !stage_data[LAST-1][WRITE_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert <= 1'b0;
    end else begin
      insert <= leaving_owned && complete && reading;
    end
  end

  // output register, the last stage of the delay line
  always_ff @(posedge clk) begin
    if (leaving_header) begin
      ring_out_data <= header_out;
    end else if (insert) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= stage_data[LAST-1];
    end
  end

  assign ring_out_valid = stage_valid[LAST];
  assign ring_out_first = stage_first[LAST];

endmodule
