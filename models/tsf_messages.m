-- TSF message protocol

const
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  SHOOTDOWN_COUNT: 2;
  SNOOP_SLOTS: 2;
  INV_DEPTH: 2;
  ACK_DEPTH: 2;

  -- Writes go to line 0 only, and any of them may be watched. The other
  -- lines are walked and cached to evict line 0.
  WATCHED_LINE: 0;
  WRITTEN_LINES: 1;

  PARITY_ERRORS: 1;
  BLOCK_RESETS: true;
  CORE_RESETS: true;

  -- Both flush-alls answer with pool 1 entry 15. Their acknowledge counts
  -- only once that flush-all was accepted at the core's port.
  FLUSH_ACK_AFTER_DELIVERY: true;

  -- A core acknowledges a flush-all within 256 cycles, the length of the
  -- init sweep, so the sweep ends with no acknowledge of an earlier
  -- flush-all still on its way.
  FLUSH_ACK_WITHIN_SWEEP: true;

  -- On the flush-all after a reset the walker drops a CACHE that waits for its
  -- response, because the reset lost that response.
  WALKER_DROPS_LOST_CACHE: true;

  -- The fill port of a core whose core_active has fallen drops its CACHE, so
  -- no response reaches the core after it leaves reset.
  FILL_PORT_DROPS_INACTIVE: true;

  -- A CACHE that must evict while the victim entry is busy is retried. Set
  -- to false, the CACHE waits in its port for the entry instead, which
  -- leaves out the retries and keeps the larger runs within their limit.
  VICTIM_FULL_RETRY: true;

type
  core_t: scalarset(CORE_COUNT);
  line_t: 0..LINE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..SHOOTDOWN_COUNT-1;
  slot_count_t: 0..SNOOP_SLOTS;

  core_mask_t: array [core_t] of boolean;

  inv_kind_t: enum { LINE_SHOOTDOWN, BACK_INVALIDATE, FLUSH_ALL, RESET_FLUSH };
  ack_code_t: enum { CODE_SHOOTDOWN, CODE_VICTIM, CODE_FLUSH };

  -- old marks an invalidate that the core accepted before a block reset.
  -- Its acknowledge may legally match nothing.
  invalidate_t: record
    kind: inv_kind_t;
    entry: entry_t;
    line: line_t;
    old: boolean;
  end;

  acknowledge_t: record
    code: ack_code_t;
    entry: entry_t;
    old: boolean;
  end;

  walk_state_t: enum { WALK_IDLE, WALK_DATA, WALK_WAIT };
  core_state_t: enum { CORE_RUN, CORE_HUNG, CORE_RESET };
  copy_t: enum { COPY_NONE, COPY_FRESH, COPY_OLD };

  -- The walker reads memory right after the READ handshake, the earliest
  -- that it may, so that a write after the READ always finds old data.
  -- missed: the walk read the watched line before the watched write
  -- doomed: such a write has completed since
  walk_t: record
    state: walk_state_t;
    line: line_t;
    aborted: boolean;
    missed: boolean;
    doomed: boolean;
  end;

  core_record_t: record
    state: core_state_t;
    walk: walk_t;
    copy: copy_t;
    -- The first inv_accepted invalidates have passed the port handshake
    -- and wait in the core, the rest wait at the block's port.
    inv_count: 0..INV_DEPTH;
    inv_accepted: 0..INV_DEPTH;
    inv: array [0..INV_DEPTH-1] of invalidate_t;
    ack_count: 0..ACK_DEPTH;
    ack: array [0..ACK_DEPTH-1] of acknowledge_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
    sharers: core_mask_t;
  end;

  tracker_t: record
    armed: boolean;
    line: line_t;
    stale: boolean;
  end;

  fill_state_t: enum { FILL_EMPTY, FILL_CACHE, FILL_RESPONSE };

  fill_port_t: record
    state: fill_state_t;
    line: line_t;
    retry: boolean;
  end;

  shootdown_t: record
    busy: boolean;
    line: line_t;
    send: core_mask_t;
    pend: core_mask_t;
    wait_victim: boolean;
    wait_flush: boolean;
  end;

  victim_t: record
    busy: boolean;
    line: line_t;
    send: core_mask_t;
    pend: core_mask_t;
  end;

  flush_t: record
    busy: boolean;
    after_reset: boolean;
    again: boolean;
    send: core_mask_t;
    pend: core_mask_t;
    delivered: core_mask_t;
  end;

  snoop_t: record
    line: line_t;
    watched: boolean;
  end;

  completion_t: record
    watched: boolean;
    has_entry: boolean;
    entry: entry_t;
  end;

  watch_t: enum { WATCH_NONE, WATCH_WAITING, WATCH_ACCEPTED, WATCH_DROPPED };

