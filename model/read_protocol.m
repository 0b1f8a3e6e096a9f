const
  SLICES: 2;
  TAGS: 2;
  LEAF_SLOTS: 2;
  ROB_ENTRIES: 2;
  TRIANGLE_SLOTS: 2;
  VERTEX_READS: 1;
  QUEUE_DEPTH: 2;
  ASSIGN_DEPTH: 2;
  GROUPS: 2;
  SETS: 2;
  DESCRIPTORS: 3;
  INSTANCES: 4;
  MIDS: 2;
  ERROR_BUDGET: 1;

type
  slice_t: scalarset(SLICES);
  tag_t: 0..TAGS-1;
  group_t: 0..GROUPS-1;
  set_t: 0..SETS-1;
  instance_t: 0..INSTANCES-1;
  descriptor_t: 0..DESCRIPTORS;
  mid_t: 0..MIDS-1;
  mid_count_t: 0..MIDS;
  offset_t: 0..VERTEX_READS*MIDS;
  leaf_index_t: 0..LEAF_SLOTS-1;
  leaf_count_t: 0..LEAF_SLOTS;
  rob_index_t: 0..ROB_ENTRIES-1;
  rob_count_t: 0..ROB_ENTRIES;
  triangle_index_t: 0..TRIANGLE_SLOTS-1;
  triangle_count_t: 0..TRIANGLE_SLOTS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  assign_index_t: 0..ASSIGN_DEPTH-1;
  assign_count_t: 0..ASSIGN_DEPTH;
  bins_t: 0..INSTANCES;
  vertex_count_t: 0..VERTEX_READS;
  error_count_t: 0..ERROR_BUDGET;

  mask_kind_t: enum {ROOT, MID};
  read_kind_t: enum {LEAF, INDEX, VERTEX};
  slot_state_t: enum {FREE, WAITING, FILLED};

  leaf_slot_t: record
    state: slot_state_t;
    is_end: boolean;
    instance: instance_t;
    leaf: mid_t;
    failed: boolean;
  end;

  rob_entry_t: record
    state: slot_state_t;
    instance: instance_t;
    has_primitive: boolean;
    primitive: mid_t;
    last: boolean;
    failed: boolean;
  end;

  triangle_t: record
    busy: boolean;
    instance: instance_t;
    has_primitive: boolean;
    primitive: mid_t;
    last: boolean;
    issued: vertex_count_t;
    returned: vertex_count_t;
    failed: boolean;
  end;

  tag_entry_t: record
    busy: boolean;
    instance: instance_t;
    kind: read_kind_t;
    offset: offset_t;
  end;

  walker_t: record
    active: boolean;
    instance: instance_t;
    root_issued: boolean;
    root_done: boolean;
    next_mid: mid_count_t;
    mask_wait: boolean;
    wait_kind: mask_kind_t;
    wait_index: mid_t;
    current_valid: boolean;
    current_leaf: mid_t;
    prefetch_valid: boolean;
    prefetch_leaf: mid_t;
  end;

  decoder_t: record
    held_valid: boolean;
    held_instance: instance_t;
    held_primitive: mid_t;
  end;

  mask_request_t: record
    instance: instance_t;
    kind: mask_kind_t;
    index: mid_t;
  end;

  read_request_t: record
    instance: instance_t;
    tag: tag_t;
    kind: read_kind_t;
    offset: offset_t;
  end;

  mask_response_t: record
    valid: boolean;
    instance: instance_t;
    kind: mask_kind_t;
    index: mid_t;
    set: set_t;
  end;

  axi_read_t: record
    valid: boolean;
    instance: instance_t;
    kind: read_kind_t;
    offset: offset_t;
    set: set_t;
  end;

  slice_state_t: record
    assign_queue: array [assign_index_t] of instance_t;
    assign_count: assign_count_t;
    mask_credit: queue_count_t;
    read_credit: queue_count_t;
    walker: walker_t;
    leaf_slots: array [leaf_index_t] of leaf_slot_t;
    leaf_head: leaf_index_t;
    leaf_count: leaf_count_t;
    decoder: decoder_t;
    rob: array [rob_index_t] of rob_entry_t;
    rob_head: rob_index_t;
    rob_count: rob_count_t;
    triangles: array [triangle_index_t] of triangle_t;
    triangle_head: triangle_index_t;
    triangle_count: triangle_count_t;
    tags: array [tag_t] of tag_entry_t;
  end;

  port_state_t: record
    assign_credit: assign_count_t;
    mask_queue: array [queue_index_t] of mask_request_t;
    mask_count: queue_count_t;
    read_queue: array [queue_index_t] of read_request_t;
    read_count: queue_count_t;
    mask_response: mask_response_t;
  end;

  bin_check_t: record
    dropped: array [mid_t] of boolean;
    emptied: array [mid_t] of boolean;
    next: mid_count_t;
  end;

  order_check_t: record
    bins: array [instance_t] of instance_t;
    count: bins_t;
    head: bins_t;
  end;

