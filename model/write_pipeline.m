-- Slice write pipeline, reuse tag store and release reads, one rule per clock cycle

const
  CONTEXTS: 2;
  SLOTS: 4;
  MAX_EMIT: 2;
  WAYS: 2;
  SETS: 1;
  KEYS: 2;
  TAGS: (KEYS + SETS - 1) / SETS;
  RELEASE_AHEAD: 2;
  OVERFLOW: true;
  CUTS: true;
  GAPS: true;

type
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  way_t: 0..WAYS-1;
  set_t: 0..SETS-1;
  tag_t: 0..TAGS-1;
  key_t: 0..KEYS-1;
  count_t: 1..MAX_EMIT;
  allocation_t: 0..MAX_EMIT;
  index_t: 0..MAX_EMIT;
  emitted_t: 0..MAX_EMIT+1;
  kind_t: enum {NO_BEAT, POSITION, ATTRIBUTE, CUT, END_MARK};

  -- beat on wb_, with the wave's own count and cut as check fields
  beat_t: record
    kind: kind_t;
    context: context_t;
    key: key_t;
    emission: index_t;
    cut: boolean;
  end;

  -- what a slot holds: a vertex (with its key) or a reference to an earlier slot
  record_t: record
    context: context_t;
    emission: index_t;
    reference: boolean;
    key: key_t;
  end;

  bank_slot: record
    held: boolean;
    written: boolean;
    data: record_t;
  end;

  -- macro word (tag, slot) and its flops (valid, owner)
  tag_entry: record
    valid: boolean;
    owner: context_t;
    tag: tag_t;
    slot: slot_t;
  end;

  context_entry: record
    live: boolean;
    base: slot_t;
    count: count_t;
    write_index: index_t;
    cut_pending: boolean;
    ended: boolean;
    final: index_t;
  end;

  -- lookup result held from the position beat to the attribute beat
  emission_register: record
    valid: boolean;
    context: context_t;
    key: key_t;
    hit: boolean;
    target: slot_t;
    store: boolean;
    emission: index_t;
    cut: boolean;
  end;

  write_register: record
    valid: boolean;
    waited: boolean;
    slot: slot_t;
    data: record_t;
  end;

  output_register: record
    valid: boolean;
    context: context_t;
    last: boolean;
  end;

  wave_t: record
    emitted: emitted_t;
    ended: boolean;
    cut_sent: boolean;
  end;

var
  input: beat_t;
  emission: emission_register;
  write: write_register;
  banks: array [slot_t] of bank_slot;
  tags: array [set_t] of array [way_t] of tag_entry;
  victim_pointer: way_t;
  contexts: array [context_t] of context_entry;
  head: slot_t;
  requests: array [0..RELEASE_AHEAD-1] of context_t;
  request_count: 0..RELEASE_AHEAD;
  read_index: index_t;
  output: output_register;

  -- top side: allocation order and release requests sent ahead
  order: array [0..CONTEXTS-1] of context_t;
  order_count: 0..CONTEXTS;
  requested: 0..RELEASE_AHEAD;

  -- waves and the crossbar grant held for an attribute beat
  waves: array [context_t] of wave_t;
  attribute_due: boolean;
  due_context: context_t;

  -- last emission looked up, for the back-to-back reuse check
  previous_valid: boolean;
  previous_context: context_t;
  previous_key: key_t;

function key_set(k: key_t): set_t;
begin
  return k % SETS;
end;

function key_tag(k: key_t): tag_t;
begin
  return k / SETS;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := SLOTS;
  for c: context_t do
    if contexts[c].live then
      n := n - contexts[c].count;
    endif;
  endfor;
  return n;
end;

function segment_offset(c: context_t; s: slot_t): slot_t;
begin
  return (s + SLOTS - contexts[c].base) % SLOTS;
end;

-- content of a slot as the pipeline sees it: the write register first
function slot_written(s: slot_t): boolean;
begin
  return (write.valid & write.slot = s) | banks[s].written;
end;

function slot_data(s: slot_t): record_t;
begin
  if write.valid & write.slot = s then
    return write.data;
  endif;
  return banks[s].data;
