-- Launch, write, release and free messages between the top and the slices

const
  SLICES: 2;
  CONTEXTS: 2;
  SLOTS: 3;
  MAX_EMIT: 2;
  PORTS: 2;
  PORT_DEPTH: 2;
  RELEASE_AHEAD: 2;
  STREAM_DEPTH: 2;
  PRODUCERS: SLICES * CONTEXTS;
  LIVE_LIMIT: 3;

type
  slice_t: 0..SLICES-1;
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  offset_t: 0..SLOTS;
  port_t: 0..PORTS-1;
  grant_t: 0..PORTS;
  count_t: 1..MAX_EMIT;
  index_t: 0..MAX_EMIT;
  emitted_t: 0..MAX_EMIT+1;
  free_t: 0..SLOTS;
  kind_t: enum {POSITION, ATTRIBUTE, END_MARK};

  beat_t: record
    kind: kind_t;
    slice: slice_t;
    context: context_t;
    emission: index_t;
  end;

  port_queue: record
    beats: array [0..PORT_DEPTH-1] of beat_t;
    count: 0..PORT_DEPTH;
  end;

  -- wave side of one producer, what it has sent
  wave_t: record
    port: port_t;
    emitted: emitted_t;
    ended: boolean;
  end;

  context_entry: record
    live: boolean;
    base: slot_t;
    count: count_t;
    write_index: index_t;
    ended: boolean;
    final: index_t;
  end;

  -- ring slot, numbered from the tail, with the emission stored in it
  slot_entry: record
    held: boolean;
    written: boolean;
    context: context_t;
    emission: index_t;
  end;

  stream_record: record
    context: context_t;
    empty: boolean;
    emission: index_t;
    last: boolean;
  end;

  slice_state: record
    contexts: array [context_t] of context_entry;
    slots: array [slot_t] of slot_entry;
    head: offset_t;
    awaiting: boolean;
    await_context: context_t;
    await_store: boolean;
    requests: array [0..RELEASE_AHEAD-1] of context_t;
    request_count: 0..RELEASE_AHEAD;
    read_index: index_t;
    stream: array [0..STREAM_DEPTH-1] of stream_record;
    stream_count: 0..STREAM_DEPTH;
  end;

  producer_id: record
    slice: slice_t;
    context: context_t;
  end;

var
  waves: array [slice_t] of array [context_t] of wave_t;
  ports: array [port_t] of port_queue;
  grant: array [slice_t] of grant_t;
  slices: array [slice_t] of slice_state;

  -- launch allocator
  busy: array [slice_t] of array [context_t] of boolean;
  declared: array [slice_t] of array [context_t] of count_t;
  free_slots: array [slice_t] of free_t;
  last_slice: slice_t;

  -- launch-order FIFO, shared by the sequencer and the merge
  launch_order: array [0..PRODUCERS-1] of producer_id;
  launch_count: 0..PRODUCERS;
  requested: 0..RELEASE_AHEAD;
  merge_emission: index_t;

-- launch allocator

function candidate(s: slice_t): boolean;
begin
  return free_slots[s] >= MAX_EMIT & exists c: context_t do !busy[s][c] endexists;
end;

function pick_slice(): slice_t;
var s: slice_t;
begin
  for k: 1..SLICES do
    s := (last_slice + k) % SLICES;
    if candidate(s) then
      return s;
    endif;
  endfor;
  error "no candidate slice";
end;

function lowest_free(s: slice_t): context_t;
begin
  for c: context_t do
    if !busy[s][c] then
      return c;
    endif;
  endfor;
  error "no free context";
end;

-- slice: allocation, beats, release requests, free

procedure allocate(s: slice_t; c: context_t; n: count_t);
var slot: slot_t;
begin
  alias slice: slices[s]; entry: slices[s].contexts[c] do
    assert !entry.live "allocation of a live context";
    entry.live := true;
    entry.base := slice.head;
    entry.count := n;
    entry.write_index := 0;
    entry.ended := false;
    undefine entry.final;
    assert slice.head + n <= SLOTS "segment overruns the ring tail";
    for i: 0..MAX_EMIT-1 do
      if i < n then
        slot := slice.head + i;
        assert !slice.slots[slot].held "slot given to two live producers";
        slice.slots[slot].held := true;
        slice.slots[slot].written := false;
      endif;
    endfor;
    slice.head := slice.head + n;
  endalias;