var
  slices: array [slice_t] of slice_state_t;
  ports: array [slice_t] of port_state_t;
  axi: array [slice_t] of array [tag_t] of axi_read_t;
  descriptor: descriptor_t;
  started: boolean;
  next_instance: instance_t;
  group_bins: array [group_t] of bins_t;
  context_set: array [group_t] of set_t;
  errors_used: error_count_t;
  bin_checks: array [instance_t] of bin_check_t;
  order_checks: array [slice_t] of order_check_t;

-- workload: descriptor 0 (group 0, set 0, bins 0 and 1), descriptor 1 (group 1, set 1, bin 0)
-- and descriptor 2 (group 0 again, set 1, bin 0). Bin 0 hits primitive m in leaf m, bin 1 hits nothing.

function first_instance(d: descriptor_t): instance_t;
begin
  if d = 0 then return 0; elsif d = 1 then return 2; else return 3; endif;
end;

function last_instance(d: descriptor_t): instance_t;
begin
  if d = 0 then return 1; elsif d = 1 then return 2; else return 3; endif;
end;

function descriptor_group(d: descriptor_t): group_t;
begin
  if d = 1 then return 1; else return 0; endif;
end;

function descriptor_set(d: descriptor_t): set_t;
begin
  if d = 0 then return 0; else return 1; endif;
end;

function instance_descriptor(i: instance_t): descriptor_t;
begin
  if i <= 1 then return 0; elsif i = 2 then return 1; else return 2; endif;
end;

function instance_group(i: instance_t): group_t;
begin
  return descriptor_group(instance_descriptor(i));
end;

function instance_set(i: instance_t): set_t;
begin
  return descriptor_set(instance_descriptor(i));
end;

function leaf_hit(i: instance_t; leaf: mid_t): boolean;
begin
  return i != 1;
end;

-- expected output of one bin

function expected_next(i: instance_t; from: mid_count_t): mid_count_t;
begin
  for m: mid_t do
    if m >= from & leaf_hit(i, m) & !bin_checks[i].dropped[m] then
      return m;
    endif;
  endfor;
  return MIDS;
end;

function free_tag(s: slice_t): tag_t;
begin
  for t: tag_t do
    if !slices[s].tags[t].busy then return t; endif;
  endfor;
  error "no free tag";
end;

function has_free_tag(s: slice_t): boolean;
begin
  return exists t: tag_t do !slices[s].tags[t].busy endexists;
end;

function slice_idle(s: slice_t): boolean;
begin
  return slices[s].assign_count = 0 & !slices[s].walker.active & slices[s].leaf_count = 0
       & !slices[s].decoder.held_valid & slices[s].rob_count = 0 & slices[s].triangle_count = 0;
end;