var
  core: array [core_t] of core_record_t;

  active_seen: core_mask_t;
  ack_armed: core_mask_t;
  sweeping: boolean;
  ports_open: boolean;
  filter: array [way_t] of way_record_t;
  replace: way_t;
  tracker: array [core_t] of tracker_t;
  fill_port: array [core_t] of fill_port_t;
  shootdown: array [entry_t] of shootdown_t;
  victim: victim_t;
  flush: flush_t;
  completion_count: slot_count_t;
  completion: array [0..SNOOP_SLOTS-1] of completion_t;

  watch: watch_t;
  port_count: slot_count_t;
  port_queue: array [0..SNOOP_SLOTS-1] of snoop_t;
  dropped_count: slot_count_t;

  parity_budget: 0..PARITY_ERRORS;

  -- set once the environment stops offering new work
  draining: boolean;

-- Helpers

function mask_empty(mask: core_mask_t): boolean;
begin
  for c: core_t do
    if mask[c] then return false; endif;
  endfor;
  return true;
end;

function shootdown_done(e: entry_t): boolean;
begin
  return mask_empty(shootdown[e].send) & mask_empty(shootdown[e].pend)
         & !shootdown[e].wait_victim & !shootdown[e].wait_flush;
end;

procedure clear_walk(var walk: walk_t);
begin
  walk.state := WALK_IDLE;
  undefine walk.line;
  walk.aborted := false;
  walk.missed := false;
  walk.doomed := false;
end;

procedure clear_fill_port(var port: fill_port_t);
begin
  port.state := FILL_EMPTY;
  undefine port.line;
  undefine port.retry;
end;

procedure clear_tracker(var entry: tracker_t);
begin
  entry.armed := false;
  undefine entry.line;
  entry.stale := false;
end;

procedure clear_way(var way: way_record_t);
begin
  way.valid := false;
  undefine way.line;
  for c: core_t do way.sharers[c] := false; endfor;
end;

procedure free_shootdown(e: entry_t);
begin
  shootdown[e].busy := false;
  undefine shootdown[e].line;
  for c: core_t do
    shootdown[e].send[c] := false;
    shootdown[e].pend[c] := false;
  endfor;
  shootdown[e].wait_victim := false;
  shootdown[e].wait_flush := false;
end;

procedure start_flush(after_reset: boolean);
begin
  flush.busy := true;
  flush.after_reset := after_reset;
  flush.again := false;
  for c: core_t do
    flush.send[c] := active_seen[c];
    flush.pend[c] := active_seen[c];
    flush.delivered[c] := false;
  endfor;
end;

procedure clear_flush();
begin
  flush.busy := false;
  undefine flush.after_reset;
  flush.again := false;
  for c: core_t do
    flush.send[c] := false;
    flush.pend[c] := false;
    flush.delivered[c] := false;
  endfor;
end;

-- A flush-all acknowledge is owed while a flush-all waits at the port or in
-- the core, or its acknowledge is on its way.
function flush_ack_owed(c: core_t): boolean;
begin
  for i := 0 to INV_DEPTH - 1 do
    if i < core[c].inv_count then
      if core[c].inv[i].kind = FLUSH_ALL | core[c].inv[i].kind = RESET_FLUSH then
        return true;
      endif;
    endif;
  endfor;
  for i := 0 to ACK_DEPTH - 1 do
    if i < core[c].ack_count then
      if core[c].ack[i].code = CODE_FLUSH then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Retire finished entries