end;

procedure receive_beat(s: slice_t; b: beat_t);
var slot: slot_t;
begin
  alias slice: slices[s]; entry: slices[s].contexts[b.context] do
    assert entry.live "beat for a free context";
    if slice.awaiting then
      assert b.kind = ATTRIBUTE & b.context = slice.await_context "beat inside another emission";
      if slice.await_store then
        assert b.emission = entry.write_index "emission stored at the wrong slot";
        slot := entry.base + entry.write_index;
        alias target: slice.slots[slot] do
          assert target.held & !target.written "slot written twice";
          target.written := true;
          target.context := b.context;
          target.emission := entry.write_index;
        endalias;
        entry.write_index := entry.write_index + 1;
      else
        assert b.emission >= entry.count "emission within the count dropped";
        cover "emission past the count dropped" true;
      endif;
      slice.awaiting := false;
      undefine slice.await_context;
      undefine slice.await_store;
    else
      assert !entry.ended "beat after the end marker";
      switch b.kind
      case ATTRIBUTE:
        error "attribute beat without its position beat";
      case POSITION:
        slice.awaiting := true;
        slice.await_context := b.context;
        slice.await_store := entry.write_index < entry.count;
      case END_MARK:
        entry.ended := true;
        entry.final := entry.write_index;
      endswitch;
    endif;
  endalias;
end;

procedure receive_request(s: slice_t; c: context_t);
begin
  alias slice: slices[s] do
    assert slice.contexts[c].live "release request for a free context";
    assert slice.request_count < RELEASE_AHEAD "release request queue overflow";
    for i: 0..RELEASE_AHEAD-1 do
      if i < slice.request_count then
        assert slice.requests[i] != c "context requested twice";
      endif;
    endfor;
    slice.requests[slice.request_count] := c;
    slice.request_count := slice.request_count + 1;
    cover "two requests queued in one slice" slice.request_count = RELEASE_AHEAD;
  endalias;
end;

procedure free_context(s: slice_t; c: context_t);
var n: count_t;
begin
  alias slice: slices[s]; entry: slices[s].contexts[c] do
    assert entry.live "free of a free context";
    assert entry.base = 0 "segment freed out of launch order";
    assert !(slice.awaiting & slice.await_context = c) "context freed inside an emission";
    assert forall p: port_t do forall i: 0..PORT_DEPTH-1 do
             i >= ports[p].count | ports[p].beats[i].slice != s | ports[p].beats[i].context != c
           endforall endforall "beat of a released producer still in flight";
    assert forall i: 0..STREAM_DEPTH-1 do
             i >= slice.stream_count | slice.stream[i].context != c
           endforall "record of a released producer still in flight";

    -- renumber the slots from the new tail
    n := entry.count;
    for i: slot_t do
      if i + n < SLOTS then
        if isundefined(slice.slots[i + n].written) then
          undefine slice.slots[i];
        else
          slice.slots[i] := slice.slots[i + n];
        endif;
      else
        undefine slice.slots[i];
      endif;
      if isundefined(slice.slots[i].held) then
        slice.slots[i].held := false;
      endif;
    endfor;
    slice.head := slice.head - n;
    for other: context_t do
      if slice.contexts[other].live & other != c then
        slice.contexts[other].base := slice.contexts[other].base - n;
      endif;
    endfor;
    entry.live := false;
    undefine entry.base;
    undefine entry.count;
    undefine entry.write_index;
    undefine entry.ended;
    undefine entry.final;
  endalias;
end;

procedure push_stream(s: slice_t; r: stream_record);
begin
  alias slice: slices[s] do
    slice.stream[slice.stream_count] := r;
    slice.stream_count := slice.stream_count + 1;
  endalias;
end;