function finished(): boolean;
begin
  return descriptor = DESCRIPTORS
       & (forall s: slice_t do slice_idle(s) endforall)
       & (forall g: group_t do group_bins[g] = 0 endforall);
end;

-- slice side pushes

procedure push_mask_request(s: slice_t; i: instance_t; kind: mask_kind_t; index: mid_t);
begin
  assert slices[s].mask_credit > 0 "mask request without credit";
  slices[s].mask_credit := slices[s].mask_credit - 1;
  if ports[s].mask_count = QUEUE_DEPTH then
    error "mask queue overflow";
  endif;
  alias entry: ports[s].mask_queue[ports[s].mask_count] do
    entry.instance := i;
    entry.kind := kind;
    entry.index := index;
  endalias;
  ports[s].mask_count := ports[s].mask_count + 1;
  slices[s].walker.mask_wait := true;
  slices[s].walker.wait_kind := kind;
  slices[s].walker.wait_index := index;
end;

procedure push_read(s: slice_t; i: instance_t; kind: read_kind_t; offset: offset_t);
var t: tag_t;
begin
  assert slices[s].read_credit > 0 "read request without credit";
  t := free_tag(s);
  slices[s].read_credit := slices[s].read_credit - 1;
  alias tag: slices[s].tags[t] do
    tag.busy := true;
    tag.instance := i;
    tag.kind := kind;
    tag.offset := offset;
  endalias;
  if ports[s].read_count = QUEUE_DEPTH then
    error "read queue overflow";
  endif;
  alias entry: ports[s].read_queue[ports[s].read_count] do
    entry.instance := i;
    entry.tag := t;
    entry.kind := kind;
    entry.offset := offset;
  endalias;
  ports[s].read_count := ports[s].read_count + 1;
end;

procedure push_rob(s: slice_t; i: instance_t; has_primitive: boolean; primitive: mid_t; last: boolean);
var position: rob_index_t;
begin
  position := (slices[s].rob_head + slices[s].rob_count) % ROB_ENTRIES;
  alias entry: slices[s].rob[position] do
    assert entry.state = FREE "reorder entry in use";
    entry.instance := i;
    entry.has_primitive := has_primitive;
    entry.last := last;
    entry.failed := false;
    if has_primitive then
      entry.primitive := primitive;
      entry.state := WAITING;
      push_read(s, i, INDEX, primitive);
    else
      entry.state := FILLED;
    endif;
  endalias;
  slices[s].rob_count := slices[s].rob_count + 1;
end;

procedure push_leaf_slot(s: slice_t; i: instance_t; is_end: boolean; leaf: mid_t);
var position: leaf_index_t;
begin
  position := (slices[s].leaf_head + slices[s].leaf_count) % LEAF_SLOTS;
  alias slot: slices[s].leaf_slots[position] do
    assert slot.state = FREE "leaf slot in use";
    slot.instance := i;
    slot.is_end := is_end;
    slot.failed := false;
    if is_end then
      slot.state := FILLED;
    else
      slot.leaf := leaf;
      slot.state := WAITING;
      push_read(s, i, LEAF, leaf);
    endif;
  endalias;
  slices[s].leaf_count := slices[s].leaf_count + 1;
end;

procedure pop_leaf_slot(s: slice_t);
begin
  undefine slices[s].leaf_slots[slices[s].leaf_head];
  slices[s].leaf_slots[slices[s].leaf_head].state := FREE;
  slices[s].leaf_head := (slices[s].leaf_head + 1) % LEAF_SLOTS;
  slices[s].leaf_count := slices[s].leaf_count - 1;
end;

procedure leave_walker(s: slice_t);
begin
  undefine slices[s].walker;
  slices[s].walker.active := false;
  slices[s].walker.mask_wait := false;
end;

procedure drop_primitive(i: instance_t; m: mid_t);
begin
  bin_checks[i].dropped[m] := true;
end;

