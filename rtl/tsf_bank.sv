// Filter bank

module tsf_bank
  import tsf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  mbist_mode,
  input  mbist_cmd_t            bist_cmd,
  output logic [WAYS-1:0]       bist_fail,
  input  logic [CORES-1:0]      core_active,

  // lookup launch, cycle 1
  input  logic                  snoop_launch,
  input  logic [LINE_BITS-1:0]  snoop_line,
  input  logic [TXN_BITS-1:0]   snoop_txn,
  input  logic                  fill_launch,
  input  logic [LINE_BITS-1:0]  fill_line,
  input  logic [CORE_BITS-1:0]  fill_core,
  input  logic [WALK_BITS-1:0]  fill_walk,
  output logic                  launch_credit,
  output logic                  fill_credit,

  // init sweep
  input  logic                  sweep_active,
  input  logic [SET_BITS-1:0]   sweep_set,

  // fill in cycles 3 and 4
  output logic                  fill3_valid,
  output logic [CORE_BITS-1:0]  fill3_core,
  output logic [WALK_BITS-1:0]  fill3_walk,
  output logic [LINE_BITS-1:0]  fill3_line,
  output logic                  fill4_valid,
  output logic [CORE_BITS-1:0]  fill4_core,
  output logic [WALK_BITS-1:0]  fill4_walk,
  input  logic                  fill_tracked,
  input  logic                  victim_available,

  // write queue push and parity injection
  output logic                  push_valid,
  input  logic                  inject_take,

  // results, cycle 4
  output snoop_result_t         snoop_result,
  output logic                  fill_retry,
  output victim_alloc_t         victim,
  output logic                  parity_error
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int USED_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int WAY_BITS   = $clog2(WAYS);
  localparam int SET_LOW    = BANK_BITS;
  localparam int TAG_LOW    = BANK_BITS + SET_BITS;

  // entry word fields
  localparam int PARITY_BIT   = 0;
  localparam int VALID_BIT    = 1;
  localparam int SHARERS_LOW  = 2;
  localparam int WORD_TAG_LOW = SHARERS_LOW + CORES;

  typedef logic [ENTRY_BITS-1:0] word_t;

  function automatic logic [SET_BITS-1:0] set_of(input logic [LINE_BITS-1:0] line);
    return line[TAG_LOW-1:SET_LOW];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [LINE_BITS-1:0] line);
    return line[LINE_BITS-1:TAG_LOW];
  endfunction

  function automatic logic [TAG_BITS-1:0] word_tag(input word_t word);
    return word[ENTRY_BITS-1:WORD_TAG_LOW];
  endfunction

  function automatic logic [CORES-1:0] word_sharers(input word_t word);
    return word[WORD_TAG_LOW-1:SHARERS_LOW];
  endfunction

  function automatic logic [QUEUE_BITS-1:0] next_slot(input logic [QUEUE_BITS-1:0] slot);
    if (slot == QUEUE_BITS'(QUEUE_DEPTH - 1))
      return '0;
    return slot + 1'b1;
  endfunction

  // one-hot of the highest set bit
  function automatic logic [QUEUE_DEPTH-1:0] highest(input logic [QUEUE_DEPTH-1:0] bits);
    logic [QUEUE_DEPTH-1:0] above;
    above[QUEUE_DEPTH-1] = 1'b0;
    for (int i = QUEUE_DEPTH - 2; i >= 0; i--)
      above[i] = above[i+1] | bits[i+1];
    return bits & ~above;
  endfunction

  // one-hot of the lowest set bit
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] below;
    below[0] = 1'b0;
    for (int w = 1; w < WAYS; w++)
      below[w] = below[w-1] | bits[w-1];
    return bits & ~below;
  endfunction

  // write queue state
  logic [QUEUE_DEPTH-1:0]                 queue_valid;
  logic [QUEUE_DEPTH-1:0][SET_BITS-1:0]   queue_set;
  logic [QUEUE_DEPTH-1:0][WAYS-1:0]       queue_mask;
  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_word;
  logic [QUEUE_BITS-1:0]                  head;
  logic [QUEUE_BITS-1:0]                  tail;
  logic [USED_BITS-1:0]                   used;

  // lookup stages 2 to 4
  logic                  s2_valid;
  logic                  s2_fill;
  logic [LINE_BITS-1:0]  s2_line;
  logic [TXN_BITS-1:0]   s2_txn;
  logic [CORE_BITS-1:0]  s2_core;
  logic [WALK_BITS-1:0]  s2_walk;
  logic                  s3_valid;
  logic                  s3_fill;
  logic [LINE_BITS-1:0]  s3_line;
  logic [TXN_BITS-1:0]   s3_txn;
  logic [CORE_BITS-1:0]  s3_core;
  logic [WALK_BITS-1:0]  s3_walk;
  logic                  s4_valid;
  logic                  s4_fill;
  logic [LINE_BITS-1:0]  s4_line;
  logic [TXN_BITS-1:0]   s4_txn;
  logic [CORE_BITS-1:0]  s4_core;
  logic [WALK_BITS-1:0]  s4_walk;

  // lookup outcome, cycle 3 to 4
  logic [WAYS-1:0]       push_mask;
  word_t                 push_word;
  logic                  push_needs_commit;
  logic                  uses_counter;
  logic                  evict;
  logic [TAG_BITS-1:0]   victim_tag;
  logic [CORES-1:0]      victim_sharers;
  logic                  hit_any;
  logic [CORES-1:0]      hit_sharers;
  logic                  error_any;
  logic                  same_set_ahead;
  logic [WAY_BITS-1:0]   repl;

  // commit, cycle 4
  logic                  needs_victim;
  logic                  commit;
  logic                  repl_advance;

  // oldest entry
  logic [QUEUE_DEPTH-1:0] head_select;
  logic [QUEUE_DEPTH-1:0] tail_select;
  logic                   head_valid;
  logic [SET_BITS-1:0]    head_set;
  logic [WAYS-1:0]        head_mask;
  word_t                  head_word;

  // macro port
  logic                  launch;
  logic [LINE_BITS-1:0]  launch_line;
  logic                  drain;
  logic [SET_BITS-1:0]   mem_addr;
  logic                  mem_we;
  word_t                 mem_wdata;
  logic [WAYS-1:0]       mem_ce;
  word_t                 mem_rdata [WAYS];

  // select the oldest entry
  always_comb begin
    head_valid = 1'b0;
    head_set   = '0;
    head_mask  = '0;
    head_word  = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_select[i] = head == QUEUE_BITS'(i);
      tail_select[i] = tail == QUEUE_BITS'(i);
      head_valid     = head_valid | (head_select[i] & queue_valid[i]);
      head_set       = head_set | ({SET_BITS{head_select[i]}} & queue_set[i]);
      head_mask      = head_mask | ({WAYS{head_select[i]}} & queue_mask[i]);
      head_word      = head_word | ({ENTRY_BITS{head_select[i]}} & queue_word[i]);
    end
  end

  // choose the macro access of this cycle
  assign launch      = snoop_launch | fill_launch;
  assign launch_line = fill_launch ? fill_line : snoop_line;
  assign drain       = !launch && !sweep_active && head_valid;

  always_comb begin
    if (launch)
      mem_addr = set_of(launch_line);
    else if (sweep_active)
      mem_addr = sweep_set;
    else
      mem_addr = head_set;
  end

  assign mem_we    = !launch;
  assign mem_wdata = sweep_active ? '0 : head_word;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    assign mem_ce[w] = launch | sweep_active | (drain & head_mask[w]);

    tsf_mbist_collar u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .mbist_mode (mbist_mode),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .func_ce    (mem_ce[w]),
      .func_we    (mem_we),
      .func_addr  (mem_addr),
      .func_wdata (mem_wdata),
      .func_rdata (mem_rdata[w]),
      .bist_cmd   (bist_cmd),
      .fail       (bist_fail[w])
    );
  end

  // queue credits
  logic [USED_BITS-1:0] used_after_launch;

  assign used_after_launch = used + USED_BITS'(launch) - USED_BITS'(drain);
  assign launch_credit     = used < USED_BITS'(QUEUE_DEPTH);
  assign fill_credit       = used_after_launch < USED_BITS'(QUEUE_DEPTH);

  // advance the lookup stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= launch;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_fill <= fill_launch;
    s2_line <= launch_line;
    s2_txn  <= snoop_txn;
    s2_core <= fill_core;
    s2_walk <= fill_walk;
    s3_fill <= s2_fill;
    s3_line <= s2_line;
    s3_txn  <= s2_txn;
    s3_core <= s2_core;
    s3_walk <= s2_walk;
    s4_fill <= s3_fill;
    s4_line <= s3_line;
    s4_txn  <= s3_txn;
    s4_core <= s3_core;
    s4_walk <= s3_walk;
  end

  // find the youngest queue entry of the cycle-2 set for each way
  logic [QUEUE_DEPTH-1:0] set_hit;
  logic [QUEUE_DEPTH-1:0] younger;
  logic [QUEUE_DEPTH-1:0] way_hit [WAYS];
  logic [QUEUE_DEPTH-1:0] way_pick [WAYS];
  logic [WAYS-1:0]        queue_any;
  word_t                  queue_forward [WAYS];
  logic [WAYS-1:0]        push_ahead2;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      set_hit[i] = queue_valid[i] && queue_set[i] == set_of(s2_line);
      younger[i] = QUEUE_BITS'(i) < tail;
    end
  end

  // The queue is a ring, so entries below the tail are younger than those at or above the head
  // once it has wrapped.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++)
        way_hit[w][i] = set_hit[i] & queue_mask[i][w];
      if (|(way_hit[w] & younger))
        way_pick[w] = highest(way_hit[w] & younger);
      else
        way_pick[w] = highest(way_hit[w]);
      queue_any[w] = |way_hit[w];
      queue_forward[w] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        queue_forward[w] = queue_forward[w] | ({ENTRY_BITS{way_pick[w][i]}} & queue_word[i]);
      push_ahead2[w] = push_valid && push_mask[w] && set_of(s4_line) == set_of(s2_line);
    end
  end

  // The entry drained in cycle 2 is still in the queue, so it is forwarded with the others.
  word_t           read_data [WAYS];
  logic [WAYS-1:0] read_macro;
  logic            read_clk;

  tsf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (push_ahead2[w])
        read_data[w] <= push_word;
      else if (queue_any[w])
        read_data[w] <= queue_forward[w];
      else
        read_data[w] <= mem_rdata[w];
      read_macro[w] <= !push_ahead2[w] && !queue_any[w];
    end
  end

  // merge the push of the lookup one stage ahead
  logic [WAYS-1:0] push_ahead1;
  logic [WAYS-1:0] read_bad;
  logic [WAYS-1:0] read_hit;
  logic            push_hit;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] error;
  logic [WAYS-1:0] merged_valid;
  word_t           merged [WAYS];

  always_comb begin
    push_hit = push_word[VALID_BIT] && word_tag(push_word) == tag_of(s3_line);
    for (int w = 0; w < WAYS; w++) begin
      push_ahead1[w]  = push_valid && push_mask[w] && same_set_ahead;
      read_bad[w]     = read_macro[w] && (^read_data[w]);
      read_hit[w]     = read_data[w][VALID_BIT] && word_tag(read_data[w]) == tag_of(s3_line) && !read_bad[w];
      hit[w]          = push_ahead1[w] ? push_hit : read_hit[w];
      error[w]        = read_bad[w] && !push_ahead1[w];
      merged[w]       = push_ahead1[w] ? push_word : read_data[w];
      merged_valid[w] = merged[w][VALID_BIT];
    end
  end

  // choose the update of a fill
  logic [CORES-1:0]    core_bit;
  logic [CORES-1:0]    hit_sharers_next;
  logic                sharer_present;
  logic [WAYS-1:0]     invalid_pick;
  logic [WAY_BITS-1:0] repl_way;
  logic [WAYS-1:0]     victim_pick;
  word_t               victim_word;
  logic [CORES-1:0]    new_sharers;
  word_t               new_word;

  always_comb begin
    core_bit         = CORES'(1) << s3_core;
    hit_sharers_next = '0;
    victim_word      = '0;
    for (int w = 0; w < WAYS; w++)
      hit_sharers_next = hit_sharers_next | ({CORES{hit[w]}} & word_sharers(merged[w]));
    sharer_present = |(hit_sharers_next & core_bit);
    invalid_pick   = lowest(~merged_valid);
    repl_way       = repl + WAY_BITS'(repl_advance);
    if (|invalid_pick)
      victim_pick = invalid_pick;
    else
      victim_pick = WAYS'(1) << repl_way;
    for (int w = 0; w < WAYS; w++)
      victim_word = victim_word | ({ENTRY_BITS{victim_pick[w]}} & merged[w]);
    new_sharers = (|hit) ? hit_sharers_next | core_bit : core_bit;
    new_word    = {tag_of(s3_line), new_sharers, 1'b1, 1'b0};
    new_word[PARITY_BIT] = entry_parity(new_word);
  end

  // register the outcome for cycle 4
  always_ff @(posedge clk) begin
    hit_any        <= |hit;
    hit_sharers    <= hit_sharers_next;
    victim_tag     <= word_tag(victim_word);
    victim_sharers <= word_sharers(victim_word);
    same_set_ahead <= set_of(s2_line) == set_of(s3_line);
  end

  // The read register holds no value before the first lookup, so the fields that steer the
  // queue and the results are cleared whenever no lookup is in cycle 3.
  always_ff @(posedge clk) begin
    if (!rst_n || !s3_valid) begin
      push_mask         <= '0;
      push_needs_commit <= 1'b0;
      uses_counter      <= 1'b0;
      evict             <= 1'b0;
      error_any         <= 1'b0;
    end else if (!s3_fill) begin
      push_mask         <= hit | error;
      push_needs_commit <= 1'b0;
      uses_counter      <= 1'b0;
      evict             <= 1'b0;
      error_any         <= |error;
    end else if (|error) begin
      push_mask         <= error;
      push_needs_commit <= 1'b0;
      uses_counter      <= 1'b0;
      evict             <= 1'b0;
      error_any         <= 1'b1;
    end else if (|hit) begin
      push_mask         <= sharer_present ? '0 : hit;
      push_needs_commit <= 1'b1;
      uses_counter      <= 1'b0;
      evict             <= 1'b0;
      error_any         <= 1'b0;
    end else begin
      push_mask         <= victim_pick;
      push_needs_commit <= 1'b1;
      uses_counter      <= !(|invalid_pick);
      evict             <= !(|invalid_pick);
      error_any         <= 1'b0;
    end
  end

  // A clear writes the empty word, which has even parity.
  always_ff @(posedge clk) begin
    if (!s3_fill || |error)
      push_word <= '0;
    else
      push_word <= new_word;
  end

  // A CACHE that would need a victim entry while none is free is retried and writes nothing.
  assign needs_victim = evict && |(victim_sharers & core_active);
  assign commit       = fill_tracked && !(needs_victim && !victim_available);
  assign push_valid   = s4_valid && |push_mask && (!push_needs_commit || commit);
  assign repl_advance = s4_valid && uses_counter && commit;

  // update the queue and the credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      head        <= '0;
      tail        <= '0;
      used        <= '0;
      repl        <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (drain && head_select[i])
          queue_valid[i] <= 1'b0;
        if (push_valid && tail_select[i])
          queue_valid[i] <= 1'b1;
      end
      if (drain)
        head <= next_slot(head);
      if (push_valid)
        tail <= next_slot(tail);
      used <= used_after_launch - USED_BITS'(s4_valid && !push_valid);
      repl <= repl + WAY_BITS'(repl_advance);
    end
  end

  // store pushed entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_slot
    logic                  slot_clk;
    logic [SET_BITS-1:0]   slot_set;
    logic [WAYS-1:0]       slot_mask;
    word_t                 slot_word;

    tsf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push_valid && tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_set  <= set_of(s4_line);
      slot_mask <= push_mask;
      slot_word <= push_word ^ ENTRY_BITS'(inject_take);
    end

    assign queue_set[i]  = slot_set;
    assign queue_mask[i] = slot_mask;
    assign queue_word[i] = slot_word;
  end

  // fill in cycles 3 and 4
  assign fill3_valid = s3_valid && s3_fill;
  assign fill3_core  = s3_core;
  assign fill3_walk  = s3_walk;
  assign fill3_line  = s3_line;
  assign fill4_valid = s4_valid && s4_fill;
  assign fill4_core  = s4_core;
  assign fill4_walk  = s4_walk;

  // results
  assign snoop_result.valid        = s4_valid && !s4_fill;
  assign snoop_result.txn          = s4_txn;
  assign snoop_result.line         = s4_line;
  assign snoop_result.hit          = hit_any;
  assign snoop_result.sharers      = hit_sharers & core_active;
  assign snoop_result.parity_error = error_any;

  assign fill_retry = !commit || error_any;

  assign victim.valid   = s4_valid && s4_fill && commit && needs_victim;
  assign victim.line    = {victim_tag, set_of(s4_line), s4_line[BANK_BITS-1:0]};
  assign victim.sharers = victim_sharers & core_active;

  assign parity_error = s4_valid && error_any;

  // lookup rules
  assert property (@(posedge clk) disable iff (!rst_n) !(snoop_launch && fill_launch));
  assert property (@(posedge clk) disable iff (!rst_n) launch |-> launch_credit && !sweep_active);
  assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> !(|(queue_valid & tail_select)));

endmodule