startstate "reset"
begin
  for s: slice_t do
    for c: context_t do
      undefine waves[s][c];
      busy[s][c] := false;
      undefine declared[s][c];
      undefine slices[s].contexts[c];
      slices[s].contexts[c].live := false;
    endfor;
    for i: slot_t do
      undefine slices[s].slots[i];
      slices[s].slots[i].held := false;
    endfor;
    slices[s].head := 0;
    slices[s].awaiting := false;
    undefine slices[s].await_context;
    undefine slices[s].await_store;
    undefine slices[s].requests;
    slices[s].request_count := 0;
    slices[s].read_index := 0;
    undefine slices[s].stream;
    slices[s].stream_count := 0;
    grant[s] := PORTS;
    free_slots[s] := SLOTS;
  endfor;
  for p: port_t do
    undefine ports[p].beats;
    ports[p].count := 0;
  endfor;
  last_slice := SLICES - 1;
  undefine launch_order;
  launch_count := 0;
  requested := 0;
  merge_emission := 0;
end;

-- Launch and al_ are one step. With al_ as a separate message, a beat or an rl_ can
-- overtake it, so the allocation must reach the slice before either can.
-- Each context keeps one write port, and at most LIVE_LIMIT producers are live.

ruleset n: count_t do
  rule "launch"
    launch_count < LIVE_LIMIT & exists s: slice_t do candidate(s) endexists
  ==>
  var s: slice_t; c: context_t;
  begin
    s := pick_slice();
    c := lowest_free(s);
    busy[s][c] := true;
    declared[s][c] := n;
    free_slots[s] := free_slots[s] - n;
    last_slice := s;
    launch_order[launch_count].slice := s;
    launch_order[launch_count].context := c;
    launch_count := launch_count + 1;
    allocate(s, c, n);
    waves[s][c].port := (s + c) % PORTS;
    waves[s][c].emitted := 0;
    waves[s][c].ended := false;
  end;
end;

-- waves: emissions (two beats in a row) and ends on their port, one overflow emission at most

ruleset s: slice_t; c: context_t do
  rule "emit"
    busy[s][c] & !waves[s][c].ended & waves[s][c].emitted <= declared[s][c]
    & ports[waves[s][c].port].count + 2 <= PORT_DEPTH
  ==>
  var b: beat_t;
  begin
    alias wave: waves[s][c]; queue: ports[waves[s][c].port] do
      b.slice := s;
      b.context := c;
      b.emission := wave.emitted;
      b.kind := POSITION;
      queue.beats[queue.count] := b;
      b.kind := ATTRIBUTE;
      queue.beats[queue.count + 1] := b;
      queue.count := queue.count + 2;
      wave.emitted := wave.emitted + 1;
    endalias;
  end;

  rule "end"
    busy[s][c] & !waves[s][c].ended & ports[waves[s][c].port].count < PORT_DEPTH
  ==>
  var b: beat_t;
  begin
    alias wave: waves[s][c]; queue: ports[waves[s][c].port] do
      b.kind := END_MARK;
      b.slice := s;
      b.context := c;
      undefine b.emission;
      queue.beats[queue.count] := b;
      queue.count := queue.count + 1;
      wave.ended := true;
    endalias;
  end;
end;

-- write crossbar: the grant is held for both beats of an emission

ruleset p: port_t do
  rule "crossbar"
    ports[p].count > 0
    & (grant[ports[p].beats[0].slice] = PORTS | grant[ports[p].beats[0].slice] = p)
  ==>
  var b: beat_t;
  begin
    b := ports[p].beats[0];
    for i: 0..PORT_DEPTH-1 do
      if i + 1 < ports[p].count then
        ports[p].beats[i] := ports[p].beats[i + 1];
      endif;
    endfor;
    ports[p].count := ports[p].count - 1;
    undefine ports[p].beats[ports[p].count];
    if b.kind = POSITION then
      grant[b.slice] := p;
    elsif b.kind = ATTRIBUTE then
      grant[b.slice] := PORTS;
    endif;
    receive_beat(b.slice, b);
  end;
end;

-- sequencer: release requests ahead of the merge, in launch order

rule "request"
  requested < launch_count & requested < RELEASE_AHEAD
==>
begin
  receive_request(launch_order[requested].slice, launch_order[requested].context);
  requested := requested + 1;
end;

-- release engine: one record a step, up to the write index