procedure return_assign_credit(s: slice_t);
begin
  if ports[s].assign_credit = ASSIGN_DEPTH then
    error "assignment credit beyond the queue depth";
  endif;
  ports[s].assign_credit := ports[s].assign_credit + 1;
end;

procedure return_mask_credit(s: slice_t);
begin
  if slices[s].mask_credit = QUEUE_DEPTH then
    error "mask credit beyond the queue depth";
  endif;
  slices[s].mask_credit := slices[s].mask_credit + 1;
end;

procedure return_read_credit(s: slice_t);
begin
  if slices[s].read_credit = QUEUE_DEPTH then
    error "read credit beyond the queue depth";
  endif;
  slices[s].read_credit := slices[s].read_credit + 1;
end;

procedure bin_done(g: group_t);
begin
  if group_bins[g] = 0 then
    error "done for a group with no bin in flight";
  endif;
  group_bins[g] := group_bins[g] - 1;
end;

procedure take_error(error_taken: boolean);
begin
  if error_taken then
    errors_used := errors_used + 1;
  endif;
end;

-- dispatcher

rule "start descriptor"
  descriptor < DESCRIPTORS & !started & group_bins[descriptor_group(descriptor)] = 0
==>
begin
  context_set[descriptor_group(descriptor)] := descriptor_set(descriptor);
  started := true;
  next_instance := first_instance(descriptor);
end;

ruleset s: slice_t do
  rule "assign bin"
    descriptor < DESCRIPTORS & started & ports[s].assign_credit > 0
  ==>
  begin
    ports[s].assign_credit := ports[s].assign_credit - 1;
    if slices[s].assign_count = ASSIGN_DEPTH then
      error "assignment queue overflow";
    endif;
    slices[s].assign_queue[slices[s].assign_count] := next_instance;
    slices[s].assign_count := slices[s].assign_count + 1;
    group_bins[instance_group(next_instance)] := group_bins[instance_group(next_instance)] + 1;
    order_checks[s].bins[order_checks[s].count] := next_instance;
    order_checks[s].count := order_checks[s].count + 1;
    if next_instance = last_instance(descriptor) then
      descriptor := descriptor + 1;
      started := false;
      undefine next_instance;
    else
      next_instance := next_instance + 1;
    endif;
  end;
endruleset;

-- top: mask cache lookup and read arbiter

ruleset s: slice_t do
  rule "mask lookup"
    ports[s].mask_count > 0
  ==>
  var request: mask_request_t;
  begin
    request := ports[s].mask_queue[0];
    for k: queue_index_t do
      if k + 1 < ports[s].mask_count then
        ports[s].mask_queue[k] := ports[s].mask_queue[k + 1];
      endif;
    endfor;
    undefine ports[s].mask_queue[ports[s].mask_count - 1];
    ports[s].mask_count := ports[s].mask_count - 1;
    return_mask_credit(s);
    if ports[s].mask_response.valid then
      error "second mask request of a slice before the first was answered";
    endif;
    ports[s].mask_response.valid := true;
    ports[s].mask_response.instance := request.instance;
    ports[s].mask_response.kind := request.kind;
    ports[s].mask_response.index := request.index;
    ports[s].mask_response.set := context_set[instance_group(request.instance)];
  end;

  rule "read issue"
    ports[s].read_count > 0
  ==>
  var request: read_request_t;
  begin
    request := ports[s].read_queue[0];
    for k: queue_index_t do
      if k + 1 < ports[s].read_count then
        ports[s].read_queue[k] := ports[s].read_queue[k + 1];
      endif;
    endfor;
    undefine ports[s].read_queue[ports[s].read_count - 1];
    ports[s].read_count := ports[s].read_count - 1;
    return_read_credit(s);
    alias entry: axi[s][request.tag] do
      if entry.valid then
        error "second read on one tag";
      endif;
      entry.valid := true;
      entry.instance := request.instance;
      entry.kind := request.kind;
      entry.offset := request.offset;
      entry.set := context_set[instance_group(request.instance)];
    endalias;
  end;
