-- TSF bank pipeline

const
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  QUEUE_DEPTH: 2;
  VICTIM_COUNT: 2;
  SHOOTDOWN_COUNT: 2;

  -- Cycles a snoop may wait in cycle 1 for a queue credit.
  SNOOP_WAIT_LIMIT: 4;

  -- Merge the entry drained in the previous cycle and the push of the same
  -- cycle in cycle 3. The unforwarded run sets this to false.
  FORWARD: true;

  -- Retry a CACHE whose eviction finds every victim entry busy at its commit.
  -- Set to false, the CACHE evicts without a back-invalidate, which must lose
  -- a holder.
  VICTIM_RETRY: true;

type
  core_t: scalarset(CORE_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  core_mask_t: array [core_t] of boolean;

  word_t: record
    valid: boolean;
    line: line_t;
    sharers: core_mask_t;
  end;

  set_t: array [way_t] of word_t;

  queue_entry_t: record
    way: way_t;
    word: word_t;
  end;

  drained_t: record
    valid: boolean;
    way: way_t;
    before: word_t;
  end;

  lookup_kind_t: enum { IDLE, SNOOP, FILL };

  -- merged is set in cycle 3 and used in cycle 4
  lookup_t: record
    kind: lookup_kind_t;
    line: line_t;
    core: core_t;
    merged: set_t;
  end;

  snoop_port_t: enum { PORT_EMPTY, PORT_CYCLE0, PORT_HOLD };

  walk_state_t: enum { WALK_IDLE, WALK_CACHE, WALK_LAUNCHED };

  -- snooped: a snoop of the line had its cycle 1 after the READ
  walk_t: record
    state: walk_state_t;
    line: line_t;
    snooped: boolean;
  end;

  tracker_t: record
    armed: boolean;
    line: line_t;
    stale: boolean;
  end;

var
  macro: set_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  drained: drained_t;
  replace: way_t;

  -- stage[1] is in cycle 2, stage[2] in cycle 3, stage[3] in cycle 4
  stage: array [1..3] of lookup_t;

  snoop_port: snoop_port_t;
  snoop_line: line_t;
  snoop_wait: 0..SNOOP_WAIT_LIMIT;

  walk: array [core_t] of walk_t;
  tracker: array [core_t] of tracker_t;
  holds: array [core_t] of array [line_t] of boolean;

  -- A core counts as invalidated once its invalidate is allocated, so the
  -- entries keep only what the credits and the cycle-4 compare need: a count
  -- of busy shootdown entries and of busy victim entries for each line.
  shootdown_busy: 0..SHOOTDOWN_COUNT;
  victim_busy: array [line_t] of 0..VICTIM_COUNT;

-- Helpers

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.line;
  for c: core_t do word.sharers[c] := false; endfor;
end;

procedure clear_lookup(var lookup: lookup_t);
begin
  lookup.kind := IDLE;
  undefine lookup.line;
  undefine lookup.core;
  undefine lookup.merged;
end;

procedure invalidate(mask: core_mask_t; l: line_t);
begin
  for c: core_t do
    if mask[c] then holds[c][l] := false; endif;
  endfor;
end;

function mask_empty(mask: core_mask_t): boolean;
begin
  for c: core_t do
    if mask[c] then return false; endif;
  endfor;
  return true;
end;

function in_flight(kind: lookup_kind_t): 0..3;
var
  count: 0..3;
begin
  count := 0;
  for i := 1 to 3 do
    if stage[i].kind = kind then count := count + 1; endif;
  endfor;
  return count;
end;

function free_shootdowns(): 0..SHOOTDOWN_COUNT;
begin
  return SHOOTDOWN_COUNT - shootdown_busy;
end;

function free_victims(): 0..VICTIM_COUNT;
var
  busy: 0..VICTIM_COUNT;
begin
  busy := 0;
  for l: line_t do busy := busy + victim_busy[l]; endfor;
  return VICTIM_COUNT - busy;
end;

-- A lookup reserves a queue slot from launch to its cycle 4.
function queue_credit(): boolean;
begin
  return queue_count + in_flight(SNOOP) + in_flight(FILL) < QUEUE_DEPTH;
end;

-- Filter view: the macro overlaid with the queue in age order

function view(w: way_t): word_t;
var
  result: word_t;
begin
  result := macro[w];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].way = w then
        result := queue[i].word;
      endif;
    endif;
  endfor;
  return result;
end;

function view_has(w: way_t; l: line_t): boolean;
var
  word: word_t;
begin
  word := view(w);
  if !word.valid then return false; endif;
  return word.line = l;
end;

function view_sharer(w: way_t; l: line_t; c: core_t): boolean;
var
  word: word_t;
begin
  if !view_has(w, l) then return false; endif;
  word := view(w);
  return word.sharers[c];
end;

function view_line_again(w: way_t): boolean;
var
  word: word_t;
begin
  word := view(w);
  if !word.valid then return false; endif;
  for v: way_t do
    if v != w & view_has(v, word.line) then return true; endif;
  endfor;
  return false;
end;


-- Start state