end;

procedure free_context(c: context_t);
var s: slot_t;
begin
  assert contexts[c].live "free of a free context";
  assert !(write.valid & write.data.context = c) "record of a released producer still in the write register";
  assert !(emission.valid & emission.context = c) "context released inside an emission";

  for i: 0..MAX_EMIT-1 do
    if i < contexts[c].count then
      s := (contexts[c].base + i) % SLOTS;
      undefine banks[s];
      banks[s].held := false;
      banks[s].written := false;
    endif;
  endfor;
  cover "segment wraps the ring" contexts[c].base + contexts[c].count > SLOTS;

  contexts[c].live := false;
  undefine contexts[c].base;
  undefine contexts[c].count;
  undefine contexts[c].write_index;
  undefine contexts[c].cut_pending;
  undefine contexts[c].ended;
  undefine contexts[c].final;
  undefine waves[c];
  if previous_valid & previous_context = c then
    previous_valid := false;
    undefine previous_context;
    undefine previous_key;
  endif;

  assert order[0] = c "release out of allocation order";
  for i: 0..CONTEXTS-1 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
  requested := requested - 1;
end;

-- one clock cycle: wb_ carries beat, al_ carries allocate (0 for none)
procedure clock(beat: beat_t; allocate: allocation_t; ready: boolean);
var
  hit: boolean; hit_way: way_t; store: boolean;
  inserted: boolean; insert_set: set_t; insert_way: way_t; insert_slot: slot_t;
  load_write: boolean; new_record: record_t;
  taken: boolean; read: boolean; read_slot: slot_t; bypass: boolean; bank_read: boolean;
  empty_last: boolean; release_context: context_t; last: boolean;
  write_now: boolean; request: boolean; request_context: context_t;
  clearing: boolean; clear_context: context_t; evicted_owner: context_t;
  allocated: context_t; n: 0..WAYS; seen: record_t;
