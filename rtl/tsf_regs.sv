// Ring registers

module tsf_regs
  import tsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req,
  input  logic                     req_write,
  input  logic [REG_ADDR_BITS-1:0] req_addr,
  input  logic [RING_BITS-1:0]     req_wdata,
  output logic                     ack,
  output logic [RING_BITS-1:0]     ack_rdata,
  input  logic                     init_done,
  input  logic                     sweep_running,
  input  logic                     flush_busy,
  input  logic                     event_snoop,
  input  logic                     event_snoop_hit,
  input  logic                     event_cache_update,
  input  logic                     event_cache_retry,
  input  logic                     event_victim,
  input  logic [BANKS-1:0]         event_parity_error,
  input  logic                     event_flush,
  output logic                     inject_parity,
  input  logic                     inject_consumed,
  input  logic                     mbist_active,
  output logic                     mbist_start,
  input  logic                     mbist_busy,
  input  logic                     mbist_done,
  input  logic [MACROS-1:0]        mbist_fail,
  input  logic [15:0]              mbist_cycles
);

  localparam int COUNTERS = 7;
  localparam int STEP_BITS = $clog2(BANKS + 1);

  logic                     req_sync;
  logic                     req_seen_low;
  logic                     take;
  logic                     serving;
  logic                     answering;
  logic                     answer_carry;
  logic                     command_write;
  logic [REG_ADDR_BITS-1:0] command_addr;
  logic [1:0]               command_control;
  logic                     write_access;

  logic [2:0]           status_in;
  logic [RING_BITS-1:0] status;
  logic [RING_BITS-1:0] control;

  logic [COUNTERS-2:0]  single_event;
  logic [STEP_BITS-1:0] parity_count;
  logic [STEP_BITS-1:0] parity_step;
  logic [STEP_BITS-1:0] step [COUNTERS];
  logic [7:0]           count_low [COUNTERS];
  logic [7:0]           count_high [COUNTERS];
  logic [COUNTERS-1:0]  count_carry;
  logic [8:0]           low_sum [COUNTERS];

  logic [RING_BITS-1:0] read_base;
  logic                 read_carry;

  // synchronize the request
  // The synchronizer is not reset, so it holds a true sample of req when the reset ends.
  tsf_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d  (req),
    .q  (req_sync)
  );

  // A request that is already high when the reset ends belongs to an access that the ring
  // node may have given up, so it is served only after it has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen_low <= 1'b0;
    end else if (!req_sync) begin
      req_seen_low <= 1'b1;
    end
  end

  // capture the request once per rising req
  assign take = req_sync && req_seen_low && !ack && !serving && !answering;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      answering <= 1'b0;
    end else begin
      serving <= take;
      answering <= serving;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= req_write;
      command_addr <= req_addr;
      command_control <= req_wdata[1:0];
    end
  end

  // serve it, then add a counter carry still on its way and acknowledge
  assign write_access = serving && command_write;

  always_ff @(posedge clk) begin
    if (serving) begin
      ack_rdata <= read_base;
      answer_carry <= read_carry;
    end else if (answering) begin
      ack_rdata[15:8] <= ack_rdata[15:8] + 8'(answer_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (answering) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // add up the banks that found a parity error
  always_comb begin
    parity_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_count = parity_count + STEP_BITS'(event_parity_error[b]);
    end
  end

  // register status and events
  always_ff @(posedge clk) begin
    status_in <= {flush_busy, sweep_running, init_done};
    single_event <= {event_flush, event_victim, event_cache_retry, event_cache_update, event_snoop_hit,
                     event_snoop};
    parity_step <= parity_count;
  end

  assign status = {10'd0, mbist_done && mbist_fail == '0, mbist_done, mbist_busy, status_in};

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_parity <= 1'b0;
    end else if (write_access && command_addr == REG_CONTROL && command_control[0]) begin
      inject_parity <= 1'b1;
    end else if (inject_consumed) begin
      inject_parity <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= write_access && command_addr == REG_CONTROL && command_control[1] && mbist_active;
    end
  end

  assign control = {15'd0, inject_parity};

  // count events a byte at a time
  // The carry out of the low byte reaches the high byte one cycle later, so a read adds a
  // carry still on its way before it answers.
  assign step[0] = STEP_BITS'(single_event[0]);
  assign step[1] = STEP_BITS'(single_event[1]);
  assign step[2] = STEP_BITS'(single_event[2]);
  assign step[3] = STEP_BITS'(single_event[3]);
  assign step[4] = STEP_BITS'(single_event[4]);
  assign step[5] = parity_step;
  assign step[6] = STEP_BITS'(single_event[5]);

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    assign low_sum[i] = {1'b0, count_low[i]} + 9'(step[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        count_carry[i] <= 1'b0;
      end else if (write_access && command_addr == REG_SNOOPS + REG_ADDR_BITS'(i)) begin
        count_low[i] <= '0;
        count_high[i] <= '0;
        count_carry[i] <= 1'b0;
      end else begin
        count_low[i] <= low_sum[i][7:0];
        count_high[i] <= count_high[i] + 8'(count_carry[i]);
        count_carry[i] <= low_sum[i][8];
      end
    end
  end

  // read
  always_comb begin
    read_carry = 1'b0;
    case (command_addr)
      REG_ID:           read_base = ID_VALUE;
      REG_CONTROL:      read_base = control;
      REG_STATUS:       read_base = status;
      REG_MBIST_FAIL:   read_base = mbist_fail;
      REG_MBIST_CYCLES: read_base = mbist_cycles;
      default:          read_base = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (command_addr == REG_SNOOPS + REG_ADDR_BITS'(i)) begin
        read_base = {count_high[i], count_low[i]};
        read_carry = count_carry[i];
      end
    end
  end

endmodule