endruleset;

-- responses into the slices

ruleset s: slice_t; error_taken: boolean do
  rule "mask response"
    ports[s].mask_response.valid & (!error_taken | errors_used < ERROR_BUDGET)
  ==>
  var response: mask_response_t;
  begin
    response := ports[s].mask_response;
    undefine ports[s].mask_response;
    ports[s].mask_response.valid := false;
    take_error(error_taken);
    alias walker: slices[s].walker do
      if !walker.active | !walker.mask_wait then
        error "mask response that the walker does not expect";
      endif;
      if response.instance != walker.instance | response.kind != walker.wait_kind
         | (response.kind = MID & response.index != walker.wait_index) then
        error "mask response for another request";
      endif;
      if response.set != instance_set(walker.instance) then
        error "mask read from another group's tree";
      endif;
      walker.mask_wait := false;
      undefine walker.wait_kind;
      undefine walker.wait_index;
      cover "root read error" error_taken & response.kind = ROOT;
      cover "middle mask read error" error_taken & response.kind = MID;
      if response.kind = ROOT then
        walker.root_done := true;
        if error_taken then
          walker.next_mid := MIDS;
          for m: mid_t do drop_primitive(walker.instance, m); endfor;
        else
          walker.next_mid := 0;
        endif;
      elsif error_taken then
        drop_primitive(walker.instance, response.index);
      elsif !walker.current_valid then
        walker.current_valid := true;
        walker.current_leaf := response.index;
      else
        cover "next middle mask arrives while leaves are issued" true;
        assert !walker.prefetch_valid "middle mask with no register";
        walker.prefetch_valid := true;
        walker.prefetch_leaf := response.index;
      endif;
    endalias;
  end;

  ruleset rid: tag_t do
    rule "read response"
      axi[s][rid].valid & (!error_taken | errors_used < ERROR_BUDGET)
    ==>
    var response: axi_read_t;
        found: boolean;
    begin
      response := axi[s][rid];
      undefine axi[s][rid];
      axi[s][rid].valid := false;
      take_error(error_taken);
      alias tag: slices[s].tags[rid] do
        if !tag.busy then
          error "read response for a free tag";
        endif;
        if tag.instance != response.instance | tag.kind != response.kind | tag.offset != response.offset then
          error "read response for another request";
        endif;
        if response.set != instance_set(tag.instance) then
          error "read formed from another group's bases";
        endif;
        undefine tag;
        tag.busy := false;
      endalias;

      -- destination reserved at issue
      found := false;
      switch response.kind
      case LEAF:
        for k: leaf_index_t do
          alias slot: slices[s].leaf_slots[k] do
            if slot.state = WAITING & !found then
              if !slot.is_end & slot.instance = response.instance & slot.leaf = response.offset then
                cover "leaf slot fills ahead of an older slot" k != slices[s].leaf_head;
                cover "leaf read error" error_taken;
                slot.state := FILLED;
                slot.failed := error_taken;
                found := true;
                if error_taken then drop_primitive(response.instance, response.offset); endif;
              endif;
            endif;
          endalias;
        endfor;
      case INDEX:
        for k: rob_index_t do
          alias entry: slices[s].rob[k] do
            if entry.state = WAITING & !found then
              if entry.instance = response.instance & entry.primitive = response.offset then
                cover "reorder entry fills ahead of an older entry" k != slices[s].rob_head;
                cover "index read error" error_taken;
                entry.state := FILLED;
                entry.failed := error_taken;
                found := true;
                if error_taken then bin_checks[response.instance].emptied[response.offset] := true; endif;
              endif;
            endif;
          endalias;
        endfor;
      case VERTEX:
        for k: triangle_index_t do
          alias triangle: slices[s].triangles[k] do
            if triangle.busy & !found then
              if triangle.instance = response.instance & triangle.has_primitive
                 & triangle.primitive = response.offset / VERTEX_READS & triangle.returned < triangle.issued then
                cover "vertex record returns ahead of an older triangle" k != slices[s].triangle_head;
                cover "vertex read error" error_taken;
                triangle.returned := triangle.returned + 1;
                found := true;
                if error_taken then
                  triangle.failed := true;
                  bin_checks[response.instance].emptied[triangle.primitive] := true;
                endif;
              endif;
            endif;
          endalias;
        endfor;
      endswitch;
      if !found then
        error "read response with no reserved destination";
      endif;
    end;
  endruleset;