begin
  inserted := false;
  undefine evicted_owner;
  undefine insert_set;
  undefine insert_way;
  load_write := false;

  -- lookup: tag ways were read at the edge that registered the position beat
  if input.kind = POSITION then
    alias c: input.context; entry: contexts[input.context] do
      assert contexts[c].live "position beat for a free context";
      assert !emission.valid "position beat inside another emission";
      hit := false;
      n := 0;
      for w: way_t do
        if tags[key_set(input.key)][w].valid & tags[key_set(input.key)][w].owner = c
           & tags[key_set(input.key)][w].tag = key_tag(input.key) then
          hit := true;
          hit_way := w;
          n := n + 1;
        endif;
      endfor;
      assert n <= 1 "two ways hit";
      store := entry.write_index < entry.count;

      if hit then
        alias hit_entry: tags[key_set(input.key)][hit_way] do
          assert segment_offset(c, hit_entry.slot) < entry.write_index "hit outside the producer's stored slots";
          assert slot_written(hit_entry.slot) "hit on a slot not yet written";
          seen := slot_data(hit_entry.slot);
          assert seen.context = c & !seen.reference
                 & seen.key = input.key "hit on a slot without this key's vertex";
        endalias;
        cover "reuse hit" store;
      endif;

      if previous_valid & previous_context = c & previous_key = input.key then
        assert hit "second of two same-key emissions missed";
        cover "same key twice in a row hits" true;
      endif;
      if store then
        previous_valid := true;
        previous_context := c;
        previous_key := input.key;
      else
        previous_valid := false;
        undefine previous_context;
        undefine previous_key;
      endif;

      -- insert at the next edge into the first invalid way, else the pointer's way
      if !hit & store then
        inserted := true;
        insert_set := key_set(input.key);
        insert_slot := (entry.base + entry.write_index) % SLOTS;
        insert_way := victim_pointer;
        for w: way_t do
          if !tags[insert_set][WAYS - 1 - w].valid then
            insert_way := WAYS - 1 - w;
          endif;
        endfor;
        if tags[insert_set][insert_way].valid then
          evicted_owner := tags[insert_set][insert_way].owner;
          cover "eviction" true;
          cover "eviction of the producer's own entry" tags[insert_set][insert_way].owner = c;
          victim_pointer := (victim_pointer + 1) % WAYS;
        endif;
      endif;

      emission.valid := true;
      emission.context := c;
      emission.key := input.key;
      emission.hit := hit;
      if hit then
        emission.target := tags[key_set(input.key)][hit_way].slot;
      else
        undefine emission.target;
      endif;
      emission.store := store;
      emission.emission := input.emission;
      emission.cut := input.cut;
    endalias;
  endif;

  -- attribute beat completes the record
  if input.kind = ATTRIBUTE then
    alias c: input.context; entry: contexts[input.context] do
      assert emission.valid & emission.context = c "attribute beat without its position beat";
      assert input.emission = emission.emission "attribute beat of another emission";
      if emission.store then
        assert emission.emission = entry.write_index "emission stored at the wrong slot";
        assert entry.cut_pending = emission.cut "cut flag on the wrong emission";
        load_write := true;
        new_record.context := c;
        new_record.emission := entry.write_index;
        new_record.reference := emission.hit;
        if emission.hit then
          undefine new_record.key;
        else
          new_record.key := emission.key;
        endif;
        cover "cut flag stored" entry.cut_pending;
      else
        assert emission.emission >= entry.count "emission within the count dropped";
        cover "emission past the count dropped" true;
      endif;
    endalias;
  endif;

  -- release read: bypass from the write register, else a bank pair read
  taken := output.valid & ready;
  read := false;
  bypass := false;
  bank_read := false;
  empty_last := false;
  last := false;
  if request_count > 0 & (!output.valid | taken) then
    release_context := requests[0];
    alias entry: contexts[requests[0]] do
      if read_index < entry.write_index then
        read := true;
        read_slot := (entry.base + read_index) % SLOTS;
        bypass := write.valid & write.slot = read_slot;
        bank_read := !bypass;
        last := entry.ended & read_index + 1 = entry.final;
        cover "release reads the producer under write" !entry.ended;
      elsif entry.ended then
        empty_last := true;
        cover "empty last record after the last emission left" entry.final > 0;
        cover "end-only producer" entry.final = 0;
      endif;
    endalias;
  endif;

  -- bank pair arbitration: the release read first, a write that waited first
  write_now := write.valid;
  if write.valid & bank_read & read_slot % 2 = write.slot % 2 then
    if write.waited then
      read := false;
      bank_read := false;
      last := false;
      cover "release read slips for a waited write" true;
    else
      write_now := false;
      cover "write waits for a release read" true;
    endif;
  endif;

  if read then
    if !bypass then
      assert banks[read_slot].written "record read before it was written";
    endif;
    seen := slot_data(read_slot);
    assert seen.context = release_context
           & seen.emission = read_index "record of another emission read";
    cover "bypass from the write register" bypass;
    cover "reference record released" seen.reference;
  endif;

  -- the context is freed when its last record leaves on ro_
  clearing := taken & output.last;
  if clearing then
    clear_context := output.context;
  endif;

  -- allocation takes the lowest context free before this edge
  if allocate > 0 then
    allocated := CONTEXTS - 1;
    for c: context_t do
      if !contexts[CONTEXTS - 1 - c].live then
        allocated := CONTEXTS - 1 - c;
      endif;
    endfor;
  endif;

  -- release requests go out in allocation order, RELEASE_AHEAD at most
  request := requested < order_count & requested < RELEASE_AHEAD;
  if request then
    request_context := order[requested];
  endif;

  -- edge: bank write
  if write.valid then
    if write_now then
      assert banks[write.slot].held & !banks[write.slot].written "slot written twice or outside a segment";
      banks[write.slot].written := true;
      banks[write.slot].data := write.data;
      write.valid := false;
      write.waited := false;
      undefine write.slot;
      undefine write.data;
    else
      write.waited := true;
    endif;
  endif;

  -- edge: write register load
  if load_write then
    assert !write.valid "write register overflow";
    write.valid := true;
    write.waited := false;
    write.slot := (contexts[input.context].base + contexts[input.context].write_index) % SLOTS;
    write.data := new_record;
    contexts[input.context].write_index := contexts[input.context].write_index + 1;
    contexts[input.context].cut_pending := false;
  endif;
  if input.kind = ATTRIBUTE then
    undefine emission;
    emission.valid := false;
  endif;

  -- edge: tag insert, and the release's clear of a context's entries; the insert wins
  if inserted then
    assert beat.kind != POSITION "tag ways read and written at one edge";
  endif;
  for t: set_t do
    for w: way_t do
      if inserted & t = insert_set & w = insert_way then
        tags[t][w].valid := true;
        tags[t][w].owner := input.context;
        tags[t][w].tag := key_tag(input.key);
        tags[t][w].slot := insert_slot;
        cover "insert and clear on one entry at one edge" clearing & !isundefined(evicted_owner) & evicted_owner = clear_context;
      elsif clearing & tags[t][w].valid & tags[t][w].owner = clear_context then
        undefine tags[t][w];
        tags[t][w].valid := false;
      endif;
    endfor;
  endfor;

  -- edge: cut and end markers
  if input.kind = CUT | input.kind = END_MARK then
    alias entry: contexts[input.context] do
      assert entry.live "marker for a free context";
      assert !emission.valid "marker inside an emission";
      if input.kind = CUT then
        if entry.write_index < entry.count then
          entry.cut_pending := true;
        endif;
      else
        entry.ended := true;
        entry.final := entry.write_index;
      endif;
    endalias;
  endif;

  -- edge: output register and release engine
  if taken then
    if output.last then
      free_context(output.context);
    endif;
    undefine output;
    output.valid := false;
  endif;
  if read | empty_last then
    output.valid := true;
    output.context := release_context;
    output.last := last | empty_last;
    if last | empty_last then
      for i: 0..RELEASE_AHEAD-1 do
        if i + 1 < request_count then
          requests[i] := requests[i + 1];
        endif;
      endfor;
      request_count := request_count - 1;
      undefine requests[request_count];
      read_index := 0;
    else
      read_index := read_index + 1;
    endif;
  endif;

  if request then
    assert contexts[request_context].live "release request for a free context";
    assert request_count < RELEASE_AHEAD "release request queue overflow";
    requests[request_count] := request_context;
    request_count := request_count + 1;
    requested := requested + 1;
  endif;

  -- edge: allocation, the lowest free context at the ring head
  if allocate > 0 then
    alias entry: contexts[allocated] do
      assert !entry.live "allocation of a live context";
      entry.live := true;
      entry.base := head;
      entry.count := allocate;
      entry.write_index := 0;
      entry.cut_pending := false;
      entry.ended := false;
      undefine entry.final;
    endalias;
    for i: 0..MAX_EMIT-1 do
      if i < allocate then
        assert !banks[(head + i) % SLOTS].held "slot given to two live producers";
        banks[(head + i) % SLOTS].held := true;
      endif;
    endfor;
    head := (head + allocate) % SLOTS;
    order[order_count] := allocated;
    order_count := order_count + 1;
    waves[allocated].emitted := 0;
    waves[allocated].ended := false;
    waves[allocated].cut_sent := false;
  endif;

  -- edge: input register
  if beat.kind = NO_BEAT then
    undefine input;
    input.kind := NO_BEAT;
  else
    input := beat;
  endif;