procedure settle();
begin
  -- retire the victim
  if victim.busy & mask_empty(victim.send) & mask_empty(victim.pend) then
    victim.busy := false;
    undefine victim.line;
    for e: entry_t do shootdown[e].wait_victim := false; endfor;
  endif;

  -- repeat or retire the flush-all
  if flush.busy & flush.again & mask_empty(flush.send) & mask_empty(flush.pend) then
    start_flush(flush.after_reset);
  endif;
  if flush.busy & mask_empty(flush.send) & mask_empty(flush.pend) then
    clear_flush();
    for e: entry_t do shootdown[e].wait_flush := false; endfor;
  endif;

  -- free done shootdown entries and resolve their completions
  for e: entry_t do
    if shootdown[e].busy & shootdown_done(e) then
      for i := 0 to SNOOP_SLOTS - 1 do
        if i < completion_count then
          if completion[i].has_entry then
            if completion[i].entry = e then
              completion[i].has_entry := false;
              undefine completion[i].entry;
            endif;
          endif;
        endif;
      endfor;
      free_shootdown(e);
    endif;
  endfor;
end;

-- Check the watched write at its completion

procedure complete_write(watched: boolean);
begin
  if watched then
    for c: core_t do
      if core[c].copy = COPY_OLD then
        error "core keeps a line after the completion of a write to it";
      endif;
      if core[c].walk.missed then
        core[c].walk.doomed := true;
        core[c].walk.missed := false;
      endif;
    endfor;
    watch := WATCH_NONE;
  endif;
end;

-- Abort the walk on an invalidate

procedure abort_walk(c: core_t; kind: inv_kind_t);
begin
  switch core[c].walk.state
  case WALK_DATA:
    clear_walk(core[c].walk);
  case WALK_WAIT:
    if kind = RESET_FLUSH & WALKER_DROPS_LOST_CACHE then
      clear_walk(core[c].walk);
    else
      core[c].walk.aborted := true;
    endif;
  endswitch;
end;

-- Start state

startstate "cold start"
  for c: core_t do
    core[c].state := CORE_RUN;
    clear_walk(core[c].walk);
    core[c].copy := COPY_NONE;
    core[c].inv_count := 0;
    core[c].inv_accepted := 0;
    undefine core[c].inv;
    core[c].ack_count := 0;
    undefine core[c].ack;
    active_seen[c] := true;
    ack_armed[c] := true;
    clear_tracker(tracker[c]);
    clear_fill_port(fill_port[c]);
  endfor;
  sweeping := false;
  ports_open := true;
  for w: way_t do clear_way(filter[w]); endfor;
  replace := 0;
  for e: entry_t do free_shootdown(e); endfor;
  victim.busy := false;
  undefine victim.line;
  for c: core_t do
    victim.send[c] := false;
    victim.pend[c] := false;
  endfor;
  clear_flush();
  completion_count := 0;
  undefine completion;
  watch := WATCH_NONE;
  port_count := 0;
  undefine port_queue;
  dropped_count := 0;
  parity_budget := PARITY_ERRORS;
  draining := false;
endstartstate;

-- Interconnect

ruleset l: 0..WRITTEN_LINES-1; watched: boolean do
  rule "interconnect writes a line and raises its snoop"
    !draining & port_count + completion_count + dropped_count < SNOOP_SLOTS
    & (!watched | (l = WATCHED_LINE & watch = WATCH_NONE))
  ==>
  begin
    port_queue[port_count].line := l;
    port_queue[port_count].watched := watched;
    port_count := port_count + 1;

    -- mark every copy taken before the write
    if watched then
      watch := WATCH_WAITING;
      for c: core_t do
        if core[c].copy = COPY_FRESH then
          core[c].copy := COPY_OLD;
        endif;
        if core[c].walk.state = WALK_DATA | core[c].walk.state = WALK_WAIT then
          if core[c].walk.line = l then
            core[c].walk.missed := true;
          endif;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- Snoop lookup

rule "snoop accepted and looked up"
  ports_open & port_count > 0 & completion_count < SNOOP_SLOTS
  & exists e: entry_t do !shootdown[e].busy endexists
==>
var
  l: line_t;
  watched: boolean;
  mask: core_mask_t;
  wait_victim: boolean;
  wait_flush: boolean;
  chosen: entry_t;
  found: boolean;
