const
  SLICES: 2;
  ENTRIES: 2;
  INDEXES: 2;
  LINES: 3;
  ASSIGN_DEPTH: 2;
  DESCRIPTORS: 3;
  REWRITES: 1;
  MAX_BINS: 2;

type
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  index_t: 0..INDEXES-1;
  line_t: 0..LINES-1;
  version_t: 0..REWRITES;
  tree_t: 0..1;
  step_t: 0..2;
  bins_t: 0..MAX_BINS;
  flight_t: 0..ASSIGN_DEPTH+2;
  live_t: 0..DESCRIPTORS*MAX_BINS;
  assign_index_t: 0..ASSIGN_DEPTH-1;
  assign_count_t: 0..ASSIGN_DEPTH;
  done_stage_t: 0..2;

  entry_state_t: enum {ISSUE, FLIGHT, ARRIVED};
  hold_state_t: enum {IDLE, QUEUED, PIPE, WAITING, HELD};
  op_kind_t: enum {NONE, LOOKUP};
  walker_state_t: enum {W_IDLE, W_PORT, W_WAIT, W_GOT};

  sram_line_t: record
    tag: line_t;
    version: version_t;
  end;

  entry_rec_t: record
    used: boolean;
    state: entry_state_t;
    line: line_t;
    version: version_t;
  end;

  hold_t: record
    state: hold_state_t;
    line: line_t;
    entry: entry_t;
    failed: boolean;
    version: version_t;
  end;

  op_t: record
    kind: op_kind_t;
    slice: slice_t;
    line: line_t;
  end;

  answer_t: record
    valid: boolean;
    targets: array [slice_t] of boolean;
    failed: boolean;
    version: version_t;
  end;

  beat_t: record
    valid: boolean;
    entry: entry_t;
    failed: boolean;
    version: version_t;
  end;

  walker_t: record
    state: walker_state_t;
    tree: tree_t;
    step: step_t;
    line: line_t;
  end;

  descriptor_t: record
    valid: boolean;
    flush: boolean;
    flushed: boolean;
    tree: tree_t;
    bins_left: bins_t;
  end;

var
  valid: array [index_t] of boolean;
  sram: array [index_t] of sram_line_t;
  entries: array [entry_t] of entry_rec_t;
  holds: array [slice_t] of hold_t;
  stage_read: op_t;
  stage_result: answer_t;
  stage_broadcast: answer_t;
  fill_beat: beat_t;
  lookup_turn: slice_t;

  walkers: array [slice_t] of walker_t;
  assign_port: array [slice_t] of tree_t;
  assign_port_valid: array [slice_t] of boolean;
  assign_queue: array [slice_t] of array [assign_index_t] of tree_t;
  assign_count: array [slice_t] of assign_count_t;
  assign_credit: array [slice_t] of assign_count_t;
  done_stage: array [slice_t] of done_stage_t;

  held: descriptor_t;
  bins_in_flight: array [slice_t] of flight_t;
  assign_turn: slice_t;

  memory: array [line_t] of version_t;
  descriptors_left: 0..DESCRIPTORS;
  rewrites_left: 0..REWRITES;
  live_bins: live_t;
  flush_since_bins: boolean;
  need_flush: boolean;

-- lines A (0) and C (1) share index 0 and line B (2) has index 1.
-- A bin of tree 0 looks up A and then B, a bin of tree 1 looks up C.

function index_of(line: line_t): index_t;
begin
  if line = 2 then return 1; else return 0; endif;
end;

function lookups(tree: tree_t): step_t;
begin
  if tree = 0 then return 2; else return 1; endif;
end;

function tree_line(tree: tree_t; step: step_t): line_t;
begin
  if tree = 1 then return 1; elsif step = 0 then return 0; else return 2; endif;
end;

function entry_with_line(line: line_t): entry_choice_t;
begin
  for e: entry_t do
    if entries[e].used & entries[e].line = line then return e; endif;
  endfor;
  return ENTRIES;
end;

function any_entry_used(): boolean;
begin
  return exists e: entry_t do entries[e].used endexists;
end;

function waiting_on(e: entry_t): 0..SLICES;
var count: 0..SLICES;
begin
  count := 0;
  for s: slice_t do
    if holds[s].state = WAITING then
      if holds[s].entry = e then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function finished(): boolean;