ruleset s: slice_t do
  rule "release"
    slices[s].request_count > 0 & slices[s].stream_count < STREAM_DEPTH
    & (slices[s].read_index < slices[s].contexts[slices[s].requests[0]].write_index
       | slices[s].contexts[slices[s].requests[0]].ended)
  ==>
  var r: stream_record; c: context_t; slot: slot_t;
  begin
    c := slices[s].requests[0];
    alias slice: slices[s]; entry: slices[s].contexts[c] do
      r.context := c;
      if slice.read_index < entry.write_index then
        slot := entry.base + slice.read_index;
        alias source: slice.slots[slot] do
          assert source.written "record read before it was written";
          assert source.context = c & source.emission = slice.read_index
                 "record of another emission";
          r.empty := false;
          r.emission := source.emission;
        endalias;
        r.last := entry.ended & slice.read_index + 1 = entry.final;
        cover "record released while its wave still writes" !entry.ended;
        slice.read_index := slice.read_index + 1;
      else
        r.empty := true;
        undefine r.emission;
        r.last := true;
        cover "empty last record after the last emission left" entry.final > 0;
        cover "end-only producer" entry.final = 0;
      endif;
      push_stream(s, r);
      if r.last then
        for i: 0..RELEASE_AHEAD-1 do
          if i + 1 < slice.request_count then
            slice.requests[i] := slice.requests[i + 1];
          endif;
        endfor;
        slice.request_count := slice.request_count - 1;
        undefine slice.requests[slice.request_count];
        slice.read_index := 0;
      endif;
    endalias;
  end;
end;

-- output merge: takes the oldest producer's slice until its last record

rule "merge"
  requested > 0 & slices[launch_order[0].slice].stream_count > 0
==>
var s: slice_t; c: context_t; r: stream_record;
begin
  s := launch_order[0].slice;
  c := launch_order[0].context;
  r := slices[s].stream[0];
  for i: 0..STREAM_DEPTH-1 do
    if i + 1 < slices[s].stream_count then
      slices[s].stream[i] := slices[s].stream[i + 1];
    endif;
  endfor;
  slices[s].stream_count := slices[s].stream_count - 1;
  undefine slices[s].stream[slices[s].stream_count];

  assert r.context = c "record of another producer at the merge";
  if r.empty then
    assert r.last "empty record that is not last";
  else
    assert r.emission = merge_emission "records out of emission order";
    merge_emission := merge_emission + 1;
  endif;

  if r.last then
    assert waves[s][c].ended "producer released before its end marker";
    assert merge_emission = (waves[s][c].emitted < declared[s][c]
                             ? waves[s][c].emitted : declared[s][c])
           "producer released with emissions missing";
    cover "next producer waits in another slice at a switch"
      requested > 1 & launch_order[1].slice != s & slices[launch_order[1].slice].stream_count > 0;
    cover "next producer in the same slice" requested > 1 & launch_order[1].slice = s;
    cover "next producer's record held behind the last record" slices[s].stream_count > 0;
    free_context(s, c);
    busy[s][c] := false;
    free_slots[s] := free_slots[s] + declared[s][c];
    undefine declared[s][c];
    undefine waves[s][c];
    for i: 0..PRODUCERS-1 do
      if i + 1 < launch_count then
        launch_order[i] := launch_order[i + 1];
      endif;
    endfor;
    launch_count := launch_count - 1;
    undefine launch_order[launch_count];
    requested := requested - 1;
    merge_emission := 0;
  endif;
end;

-- properties

function held_slots(s: slice_t): free_t;
var n: free_t;
begin
  n := 0;
  for i: slot_t do
    if slices[s].slots[i].held then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function live_producers(): 0..PRODUCERS;
var n: 0..PRODUCERS;
begin
  n := 0;
  for s: slice_t do
    for c: context_t do
      if busy[s][c] then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "allocator and slice agree on free slots"
  forall s: slice_t do free_slots[s] = SLOTS - held_slots(s) endforall;

invariant "allocator and slice agree on live contexts"
  forall s: slice_t do forall c: context_t do
    busy[s][c] = slices[s].contexts[c].live
  endforall endforall;

invariant "launch-order FIFO holds every live producer"
  launch_count = live_producers();

liveness "every producer can be released" launch_count = 0;