endruleset;

-- slice: walker

ruleset s: slice_t do
  alias walker: slices[s].walker do

  rule "walker takes a bin"
    !walker.active & slices[s].assign_count > 0
  ==>
  begin
    walker.active := true;
    walker.instance := slices[s].assign_queue[0];
    walker.root_issued := false;
    walker.root_done := false;
    walker.mask_wait := false;
    walker.current_valid := false;
    walker.prefetch_valid := false;
    for k: assign_index_t do
      if k + 1 < slices[s].assign_count then
        slices[s].assign_queue[k] := slices[s].assign_queue[k + 1];
      endif;
    endfor;
    undefine slices[s].assign_queue[slices[s].assign_count - 1];
    slices[s].assign_count := slices[s].assign_count - 1;
    return_assign_credit(s);
  end;

  rule "walker requests the root"
    walker.active & !walker.root_issued & slices[s].mask_credit > 0
  ==>
  begin
    walker.root_issued := true;
    push_mask_request(s, walker.instance, ROOT, 0);
  end;

  rule "walker requests a middle mask"
    walker.active & walker.root_done & walker.next_mid < MIDS & !walker.mask_wait
    & !walker.prefetch_valid & slices[s].mask_credit > 0
  ==>
  begin
    push_mask_request(s, walker.instance, MID, walker.next_mid);
    walker.next_mid := walker.next_mid + 1;
  end;

  rule "walker issues a leaf read"
    walker.active & walker.current_valid & slices[s].leaf_count < LEAF_SLOTS
    & has_free_tag(s) & slices[s].read_credit > 0
  ==>
  begin
    push_leaf_slot(s, walker.instance, false, walker.current_leaf);
    if walker.prefetch_valid then
      walker.current_leaf := walker.prefetch_leaf;
      walker.prefetch_valid := false;
      undefine walker.prefetch_leaf;
    else
      walker.current_valid := false;
      undefine walker.current_leaf;
    endif;
  end;

  rule "walker ends the bin"
    walker.active & walker.root_done & walker.next_mid = MIDS & !walker.mask_wait
    & !walker.current_valid & !walker.prefetch_valid & slices[s].leaf_count < LEAF_SLOTS
  ==>
  begin
    push_leaf_slot(s, walker.instance, true, 0);
    leave_walker(s);
  end;

  endalias;
endruleset;

-- slice: coverage decoder, holding one hit back to mark the last