begin
  return descriptors_left = 0 & !held.valid & live_bins = 0
       & (forall s: slice_t do bins_in_flight[s] = 0 & walkers[s].state = W_IDLE endforall);
end;

procedure clear_answer(var answer: answer_t);
begin
  undefine answer;
  answer.valid := false;
end;

procedure answer_slice(var answer: answer_t; s: slice_t; failed: boolean; version: version_t);
begin
  assert !answer.valid "two answers in one register";
  answer.valid := true;
  for k: slice_t do answer.targets[k] := (k = s); endfor;
  answer.failed := failed;
  if !failed then answer.version := version; endif;
end;

procedure hold_beat(s: slice_t; beat: beat_t);
begin
  undefine holds[s];
  holds[s].state := HELD;
  holds[s].failed := beat.failed;
  if !beat.failed then holds[s].version := beat.version; endif;
end;

procedure send_held(var answer: answer_t; s: slice_t);
begin
  assert !answer.valid "two answers in one register";
  answer.valid := true;
  for k: slice_t do answer.targets[k] := (k = s); endfor;
  answer.failed := holds[s].failed;
  if !holds[s].failed then answer.version := holds[s].version; endif;
  undefine holds[s];
  holds[s].state := IDLE;
end;

procedure release_hold(s: slice_t);
begin
  undefine holds[s];
  holds[s].state := IDLE;
end;

-- one edge of clk, every step reading the registers as they were before the edge