end;

startstate "reset"
begin
  undefine input;
  input.kind := NO_BEAT;
  undefine emission;
  emission.valid := false;
  undefine write;
  write.valid := false;
  write.waited := false;
  for s: slot_t do
    undefine banks[s];
    banks[s].held := false;
    banks[s].written := false;
  endfor;
  for t: set_t do
    for w: way_t do
      undefine tags[t][w];
      tags[t][w].valid := false;
    endfor;
  endfor;
  victim_pointer := 0;
  for c: context_t do
    undefine contexts[c];
    contexts[c].live := false;
    undefine waves[c];
  endfor;
  head := 0;
  undefine requests;
  request_count := 0;
  read_index := 0;
  undefine output;
  output.valid := false;
  undefine order;
  order_count := 0;
  requested := 0;
  attribute_due := false;
  undefine due_context;
  previous_valid := false;
  undefine previous_context;
  undefine previous_key;
end;

-- environment: wb_ beats as the crossbar sends them, al_ from the top, ro_ready

function can_allocate(n: allocation_t): boolean;
begin
  return n = 0 | ((exists c: context_t do !contexts[c].live endexists) & free_slots() >= MAX_EMIT);
end;

function can_send(c: context_t): boolean;
begin
  return !attribute_due & contexts[c].live & !waves[c].ended;
