`timescale 1ns/1ps
// Self-checking testbench of gsr_slice at its own ports
package gsr_slice_tb_pkg;
  import gsr_pkg::*;

  // program items
  localparam int ITEM_EMIT = 0;
  localparam int ITEM_CUT = 2;
  localparam int ITEM_END = 3;
  localparam int ITEM_WAIT = 4;
  localparam int ITEM_WAIT_SHOWN = 5;

  typedef struct {
    int kind;
    int key;
    int gap;
  } item_t;

  class producer;
    int uid;
    int ctx;
    int declared;
    int base;

    // program as wb_ carries it; the scenario may append items later
    item_t items[$];
    int next_item;
    int hold_until;
    bit mid_emission;

    // allocation and release
    bit allocated;
    int alloc_cycle;
    bit requested;
    int request_cycle;
    bit released;
    int release_cycle;
    bit shown;

    // write side
    bit ended;
    int end_cycle;
    bit pending_cut;
    bit position_accepted;
    int position_key;
    int position_reference;
    int em_key[$];
    int em_reference[$];
    bit em_cut[$];
    int em_cycle[$];

    // output side
    int out_next;
    int strip_length;
    int strip_triangles;
    int vertex_slot[$];

    function new(int id, int count);
      uid = id;
      ctx = -1;
      declared = count;
      base = 0;
      next_item = 0;
      hold_until = 0;
      mid_emission = 1'b0;
      allocated = 1'b0;
      alloc_cycle = 0;
      requested = 1'b0;
      request_cycle = 0;
      released = 1'b0;
      release_cycle = 0;
      shown = 1'b0;
      ended = 1'b0;
      end_cycle = 0;
      pending_cut = 1'b0;
      position_accepted = 1'b0;
      position_key = 0;
      position_reference = -1;
      out_next = 0;
      strip_length = 0;
      strip_triangles = 0;
    endfunction

    function void add(int kind, int key, int gap);
      item_t it;
      it.kind = kind;
      it.key = key;
      it.gap = gap;
      items.push_back(it);
    endfunction

    function int stored();
      return em_key.size();
    endfunction

    function bit has_end();
      foreach (items[i]) if (items[i].kind == ITEM_END) return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // vertex data follows from the producer and the key, so a repeated key carries the same data
  function automatic logic [REC_W-1:0] vertex_data(int uid, int key);
    logic [63:0] state;
    logic [63:0] mix;
    logic [REC_W-1:0] data;
    state = {uid[31:0], 7'd0, key[24:0]} ^ 64'h6A09E667F3BCC908;
    for (int i = 0; i < REC_W / 64; i++) begin
      state = state + 64'h9E3779B97F4A7C15;
      mix = state;
      mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
      mix = mix ^ (mix >> 31);
      data[i*64 +: 64] = mix;
    end
    return data;
  endfunction

endpackage

module gsr_slice_tb;
  import gsr_pkg::*;
  import gsr_slice_tb_pkg::*;

  localparam int MAX_ERRORS = 20;
  localparam int EVENT_BOUND = 6;
  localparam int LAST_BOUND = 8;
  localparam int READY_BOUND = 10;

  // clock, reset and test pins
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  // write beat, allocation and release request
  logic wb_valid = 1'b0;
  logic [1:0] wb_kind = '0;
  logic [CTX_W-1:0] wb_context = '0;
  logic [KEY_W-1:0] wb_key = '0;
  logic [BEAT_W-1:0] wb_data = '0;
  logic al_valid = 1'b0;
  logic [CTX_W-1:0] al_context = '0;
  logic [COUNT_W-1:0] al_count = '0;
  logic rl_valid = 1'b0;
  logic [CTX_W-1:0] rl_context = '0;

  // release stream and events
  logic ro_valid;
  logic ro_ready = 1'b0;
  logic ro_last;
  logic ro_tri_valid;
  logic [SLOT_W-1:0] ro_tri_slot0;
  logic [SLOT_W-1:0] ro_tri_slot1;
  logic [SLOT_W-1:0] ro_tri_slot2;
  logic ro_vtx_valid;
  logic [SLOT_W-1:0] ro_vtx_slot;
  logic [REC_W-1:0] ro_vtx_data;
  logic st_hit;
  logic st_store;
  logic st_drop;
  logic st_evict;

  gsr_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .wb_valid     (wb_valid),
    .wb_kind      (wb_kind),
    .wb_context   (wb_context),
    .wb_key       (wb_key),
    .wb_data      (wb_data),
    .al_valid     (al_valid),
    .al_context   (al_context),
    .al_count     (al_count),
    .rl_valid     (rl_valid),
    .rl_context   (rl_context),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .ro_last      (ro_last),
    .ro_tri_valid (ro_tri_valid),
    .ro_tri_slot0 (ro_tri_slot0),
    .ro_tri_slot1 (ro_tri_slot1),
    .ro_tri_slot2 (ro_tri_slot2),
    .ro_vtx_valid (ro_vtx_valid),
    .ro_vtx_slot  (ro_vtx_slot),
    .ro_vtx_data  (ro_vtx_data),
    .st_hit       (st_hit),
    .st_store     (st_store),
    .st_drop      (st_drop),
    .st_evict     (st_evict)
  );

  // run control
  string test_name = "random";
  int seed = 1;
  int errors = 0;
  int cyc = -1;
  int max_cycles = 40000;
  int last_progress = 0;

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, msg);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic int rnd(int n);
    if (n <= 1) return 0;
    return int'($urandom % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // model state
  producer prods[$];
  producer to_allocate[$];
  producer alloc_order[$];
  producer request_q[$];
  producer ctx_holder [PRODUCERS];
  int ctx_free_from [PRODUCERS];
  int next_uid = 0;
  int head = 0;
  int used_slots = 0;
  int returning_slots[$];
  int returning_cycle[$];

  // reset as the slice sees it, one cycle late
  bit rst_seen = 1'b0;
  bit rst_prev = 1'b0;
  int reset_start = 0;
  int reset_end = 0;
  int reset_count = 0;
  bit in_reset = 1'b1;

  // reuse tag store
  bit tag_valid [64][WAYS];
  int tag_owner [64][WAYS];
  int tag_value [64][WAYS];
  int tag_slot [64][WAYS];
  int tag_pointer = 0;

  // expected events, in beat order
  int event_kind[$];
  int event_cycle[$];
  int evict_cycle[$];

  // ro_ as seen in the previous cycle
  bit held = 1'b0;
  logic [3+4*SLOT_W+REC_W-1:0] held_payload;
  bit held_last = 1'b0;
  int offer_start = 0;
  int last_free = -100;
  int last_position = -100;
  int last_position_set = 0;
  int free_cycles[$];
  logic [63:0] free_sets[$];
  int last_beat = -100;
  int ready_low_last = 0;

  // statistics
  int records = 0;
  int extra_records = 0;
  int hits = 0;
  int stores = 0;
  int drops = 0;
  int evicts = 0;
  int late_marks = 0;
  int queued_max = 0;
  int deep_requests = 0;
  int idle_checks = 0;

  // driver settings
  int ready_pct = 100;
  bit ready_hold = 1'b0;
  int beat_pct = 100;
  int alloc_pct = 100;
  int request_pct = 100;
  bit deep_queue = 1'b0;
  bit request_after_end = 1'b0;
  bit reset_request = 1'b0;
  int writer_focus = -1;

  // ------------------------------------------------------------------
  // tag model
  function automatic void tag_clear_all();
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) tag_valid[s][w] = 1'b0;
    end
    tag_pointer = 0;
  endfunction

  function automatic void tag_clear_context(int x);
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (tag_valid[s][w] && tag_owner[s][w] == x) tag_valid[s][w] = 1'b0;
      end
    end
  endfunction

  function automatic logic [63:0] context_sets(int x);
    logic [63:0] sets;
    sets = '0;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (tag_valid[s][w] && tag_owner[s][w] == x) sets[s] = 1'b1;
      end
    end
    return sets;
  endfunction

  // A lookup in the cycle of a clear sees the cleared entries or not, so no
  // lookup into a set with entries of the freed context is sent near a free.
  function automatic bit clear_conflict(int set, int c);
    foreach (free_cycles[i]) begin
      if (c >= free_cycles[i] - 1 && c <= free_cycles[i] + 2 && free_sets[i][set]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // lookup of an accepted position beat; returns the referenced slot on a hit, else -1
  function automatic int tag_lookup(producer p, int key, int slot, output bit evict);
    int set;
    int tag;
    int way;
    set = key & 63;
    tag = (key >> SET_W) & ((1 << TAG_W) - 1);
    evict = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (tag_valid[set][w] && tag_owner[set][w] == p.ctx && tag_value[set][w] == tag) return tag_slot[set][w];
    end
    way = -1;
    for (int w = 0; w < WAYS; w++) begin
      if (way < 0 && !tag_valid[set][w]) way = w;
    end
    if (way < 0) begin
      way = tag_pointer;
      evict = 1'b1;
      tag_pointer = (tag_pointer + 1) % WAYS;
    end
    tag_valid[set][way] = 1'b1;
    tag_owner[set][way] = p.ctx;
    tag_value[set][way] = tag;
    tag_slot[set][way] = slot;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // model flush at a reset
  function automatic void flush();
    foreach (prods[i]) begin
      if (!prods[i].released) prods[i].released = 1'b1;
    end
    to_allocate.delete();
    alloc_order.delete();
    request_q.delete();
    for (int x = 0; x < PRODUCERS; x++) begin
      ctx_holder[x] = null;
      ctx_free_from[x] = 0;
    end
    head = 0;
    used_slots = 0;
    returning_slots.delete();
    returning_cycle.delete();
    tag_clear_all();
    event_kind.delete();
    event_cycle.delete();
    evict_cycle.delete();
    free_cycles.delete();
    free_sets.delete();
    held = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // programs
  function automatic producer new_producer(int count);
    producer p;
    p = new(next_uid, count);
    next_uid++;
    prods.push_back(p);
    return p;
  endfunction

  function automatic int unique_key(producer p, int index);
    return ((p.uid & 20'h7FFFF) << SET_W) | (index & 63);
  endfunction

  function automatic void add_strip(producer p, int count, bit with_end);
    for (int i = 0; i < count; i++) p.add(ITEM_EMIT, unique_key(p, i), 0);
    if (with_end) p.add(ITEM_END, 0, 0);
  endfunction

  // random program: repeated keys, crowded sets, cuts, overflow, gaps and late ends
  function automatic void add_random(producer p, int emit_count, int cut_pct, int repeat_pct, int gap_pct);
    int keys[$];
    int key;
    for (int i = 0; i < emit_count; i++) begin
      if (chance(cut_pct)) p.add(ITEM_CUT, 0, 0);
      if (keys.size() > 0 && chance(repeat_pct)) begin
        if (chance(50)) key = keys[keys.size() - 1 - rnd(keys.size() < 3 ? keys.size() : 3)];
        else key = keys[rnd(keys.size())];
      end else begin
        if (chance(40)) key = (rnd(6) << SET_W) | rnd(3);
        else key = (((p.uid & 16'hFFFF) << 3 | rnd(8)) << SET_W) | rnd(64);
        keys.push_back(key);
      end
      p.add(ITEM_EMIT, key, chance(gap_pct) ? 1 + rnd(4) : 0);
      if (chance(3)) p.add(ITEM_WAIT, 0, rnd(20));
    end
    if (chance(cut_pct)) p.add(ITEM_CUT, 0, 0);
    if (chance(10)) p.add(ITEM_WAIT, 0, rnd(30));
    if (emit_count > 0 && chance(10)) p.add(ITEM_WAIT_SHOWN, 0, rnd(6));
    p.add(ITEM_END, 0, 0);
  endfunction

  // ------------------------------------------------------------------
  // observed cycle: inputs as driven and outputs before the edge
  always @(posedge clk) begin
    if (cyc >= 0) observe();
    cyc++;
  end

  function automatic int free_slots();
    return SLOTS - used_slots;
  endfunction

  function automatic int queued_requests(int c);
    int n;
    n = request_q.size();
    if (n > 0 && c >= request_q[0].request_cycle + 2 && c >= last_free + 1) n--;
    return n;
  endfunction

  function automatic void release_producer(producer p, int c);
    void'(request_q.pop_front());
    p.released = 1'b1;
    p.release_cycle = c;
    ctx_holder[p.ctx] = null;
    ctx_free_from[p.ctx] = c + 3;
    returning_slots.push_back(p.declared);
    returning_cycle.push_back(c + 3);
    void'(alloc_order.pop_front());
    while (free_cycles.size() > 0 && free_cycles[0] < c - 4) begin
      void'(free_cycles.pop_front());
      void'(free_sets.pop_front());
    end
    free_cycles.push_back(c);
    free_sets.push_back(context_sets(p.ctx));
    if (last_position >= c - 1 && clear_conflict(last_position_set, last_position)) fail($sformatf("bench: the position beat of cycle %0d looks up a set that the free of cycle %0d clears", last_position, c));
    tag_clear_context(p.ctx);
    last_free = c;
  endfunction

  function automatic void on_beat(int c);
    producer p;
    int x;
    bit evict;
    x = int'(wb_context);
    p = ctx_holder[x];
    if (p == null) begin
      fail($sformatf("bench: beat for context %0d, which holds no producer", x));
      return;
    end
    last_beat = c;
    case (wb_kind)
      KIND_POSITION: begin
        last_position = c;
        last_position_set = int'(wb_key) & 63;
        if (clear_conflict(last_position_set, c)) fail($sformatf("bench: the position beat of cycle %0d looks up a set that a free clears in the same cycles", c));
        p.position_key = int'(wb_key);
        if (!p.ended && p.stored() < p.declared) begin
          p.position_accepted = 1'b1;
          p.position_reference = tag_lookup(p, p.position_key, (p.base + p.stored()) % SLOTS, evict);
          event_kind.push_back(p.position_reference >= 0 ? 0 : 1);
          event_cycle.push_back(c);
          if (evict) evict_cycle.push_back(c);
        end else begin
          p.position_accepted = 1'b0;
          event_kind.push_back(2);
          event_cycle.push_back(c);
        end
      end
      KIND_ATTRIBUTE: begin
        if (p.position_accepted) begin
          p.em_key.push_back(p.position_key);
          p.em_reference.push_back(p.position_reference);
          p.em_cut.push_back(p.pending_cut);
          p.em_cycle.push_back(c);
          p.vertex_slot.push_back(-1);
          p.pending_cut = 1'b0;
        end
        p.position_accepted = 1'b0;
      end
      KIND_CUT: p.pending_cut = 1'b1;
      default: begin
        p.ended = 1'b1;
        p.end_cycle = c;
      end
    endcase
  endfunction

  function automatic string event_name(int k);
    case (k)
      0: return "st_hit";
      1: return "st_store";
      default: return "st_drop";
    endcase
  endfunction

  function automatic string outcome_name(bit miss);
    if (miss) return "new vertex";
    return "reference";
  endfunction

  function automatic void check_events(int c);
    bit seen [3];
    int kind;
    seen[0] = st_hit;
    seen[1] = st_store;
    seen[2] = st_drop;
    if (int'(st_hit) + int'(st_store) + int'(st_drop) > 1) fail($sformatf("two event pulses in one cycle: hit %0d store %0d drop %0d", st_hit, st_store, st_drop));
    for (int k = 0; k < 3; k++) begin
      if (!seen[k]) continue;
      if (event_kind.size() == 0) begin
        fail($sformatf("%s pulse with no position beat waiting for its outcome", event_name(k)));
        continue;
      end
      kind = event_kind.pop_front();
      if (kind != k) fail($sformatf("position beat of cycle %0d gave %s, expected %s", event_cycle[0], event_name(k), event_name(kind)));
      if (c <= event_cycle[0]) fail($sformatf("event pulse in cycle %0d for the position beat of cycle %0d", c, event_cycle[0]));
      void'(event_cycle.pop_front());
      if (k == 0) hits++;
      if (k == 1) stores++;
      if (k == 2) drops++;
    end
    if (st_evict) begin
      if (evict_cycle.size() == 0) fail("st_evict pulse with no insert into a full set");
      else begin
        if (c <= evict_cycle[0]) fail($sformatf("st_evict in cycle %0d for the position beat of cycle %0d", c, evict_cycle[0]));
        void'(evict_cycle.pop_front());
        evicts++;
      end
    end
    if (event_cycle.size() > 0 && c > event_cycle[0] + EVENT_BOUND) begin
      fail($sformatf("no event pulse for the position beat of cycle %0d", event_cycle[0]));
      void'(event_kind.pop_front());
      void'(event_cycle.pop_front());
    end
    if (evict_cycle.size() > 0 && c > evict_cycle[0] + EVENT_BOUND) begin
      fail($sformatf("no st_evict for the insert into a full set by the position beat of cycle %0d", evict_cycle[0]));
      void'(evict_cycle.pop_front());
    end
  endfunction

  function automatic void check_vertex(producer p, int index, int got, string which);
    if (p.vertex_slot[index] != got) fail($sformatf("context %0d (producer %0d) emission %0d: %s vertex %0d, expected %0d", p.ctx, p.uid, index, which, got, p.vertex_slot[index]));
  endfunction

  function automatic void check_record(int c);
    producer p;
    int k;
    int own;
    bit miss;
    bit swap;
    logic [REC_W-1:0] data;
    records++;
    if (request_q.size() == 0) begin
      fail("ro_ record with no release request outstanding");
      return;
    end
    p = request_q[0];
    k = p.out_next;

    // the extra empty record
    if (k >= p.stored()) begin
      if (!p.ended || p.end_cycle >= offer_start) fail($sformatf("context %0d (producer %0d): record %0d offered in cycle %0d before its emission or end marker was written", p.ctx, p.uid, k, offer_start));
      if (!ro_last || ro_tri_valid || ro_vtx_valid) fail($sformatf("context %0d (producer %0d): record after the final emission is not an empty last record (last %0d tri %0d vtx %0d)", p.ctx, p.uid, ro_last, ro_tri_valid, ro_vtx_valid));
      extra_records++;
      p.out_next++;
      release_producer(p, c);
      return;
    end

    // emission k
    if (p.em_cycle[k] >= offer_start) fail($sformatf("context %0d (producer %0d): record %0d offered in cycle %0d, its attribute beat came in cycle %0d", p.ctx, p.uid, k, offer_start, p.em_cycle[k]));
    own = (p.base + k) % SLOTS;
    miss = p.em_reference[k] < 0;
    p.vertex_slot[k] = miss ? own : p.em_reference[k];
    if (ro_vtx_valid != miss) fail($sformatf("context %0d (producer %0d) emission %0d: key %07x gave a %s, the tag model expects a %s", p.ctx, p.uid, k, p.em_key[k], outcome_name(ro_vtx_valid), outcome_name(miss)));
    if (ro_vtx_valid && miss) begin
      data = vertex_data(p.uid, p.em_key[k]);
      if (int'(ro_vtx_slot) != own) fail($sformatf("context %0d (producer %0d) emission %0d: new vertex at slot %0d, expected %0d", p.ctx, p.uid, k, ro_vtx_slot, own));
      if (ro_vtx_data !== data) fail($sformatf("context %0d (producer %0d) emission %0d: vertex data differs from the emission's beats", p.ctx, p.uid, k));
    end
    if (k == 0 || p.em_cut[k]) begin
      p.strip_length = 0;
      p.strip_triangles = 0;
    end
    p.strip_length++;
    if (ro_tri_valid != (p.strip_length >= 3)) fail($sformatf("context %0d (producer %0d) emission %0d: tri_valid %0d at strip position %0d", p.ctx, p.uid, k, ro_tri_valid, p.strip_length));
    if (ro_tri_valid && p.strip_length >= 3) begin
      swap = p.strip_triangles[0];
      check_vertex(p, k, int'(ro_tri_slot2), "third");
      if (swap) begin
        check_vertex(p, k - 2, int'(ro_tri_slot1), "second");
        check_vertex(p, k - 1, int'(ro_tri_slot0), "first");
      end else begin
        check_vertex(p, k - 2, int'(ro_tri_slot0), "first");
        check_vertex(p, k - 1, int'(ro_tri_slot1), "second");
      end
      p.strip_triangles++;
    end
    p.out_next++;

    // last record
    if (ro_last) begin
      if (!p.ended || p.end_cycle >= c || k != p.stored() - 1) fail($sformatf("context %0d (producer %0d): ro_last on record %0d, %0d stored, end marker %s", p.ctx, p.uid, k, p.stored(), p.ended ? $sformatf("in cycle %0d", p.end_cycle) : "not sent"));
      if (p.ended && p.end_cycle >= offer_start) late_marks++;
      release_producer(p, c);
    end else if (p.ended && k == p.stored() - 1 && c >= p.end_cycle + LAST_BOUND) begin
      fail($sformatf("context %0d (producer %0d): final record left in cycle %0d without ro_last, its end marker came in cycle %0d", p.ctx, p.uid, c, p.end_cycle));
    end
  endfunction

  // a record that has been ready for a while must be offered while ro_ready stays high
  function automatic void check_idle(int c);
    producer p;
    int k;
    bit due;
    if (request_q.size() == 0 || c < reset_end + 20) return;
    if (ready_low_last > c - 5 || last_beat > c - 7) return;
    p = request_q[0];
    if (p.request_cycle > c - READY_BOUND) return;
    k = p.out_next;
    due = 1'b0;
    if (k < p.stored()) due = p.em_cycle[k] <= c - READY_BOUND;
    else if (p.ended) due = p.end_cycle <= c - READY_BOUND;
    if (!due) return;
    idle_checks++;
    if (!ro_valid) fail($sformatf("ro_valid low in cycle %0d while record %0d of context %0d (producer %0d) has been ready since cycle %0d", c, k, p.ctx, p.uid, k < p.stored() ? p.em_cycle[k] : p.end_cycle));
  endfunction

  function automatic void observe();
    int c;
    logic [3+4*SLOT_W+REC_W-1:0] payload;
    c = cyc;

    // reset, one cycle late inside the slice
    rst_seen = rst_prev;
    rst_prev = rst_n;
    while (returning_cycle.size() > 0 && c >= returning_cycle[0]) begin
      used_slots -= returning_slots.pop_front();
      void'(returning_cycle.pop_front());
    end
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_start = c;
      reset_count++;
      flush();
    end
    if (rst_n && in_reset) begin
      in_reset = 1'b0;
      reset_end = c;
    end
    if (!rst_n || !rst_seen) begin
      if (ro_valid && c >= reset_start + 2) fail("ro_valid high while the slice is in reset");
      if ((st_hit || st_store || st_drop || st_evict) && c >= reset_start + 3) fail("event pulse while the slice is in reset");
      held = 1'b0;
      ready_low_last = c;
      last_progress = c;
      return;
    end

    // inputs of this cycle
    if (al_valid) begin
      producer p;
      p = to_allocate.pop_front();
      p.allocated = 1'b1;
      p.alloc_cycle = c;
      p.ctx = int'(al_context);
      p.base = head;
      head = (head + p.declared) % SLOTS;
      used_slots += p.declared;
      ctx_holder[p.ctx] = p;
      alloc_order.push_back(p);
      last_progress = c;
    end
    if (rl_valid) begin
      producer p;
      p = ctx_holder[int'(rl_context)];
      p.requested = 1'b1;
      p.request_cycle = c;
      request_q.push_back(p);
      if (queued_requests(c) > queued_max) queued_max = queued_requests(c);
      if (request_q.size() > RELEASE_QUEUE) deep_requests++;
      last_progress = c;
    end
    if (wb_valid) begin
      on_beat(c);
      last_progress = c;
    end

    check_events(c);

    // release stream
    payload = {ro_tri_valid, ro_vtx_valid, ro_tri_slot0, ro_tri_slot1, ro_tri_slot2, ro_vtx_slot, ro_vtx_data, 1'b0};
    if (!ro_ready) ready_low_last = c;
    if (held) begin
      if (!ro_valid) fail("ro_valid fell before the record was taken");
      else if (payload !== held_payload) fail("ro_ payload changed while the record waited for ro_ready");
      else if (held_last && !ro_last) fail("ro_last fell while the record waited for ro_ready");
    end
    if (ro_valid && !held) offer_start = c;
    if (ro_valid && request_q.size() > 0) request_q[0].shown = 1'b1;
    if (ro_valid && ro_ready) begin
      check_record(c);
      last_progress = c;
      held = 1'b0;
    end else begin
      held = ro_valid;
      held_payload = payload;
      held_last = ro_last;
    end
    check_idle(c);

    if (c > max_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      $finish;
    end
    if (c - last_progress > 3000) begin
      fail($sformatf("watchdog: nothing moved for 3000 cycles (%0d requested, %0d allocated, %0d to allocate)", request_q.size(), alloc_order.size(), to_allocate.size()));
      foreach (alloc_order[i]) begin
        producer p;
        p = alloc_order[i];
        $display("  context %0d producer %0d: declared %0d, item %0d of %0d, %0d stored, %0d taken, requested %0d, ended %0d", p.ctx, p.uid, p.declared, p.next_item, p.items.size(), p.stored(), p.out_next, p.requested, p.ended);
      end
      $display("  ro_valid %0d ro_last %0d, %0d event pulses expected", ro_valid, ro_last, event_cycle.size());
      $finish;
    end
  endfunction

  // ------------------------------------------------------------------
  // driver: inputs for this cycle, after the outputs have settled
  always @(negedge clk) begin
    if (cyc >= 0) drive();
  end

  function automatic bit writable(producer p, int c);
    if (!p.allocated || p.alloc_cycle >= c || p.released) return 1'b0;
    if (p.next_item >= p.items.size() || c < p.hold_until) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive();
    int c;
    bit take;
    logic [63:0] freeing;
    producer writer;
    producer candidates[$];
    c = cyc;
    wb_valid = 1'b0;
    al_valid = 1'b0;
    rl_valid = 1'b0;

    if (reset_request || !rst_n || !rst_prev) begin
      ro_ready = 1'b0;
      return;
    end

    // release stream; a last record waits a cycle after a lookup into a set that its free clears
    take = ready_hold ? 1'b0 : chance(ready_pct);
    freeing = '0;
    if (ro_valid && ro_last && request_q.size() > 0) freeing = context_sets(request_q[0].ctx);
    if (take && ro_valid && ro_last && last_position >= c - 1 && freeing[last_position_set]) take = 1'b0;
    ro_ready = take;
    if (!(take && ro_valid && ro_last)) freeing = '0;

    // allocation
    if (to_allocate.size() > 0 && chance(alloc_pct) && to_allocate[0].declared <= free_slots()) begin
      int free_ctx[$];
      for (int x = 0; x < PRODUCERS; x++) if (ctx_holder[x] == null && c >= ctx_free_from[x]) free_ctx.push_back(x);
      if (free_ctx.size() > 0) begin
        al_valid = 1'b1;
        al_context = CTX_W'(free_ctx[rnd(free_ctx.size())]);
        al_count = COUNT_W'(to_allocate[0].declared);
      end
    end

    // release request for the oldest allocation not yet requested
    foreach (alloc_order[i]) begin
      producer p;
      p = alloc_order[i];
      if (p.requested) continue;
      if (p.alloc_cycle < c && chance(request_pct) && (!request_after_end || p.ended || waits_shown(p))) begin
        if (deep_queue ? queued_requests(c) < RELEASE_QUEUE : request_q.size() < RELEASE_QUEUE) begin
          rl_valid = 1'b1;
          rl_context = CTX_W'(p.ctx);
        end
      end
      break;
    end

    // write beat: the attribute beat of an open emission, else any producer's next item
    writer = null;
    foreach (alloc_order[i]) if (alloc_order[i].mid_emission) writer = alloc_order[i];
    if (writer != null) begin
      if (c >= writer.hold_until) begin
        item_t it;
        it = writer.items[writer.next_item];
        wb_valid = 1'b1;
        wb_kind = KIND_ATTRIBUTE;
        wb_context = CTX_W'(writer.ctx);
        wb_key = KEY_W'($urandom);
        wb_data = vertex_data(writer.uid, it.key) >> BEAT_W;
        writer.mid_emission = 1'b0;
        writer.next_item++;
      end
      return;
    end
    if (!chance(beat_pct)) return;
    foreach (alloc_order[i]) begin
      producer p;
      p = alloc_order[i];
      while (writable(p, c) && (p.items[p.next_item].kind == ITEM_WAIT || p.items[p.next_item].kind == ITEM_WAIT_SHOWN)) begin
        if (p.items[p.next_item].kind == ITEM_WAIT) begin
          p.hold_until = c + p.items[p.next_item].gap;
          p.next_item++;
        end else if (p.shown) begin
          p.hold_until = c + p.items[p.next_item].gap;
          p.next_item++;
        end else begin
          break;
        end
      end
      if (!writable(p, c)) continue;
      if (p.items[p.next_item].kind == ITEM_WAIT_SHOWN) continue;
      if (p.items[p.next_item].kind == ITEM_EMIT) begin
        int set;
        set = p.items[p.next_item].key & 63;
        if (freeing[set] || clear_conflict(set, c) || clear_conflict(set, c - 1)) continue;
      end
      if (writer_focus >= 0 && p.uid != writer_focus && writable_focus(c)) continue;
      candidates.push_back(p);
    end
    if (candidates.size() == 0) return;
    writer = candidates[rnd(candidates.size())];
    begin
      item_t it;
      it = writer.items[writer.next_item];
      wb_valid = 1'b1;
      wb_context = CTX_W'(writer.ctx);
      wb_key = KEY_W'($urandom);
      wb_data = {$urandom, $urandom, $urandom, $urandom};
      case (it.kind)
        ITEM_EMIT: begin
          wb_kind = KIND_POSITION;
          wb_key = KEY_W'(it.key);
          wb_data = vertex_data(writer.uid, it.key);
          writer.mid_emission = 1'b1;
          writer.hold_until = c + 1 + it.gap;
        end
        ITEM_CUT: begin
          wb_kind = KIND_CUT;
          writer.next_item++;
        end
        default: begin
          wb_kind = KIND_END;
          writer.next_item++;
        end
      endcase
    end
  endfunction

  function automatic bit waits_shown(producer p);
    return p.next_item < p.items.size() && p.items[p.next_item].kind == ITEM_WAIT_SHOWN;
  endfunction

  function automatic bit writable_focus(int c);
    foreach (alloc_order[i]) begin
      if (alloc_order[i].uid == writer_focus) return writable(alloc_order[i], c) && alloc_order[i].items[alloc_order[i].next_item].kind == ITEM_EMIT;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // scenario helpers
  // The scenario resumes a quarter period after the edge, once the edge's
  // checks have run and before the driver sets the next inputs.
  task automatic tick(int n);
    repeat (n) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic reset_slice(int cycles);
    @(posedge clk);
    reset_request = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    reset_request = 1'b0;
  endtask

  function automatic bit quiet();
    return to_allocate.size() == 0 && alloc_order.size() == 0 && request_q.size() == 0;
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = cyc;
    while (!quiet()) begin
      if (cyc - start > limit) begin
        fail($sformatf("drain: %0d producers still allocated after %0d cycles (%0d requested)", alloc_order.size(), limit, request_q.size()));
        return;
      end
      tick(1);
    end
    tick(4);
  endtask

  // the oldest allocation that has not been released
  function automatic producer oldest();
    if (alloc_order.size() == 0) return null;
    return alloc_order[0];
  endfunction

  // ------------------------------------------------------------------
  // runs
  // Requests queue behind the context under release: ro_ready is held low
  // while the first producer's records wait, and up to four more producers
  // are requested behind it. The first eight rounds send five requests each,
  // so the fourth queued request lands on every entry of the request queue.
  task automatic run_queue();
    deep_queue = 1'b1;
    for (int round = 0; round < 24; round++) begin
      producer first;
      int behind;
      ready_hold = 1'b1;
      request_pct = 100;
      first = new_producer(4 + rnd(12));
      add_strip(first, first.declared - rnd(3), 1'b1);
      to_allocate.push_back(first);
      behind = round < 8 ? RELEASE_QUEUE : 1 + rnd(RELEASE_QUEUE);
      for (int i = 0; i < behind; i++) begin
        producer p;
        p = new_producer(1 + rnd(6));
        if (chance(20)) p.add(ITEM_END, 0, 0);
        else add_random(p, 1 + rnd(p.declared + 1), 10, 20, 0);
        to_allocate.push_back(p);
      end
      tick(60 + rnd(40));
      if (queued_requests(cyc) < behind) fail($sformatf("queue round %0d: only %0d of %0d requests queued behind the first", round, queued_requests(cyc), behind));
      ready_hold = 1'b0;
      ready_pct = round % 3 == 0 ? 100 : 50 + rnd(50);
      wait_quiet(4000);
    end
  endtask

  // End markers that come while the output queue holds records of two
  // contexts: the first producer has ended, the second one's end marker
  // follows while ro_ready is low, so its final record must be marked last
  // where it waits.
  task automatic run_late_end();
    deep_queue = 1'b0;
    request_pct = 100;
    for (int round = 0; round < 48; round++) begin
      producer first;
      producer second;
      int wait_cycles;
      ready_hold = 1'b1;
      first = new_producer(1 + rnd(3));
      add_strip(first, 1 + rnd(first.declared), 1'b1);
      second = new_producer(1 + rnd(3));
      add_strip(second, round % 5 == 4 ? 0 : 1 + rnd(second.declared), 1'b0);
      to_allocate.push_back(first);
      to_allocate.push_back(second);
      if (round % 3 == 2) begin
        producer third;
        third = new_producer(1 + rnd(2));
        add_strip(third, third.declared, 1'b0);
        to_allocate.push_back(third);
        tick(30);
        second.add(ITEM_END, 0, 0);
        tick(10 + rnd(4));
        third.add(ITEM_END, 0, 0);
      end else begin
        tick(30 + rnd(8));
        second.add(ITEM_END, 0, 0);
      end
      wait_cycles = round % 4 == 3 ? rnd(LAST_BOUND) : LAST_BOUND + rnd(12);
      tick(wait_cycles);
      ready_hold = 1'b0;
      ready_pct = round % 2 == 0 ? 100 : 60;
      wait_quiet(2000);
    end
  endtask

  // Part-used segments released back to back while another context is
  // written in every cycle, so that the release read takes one bank pair in
  // two cycles running while a record for that pair waits.
  task automatic run_partused();
    deep_queue = 1'b1;
    for (int round = 0; round < 16; round++) begin
      producer writer;
      ready_hold = 1'b0;
      ready_pct = 100;
      request_pct = 0;
      for (int i = 0; i < 5; i++) begin
        producer p;
        p = new_producer(2 + rnd(6));
        add_strip(p, p.declared - 1 - rnd(p.declared > 2 ? 2 : 1), 1'b1);
        to_allocate.push_back(p);
      end
      tick(60);
      writer = new_producer(MAX_EMIT);
      add_strip(writer, MAX_EMIT, 1'b1);
      to_allocate.push_back(writer);
      writer_focus = writer.uid;
      tick(2 + rnd(6));
      request_pct = 100;
      wait_quiet(3000);
      writer_focus = -1;
    end
  endtask

  // random producers, keys, cuts, overflow, gaps, ro_ready and resets
  task automatic run_random();
    deep_queue = seed % 2 == 1;
    for (int phase = 0; phase < 10; phase++) begin
      ready_hold = 1'b0;
      ready_pct = seed % 2 == 0 ? 40 + rnd(60) : 80 + rnd(21);
      beat_pct = 50 + rnd(51);
      alloc_pct = 20 + rnd(80);
      request_pct = 10 + rnd(90);
      request_after_end = chance(30);
      for (int i = 0; i < 12; i++) begin
        producer p;
        p = new_producer(1 + rnd(phase % 2 ? 64 : 12));
        add_random(p, rnd(p.declared + 3), 12, 25, 15);
        to_allocate.push_back(p);
      end
      if (phase == 4 || phase == 7) begin
        tick(100 + rnd(400));
        reset_slice(8 + rnd(4));
        if (phase == 7) tick(rnd(2));
      end else begin
        wait_quiet(8000);
      end
    end
    wait_quiet(8000);
  endtask

  // ------------------------------------------------------------------
  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int x = 0; x < PRODUCERS; x++) begin
      ctx_holder[x] = null;
      ctx_free_from[x] = 0;
    end
    tag_clear_all();
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // reset from the start state
    reset_request = 1'b1;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reset_request = 1'b0;

    case (test_name)
      "queue": run_queue();
      "late_end": run_late_end();
      "partused": run_partused();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(8000);
    tick(10);
    if (event_cycle.size() > 0 || evict_cycle.size() > 0) fail($sformatf("%0d event pulses still expected at the end", event_cycle.size() + evict_cycle.size()));
    $display("run %s: %0d records (%0d empty last records, %0d marked last while offered), %0d cycles, %0d resets", test_name, records, extra_records, late_marks, cyc, reset_count);
    $display("run %s: %0d hits, %0d stores, %0d drops, %0d evictions; at most %0d requests queued, %0d requests with more than %0d outstanding; %0d cycles held to one record a cycle", test_name, hits, stores, drops, evicts, queued_max, deep_requests, RELEASE_QUEUE, idle_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