ruleset address_issue: entry_choice_t; returning: entry_choice_t; failed: boolean do
  rule "clock"
    (address_issue = ENTRIES | (entries[address_issue].used & entries[address_issue].state = ISSUE))
    & (returning = ENTRIES | (entries[returning].used & entries[returning].state = FLIGHT))
    & (returning != ENTRIES | !failed)
  ==>
  var read_op: op_t;
      beat: beat_t;
      arriving: answer_t;
      result: answer_t;
      ready: array [slice_t] of boolean;
      held_before: array [slice_t] of boolean;
      waiting_before: array [slice_t] of boolean;
      e: entry_choice_t;
      candidate: slice_t;
      chosen: boolean;
      flushing: boolean;
      entries_before: boolean;
  begin
    read_op := stage_read;
    beat := fill_beat;
    arriving := stage_broadcast;
    for s: slice_t do
      ready[s] := holds[s].state = QUEUED;
      held_before[s] := holds[s].state = HELD;
      waiting_before[s] := holds[s].state = WAITING;
    endfor;
    entries_before := any_entry_used();
    clear_answer(result);

    -- slices: walker, done pulse and assignment port register
    for s: slice_t do
      if done_stage[s] = 1 then
        bins_in_flight[s] := bins_in_flight[s] - 1;
      endif;
      if done_stage[s] > 0 then
        done_stage[s] := done_stage[s] - 1;
      endif;

      alias walker: walkers[s] do
        switch walker.state
        case W_PORT:
          assert holds[s].state = IDLE "request while one is outstanding";
          holds[s].state := QUEUED;
          holds[s].line := walker.line;
          walker.state := W_WAIT;
        case W_GOT:
          walker.step := walker.step + 1;
          if walker.step < lookups(walker.tree) then
            walker.line := tree_line(walker.tree, walker.step);
            walker.state := W_PORT;
          else
            undefine walker;
            walker.state := W_IDLE;
            live_bins := live_bins - 1;
            done_stage[s] := 2;
          endif;
        case W_IDLE:
          if assign_count[s] > 0 then
            walker.tree := assign_queue[s][0];
            walker.step := 0;
            walker.line := tree_line(walker.tree, 0);
            walker.state := W_PORT;
            for k: assign_index_t do
              if k + 1 < assign_count[s] then
                assign_queue[s][k] := assign_queue[s][k + 1];
              endif;
            endfor;
            undefine assign_queue[s][assign_count[s] - 1];
            assign_count[s] := assign_count[s] - 1;
            assign_credit[s] := assign_credit[s] + 1;
          endif;
        case W_WAIT:
        endswitch;
      endalias;

      if assign_port_valid[s] then
        if assign_count[s] = ASSIGN_DEPTH then
          error "assignment queue overflow";
        endif;
        assign_queue[s][assign_count[s]] := assign_port[s];
        assign_count[s] := assign_count[s] + 1;
        undefine assign_port[s];
        assign_port_valid[s] := false;
      endif;
    endfor;

    -- slice input register: answers from the broadcast register
    if arriving.valid then
      for s: slice_t do
        if arriving.targets[s] then
          if walkers[s].state != W_WAIT then
            error "mask response that the slice does not expect";
          endif;
          if !arriving.failed & arriving.version != memory[walkers[s].line] then
            error "stale mask data";
          endif;
          walkers[s].state := W_GOT;
        endif;
      endfor;
    endif;

    -- compare stage: miss entries first, then valid bit and tag, against the op read at the last edge
    if read_op.kind = LOOKUP then
      alias s: read_op.slice; line: read_op.line do
        e := entry_with_line(line);
        if e != ENTRIES then
          if beat.valid & beat.entry = e then
            cover "lookup meets its fill in the compare cycle" true;
            hold_beat(s, beat);
          else
            cover "lookup merges into a fill in flight" true;
            holds[s].state := WAITING;
            holds[s].entry := e;
          endif;
        elsif valid[index_of(line)] & sram[index_of(line)].tag = line then
          cover "hit on a line whose index another line is filling"
            exists k: entry_t do entries[k].used & index_of(entries[k].line) = index_of(line) endexists;
          answer_slice(result, s, false, sram[index_of(line)].version);
          release_hold(s);
        else
          for k: entry_t do
            if !entries[k].used then e := k; endif;
          endfor;
          if e = ENTRIES then
            error "miss with no free miss entry";
          endif;
          entries[e].used := true;
          entries[e].state := ISSUE;
          entries[e].line := line;
          holds[s].state := WAITING;
          holds[s].entry := e;
        endif;
      endalias;
    endif;

    -- fill beat: takes the SRAM port, answers its requesters into their hold registers, frees the entry
    undefine stage_read;
    stage_read.kind := NONE;
    if beat.valid then
      e := beat.entry;
      cover "error fill answers two requesters" beat.failed & waiting_on(e) = SLICES;
      for s: slice_t do
        if waiting_before[s] then
          if holds[s].entry = e then
            hold_beat(s, beat);
          endif;
        endif;
      endfor;
      if !beat.failed then
        cover "fill replaces another valid line"
          valid[index_of(entries[e].line)] & sram[index_of(entries[e].line)].tag != entries[e].line;
        sram[index_of(entries[e].line)].tag := entries[e].line;
        sram[index_of(entries[e].line)].version := beat.version;
        valid[index_of(entries[e].line)] := true;
      endif;
      undefine entries[e];
      entries[e].used := false;
    else
      chosen := false;
      for k: slice_t do
        candidate := (lookup_turn + k) % SLICES;
        if !chosen & ready[candidate] then
          chosen := true;
          stage_read.kind := LOOKUP;
          stage_read.slice := candidate;
          stage_read.line := holds[candidate].line;
          holds[candidate].state := PIPE;
          lookup_turn := (candidate + 1) % SLICES;
        endif;
      endfor;
    endif;

    -- AXI: at most one AR accepted and one R beat returned per edge
    if address_issue != ENTRIES then
      entries[address_issue].state := FLIGHT;
      entries[address_issue].version := memory[entries[address_issue].line];
    endif;
    undefine fill_beat;
    fill_beat.valid := false;
    if returning != ENTRIES then
      entries[returning].state := ARRIVED;
      fill_beat.valid := true;
      fill_beat.entry := returning;
      fill_beat.failed := failed;
      if !failed then fill_beat.version := entries[returning].version; endif;
    endif;

    -- dispatcher: flush first, then one bin a cycle by round robin
    flushing := false;
    if held.valid & held.flush & !held.flushed then
      cover "flush waits for a bin in flight" exists s: slice_t do bins_in_flight[s] > 0 endexists;
      if (forall s: slice_t do bins_in_flight[s] = 0 endforall) & !entries_before then
        cover "flush clears a line older than memory" exists i: index_t do valid[i] & sram[i].version < memory[sram[i].tag] endexists;
        flushing := true;
        held.flushed := true;
      endif;
    elsif held.valid & held.bins_left > 0 then
      chosen := false;
      for k: slice_t do
        candidate := (assign_turn + k) % SLICES;
        if !chosen & assign_credit[candidate] > 0 then
          chosen := true;
          assign_credit[candidate] := assign_credit[candidate] - 1;
          assign_port[candidate] := held.tree;
          assign_port_valid[candidate] := true;
          bins_in_flight[candidate] := bins_in_flight[candidate] + 1;
          held.bins_left := held.bins_left - 1;
          assign_turn := (candidate + 1) % SLICES;
        endif;
      endfor;
    endif;
    if held.valid & held.bins_left = 0 & (!held.flush | held.flushed) then
      undefine held;
      held.valid := false;
    endif;
    if flushing then
      for i: index_t do valid[i] := false; endfor;
    endif;

    -- broadcast register: a hit first, otherwise one held answer, lowest slice first
    if stage_result.valid then
      stage_broadcast := stage_result;
    else
      clear_answer(stage_broadcast);
      chosen := false;
      for s: slice_t do
        if !chosen & held_before[s] then
          chosen := true;
          send_held(stage_broadcast, s);
        endif;
      endfor;
    endif;
    cover "held answer waits for a hit" stage_result.valid & (exists s: slice_t do held_before[s] endexists);
    stage_result := result;
  end;