end;

ruleset n: allocation_t; ready: boolean do

  -- a gap inside an emission is allowed for the oldest producer only
  rule "no beat"
    can_allocate(n) & (ready | output.valid)
    & (!attribute_due | (GAPS & order_count > 0 & order[0] = due_context))
  ==>
  var b: beat_t;
  begin
    undefine b;
    b.kind := NO_BEAT;
    clock(b, n, ready);
  end;

  ruleset c: context_t; k: key_t do
    rule "position"
      can_allocate(n) & (ready | output.valid) & can_send(c)
      & (waves[c].emitted < contexts[c].count | (OVERFLOW & waves[c].emitted = contexts[c].count))
    ==>
    var b: beat_t;
    begin
      b.kind := POSITION;
      b.context := c;
      b.key := k;
      b.emission := waves[c].emitted;
      b.cut := waves[c].cut_sent;
      attribute_due := true;
      due_context := c;
      waves[c].emitted := waves[c].emitted + 1;
      waves[c].cut_sent := false;
      clock(b, n, ready);
    end;
  end;

  rule "attribute"
    can_allocate(n) & (ready | output.valid) & attribute_due
  ==>
  var b: beat_t;
  begin
    b.kind := ATTRIBUTE;
    b.context := due_context;
    undefine b.key;
    b.emission := waves[due_context].emitted - 1;
    undefine b.cut;
    attribute_due := false;
    undefine due_context;
    clock(b, n, ready);
  end;

  -- a cut only after the first emission, to hold the state count down
  ruleset c: context_t do
    rule "cut"
      CUTS & can_allocate(n) & (ready | output.valid) & can_send(c) & !waves[c].cut_sent
      & waves[c].emitted = 1
    ==>
    var b: beat_t;
    begin
      undefine b;
      b.kind := CUT;
      b.context := c;
      waves[c].cut_sent := waves[c].emitted < contexts[c].count;
      clock(b, n, ready);
    end;

    rule "end"
      can_allocate(n) & (ready | output.valid) & can_send(c)
    ==>
    var b: beat_t;
    begin
      undefine b;
      b.kind := END_MARK;
      b.context := c;
      waves[c].ended := true;
      clock(b, n, ready);
    end;
  end;
end;

-- a valid entry describes a stored vertex of its live owner, or the emission in flight
function entry_sound(t: set_t; w: way_t): boolean;
var slot: slot_t; seen: record_t;
begin
  alias e: tags[t][w] do
    if !contexts[e.owner].live then
      return false;
    endif;
    slot := e.slot;
    if segment_offset(e.owner, slot) < contexts[e.owner].write_index then
      if !slot_written(slot) then
        return false;
      endif;
      seen := slot_data(slot);
      return seen.context = e.owner & !seen.reference
             & key_set(seen.key) = t & key_tag(seen.key) = e.tag;
    endif;
    return emission.valid & emission.context = e.owner & emission.store & !emission.hit
           & key_set(emission.key) = t & key_tag(emission.key) = e.tag
           & slot = (contexts[e.owner].base + contexts[e.owner].write_index) % SLOTS;
  endalias;
end;

invariant "tag entries describe live producers' vertices"
  forall t: set_t do forall w: way_t do
    tags[t][w].valid -> entry_sound(t, w)
  endforall endforall;

invariant "write register holds a record of a live producer"
  write.valid -> contexts[write.data.context].live;

liveness "every producer can be released" order_count = 0;
