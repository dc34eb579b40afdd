// Interlaken-TSF top

module tsf
  import tsf_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_core_n,
  input  logic                           clk_ring,
  input  logic                           rst_ring_n,

  // snoop and completion
  input  logic                           snp_valid,
  output logic                           snp_ready,
  input  logic [SNOOP_BITS-1:0]          snp_data,
  output logic                           cpl_valid,
  input  logic                           cpl_ready,
  output logic [CPL_BITS-1:0]            cpl_data,

  // fill
  input  logic [CORES-1:0]               fill_valid,
  output logic [CORES-1:0]               fill_ready,
  input  logic [CORES-1:0]               fill_op,
  input  logic [CORES*WALK_BITS-1:0]     fill_walk,
  input  logic [CORES*LINE_BITS-1:0]     fill_line,
  output logic [CORES-1:0]               fill_rsp_valid,
  output logic [CORES-1:0]               fill_rsp_retry,
  output logic [CORES*WALK_BITS-1:0]     fill_rsp_walk,

  // invalidate and acknowledge
  output logic [CORES-1:0]               inv_valid,
  input  logic [CORES-1:0]               inv_ready,
  output logic [CORES*INV_BITS-1:0]      inv_data,
  input  logic [CORES-1:0]               ack_valid,
  input  logic [CORES*ACK_BITS-1:0]      ack_data,
  input  logic [CORES-1:0]               core_active,

  // configuration ring
  input  logic                           ring_in_valid,
  input  logic                           ring_in_first,
  input  logic [RING_BITS-1:0]           ring_in_data,
  output logic                           ring_out_valid,
  output logic                           ring_out_first,
  output logic [RING_BITS-1:0]           ring_out_data,

  // test
  input  logic                           test_mode,
  input  logic                           mbist_mode,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // clocks and resets
  logic                 ring_clk;
  logic                 rst_core;
  logic                 rst_ring;
  logic [CORES-1:0]     active;
  logic                 mbist_active;

  tsf_clock_mux u_ring_clock (
    .clk_ring  (clk_ring),
    .clk_core  (clk_core),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  tsf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core)
  );

  tsf_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (rst_ring)
  );

  tsf_sync #(
    .WIDTH (CORES)
  ) u_active_sync (
    .clk   (clk_core),
    .rst_n (rst_core),
    .d     (core_active),
    .q     (active)
  );

  tsf_sync #(
    .WIDTH (1)
  ) u_mbist_sync (
    .clk   (clk_core),
    .rst_n (rst_core),
    .d     (mbist_mode),
    .q     (mbist_active)
  );

  // initialization
  logic                 sweep_active;
  logic [SET_BITS-1:0]  sweep_set;
  logic                 flush_start;
  logic                 flush_busy;
  logic                 init_done;
  logic                 ports_open;

  tsf_init_ctrl u_init (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .mbist_active (mbist_active),
    .flush_busy   (flush_busy),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .flush_start  (flush_start),
    .init_done    (init_done),
    .ports_open   (ports_open)
  );

  // snoop port
  logic                 snoop_ready;
  logic [SHOOTDOWN_FREE_BITS-1:0] shootdown_free;
  logic [SLOT_BITS-1:0] free_slots;
  logic                 accept_valid;
  logic [BANKS-1:0]     launch_credit;
  logic [BANKS-1:0]     snoop_launch;
  logic [LINE_BITS-1:0] snoop_line;
  logic [TXN_BITS-1:0]  snoop_txn;
  logic                 snoop_compare;
  logic [LINE_BITS-1:0] snoop_next_line;
  logic                 snoop_next_valid;
  logic [BANK_BITS-1:0] snoop_next_bank;

  tsf_snoop_pipe u_snoop (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .scan_en          (scan_en),
    .ports_open       (ports_open),
    .snp_valid        (snp_valid),
    .snp_ready        (snoop_ready),
    .snp_data         (snp_data),
    .shootdown_free   (shootdown_free),
    .free_slots       (free_slots),
    .accept_valid     (accept_valid),
    .launch_credit    (launch_credit),
    .snoop_launch     (snoop_launch),
    .snoop_line       (snoop_line),
    .snoop_txn        (snoop_txn),
    .snoop_compare    (snoop_compare),
    .snoop_next_line  (snoop_next_line),
    .snoop_next_valid (snoop_next_valid),
    .snoop_next_bank  (snoop_next_bank)
  );

  // fill ports
  logic [CORES-1:0]                port_ready;
  logic [CORES-1:0]                port_rsp_valid;
  logic [CORES-1:0]                read_valid;
  logic [CORES-1:0][WALK_BITS-1:0] read_walk;
  logic [CORES-1:0][LINE_BITS-1:0] read_line;
  logic [CORES-1:0]                cache_valid;
  logic [CORES-1:0][WALK_BITS-1:0] cache_walk;
  logic [CORES-1:0][LINE_BITS-1:0] cache_line;
  logic [CORES-1:0]                cache_grant;
  logic                            commit_valid;
  logic                            commit_retry;
  logic [CORE_BITS-1:0]            commit_core;
  logic [WALK_BITS-1:0]            commit_walk;

  for (genvar c = 0; c < CORES; c++) begin : gen_port
    tsf_fill_port u_port (
      .clk            (clk_core),
      .rst_n          (rst_core),
      .scan_en        (scan_en),
      .ports_open     (ports_open),
      .core_active    (active[c]),
      .fill_valid     (fill_valid[c]),
      .fill_ready     (port_ready[c]),
      .fill_op        (fill_op[c]),
      .fill_walk      (fill_walk[c*WALK_BITS+:WALK_BITS]),
      .fill_line      (fill_line[c*LINE_BITS+:LINE_BITS]),
      .read_valid     (read_valid[c]),
      .read_walk      (read_walk[c]),
      .read_line      (read_line[c]),
      .cache_valid    (cache_valid[c]),
      .cache_walk     (cache_walk[c]),
      .cache_line     (cache_line[c]),
      .cache_grant    (cache_grant[c]),
      .commit_valid   (commit_valid && commit_core == CORE_BITS'(c)),
      .commit_retry   (commit_retry),
      .commit_walk    (commit_walk),
      .fill_rsp_valid (port_rsp_valid[c]),
      .fill_rsp_retry (fill_rsp_retry[c]),
      .fill_rsp_walk  (fill_rsp_walk[c*WALK_BITS+:WALK_BITS])
    );
  end

  // CACHE arbiter
  logic [BANKS-1:0]     fill_credit;
  logic [BANKS-1:0]     fill_launch;
  logic [LINE_BITS-1:0] fill_launch_line;
  logic [CORE_BITS-1:0] fill_launch_core;
  logic [WALK_BITS-1:0] fill_launch_walk;

  tsf_fill_arb u_arb (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .cache_valid      (cache_valid),
    .cache_walk       (cache_walk),
    .cache_line       (cache_line),
    .cache_grant      (cache_grant),
    .fill_credit      (fill_credit),
    .snoop_next_valid (snoop_next_valid),
    .snoop_next_bank  (snoop_next_bank),
    .fill_launch      (fill_launch),
    .fill_line        (fill_launch_line),
    .fill_core        (fill_launch_core),
    .fill_walk        (fill_launch_walk)
  );

  // walk tracker
  logic                 fill3_valid;
  logic [CORE_BITS-1:0] fill3_core;
  logic [WALK_BITS-1:0] fill3_walk;
  logic [LINE_BITS-1:0] fill3_line;
  logic                 fill_tracked;

  tsf_walk_tracker u_tracker (
    .clk             (clk_core),
    .rst_n           (rst_core),
    .scan_en         (scan_en),
    .core_active     (active),
    .read_valid      (read_valid),
    .read_walk       (read_walk),
    .read_line       (read_line),
    .snoop_compare   (snoop_compare),
    .snoop_line      (snoop_line),
    .snoop_next_line (snoop_next_line),
    .fill3_valid     (fill3_valid),
    .fill3_core      (fill3_core),
    .fill3_walk      (fill3_walk),
    .fill3_line      (fill3_line),
    .fill4_valid     (commit_valid),
    .fill4_core      (commit_core),
    .fill4_walk      (commit_walk),
    .fill_tracked    (fill_tracked)
  );

  // banks
  mbist_cmd_t                      bist_cmd;
  logic [MACROS-1:0]               macro_fail;
  logic                            victim_available;
  logic                            inject_parity;
  logic [BANKS-1:0]                push_valid;
  logic [BANKS-1:0]                inject_take;
  snoop_result_t [BANKS-1:0]       bank_snoop;
  victim_alloc_t [BANKS-1:0]       bank_victim;
  logic [BANKS-1:0]                bank_retry;
  logic [BANKS-1:0]                bank_parity;
  logic [BANKS-1:0]                bank_fill3_valid;
  logic [BANKS-1:0][CORE_BITS-1:0] bank_fill3_core;
  logic [BANKS-1:0][WALK_BITS-1:0] bank_fill3_walk;
  logic [BANKS-1:0][LINE_BITS-1:0] bank_fill3_line;
  logic [BANKS-1:0]                bank_fill4_valid;
  logic [BANKS-1:0][CORE_BITS-1:0] bank_fill4_core;
  logic [BANKS-1:0][WALK_BITS-1:0] bank_fill4_walk;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    tsf_bank u_bank (
      .clk              (clk_core),
      .rst_n            (rst_core),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .mbist_mode       (mbist_mode),
      .bist_cmd         (bist_cmd),
      .bist_fail        (macro_fail[b*WAYS+:WAYS]),
      .core_active      (active),
      .snoop_launch     (snoop_launch[b]),
      .snoop_line       (snoop_line),
      .snoop_txn        (snoop_txn),
      .fill_launch      (fill_launch[b]),
      .fill_line        (fill_launch_line),
      .fill_core        (fill_launch_core),
      .fill_walk        (fill_launch_walk),
      .launch_credit    (launch_credit[b]),
      .fill_credit      (fill_credit[b]),
      .sweep_active     (sweep_active),
      .sweep_set        (sweep_set),
      .fill3_valid      (bank_fill3_valid[b]),
      .fill3_core       (bank_fill3_core[b]),
      .fill3_walk       (bank_fill3_walk[b]),
      .fill3_line       (bank_fill3_line[b]),
      .fill4_valid      (bank_fill4_valid[b]),
      .fill4_core       (bank_fill4_core[b]),
      .fill4_walk       (bank_fill4_walk[b]),
      .fill_tracked     (fill_tracked),
      .victim_available (victim_available),
      .push_valid       (push_valid[b]),
      .inject_take      (inject_take[b]),
      .snoop_result     (bank_snoop[b]),
      .fill_retry       (bank_retry[b]),
      .victim           (bank_victim[b]),
      .parity_error     (bank_parity[b])
    );
  end

  // The injected parity goes to the lowest-numbered bank that pushes in the cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      inject_take[b] = inject_parity && push_valid[b] && !(|(push_valid & ((BANKS'(1) << b) - 1'b1)));
  end

  // merge the one snoop and the one CACHE of each stage
  snoop_result_t snoop_result;
  victim_alloc_t victim_alloc;
  logic          parity_error;

  always_comb begin
    snoop_result = '0;
    victim_alloc = '0;
    fill3_valid  = 1'b0;
    fill3_core   = '0;
    fill3_walk   = '0;
    fill3_line   = '0;
    commit_valid = 1'b0;
    commit_retry = 1'b0;
    commit_core  = '0;
    commit_walk  = '0;
    for (int b = 0; b < BANKS; b++) begin
      snoop_result = snoop_result | ({$bits(snoop_result_t){bank_snoop[b].valid}} & bank_snoop[b]);
      victim_alloc = victim_alloc | ({$bits(victim_alloc_t){bank_victim[b].valid}} & bank_victim[b]);
      fill3_valid  = fill3_valid | bank_fill3_valid[b];
      fill3_core   = fill3_core | ({CORE_BITS{bank_fill3_valid[b]}} & bank_fill3_core[b]);
      fill3_walk   = fill3_walk | ({WALK_BITS{bank_fill3_valid[b]}} & bank_fill3_walk[b]);
      fill3_line   = fill3_line | ({LINE_BITS{bank_fill3_valid[b]}} & bank_fill3_line[b]);
      commit_valid = commit_valid | bank_fill4_valid[b];
      commit_retry = commit_retry | (bank_fill4_valid[b] & bank_retry[b]);
      commit_core  = commit_core | ({CORE_BITS{bank_fill4_valid[b]}} & bank_fill4_core[b]);
      commit_walk  = commit_walk | ({WALK_BITS{bank_fill4_valid[b]}} & bank_fill4_walk[b]);
    end
  end

  assign parity_error = |bank_parity;

  // shootdown engine and completions
  logic                            snoop_taken;
  logic [SLOT_BITS-1:0]            result_slot;
  logic                            resolve_valid;
  logic [SLOT_BITS-1:0]            resolve_slot;
  logic [COUNT_BITS-1:0]           resolve_count;
  inv_msg_t [CORES-1:0]            inv_choice;
  logic [CORES-1:0]                inv_credit_return;
  ack_msg_t [CORES-1:0]            ack;
  logic [CORES-1:0]                flush_delivered;
  logic                            event_snoop_hit;
  logic                            event_victim;
  logic                            event_flush;
  logic                            completion_valid;

  tsf_shootdown u_shootdown (
    .clk               (clk_core),
    .rst_n             (rst_core),
    .scan_en           (scan_en),
    .core_active       (active),
    .snoop_result      (snoop_result),
    .result_slot       (result_slot),
    .snoop_taken       (snoop_taken),
    .victim_alloc      (victim_alloc),
    .parity_error      (parity_error),
    .flush_start       (flush_start),
    .resolve_valid     (resolve_valid),
    .resolve_slot      (resolve_slot),
    .resolve_count     (resolve_count),
    .shootdown_free    (shootdown_free),
    .victim_available  (victim_available),
    .inv_choice        (inv_choice),
    .inv_credit_return (inv_credit_return),
    .ack               (ack),
    .flush_delivered   (flush_delivered),
    .flush_busy        (flush_busy),
    .event_snoop_hit   (event_snoop_hit),
    .event_victim      (event_victim),
    .event_flush       (event_flush)
  );

  tsf_completion u_completion (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .scan_en       (scan_en),
    .accept_valid  (accept_valid),
    .snoop_result  (snoop_result),
    .snoop_taken   (snoop_taken),
    .result_slot   (result_slot),
    .resolve_valid (resolve_valid),
    .resolve_slot  (resolve_slot),
    .resolve_count (resolve_count),
    .free_slots    (free_slots),
    .cpl_valid     (completion_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data)
  );

  // invalidate ports
  logic [CORES-1:0] port_inv_valid;

  for (genvar c = 0; c < CORES; c++) begin : gen_inv
    tsf_inv_port u_inv (
      .clk             (clk_core),
      .rst_n           (rst_core),
      .scan_en         (scan_en),
      .core_active     (active[c]),
      .choice          (inv_choice[c]),
      .credit_return   (inv_credit_return[c]),
      .inv_valid       (port_inv_valid[c]),
      .inv_ready       (inv_ready[c]),
      .inv_data        (inv_data[c*INV_BITS+:INV_BITS]),
      .ack_valid       (ack_valid[c]),
      .ack_data        (ack_data[c*ACK_BITS+:ACK_BITS]),
      .ack             (ack[c]),
      .flush_delivered (flush_delivered[c])
    );
  end

  // memory BIST
  logic              mbist_start;
  logic              mbist_busy;
  logic              mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic [15:0]       mbist_cycles;

  tsf_mbist_ctrl u_mbist (
    .clk          (clk_core),
    .rst_n        (rst_core),
    .mbist_active (mbist_active),
    .start        (mbist_start),
    .cmd          (bist_cmd),
    .macro_fail   (macro_fail),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .cycles       (mbist_cycles)
  );

  // configuration ring and registers
  logic                     ring_valid;
  logic                     reg_req;
  logic                     reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [RING_BITS-1:0]     reg_wdata;
  logic                     reg_ack;
  logic [RING_BITS-1:0]     reg_rdata;

  tsf_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .req            (reg_req),
    .req_write      (reg_write),
    .req_addr       (reg_addr),
    .req_wdata      (reg_wdata),
    .ack            (reg_ack),
    .ack_rdata      (reg_rdata)
  );

  tsf_regs u_regs (
    .clk                (clk_core),
    .rst_n              (rst_core),
    .req                (reg_req),
    .req_write          (reg_write),
    .req_addr           (reg_addr),
    .req_wdata          (reg_wdata),
    .ack                (reg_ack),
    .ack_rdata          (reg_rdata),
    .init_done          (init_done),
    .sweep_running      (sweep_active),
    .flush_busy         (flush_busy),
    .event_snoop        (accept_valid),
    .event_snoop_hit    (event_snoop_hit),
    .event_cache_update (commit_valid && !commit_retry),
    .event_cache_retry  (commit_valid && commit_retry),
    .event_victim       (event_victim),
    .event_parity_error (bank_parity),
    .event_flush        (event_flush),
    .inject_parity      (inject_parity),
    .inject_consumed    (|inject_take),
    .mbist_active       (mbist_active),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_cycles       (mbist_cycles)
  );

  // Gate every valid and ready output with the raw reset pin, so that nothing is offered or
  // accepted before the synchronized reset reaches the logic.
  assign snp_ready      = snoop_ready && rst_core_n;
  assign cpl_valid      = completion_valid && rst_core_n;
  assign fill_ready     = port_ready & {CORES{rst_core_n}};
  assign fill_rsp_valid = port_rsp_valid & {CORES{rst_core_n}};
  assign inv_valid      = port_inv_valid & {CORES{rst_core_n}};
  assign ring_out_valid = ring_valid && rst_ring_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