endruleset;

-- software: descriptors and tree rewrites between edges

ruleset tree: tree_t; flush: boolean; bins: bins_t do
  rule "software sends a descriptor"
    !held.valid & descriptors_left > 0 & (flush | bins > 0) & (flush | !need_flush)
  ==>
  begin
    held.valid := true;
    held.flush := flush;
    held.flushed := false;
    held.tree := tree;
    held.bins_left := bins;
    descriptors_left := descriptors_left - 1;
    live_bins := live_bins + bins;
    if flush then need_flush := false; endif;
    flush_since_bins := bins = 0;
  end;
endruleset;

ruleset line: line_t do
  rule "software rewrites a line"
    rewrites_left > 0 & live_bins = 0
  ==>
  begin
    memory[line] := memory[line] + 1;
    rewrites_left := rewrites_left - 1;
    need_flush := need_flush | !flush_since_bins;
  end;
endruleset;

startstate "reset"
begin
  undefine sram;
  undefine entries;
  undefine holds;
  undefine walkers;
  undefine assign_port;
  undefine assign_queue;
  undefine held;
  for i: index_t do valid[i] := false; endfor;
  for e: entry_t do entries[e].used := false; endfor;
  for s: slice_t do
    holds[s].state := IDLE;
    walkers[s].state := W_IDLE;
    assign_port_valid[s] := false;
    assign_count[s] := 0;
    assign_credit[s] := ASSIGN_DEPTH;
    done_stage[s] := 0;
    bins_in_flight[s] := 0;
  endfor;
  undefine stage_read;
  stage_read.kind := NONE;
  clear_answer(stage_result);
  clear_answer(stage_broadcast);
  undefine fill_beat;
  fill_beat.valid := false;
  lookup_turn := 0;
  held.valid := false;
  assign_turn := 0;
  for l: line_t do memory[l] := 0; endfor;
  descriptors_left := DESCRIPTORS;
  rewrites_left := REWRITES;
  live_bins := 0;
  flush_since_bins := false;
  need_flush := false;
end;

-- tables

invariant "one miss entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].used & entries[f].used) -> entries[e].line != entries[f].line
  endforall endforall;


invariant "a waiting slice is held in the pipeline, a miss entry or an answer"
  forall s: slice_t do
    walkers[s].state = W_WAIT ->
      (holds[s].state = QUEUED | holds[s].state = HELD
       | (holds[s].state = PIPE & stage_read.kind = LOOKUP & stage_read.slice = s)
       | (holds[s].state = WAITING & entries[holds[s].entry].used)
       | (holds[s].state = IDLE & ((stage_result.valid & stage_result.targets[s])
                                  | (stage_broadcast.valid & stage_broadcast.targets[s]))))
  endforall;

-- the miss-entry condition of a flush follows from the bin counts

invariant "no bin in flight leaves no miss entry"
  (forall s: slice_t do bins_in_flight[s] = 0 endforall) -> !any_entry_used();

liveness "every descriptor finishes" finished();

cover "two fills in flight on one index"
  exists e: entry_t do exists f: entry_t do
    e != f & entries[e].used & entries[f].used & index_of(entries[e].line) = index_of(entries[f].line)
  endexists endexists;