ruleset s: slice_t do
  alias decoder: slices[s].decoder; head: slices[s].leaf_slots[slices[s].leaf_head] do

  rule "decoder takes a leaf"
    slices[s].leaf_count > 0 & head.state = FILLED & !head.is_end
    & (!decoder.held_valid | head.failed | !leaf_hit(head.instance, head.leaf))
  ==>
  begin
    if !head.failed & leaf_hit(head.instance, head.leaf) then
      decoder.held_valid := true;
      decoder.held_instance := head.instance;
      decoder.held_primitive := head.leaf;
    endif;
    pop_leaf_slot(s);
  end;

  rule "decoder passes a hit on"
    slices[s].leaf_count > 0 & head.state = FILLED & !head.is_end & decoder.held_valid
    & !head.failed & leaf_hit(head.instance, head.leaf)
    & slices[s].rob_count < ROB_ENTRIES & has_free_tag(s) & slices[s].read_credit > 0
  ==>
  begin
    push_rob(s, decoder.held_instance, true, decoder.held_primitive, false);
    undefine decoder;
    decoder.held_valid := false;
  end;

  rule "decoder ends the bin"
    slices[s].leaf_count > 0 & head.state = FILLED & head.is_end
    & slices[s].rob_count < ROB_ENTRIES
    & (!decoder.held_valid | (has_free_tag(s) & slices[s].read_credit > 0))
  ==>
  begin
    if decoder.held_valid then
      assert decoder.held_instance = head.instance "held hit of another bin";
      push_rob(s, decoder.held_instance, true, decoder.held_primitive, true);
      undefine decoder;
      decoder.held_valid := false;
    else
      push_rob(s, head.instance, false, 0, true);
    endif;
    pop_leaf_slot(s);
  end;

  endalias;
endruleset;

-- slice: reorder buffer retire, vertex gatherer and output

ruleset s: slice_t do
  rule "reorder buffer retires"
    slices[s].rob_count > 0 & slices[s].rob[slices[s].rob_head].state = FILLED
    & slices[s].triangle_count < TRIANGLE_SLOTS
  ==>
  var position: triangle_index_t;
  begin
    position := (slices[s].triangle_head + slices[s].triangle_count) % TRIANGLE_SLOTS;
    alias entry: slices[s].rob[slices[s].rob_head]; triangle: slices[s].triangles[position] do
      assert !triangle.busy "vertex slots in use";
      triangle.busy := true;
      triangle.instance := entry.instance;
      triangle.has_primitive := entry.has_primitive;
      triangle.last := entry.last;
      triangle.failed := entry.failed;
      if entry.has_primitive then
        triangle.primitive := entry.primitive;
      endif;
      if entry.has_primitive & !entry.failed then
        triangle.issued := 0;
        triangle.returned := 0;
      else
        triangle.issued := VERTEX_READS;
        triangle.returned := VERTEX_READS;
      endif;
      undefine entry;
      entry.state := FREE;
    endalias;
    slices[s].triangle_count := slices[s].triangle_count + 1;
    slices[s].rob_head := (slices[s].rob_head + 1) % ROB_ENTRIES;
    slices[s].rob_count := slices[s].rob_count - 1;
  end;

  ruleset k: triangle_index_t do
    rule "gatherer issues a vertex read"
      slices[s].triangles[k].busy & slices[s].triangles[k].issued < VERTEX_READS
      & has_free_tag(s) & slices[s].read_credit > 0
    ==>
    begin
      alias triangle: slices[s].triangles[k] do
        push_read(s, triangle.instance, VERTEX, VERTEX_READS * triangle.primitive + triangle.issued);
        triangle.issued := triangle.issued + 1;
      endalias;
    end;
  endruleset;

  rule "output emits a beat"
    slices[s].triangle_count > 0 & slices[s].triangles[slices[s].triangle_head].returned = VERTEX_READS
  ==>
  var i: instance_t;
      expected: mid_count_t;
  begin
    alias triangle: slices[s].triangles[slices[s].triangle_head]; order: order_checks[s] do
      i := triangle.instance;
      if order.head = order.count then
        error "beat from a slice with no bin assigned";
      endif;
      if order.bins[order.head] != i then
        error "bins leave a slice out of assignment order";
      endif;
      alias check: bin_checks[i] do
        if triangle.has_primitive then
          expected := expected_next(i, check.next);
          if expected = MIDS | triangle.primitive != expected then
            error "primitive out of order or not expected";
          endif;
          if triangle.failed != check.emptied[triangle.primitive] then
            error "empty flag does not match the read errors";
          endif;
          if triangle.last != (expected_next(i, triangle.primitive + 1) = MIDS) then
            error "last flag on the wrong beat";
          endif;
          check.next := triangle.primitive + 1;
        else
          cover "bin without hits emits its empty beat" true;
          if expected_next(i, 0) != MIDS | check.next != 0 | !triangle.last then
            error "empty beat for a bin with hits";
          endif;
        endif;
        if triangle.last then
          order.head := order.head + 1;
          bin_done(instance_group(i));
        endif;
      endalias;
      undefine triangle;
      triangle.busy := false;
    endalias;
    slices[s].triangle_head := (slices[s].triangle_head + 1) % TRIANGLE_SLOTS;
    slices[s].triangle_count := slices[s].triangle_count - 1;
  end;