begin
  l := port_queue[0].line;
  watched := port_queue[0].watched;
  for i := 0 to SNOOP_SLOTS - 1 do
    if i + 1 < port_count then
      port_queue[i] := port_queue[i + 1];
    endif;
  endfor;
  port_count := port_count - 1;
  undefine port_queue[port_count];
  if watched then
    watch := WATCH_ACCEPTED;
  endif;

  -- mark tracked walks of the line stale
  for c: core_t do
    if tracker[c].armed then
      if tracker[c].line = l then
        tracker[c].stale := true;
      endif;
    endif;
  endfor;

  -- look up and clear the hit way
  for c: core_t do mask[c] := false; endfor;
  for w: way_t do
    if filter[w].valid then
      if filter[w].line = l then
        for c: core_t do
          mask[c] := filter[w].sharers[c] & active_seen[c];
        endfor;
        clear_way(filter[w]);
      endif;
    endif;
  endfor;

  -- depend on a matching victim or the flush-all
  wait_victim := false;
  if victim.busy then
    wait_victim := victim.line = l;
  endif;
  wait_flush := flush.busy;

  -- allocate the lowest free shootdown entry
  completion[completion_count].watched := watched;
  completion[completion_count].has_entry := false;
  if !mask_empty(mask) | wait_victim | wait_flush then
    found := false;
    for e: entry_t do
      if !found & !shootdown[e].busy then
        found := true;
        chosen := e;
      endif;
    endfor;
    shootdown[chosen].busy := true;
    shootdown[chosen].line := l;
    shootdown[chosen].send := mask;
    shootdown[chosen].pend := mask;
    shootdown[chosen].wait_victim := wait_victim;
    shootdown[chosen].wait_flush := wait_flush;
    completion[completion_count].has_entry := true;
    completion[completion_count].entry := chosen;
  endif;
  completion_count := completion_count + 1;
end;

-- Completion

-- A shootdown entry is freed when it is done, and its completion is then
-- resolved, so only a completion without an entry may leave.
rule "completion leaves in acceptance order"
  completion_count > 0 & !completion[0].has_entry
==>
var
  watched: boolean;
