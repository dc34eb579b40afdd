// Shootdown engine

module tsf_shootdown
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CORES-1:0]      core_active,
  input  snoop_result_t         snoop_result,
  input  logic [SLOT_BITS-1:0]  result_slot,
  output logic                  snoop_taken,
  input  victim_alloc_t         victim_alloc,
  input  logic                  parity_error,
  input  logic                  flush_start,
  output logic                  resolve_valid,
  output logic [SLOT_BITS-1:0]  resolve_slot,
  output logic [COUNT_BITS-1:0] resolve_count,
  output logic [SHOOTDOWN_FREE_BITS-1:0] shootdown_free,
  output logic                  victim_available,
  output inv_msg_t [CORES-1:0]  inv_choice,
  input  logic [CORES-1:0]      inv_credit_return,
  input  ack_msg_t [CORES-1:0]  ack,
  input  logic [CORES-1:0]      flush_delivered,
  output logic                  flush_busy,
  output logic                  event_snoop_hit,
  output logic                  event_victim,
  output logic                  event_flush
);

  localparam int CODE_BITS   = $clog2(SHOOTDOWNS);
  localparam int CREDIT_BITS = $clog2(INV_CREDITS + 1);
  localparam int WAITING     = SHOOTDOWN_WAITING;

  // lowest set bit of a request vector
  function automatic logic [SHOOTDOWNS-1:0] lowest(input logic [SHOOTDOWNS-1:0] request);
    logic [SHOOTDOWNS-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SHOOTDOWNS; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  // code of a one-hot vector
  function automatic logic [CODE_BITS-1:0] encode(input logic [SHOOTDOWNS-1:0] onehot);
    logic [CODE_BITS-1:0] code;
    code = '0;
    for (int i = 0; i < SHOOTDOWNS; i++) begin
      code = code | ({CODE_BITS{onehot[i]}} & CODE_BITS'(i));
    end
    return code;
  endfunction

  // shootdown entries
  logic [SHOOTDOWNS-1:0]                 entry_busy;
  logic [SHOOTDOWNS-1:0][CORES-1:0]      entry_send;
  logic [SHOOTDOWNS-1:0][CORES-1:0]      entry_pend;
  logic [SHOOTDOWNS-1:0][DEP_BITS-1:0]   entry_dep;
  logic [SHOOTDOWNS-1:0][LINE_BITS-1:0]  entry_line;
  logic [SHOOTDOWNS-1:0][COUNT_BITS-1:0] entry_count;
  logic [SHOOTDOWNS-1:0][SLOT_BITS-1:0]  entry_slot;

  // waiting registers, a ring from head (oldest) to tail (next to load)
  logic [WAITING-1:0]                    waiting_busy;
  logic [WAITING-1:0]                    waiting_head;
  logic [WAITING-1:0]                    waiting_tail;
  logic [WAITING-1:0][CORES-1:0]         waiting_sharers;
  logic [WAITING-1:0][DEP_BITS-1:0]      waiting_dep;
  logic [WAITING-1:0]                    waiting_clear;
  logic [WAITING-1:0][LINE_BITS-1:0]     waiting_line;
  logic [WAITING-1:0][COUNT_BITS-1:0]    waiting_count;
  logic [WAITING-1:0][SLOT_BITS-1:0]     waiting_slot;

  // victim entries
  logic [VICTIMS-1:0]                    victim_busy;
  logic [VICTIMS-1:0][CORES-1:0]         victim_send;
  logic [VICTIMS-1:0][CORES-1:0]         victim_pend;
  logic [VICTIMS-1:0][LINE_BITS-1:0]     victim_line;

  // flush-all
  logic                                  flush_again;
  logic                                  flush_reset;
  logic [CORES-1:0]                      flush_send;
  logic [CORES-1:0]                      flush_pend;
  logic [CORES-1:0]                      flush_received;

  // invalidate credits
  logic [CORES-1:0][CREDIT_BITS-1:0]     credit_count;

  // acknowledges from cores that have seen their flush-all
  logic [CORES-1:0]                      ack_armed;

  // accept acknowledges
  // A flush-all acknowledge counts only after the core has received this round's flush-all. A late
  // acknowledge of an earlier round, for example one from before a reset, is dropped and does not
  // arm the core.
  logic [CORES-1:0] ack_flush;
  logic [CORES-1:0] flush_acked;
  logic [CORES-1:0] ack_taken;
  logic [SHOOTDOWNS-1:0][CORES-1:0] entry_acked;
  logic [VICTIMS-1:0][CORES-1:0]    victim_acked;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      ack_flush[c] = ack[c].valid & ack[c].pool & (ack[c].entry == CODE_BITS'(FLUSH_CODE));
      flush_acked[c] = ack_flush[c] & flush_pend[c] & flush_received[c];
      ack_taken[c] = ack[c].valid & ack_armed[c];
    end
    for (int e = 0; e < SHOOTDOWNS; e++) begin
      for (int c = 0; c < CORES; c++) begin
        entry_acked[e][c] = ack_taken[c] & !ack[c].pool & (ack[c].entry == CODE_BITS'(e));
      end
    end
    for (int v = 0; v < VICTIMS; v++) begin
      for (int c = 0; c < CORES; c++) begin
        victim_acked[v][c] = ack_taken[c] & ack[c].pool & (ack[c].entry == CODE_BITS'(v));
      end
    end
  end

  // find finished victims and the flush-all
  logic [VICTIMS-1:0] victim_retire;
  logic               flush_idle;
  logic               flush_request;
  logic               flush_launch;
  logic               flush_finish;

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      victim_retire[v] = victim_busy[v] & !(|victim_send[v]) & !(|victim_pend[v]);
    end
  end

  assign flush_idle = !(|flush_send) & !(|flush_pend);
  assign flush_request = flush_start | parity_error;
  assign flush_launch = (flush_request & !flush_busy) | (flush_busy & flush_idle & (flush_again | flush_request));
  assign flush_finish = flush_busy & flush_idle & !flush_again & !flush_request;

  // dependencies that end in this cycle
  logic [DEP_BITS-1:0] dep_clear;

  assign dep_clear = {flush_finish, victim_retire};

  // choose the free entries for this cycle
  // Victim vectors are widened by one bit to share the 16-bit helpers (VICTIMS + 1 = SHOOTDOWNS).
  logic [SHOOTDOWNS-1:0] entry_next;
  logic [VICTIMS-1:0]    victim_next;

  always_comb begin
    entry_next = lowest(~entry_busy);
    victim_next = VICTIMS'(lowest({1'b0, ~victim_busy}));
  end

  // route the cycle-4 snoop and the oldest waiting one
  // Both decisions use registered state only, so the late snoop_taken just qualifies them. A
  // waiting snoop takes the free entry first, and a new snoop then waits behind it. An oldest
  // waiting snoop that is already done needs no entry and resolves at once.
  logic waiting_any;
  logic entry_free_any;
  logic head_done;
  logic waiting_move;
  logic snoop_waits;

  assign waiting_any = |waiting_busy;
  assign entry_free_any = |(~entry_busy);
  assign head_done = |(waiting_head & waiting_busy & waiting_clear);
  assign waiting_move = waiting_any & entry_free_any & !head_done;
  assign snoop_waits = waiting_any | !entry_free_any;

  // compare the snoop line with every victim and the flush-all
  logic [VICTIMS-1:0]  victim_match;
  logic                alloc_match;
  logic [DEP_BITS-1:0] snoop_dep;
  logic [CORES-1:0]    snoop_sharers;
  logic [CORES-1:0]    victim_sharers;

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      victim_match[v] = victim_busy[v] & (victim_line[v] == snoop_result.line);
    end
  end

  assign alloc_match = victim_alloc.valid & (victim_alloc.line == snoop_result.line);
  assign snoop_dep = {flush_busy | flush_request, victim_match | (victim_next & {VICTIMS{alloc_match}})} & ~dep_clear;
  assign snoop_sharers = snoop_result.sharers & core_active & {CORES{snoop_result.hit}};
  assign victim_sharers = victim_alloc.sharers & core_active;
  assign snoop_taken = snoop_result.valid & ((|snoop_sharers) | (|snoop_dep));

  // pick the invalidates of this cycle
  logic [CORES-1:0]      credit_ok;
  logic [SHOOTDOWNS-1:0] entry_want;
  logic [SHOOTDOWNS-1:0] entry_pick;
  logic [VICTIMS-1:0]    victim_want;
  logic [VICTIMS-1:0]    victim_pick;
  logic                  flush_want;
  logic [CORES-1:0]      entry_cores;
  logic [CORES-1:0]      victim_cores;
  logic [CORES-1:0]      take_entry;
  logic [CORES-1:0]      take_victim;
  logic [LINE_BITS-1:0]  entry_pick_line;
  logic [LINE_BITS-1:0]  victim_pick_line;
  logic [CODE_BITS-1:0]  entry_pick_code;
  logic [CODE_BITS-1:0]  victim_pick_code;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      credit_ok[c] = (credit_count[c] != '0) & core_active[c];
    end
    for (int e = 0; e < SHOOTDOWNS; e++) begin
      entry_want[e] = |(entry_send[e] & credit_ok);
    end
    for (int v = 0; v < VICTIMS; v++) begin
      victim_want[v] = |(victim_send[v] & credit_ok);
    end
    flush_want = |(flush_send & credit_ok);
  end

  always_comb begin
    entry_pick = lowest(entry_want);
    victim_pick = VICTIMS'(lowest({1'b0, victim_want})) & {VICTIMS{!flush_want}};
    entry_pick_code = encode(entry_pick);
    victim_pick_code = flush_want ? CODE_BITS'(FLUSH_CODE) : encode({1'b0, victim_pick});
  end

  always_comb begin
    entry_cores = '0;
    entry_pick_line = '0;
    for (int e = 0; e < SHOOTDOWNS; e++) begin
      entry_cores = entry_cores | (entry_send[e] & {CORES{entry_pick[e]}});
      entry_pick_line = entry_pick_line | (entry_line[e] & {LINE_BITS{entry_pick[e]}});
    end
    victim_cores = flush_send & {CORES{flush_want}};
    victim_pick_line = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      victim_cores = victim_cores | (victim_send[v] & {CORES{victim_pick[v]}});
      victim_pick_line = victim_pick_line | (victim_line[v] & {LINE_BITS{victim_pick[v]}});
    end
  end

  assign take_entry = entry_cores & credit_ok;
  assign take_victim = victim_cores & credit_ok & ~take_entry;

  // select the oldest waiting snoop
  logic [CORES-1:0]      head_sharers;
  logic [DEP_BITS-1:0]   head_dep;
  logic [LINE_BITS-1:0]  head_line;
  logic [COUNT_BITS-1:0] head_count;
  logic [SLOT_BITS-1:0]  head_slot;

  always_comb begin
    head_sharers = '0;
    head_dep = '0;
    head_line = '0;
    head_count = '0;
    head_slot = '0;
    for (int w = 0; w < WAITING; w++) begin
      head_sharers = head_sharers | (waiting_sharers[w] & {CORES{waiting_head[w]}});
      head_dep = head_dep | (waiting_dep[w] & {DEP_BITS{waiting_head[w]}});
      head_line = head_line | (waiting_line[w] & {LINE_BITS{waiting_head[w]}});
      head_count = head_count | (waiting_count[w] & {COUNT_BITS{waiting_head[w]}});
      head_slot = head_slot | (waiting_slot[w] & {SLOT_BITS{waiting_head[w]}});
    end
  end

  // update the shootdown entries
  // The masks of a valid cycle-4 snoop are loaded into the free entry whether or not it is taken,
  // because a snoop that takes none has empty masks, like every free entry. Only the busy bit then
  // waits for the late snoop_taken.
  logic [SHOOTDOWNS-1:0] entry_load;
  logic [SHOOTDOWNS-1:0] entry_alloc;
  logic [SHOOTDOWNS-1:0] entry_move;
  logic [SHOOTDOWNS-1:0] entry_done;
  logic [SHOOTDOWNS-1:0] entry_resolve;

  always_comb begin
    for (int e = 0; e < SHOOTDOWNS; e++) begin
      entry_done[e] = entry_busy[e] & !(|entry_send[e]) & !(|entry_pend[e]) & !(|entry_dep[e]);
    end
    entry_resolve = lowest(entry_done) & {SHOOTDOWNS{!head_done}};
    entry_load = entry_next & {SHOOTDOWNS{snoop_result.valid & !waiting_any}};
    entry_alloc = entry_load & {SHOOTDOWNS{snoop_taken}};
    entry_move = entry_next & {SHOOTDOWNS{waiting_move}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= '0;
      entry_send <= '0;
      entry_pend <= '0;
      entry_dep <= '0;
    end else begin
      entry_busy <= entry_alloc | entry_move | (entry_busy & ~entry_resolve);
      for (int e = 0; e < SHOOTDOWNS; e++) begin
        if (entry_load[e]) begin
          entry_send[e] <= snoop_sharers;
          entry_pend[e] <= snoop_sharers;
          entry_dep[e] <= snoop_dep;
        end else if (entry_move[e]) begin
          entry_send[e] <= head_sharers & core_active;
          entry_pend[e] <= head_sharers & core_active;
          entry_dep[e] <= head_dep & ~dep_clear;
        end else begin
          entry_send[e] <= entry_send[e] & ~(take_entry & {CORES{entry_pick[e]}}) & core_active;
          entry_pend[e] <= entry_pend[e] & ~entry_acked[e] & core_active;
          entry_dep[e] <= entry_dep[e] & ~dep_clear;
        end
      end
    end
  end

  // resolve the done oldest waiting snoop, else one done entry
  always_comb begin
    resolve_valid = head_done | (|entry_done);
    resolve_slot = head_slot & {SLOT_BITS{head_done}};
    resolve_count = head_count & {COUNT_BITS{head_done}};
    for (int e = 0; e < SHOOTDOWNS; e++) begin
      resolve_slot = resolve_slot | (entry_slot[e] & {SLOT_BITS{entry_resolve[e]}});
      resolve_count = resolve_count | (entry_count[e] & {COUNT_BITS{entry_resolve[e]}});
    end
  end

  // load the line of the next free entry
  logic [COUNT_BITS-1:0] snoop_count;

  always_comb begin
    snoop_count = '0;
    for (int c = 0; c < CORES; c++) begin
      snoop_count = snoop_count + COUNT_BITS'(snoop_sharers[c]);
    end
  end

  for (genvar e = 0; e < SHOOTDOWNS; e++) begin : gen_entry
    logic entry_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((snoop_result.valid | waiting_move) & entry_next[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_BITS-1:0]  line;
    logic [COUNT_BITS-1:0] count;
    logic [SLOT_BITS-1:0]  slot;

    always_ff @(posedge entry_clk) begin
      line <= waiting_move ? head_line : snoop_result.line;
      count <= waiting_move ? head_count : snoop_count;
      slot <= waiting_move ? head_slot : result_slot;
    end

    assign entry_line[e] = line;
    assign entry_count[e] = count;
    assign entry_slot[e] = slot;
  end

  // update the waiting registers
  // The tail is busy only when the ring is full, and then it is also the head that leaves. As
  // for the entries, only the busy bit waits for snoop_taken.
  logic               snoop_parks;
  logic [WAITING-1:0] waiting_load;
  logic [WAITING-1:0] waiting_alloc;
  logic [WAITING-1:0] waiting_leave;

  assign snoop_parks = snoop_taken & snoop_waits;
  assign waiting_load = waiting_tail & ~(waiting_busy & ~waiting_leave) & {WAITING{snoop_result.valid & snoop_waits}};
  assign waiting_alloc = waiting_tail & {WAITING{snoop_parks}};
  assign waiting_leave = waiting_head & {WAITING{waiting_move | head_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_busy <= '0;
      waiting_head <= WAITING'(1);
      waiting_tail <= WAITING'(1);
    end else begin
      waiting_busy <= waiting_alloc | (waiting_busy & ~waiting_leave);
      if (waiting_move | head_done) begin
        waiting_head <= {waiting_head[WAITING-2:0], waiting_head[WAITING-1]};
      end
      if (snoop_parks) begin
        waiting_tail <= {waiting_tail[WAITING-2:0], waiting_tail[WAITING-1]};
      end
    end
  end

  // track the waiting masks
  // An idle waiting register is never read, so its masks need no reset. The flag of empty masks
  // is registered to keep the wide OR off the move and resolve paths. A snoop that waits has a
  // mask bit set, so the flag is cleared when it loads.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAITING; w++) begin
      if (waiting_load[w]) begin
        waiting_sharers[w] <= snoop_sharers;
        waiting_dep[w] <= snoop_dep;
        waiting_clear[w] <= 1'b0;
      end else begin
        waiting_sharers[w] <= waiting_sharers[w] & core_active;
        waiting_dep[w] <= waiting_dep[w] & ~dep_clear;
        waiting_clear[w] <= !(|(waiting_sharers[w] & core_active)) & !(|(waiting_dep[w] & ~dep_clear));
      end
    end
  end

  // load the line of the tail waiting register
  for (genvar w = 0; w < WAITING; w++) begin : gen_waiting
    logic waiting_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (waiting_load[w]),
      .test_enable (scan_en),
      .gated_clk   (waiting_clk)
    );

    logic [LINE_BITS-1:0]  line;
    logic [COUNT_BITS-1:0] count;
    logic [SLOT_BITS-1:0]  slot;

    always_ff @(posedge waiting_clk) begin
      line <= snoop_result.line;
      count <= snoop_count;
      slot <= result_slot;
    end

    assign waiting_line[w] = line;
    assign waiting_count[w] = count;
    assign waiting_slot[w] = slot;
  end

  // update the victim entries
  logic [VICTIMS-1:0] victim_alloc_entry;
  logic [VICTIMS-1:0] victim_busy_next;

  logic               victim_spare;
  logic               victim_free_any;

  assign victim_alloc_entry = victim_next & {VICTIMS{victim_alloc.valid}};
  assign victim_busy_next = victim_alloc_entry | (victim_busy & ~victim_retire);

  // keep the late fill commit at the end of the free-entry test
  assign victim_spare = |(~victim_busy & ~victim_next);
  assign victim_free_any = |(~victim_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_busy <= '0;
      victim_send <= '0;
      victim_pend <= '0;
      victim_available <= 1'b1;
    end else begin
      victim_busy <= victim_busy_next;
      victim_available <= victim_spare | (|victim_retire) | (victim_free_any & !victim_alloc.valid);
      for (int v = 0; v < VICTIMS; v++) begin
        if (victim_alloc_entry[v]) begin
          victim_send[v] <= victim_sharers;
          victim_pend[v] <= victim_sharers;
        end else begin
          victim_send[v] <= victim_send[v] & ~(take_victim & {CORES{victim_pick[v]}}) & core_active;
          victim_pend[v] <= victim_pend[v] & ~victim_acked[v] & core_active;
        end
      end
    end
  end

  for (genvar v = 0; v < VICTIMS; v++) begin : gen_victim
    logic victim_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (victim_alloc_entry[v]),
      .test_enable (scan_en),
      .gated_clk   (victim_clk)
    );

    logic [LINE_BITS-1:0] line;

    always_ff @(posedge victim_clk) begin
      line <= victim_alloc.line;
    end

    assign victim_line[v] = line;
  end

  // update the flush-all
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      flush_again <= 1'b0;
      flush_send <= '0;
      flush_pend <= '0;
    end else begin
      flush_busy <= flush_launch | (flush_busy & !flush_finish);
      flush_again <= !flush_launch & (flush_again | (flush_busy & flush_request));
      if (flush_launch) begin
        flush_send <= core_active;
        flush_pend <= core_active;
      end else begin
        flush_send <= flush_send & ~(take_victim & {CORES{flush_want}}) & core_active;
        flush_pend <= flush_pend & ~flush_acked & core_active;
      end
    end
  end

  // note the kind of the round and where it has arrived
  // The kind is read only while the round has invalidates to send, and the arrival flags only
  // with a pend bit set. Both are loaded at the launch, so neither needs a reset. A round that
  // runs again after a parity error is kind 2, also when the start of initialization was folded
  // into it.
  always_ff @(posedge clk) begin
    if (flush_launch) begin
      flush_reset <= flush_start;
      flush_received <= '0;
    end else begin
      flush_received <= flush_received | flush_delivered;
    end
  end

  // arm acknowledges per core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_armed <= '0;
    end else begin
      ack_armed <= ack_armed | flush_acked | ~core_active;
    end
  end

  // count invalidate credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= {CORES{CREDIT_BITS'(INV_CREDITS)}};
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (!core_active[c]) begin
          credit_count[c] <= CREDIT_BITS'(INV_CREDITS);
        end else begin
          credit_count[c] <= credit_count[c] - CREDIT_BITS'(take_entry[c] | take_victim[c]) + CREDIT_BITS'(inv_credit_return[c]);
        end
      end
    end
  end

  // register the choice per core
  logic [CORES-1:0]                 choice_valid;
  logic [CORES-1:0][1:0]            choice_kind;
  logic [CORES-1:0][CODE_BITS-1:0]  choice_entry;
  logic [CORES-1:0][LINE_BITS-1:0]  choice_line;
  logic [1:0]                       flush_kind;

  assign flush_kind = flush_reset ? KIND_RESET_FLUSH : KIND_FLUSH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= '0;
    end else begin
      choice_valid <= take_entry | take_victim;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (take_entry[c]) begin
        choice_kind[c] <= KIND_SHOOTDOWN;
        choice_entry[c] <= entry_pick_code;
        choice_line[c] <= entry_pick_line;
      end else begin
        choice_kind[c] <= flush_want ? flush_kind : KIND_VICTIM;
        choice_entry[c] <= victim_pick_code;
        choice_line[c] <= victim_pick_line;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      inv_choice[c].valid = choice_valid[c];
      inv_choice[c].kind = choice_kind[c];
      inv_choice[c].entry = choice_entry[c];
      inv_choice[c].line = choice_line[c];
    end
  end

  // count free entries and waiting registers
  // Both results are formed from registered state and the resolve, so the late snoop_taken only
  // selects one. A move from a waiting register into an entry leaves the count unchanged.
  logic [SHOOTDOWN_FREE_BITS-1:0] free_kept;
  logic [SHOOTDOWN_FREE_BITS-1:0] free_taken;

  always_comb begin
    free_kept = resolve_valid ? shootdown_free + 1'b1 : shootdown_free;
    free_taken = resolve_valid ? shootdown_free : shootdown_free - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shootdown_free <= SHOOTDOWN_FREE_BITS'(SHOOTDOWNS + WAITING);
    end else begin
      shootdown_free <= snoop_taken ? free_taken : free_kept;
    end
  end

  // pulse the counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_snoop_hit <= 1'b0;
      event_victim <= 1'b0;
      event_flush <= 1'b0;
    end else begin
      event_snoop_hit <= snoop_result.valid & (|snoop_sharers);
      event_victim <= victim_alloc.valid;
      event_flush <= flush_launch;
    end
  end

  // check the credit rules
  assert property (@(posedge clk) disable iff (!rst_n) snoop_parks |-> |waiting_load);
  assert property (@(posedge clk) disable iff (!rst_n) snoop_result.valid & !snoop_taken |-> snoop_sharers == '0 && snoop_dep == '0);
  assert property (@(posedge clk) disable iff (!rst_n) victim_alloc.valid |-> |(~victim_busy));
  assert property (@(posedge clk) disable iff (!rst_n) shootdown_free == SHOOTDOWN_FREE_BITS'(SHOOTDOWNS + WAITING - $countones(entry_busy) - $countones(waiting_busy)));

  for (genvar e = 0; e < SHOOTDOWNS; e++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) !entry_busy[e] |-> entry_send[e] == '0 && entry_pend[e] == '0 && entry_dep[e] == '0);
  end

endmodule