endruleset;

rule "all work finished"
  finished()
==>
begin
end;

startstate "reset"
begin
  undefine slices;
  undefine ports;
  undefine axi;
  undefine context_set;
  undefine order_checks;
  for s: slice_t do
    slices[s].assign_count := 0;
    slices[s].mask_credit := QUEUE_DEPTH;
    slices[s].read_credit := QUEUE_DEPTH;
    slices[s].walker.active := false;
    slices[s].walker.mask_wait := false;
    for k: leaf_index_t do slices[s].leaf_slots[k].state := FREE; endfor;
    slices[s].leaf_head := 0;
    slices[s].leaf_count := 0;
    slices[s].decoder.held_valid := false;
    for k: rob_index_t do slices[s].rob[k].state := FREE; endfor;
    slices[s].rob_head := 0;
    slices[s].rob_count := 0;
    for k: triangle_index_t do slices[s].triangles[k].busy := false; endfor;
    slices[s].triangle_head := 0;
    slices[s].triangle_count := 0;
    for t: tag_t do slices[s].tags[t].busy := false; endfor;
    ports[s].assign_credit := ASSIGN_DEPTH;
    ports[s].mask_count := 0;
    ports[s].read_count := 0;
    ports[s].mask_response.valid := false;
    order_checks[s].count := 0;
    order_checks[s].head := 0;
  endfor;
  for s: slice_t do
    for t: tag_t do axi[s][t].valid := false; endfor;
  endfor;
  descriptor := 0;
  started := false;
  undefine next_instance;
  for g: group_t do
    group_bins[g] := 0;
  endfor;
  errors_used := 0;
  for i: instance_t do
    for m: mid_t do
      bin_checks[i].dropped[m] := false;
      bin_checks[i].emptied[m] := false;
    endfor;
    bin_checks[i].next := 0;
  endfor;
end;

cover "descriptor waits for its group tag"
  descriptor < DESCRIPTORS & !started & group_bins[descriptor_group(descriptor)] > 0;

cover "both slices hold reads of group 0"
  forall s: slice_t do
    exists t: tag_t do slices[s].tags[t].busy & instance_group(slices[s].tags[t].instance) = 0 endexists
  endforall;

cover "every tag of a slice is busy"
  exists s: slice_t do forall t: tag_t do slices[s].tags[t].busy endforall endexists;

cover "read request queue full"
  exists s: slice_t do ports[s].read_count = QUEUE_DEPTH endexists;

-- credit conservation on every queue

invariant "mask credits conserved"
  forall s: slice_t do
    slices[s].mask_credit + ports[s].mask_count = QUEUE_DEPTH
  endforall;

invariant "read credits conserved"
  forall s: slice_t do
    slices[s].read_credit + ports[s].read_count = QUEUE_DEPTH
  endforall;

invariant "assignment credits conserved"
  forall s: slice_t do
    ports[s].assign_credit + slices[s].assign_count = ASSIGN_DEPTH
  endforall;

-- a group context is rewritten only when no bin of its group is in flight

invariant "bins of a group use its current bases"
  forall s: slice_t do
    forall t: tag_t do
      slices[s].tags[t].busy -> context_set[instance_group(slices[s].tags[t].instance)] = instance_set(slices[s].tags[t].instance)
    endforall
  endforall;