begin
  watched := completion[0].watched;
  for i := 0 to SNOOP_SLOTS - 1 do
    if i + 1 < completion_count then
      completion[i] := completion[i + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completion[completion_count];

  complete_write(watched);
end;

-- Walker

ruleset c: core_t; l: line_t do
  rule "walker sends READ"
    !draining & core[c].state = CORE_RUN & core[c].walk.state = WALK_IDLE
    & ports_open & active_seen[c]
  ==>
  begin
    tracker[c].armed := true;
    tracker[c].line := l;
    core[c].walk.state := WALK_DATA;
    core[c].walk.line := l;
  endrule;
endruleset;

ruleset c: core_t do
  rule "walker sends CACHE"
    core[c].state = CORE_RUN & core[c].walk.state = WALK_DATA
    & ports_open & active_seen[c] & fill_port[c].state = FILL_EMPTY
  ==>
  begin
    fill_port[c].state := FILL_CACHE;
    fill_port[c].line := core[c].walk.line;
    core[c].walk.state := WALK_WAIT;
  endrule;

  -- A CACHE that must evict a line held by active cores while no victim
  -- entry is free is retried and writes nothing.
  rule "CACHE committed"
    fill_port[c].state = FILL_CACHE & (VICTIM_FULL_RETRY | !victim.busy)
  ==>
  var
    l: line_t;
    retry: boolean;
    hit: boolean;
    way: way_t;
    found: boolean;
    evict_mask: core_mask_t;
  begin
    l := fill_port[c].line;
    retry := !tracker[c].armed;
    if !retry then
      retry := tracker[c].line != l | tracker[c].stale;
    endif;

    -- find the hit way or the way to fill
    hit := false;
    found := false;
    for k: core_t do evict_mask[k] := false; endfor;
    if !retry then
      for w: way_t do
        if filter[w].valid then
          if filter[w].line = l then
            hit := true;
            way := w;
          endif;
        endif;
      endfor;
      if !hit then
        for w: way_t do
          if !found & !filter[w].valid then
            found := true;
            way := w;
          endif;
        endfor;
        if !found then
          way := replace;
          for k: core_t do
            evict_mask[k] := filter[way].sharers[k] & active_seen[k];
          endfor;
          retry := !mask_empty(evict_mask) & victim.busy;
        endif;
      endif;
    endif;

    if !retry then
      -- check that no write already snooped is lost
      if core[c].walk.state = WALK_WAIT & core[c].walk.missed then
        if watch != WATCH_WAITING then
          error "stale fill recorded after the snoop of the write passed the filter";
        endif;
      endif;

      -- record the sharer, evicting if needed
      if hit then
        filter[way].sharers[c] := true;
      else
        if !found then
          replace := (replace + 1) % WAY_COUNT;
          if !mask_empty(evict_mask) then
            victim.busy := true;
            victim.line := filter[way].line;
            victim.send := evict_mask;
            victim.pend := evict_mask;
          endif;
        endif;
        clear_way(filter[way]);
        filter[way].valid := true;
        filter[way].line := l;
        filter[way].sharers[c] := true;
      endif;
    endif;

    clear_tracker(tracker[c]);
    fill_port[c].state := FILL_RESPONSE;
    fill_port[c].retry := retry;
  endrule;

  rule "walker takes the fill response"
    fill_port[c].state = FILL_RESPONSE
  ==>
  begin
    if core[c].state != CORE_RESET then
      if core[c].walk.state != WALK_WAIT then
        error "fill response for a walk that sent no CACHE";
      endif;
      if !fill_port[c].retry & !core[c].walk.aborted then
        if core[c].walk.doomed then
          error "walk uses a value older than a completed write";
        endif;
        if core[c].walk.line = WATCHED_LINE then
          if core[c].walk.missed then
            core[c].copy := COPY_OLD;
          else
            core[c].copy := COPY_FRESH;
          endif;
        endif;
      endif;
      clear_walk(core[c].walk);
    endif;
    clear_fill_port(fill_port[c]);
  endrule;
endruleset;

-- Invalidate path

ruleset c: core_t do
  rule "invalidate sent to a core"
    active_seen[c] & core[c].inv_count < INV_DEPTH
    & ((exists e: entry_t do shootdown[e].busy & shootdown[e].send[c] endexists)
       | (flush.busy & flush.send[c])
       | (victim.busy & victim.send[c]))
  ==>
  var
    message: invalidate_t;
    found: boolean;
  begin
    undefine message;
    message.old := false;
    found := false;
    for e: entry_t do
      if !found & shootdown[e].busy & shootdown[e].send[c] then
        found := true;
        message.kind := LINE_SHOOTDOWN;
        message.entry := e;
        message.line := shootdown[e].line;
        shootdown[e].send[c] := false;
      endif;
    endfor;
    if !found & flush.busy & flush.send[c] then
      found := true;
      if flush.after_reset then
        message.kind := RESET_FLUSH;
      else
        message.kind := FLUSH_ALL;
      endif;
      flush.send[c] := false;
    endif;
    if !found then
      message.kind := BACK_INVALIDATE;
      message.line := victim.line;
      victim.send[c] := false;
    endif;
    core[c].inv[core[c].inv_count] := message;
    core[c].inv_count := core[c].inv_count + 1;
  endrule;

  rule "core accepts an invalidate"
    core[c].state = CORE_RUN & core[c].inv_accepted < core[c].inv_count
  ==>
  var
    kind: inv_kind_t;
  begin
    kind := core[c].inv[core[c].inv_accepted].kind;
    if (kind = FLUSH_ALL | kind = RESET_FLUSH) & flush.busy then
      flush.delivered[c] := true;
    endif;
    core[c].inv_accepted := core[c].inv_accepted + 1;
  endrule;

  rule "core acts on an invalidate and acknowledges it"
    core[c].state = CORE_RUN & core[c].inv_accepted > 0 & core[c].ack_count < ACK_DEPTH
  ==>
  var
    message: invalidate_t;
    answer: acknowledge_t;
  begin
    message := core[c].inv[0];
    for i := 0 to INV_DEPTH - 1 do
      if i + 1 < core[c].inv_count then
        core[c].inv[i] := core[c].inv[i + 1];
      endif;
    endfor;
    core[c].inv_count := core[c].inv_count - 1;
    core[c].inv_accepted := core[c].inv_accepted - 1;
    undefine core[c].inv[core[c].inv_count];

    -- drop the line or everything
    undefine answer;
    switch message.kind
    case LINE_SHOOTDOWN, BACK_INVALIDATE:
      if message.line = WATCHED_LINE then
        core[c].copy := COPY_NONE;
      endif;
      if core[c].walk.state != WALK_IDLE then
        if core[c].walk.line = message.line then
          abort_walk(c, message.kind);
        endif;
      endif;
      if message.kind = LINE_SHOOTDOWN then
        answer.code := CODE_SHOOTDOWN;
        answer.entry := message.entry;
      else
        answer.code := CODE_VICTIM;
      endif;
    case FLUSH_ALL, RESET_FLUSH:
      core[c].copy := COPY_NONE;
      abort_walk(c, message.kind);
      answer.code := CODE_FLUSH;
    endswitch;

    -- acknowledge
    answer.old := message.old;
    core[c].ack[core[c].ack_count] := answer;
    core[c].ack_count := core[c].ack_count + 1;
  endrule;

  -- The block ignores an acknowledge that matches nothing pending. A core
  -- can send one only for an invalidate it accepted before a block reset.
  rule "acknowledge reaches the block"
    core[c].ack_count > 0
  ==>
  var
    answer: acknowledge_t;
    matched: boolean;
  begin
    answer := core[c].ack[0];
    for i := 0 to ACK_DEPTH - 1 do
      if i + 1 < core[c].ack_count then
        core[c].ack[i] := core[c].ack[i + 1];
      endif;
    endfor;
    core[c].ack_count := core[c].ack_count - 1;
    undefine core[c].ack[core[c].ack_count];

    -- count a flush-all acknowledge only once that flush-all was delivered
    matched := false;
    switch answer.code
    case CODE_FLUSH:
      if flush.busy then
        matched := flush.pend[c] & (flush.delivered[c] | !FLUSH_ACK_AFTER_DELIVERY);
      endif;
      if matched then
        flush.pend[c] := false;
        ack_armed[c] := true;
      endif;
    case CODE_SHOOTDOWN:
      if ack_armed[c] then
        matched := shootdown[answer.entry].busy & shootdown[answer.entry].pend[c];
        if matched then
          shootdown[answer.entry].pend[c] := false;
        elsif !answer.old then
          error "acknowledge for a shootdown entry that waits for none";
        endif;
      endif;
    case CODE_VICTIM:
      if ack_armed[c] then
        matched := victim.busy & victim.pend[c];
        if matched then
          victim.pend[c] := false;
        elsif !answer.old then
          error "acknowledge for a victim that waits for none";
        endif;
      endif;
    endswitch;
    settle();
  endrule;
endruleset;

-- Parity error

ruleset w: way_t do
  rule "parity error clears a way"
    parity_budget > 0 & !draining & ports_open
  ==>
  begin
    parity_budget := parity_budget - 1;
    clear_way(filter[w]);
    if flush.busy then
      flush.again := true;
    else
      start_flush(false);
    endif;
    settle();
  endrule;
endruleset;

-- Reset of the core clock domain

rule "core clock domain reset"
  BLOCK_RESETS & !draining
==>
begin
  -- drop the filter, the walks and every transfer in flight
  for w: way_t do clear_way(filter[w]); endfor;
  replace := 0;
  for c: core_t do
    clear_tracker(tracker[c]);
    clear_fill_port(fill_port[c]);
    ack_armed[c] := !active_seen[c];
  endfor;
  for e: entry_t do free_shootdown(e); endfor;
  victim.busy := false;
  undefine victim.line;
  for c: core_t do
    victim.send[c] := false;
    victim.pend[c] := false;
  endfor;
  clear_flush();

  -- lose what waits at the invalidate ports, and mark what the cores hold
  for c: core_t do
    for i := 0 to INV_DEPTH - 1 do
      if i < core[c].inv_accepted then
        core[c].inv[i].old := true;
      elsif i < core[c].inv_count then
        undefine core[c].inv[i];
      endif;
    endfor;
    core[c].inv_count := core[c].inv_accepted;
    for i := 0 to ACK_DEPTH - 1 do
      if i < core[c].ack_count then
        core[c].ack[i].old := true;
      endif;
    endfor;
  endfor;

  -- lose the accepted snoops
  dropped_count := dropped_count + completion_count;
  completion_count := 0;
  undefine completion;
  if watch = WATCH_ACCEPTED then
    watch := WATCH_DROPPED;
  endif;

  ports_open := false;
  sweeping := true;
end;

-- The sweep takes 256 cycles, and a core acknowledges a flush-all within
-- 256 cycles, so every acknowledge of an earlier flush-all has arrived
-- before the new one starts.
rule "init sweep ends and the reset flush-all starts"
  sweeping
  & (!FLUSH_ACK_WITHIN_SWEEP | forall c: core_t do !flush_ack_owed(c) endforall)
==>
begin
  sweeping := false;
  start_flush(true);
  settle();
end;

-- The interconnect takes the writes whose snoops were lost by the reset as
-- complete when snp_ready is high again.
rule "ports open after the flush-all"
  !ports_open & !sweeping & !flush.busy
==>
begin
  ports_open := true;
  complete_write(watch = WATCH_DROPPED);
  dropped_count := 0;
end;

-- Core activity

ruleset c: core_t do
  rule "core stops acknowledging"
    CORE_RESETS & !draining & core[c].state = CORE_RUN
  ==>
  begin
    core[c].state := CORE_HUNG;
  endrule;

  -- Acknowledges already sent reach the block before core_active falls
  -- there, and the core sends nothing while it is low.
  rule "core enters reset and core_active falls"
    CORE_RESETS & core[c].ack_count = 0
    & ((core[c].state = CORE_RUN & !draining) | core[c].state = CORE_HUNG)
  ==>
  begin
    core[c].state := CORE_RESET;
    clear_walk(core[c].walk);
    core[c].copy := COPY_NONE;
    core[c].inv_count := 0;
    core[c].inv_accepted := 0;
    undefine core[c].inv;

    active_seen[c] := false;
    ack_armed[c] := true;
    for e: entry_t do
      shootdown[e].send[c] := false;
      shootdown[e].pend[c] := false;
    endfor;
    victim.send[c] := false;
    victim.pend[c] := false;
    flush.send[c] := false;
    flush.pend[c] := false;
    flush.delivered[c] := false;
    if FILL_PORT_DROPS_INACTIVE then
      clear_tracker(tracker[c]);
      clear_fill_port(fill_port[c]);
    endif;
    settle();
  endrule;

  rule "core leaves reset and core_active rises"
    !draining & core[c].state = CORE_RESET
  ==>
  begin
    core[c].state := CORE_RUN;
    active_seen[c] := true;
  endrule;
endruleset;

-- Invariants

invariant "one line per way"
  forall w: way_t do
    forall v: way_t do
      (w != v & filter[w].valid & filter[v].valid) -> filter[w].line != filter[v].line
    endforall
  endforall;

invariant "watched write accounted for"
  (watch = WATCH_WAITING) = (exists i: 0..SNOOP_SLOTS-1 do
                               i < port_count & port_queue[i].watched endexists)
  & (watch = WATCH_ACCEPTED) = (exists i: 0..SNOOP_SLOTS-1 do
                                  i < completion_count & completion[i].watched endexists);

-- Deadlock check

-- In any state the environment may stop offering new work. Every state
-- reached after that must make progress or be drained, so the checker's
-- stuck-state detection reports a deadlock.
rule "environment stops offering work"
  !draining
==>
begin
  draining := true;
end;

rule "everything drained"
  draining & ports_open & !sweeping & port_count = 0 & completion_count = 0
  & !victim.busy & !flush.busy
  & forall c: core_t do
      core[c].inv_count = 0 & core[c].ack_count = 0
      & core[c].walk.state = WALK_IDLE & fill_port[c].state = FILL_EMPTY
    endforall
==>
begin
end;