startstate "after the init sweep"
  for w: way_t do clear_word(macro[w]); endfor;
  queue_count := 0;
  undefine queue;
  drained.valid := false;
  undefine drained.way;
  undefine drained.before;
  replace := 0;
  for i := 1 to 3 do clear_lookup(stage[i]); endfor;
  snoop_port := PORT_EMPTY;
  undefine snoop_line;
  snoop_wait := 0;
  for c: core_t do
    walk[c].state := WALK_IDLE;
    undefine walk[c].line;
    walk[c].snooped := false;
    tracker[c].armed := false;
    undefine tracker[c].line;
    tracker[c].stale := false;
    for l: line_t do holds[c][l] := false; endfor;
  endfor;
  shootdown_busy := 0;
  for l: line_t do victim_busy[l] := 0; endfor;
endstartstate;

-- Ports

-- A snoop is accepted only while the free shootdown entries outnumber the
-- snoops between acceptance and cycle 4.
ruleset l: line_t do
  rule "snoop accepted"
    snoop_port = PORT_EMPTY & free_shootdowns() > in_flight(SNOOP)
  ==>
  begin
    snoop_port := PORT_CYCLE0;
    snoop_line := l;
  endrule;
endruleset;

-- The CACHE follows its READ at once, so it waits only for the arbiter.
ruleset c: core_t; l: line_t do
  rule "READ writes the tracker, CACHE accepted"
    walk[c].state = WALK_IDLE
  ==>
  begin
    tracker[c].armed := true;
    tracker[c].line := l;
    walk[c].state := WALK_CACHE;
    walk[c].line := l;
    walk[c].snooped := false;
  endrule;
endruleset;

-- Last acknowledge frees an entry
rule "shootdown acknowledged"
  shootdown_busy > 0
==>
begin
  shootdown_busy := shootdown_busy - 1;
endrule;

ruleset l: line_t do
  rule "back-invalidate acknowledged"
    victim_busy[l] > 0
  ==>
  begin
    victim_busy[l] := victim_busy[l] - 1;
  endrule;
endruleset;

-- Clock edge

-- Choice 0 launches nothing, 1 the snoop in cycle 1 and 2 the CACHE of
-- fill_core. Only a launch that the arbiter would make is enabled, so an idle
-- cycle happens only when nothing can launch. A launch needs a queue credit
-- alone, and the victim entry is looked for at the commit.
ruleset fill_core: core_t; choice: 0..2 do
  rule "clock"
    (choice = 0
     & !(snoop_port != PORT_EMPTY & queue_credit())
     & (snoop_port != PORT_EMPTY
        | !exists c: core_t do walk[c].state = WALK_CACHE endexists
        | !queue_credit()))
    | (choice = 1 & snoop_port != PORT_EMPTY & queue_credit())
    | (choice = 2 & snoop_port = PORT_EMPTY & walk[fill_core].state = WALK_CACHE
       & queue_credit())
  ==>
  var
    launch: lookup_t;
    push_valid: boolean;
    push: queue_entry_t;
    merged: set_t;
    commit: lookup_t;
    hit: boolean;
    hit_way: way_t;
    way: way_t;
    found: boolean;
    retry: boolean;
    same_cycle_match: boolean;
    mask: core_mask_t;
    drain_valid: boolean;
    drain: queue_entry_t;
    new_drained: drained_t;
  begin
    -- launch in cycle 1
    undefine launch;
    launch.kind := IDLE;
    if choice = 1 then
      launch.kind := SNOOP;
      launch.line := snoop_line;
    elsif choice = 2 then
      launch.kind := FILL;
      launch.line := walk[fill_core].line;
      launch.core := fill_core;
    endif;

    -- compare the tracker in the first cycle 1 of a snoop
    same_cycle_match := false;
    if snoop_port = PORT_CYCLE0 then
      for c: core_t do
        if tracker[c].armed then
          if tracker[c].line = snoop_line then
            tracker[c].stale := true;
          endif;
        endif;
        if walk[c].state = WALK_CACHE | walk[c].state = WALK_LAUNCHED then
          if walk[c].line = snoop_line then
            walk[c].snooped := true;
          endif;
        endif;
      endfor;
    endif;

    -- commit or push in cycle 4
    commit := stage[3];
    push_valid := false;
    undefine push;
    if commit.kind = SNOOP then
      hit := false;
      for w: way_t do
        if commit.merged[w].valid then
          if commit.merged[w].line = commit.line then
            hit := true;
            hit_way := w;
          endif;
        endif;
      endfor;
      if hit then
        push_valid := true;
        push.way := hit_way;
        clear_word(push.word);
        mask := commit.merged[hit_way].sharers;
        if !mask_empty(mask) then
          if shootdown_busy = SHOOTDOWN_COUNT then
            error "no shootdown entry for a snoop hit";
          endif;
          shootdown_busy := shootdown_busy + 1;
          invalidate(mask, commit.line);
        endif;
      else
        -- a miss depends on a busy victim entry of its line
        if victim_busy[commit.line] > 0 then
          if shootdown_busy = SHOOTDOWN_COUNT then
            error "no shootdown entry for a dependent miss";
          endif;
          shootdown_busy := shootdown_busy + 1;
        endif;
      endif;
    elsif commit.kind = FILL then
      retry := !tracker[commit.core].armed;
      if !retry then
        retry := tracker[commit.core].line != commit.line
                 | tracker[commit.core].stale;
      endif;
      if snoop_port = PORT_CYCLE0 & !retry then
        retry := tracker[commit.core].line = snoop_line;
      endif;

      -- an eviction of a held line with every victim entry busy is retried
      if !retry & VICTIM_RETRY then
        hit := false;
        found := false;
        for w: way_t do
          if commit.merged[w].valid then
            if commit.merged[w].line = commit.line then hit := true; endif;
          else
            found := true;
          endif;
        endfor;
        if !hit & !found then
          retry := !mask_empty(commit.merged[replace].sharers) & free_victims() = 0;
        endif;
      endif;

      if !retry & walk[commit.core].snooped then
        error "stale fill recorded";
      endif;

      if !retry then
        hit := false;
        for w: way_t do
          if commit.merged[w].valid then
            if commit.merged[w].line = commit.line then
              hit := true;
              hit_way := w;
            endif;
          endif;
        endfor;
        if hit then
          if !commit.merged[hit_way].sharers[commit.core] then
            push_valid := true;
            push.way := hit_way;
            push.word := commit.merged[hit_way];
            push.word.sharers[commit.core] := true;
          endif;
        else
          found := false;
          for w: way_t do
            if !found & !commit.merged[w].valid then
              found := true;
              way := w;
            endif;
          endfor;
          if !found then
            way := replace;
            replace := (replace + 1) % WAY_COUNT;
            if !mask_empty(commit.merged[way].sharers) then
              if free_victims() > 0 then
                victim_busy[commit.merged[way].line] := victim_busy[commit.merged[way].line] + 1;
                invalidate(commit.merged[way].sharers, commit.merged[way].line);
              elsif VICTIM_RETRY then
                error "no victim entry for an eviction";
              endif;
            endif;
          endif;
          push_valid := true;
          push.way := way;
          clear_word(push.word);
          push.word.valid := true;
          push.word.line := commit.line;
          push.word.sharers[commit.core] := true;
        endif;
        holds[commit.core][commit.line] := true;
      endif;

      tracker[commit.core].armed := false;
      undefine tracker[commit.core].line;
      tracker[commit.core].stale := false;
      walk[commit.core].state := WALK_IDLE;
      undefine walk[commit.core].line;
      walk[commit.core].snooped := false;
    endif;

    -- merge in cycle 3, youngest last
    undefine merged;
    if stage[2].kind != IDLE then
      merged := macro;
      if drained.valid & !FORWARD then
        merged[drained.way] := drained.before;
      endif;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count then
          merged[queue[i].way] := queue[i].word;
        endif;
      endfor;
      if push_valid & FORWARD then
        merged[push.way] := push.word;
      endif;
    endif;

    -- drain the oldest entry in a cycle without launch
    drain_valid := choice = 0 & queue_count > 0;
    undefine new_drained;
    new_drained.valid := false;
    if drain_valid then
      drain := queue[0];
      -- keep the old word only where the merge must miss the drain
      new_drained.valid := true;
      new_drained.way := drain.way;
      if !FORWARD then
        new_drained.before := macro[drain.way];
      endif;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      macro[drain.way] := drain.word;
    endif;
    drained := new_drained;

    -- push the update of cycle 4
    if push_valid then
      if queue_count = QUEUE_DEPTH then
        error "write queue full at a push";
      endif;
      queue[queue_count] := push;
      queue_count := queue_count + 1;
    endif;

    -- advance the stages
    stage[3] := stage[2];
    stage[3].merged := merged;
    stage[2] := stage[1];
    stage[1] := launch;
    if stage[2].kind != IDLE then undefine stage[2].merged; endif;
    if stage[1].kind != IDLE then undefine stage[1].merged; endif;

    -- move the snoop port and the walk
    if choice = 1 then
      snoop_port := PORT_EMPTY;
      undefine snoop_line;
      snoop_wait := 0;
    elsif snoop_port != PORT_EMPTY then
      snoop_port := PORT_HOLD;
      if snoop_wait = SNOOP_WAIT_LIMIT then
        error "snoop waits in cycle 1 without end";
      endif;
      snoop_wait := snoop_wait + 1;
    endif;
    if choice = 2 then
      walk[fill_core].state := WALK_LAUNCHED;
    endif;
  endrule;
endruleset;

-- Invariants

invariant "no way holds two lines"
  forall w: way_t do !view_line_again(w) endforall;

invariant "filter covers every holder"
  forall c: core_t do
    forall l: line_t do
      holds[c][l] ->
        exists w: way_t do view_sharer(w, l, c) endexists
    endforall
  endforall;

invariant "write queue within its credits"
  queue_count + in_flight(SNOOP) + in_flight(FILL) <= QUEUE_DEPTH;
