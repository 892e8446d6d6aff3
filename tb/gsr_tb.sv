`timescale 1ns/1ps
// Self-checking top-level testbench of gsr_top
module gsr_tb;
  import gsr_pkg::*;
  import gsr_tb_pkg::*;

  localparam int HIST = 8192;
  localparam int LATENCY_BOUND = 12;
  localparam int MAX_ERRORS = 20;
  localparam logic [31:0] ID_VALUE = 32'h47535201;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_HIT = 8'h10;
  localparam logic [7:0] REG_STORE = 8'h14;
  localparam logic [7:0] REG_DROP = 8'h18;
  localparam logic [7:0] REG_EVICT = 8'h1C;
  localparam logic [7:0] REG_VERTEX = 8'h20;
  localparam logic [7:0] REG_TRIANGLE = 8'h24;

  // clocks, resets and test pins
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic scan_in = 1'b0;
  logic scan_out;

  // launch port
  logic ln_valid = 1'b0;
  logic ln_ready;
  logic [COUNT_W-1:0] ln_count = '0;
  logic [PID_W-1:0] ln_producer;

  // write ports
  logic wr_valid [4] = '{default: 1'b0};
  logic wr_ready [4];
  logic [1:0] wr_kind [4] = '{default: 2'd0};
  logic [PID_W-1:0] wr_producer [4] = '{default: '0};
  logic [KEY_W-1:0] wr_key [4] = '{default: '0};
  logic [BEAT_W-1:0] wr_data [4] = '{default: '0};

  // output port
  logic out_valid;
  logic out_ready = 1'b0;
  logic [PID_W-1:0] out_producer;
  logic out_last;
  logic out_tri_valid;
  logic [GSLOT_W-1:0] out_tri_vertex0;
  logic [GSLOT_W-1:0] out_tri_vertex1;
  logic [GSLOT_W-1:0] out_tri_vertex2;
  logic out_vtx_valid;
  logic [GSLOT_W-1:0] out_vtx_slot;
  logic [REC_W-1:0] out_vtx_data;

  // register port
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  gsr_top dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ln_valid        (ln_valid),
    .ln_ready        (ln_ready),
    .ln_count        (ln_count),
    .ln_producer     (ln_producer),
    .wr0_valid       (wr_valid[0]),
    .wr0_ready       (wr_ready[0]),
    .wr0_kind        (wr_kind[0]),
    .wr0_producer    (wr_producer[0]),
    .wr0_key         (wr_key[0]),
    .wr0_data        (wr_data[0]),
    .wr1_valid       (wr_valid[1]),
    .wr1_ready       (wr_ready[1]),
    .wr1_kind        (wr_kind[1]),
    .wr1_producer    (wr_producer[1]),
    .wr1_key         (wr_key[1]),
    .wr1_data        (wr_data[1]),
    .wr2_valid       (wr_valid[2]),
    .wr2_ready       (wr_ready[2]),
    .wr2_kind        (wr_kind[2]),
    .wr2_producer    (wr_producer[2]),
    .wr2_key         (wr_key[2]),
    .wr2_data        (wr_data[2]),
    .wr3_valid       (wr_valid[3]),
    .wr3_ready       (wr_ready[3]),
    .wr3_kind        (wr_kind[3]),
    .wr3_producer    (wr_producer[3]),
    .wr3_key         (wr_key[3]),
    .wr3_data        (wr_data[3]),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_producer    (out_producer),
    .out_last        (out_last),
    .out_tri_valid   (out_tri_valid),
    .out_tri_vertex0 (out_tri_vertex0),
    .out_tri_vertex1 (out_tri_vertex1),
    .out_tri_vertex2 (out_tri_vertex2),
    .out_vtx_valid   (out_vtx_valid),
    .out_vtx_slot    (out_vtx_slot),
    .out_vtx_data    (out_vtx_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cyc = 0;
  int hcyc = 0;
  int max_cycles = 100000;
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

  // ------------------------------------------------------------------
  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // the fabric clock starts at an offset that no clock edge shares
  initial begin
    #0.3137;
    forever begin
      #1.25 hclk = ~hclk;
    end
  end

  // ------------------------------------------------------------------
  // scoreboard state
  producer prods[$];
  int order_q[$];
  producer launch_q[$];
  int port_q [4][$];

  // core reset tracking
  bit in_reset = 1'b1;
  int core_age = 0;
  int reset_low_edges = 0;
  int reset_count = 0;
  bit first_launch = 1'b1;
  real reset_fall_ns [$];
  real reset_rise_ns [$];

  // ring and context model
  int head [SLICES] = '{default: 0};
  int ctx_uid [SLICES][PRODUCERS];
  int ctx_free_from [SLICES][PRODUCERS];
  int hold_q [SLICES][$];
  int last_launch_slice = 0;
  int last_launch_edge = -10;
  bit definite_hist [4] = '{default: 1'b0};

  // primitive setup's copy of each vertex
  int pset_uid [int];
  int pset_idx [int];

  // tag pressure
  int live_pairs [SLICES][64];
  int set_users [SLICES][64];
  int last_pressure [SLICES][64];
  bit evict_inexact = 1'b0;
  int evict_hi = 0;
  int evict_exact = 0;

  // launch allocator model: state after the launches and releases that ln_ready already reflects
  int returning_q[$];
  int alloc_free [SLICES];
  bit alloc_busy [SLICES][PRODUCERS];
  int alloc_last = SLICES - 1;
  bit alloc_pending = 1'b0;
  int alloc_pending_edge = 0;
  int alloc_pending_slice = 0;
  int alloc_pending_context = 0;
  int alloc_pending_count = 0;
  int try_free [SLICES];
  bit try_busy [SLICES][PRODUCERS];
  int alloc_records = 0;
  int taken_hist [8] = '{default: 0};
  bit ready_hist [8] = '{default: 1'b0};
  int launch_checks = 0;
  int launch_checks_full = 0;

  // reuse tag store model, exact while each slice sees its lookups in port order
  bit tag_valid [SLICES][64][WAYS];
  int tag_owner [SLICES][64][WAYS];
  int tag_value [SLICES][64][WAYS];
  int tag_slot [SLICES][64][WAYS];
  int tag_pointer [SLICES];
  bit tag_exact [SLICES];
  bit tag_sweeping = 1'b0;
  int tag_evicts = 0;
  bit tag_evicts_exact = 1'b1;
  int tag_checks = 0;

  // counters since the last clear or core reset
  int c_vtx = 0;
  int c_tri = 0;
  int c_hit = 0;
  int c_store = 0;
  int c_stored_in = 0;
  int c_drop = 0;
  int c_launch = 0;
  int c_release = 0;
  int c_end = 0;
  int epoch_edge = 0;
  localparam int H_VTX = 0;
  localparam int H_TRI = 1;
  localparam int H_HIT = 2;
  localparam int H_STORE = 3;
  localparam int H_STORED_IN = 4;
  localparam int H_DROP = 5;
  localparam int H_LAUNCH = 6;
  localparam int H_RELEASE = 7;
  localparam int H_END = 8;
  int history [9][HIST];

  // LAUNCH_ENABLE as the bench knows it
  bit le_val = 1'b1;
  bit le_busy = 1'b0;
  bit le_unknown = 1'b0;
  int le_known_from = 0;

  // output monitor
  bit ov_pending = 1'b0;
  int ov_first = 0;
  logic [PID_W+3+4*GSLOT_W+REC_W-1:0] ov_cap;
  int last_ready_low = 0;
  int oldest_latency_max = 0;
  int oldest_latency_count = 0;
  int records_total = 0;

  // workload window
  bit window_on = 1'b0;
  int window_start = 0;
  int window_len = 4096;
  int window_vtx = 0;
  int window_tri = 0;
  bit window_done = 1'b0;
  realtime window_start_ns = 0;
  realtime window_end_ns = 0;

  // output rate over stored producers
  bit rate_on = 1'b0;
  bit rate_seen = 1'b0;
  int rate_first = 0;
  int rate_last = 0;
  int rate_records = 0;
  int rate_gaps = 0;
  string rate_pattern = "";

  // core clock phase for the register-read race
  realtime clk_rise_ns = 0;

  // knobs of the drivers
  int launch_gap_pct = 0;
  int idle_pct [4] = '{default: 0};
  int beat_gap_pct = 0;
  bit interleave = 1'b1;
  int port_policy = 0;
  int out_mode = 0;
  int out_ready_pct = 100;
  int build_mode = 0;
  int next_uid = 0;
  int rr_port = 0;
  int slice_launches [SLICES] = '{default: 0};
  int special_slice = -1;
  bit special_done = 1'b0;

  // directed tag sweeps: programs waiting for the producer that lands in each slice
  producer sweep_queue [SLICES][$];

  // round-robin phase: an empty oldest producer and three streaming producers in every slice
  int fair_holder = -1;
  int fair_count [SLICES] = '{default: 0};
  int fair_uids [$];

  // write port drivers
  bit wv [4] = '{default: 1'b0};
  logic [1:0] wk [4] = '{default: 2'd0};
  int wuid [4] = '{default: 0};
  logic [KEY_W-1:0] wkey [4] = '{default: '0};
  logic [BEAT_W-1:0] wdat [4] = '{default: '0};
  int wphase [4] = '{default: 0};
  int wgap [4] = '{default: 0};
  int wrr [4] = '{default: 0};
  bit lv = 1'b0;
  bit ordrv = 1'b0;

  // ------------------------------------------------------------------
  // ring and context model
  function automatic bit ctx_possible(int s, int x);
    int u;
    u = ctx_uid[s][x];
    if (u < 0) return 1'b1;
    return prods[u].ended;
  endfunction

  function automatic bit ctx_definite(int s, int x);
    return ctx_uid[s][x] < 0 && cyc >= ctx_free_from[s][x];
  endfunction

  function automatic int slots_possible(int s);
    int held;
    held = 0;
    foreach (hold_q[s][i]) begin
      if (!prods[hold_q[s][i]].ended) held += prods[hold_q[s][i]].declared;
    end
    return SLOTS - held;
  endfunction

  function automatic int slots_definite(int s);
    int held;
    producer p;
    held = 0;
    foreach (hold_q[s][i]) begin
      p = prods[hold_q[s][i]];
      if (!(p.released && cyc >= p.release_edge + 3)) held += p.declared;
    end
    return SLOTS - held;
  endfunction

  function automatic bit slice_possible(int s);
    bit any;
    any = 1'b0;
    for (int x = 0; x < PRODUCERS; x++) if (ctx_possible(s, x)) any = 1'b1;
    return any && slots_possible(s) >= MAX_EMIT;
  endfunction

  function automatic bit slice_definite(int s);
    bit any;
    any = 1'b0;
    for (int x = 0; x < PRODUCERS; x++) if (ctx_definite(s, x)) any = 1'b1;
    return any && slots_definite(s) >= MAX_EMIT;
  endfunction

  function automatic int live_count();
    return order_q.size();
  endfunction

  function automatic bit le_sure();
    return !le_busy && !le_unknown && cyc >= le_known_from;
  endfunction

  // ------------------------------------------------------------------
  // launch allocator model
  function automatic void return_slots(producer p);
    if (p.slots_returned) return;
    p.slots_returned = 1'b1;
    alloc_busy[p.slice][p.ctx] = 1'b0;
    alloc_free[p.slice] += p.declared;
  endfunction

  function automatic void launch_predict(output bit found, output int pid);
    found = 1'b0;
    pid = 0;
    for (int step = 1; step <= SLICES && !found; step++) begin
      int t;
      bit any;
      t = (alloc_last + step) % SLICES;
      any = 1'b0;
      for (int x = 0; x < PRODUCERS; x++) if (!try_busy[t][x]) any = 1'b1;
      if (any && try_free[t] >= MAX_EMIT) begin
        found = 1'b1;
        pid = t << CTX_W;
        for (int x = PRODUCERS - 1; x >= 0; x--) if (!try_busy[t][x]) pid = (t << CTX_W) | x;
      end
    end
  endfunction

  // A launch is seen by ln_ready from the second edge after its transfer, and a release three cycles
  // after its record marked last left the slice. The output register and its skid buffer hold at
  // most two records, so that record left no earlier than the edge that took the record two places
  // before it, and no later than the cycle before it reached the output. With out_ready high for
  // three edges it left exactly one cycle before. Where the release is still open, every answer
  // that some prefix of the open releases gives is accepted, and the answer seen settles them.
  // Producers taken at the output in the last cycle can still be open, so they lead the list.
  function automatic void check_launch_port();
    int first;
    int records;
    int limit;
    bit ready_run;
    bit found;
    bit match;
    bit near_full;
    int pid;
    int open_q[$];
    string seen;
    producer p;

    while (returning_q.size() > 0 && (prods[returning_q[0]].slots_returned || cyc >= prods[returning_q[0]].release_edge + 2))
      return_slots(prods[returning_q.pop_front()]);
    if (alloc_pending && alloc_pending_edge <= cyc - 2) begin
      alloc_busy[alloc_pending_slice][alloc_pending_context] = 1'b1;
      alloc_free[alloc_pending_slice] -= alloc_pending_count;
      alloc_last = alloc_pending_slice;
      alloc_pending = 1'b0;
    end
    if (alloc_pending) return;

    for (int s = 0; s < SLICES; s++) begin
      try_free[s] = alloc_free[s];
      for (int x = 0; x < PRODUCERS; x++) try_busy[s][x] = alloc_busy[s][x];
    end
    limit = taken_hist[(cyc - 3) % 8] + 1;
    ready_run = ready_hist[(cyc - 2) % 8] && ready_hist[(cyc - 3) % 8] && ready_hist[(cyc - 4) % 8];
    first = alloc_records - ((order_q.size() > 0) ? prods[order_q[0]].out_next : 0);
    foreach (returning_q[i]) begin
      first -= prods[returning_q[i]].out_next;
      open_q.push_back(returning_q[i]);
    end
    foreach (order_q[i]) open_q.push_back(order_q[i]);
    match = 1'b0;
    seen = "";
    for (int k = 0; k <= open_q.size(); k++) begin
      if (k == 0 || !prods[open_q[k - 1]].slots_returned) begin
        launch_predict(found, pid);
        seen = {seen, found ? $sformatf(" %0d:%0d", pid >> CTX_W, pid % PRODUCERS) : " none"};
        if (!ln_ready && (!le_sure() || !le_val || !found)) match = 1'b1;
        if (ln_ready && found && int'(ln_producer) == pid && (!le_sure() || le_val)) match = 1'b1;
      end
      if (match) begin
        // the answer shows that the releases before it have reached the allocator
        for (int i = 0; i < k; i++) return_slots(prods[open_q[i]]);
        break;
      end
      if (k == open_q.size()) break;

      // the next release in launch order, if it can have been seen already
      p = prods[open_q[k]];
      records = p.released ? p.out_next : ((p.stored() > 0) ? p.stored() : 1);
      if (!p.slots_returned) begin
        if (!p.ended || ready_run || first + records - 1 > limit) break;
        try_busy[p.slice][p.ctx] = 1'b0;
        try_free[p.slice] += p.declared;
      end
      first += records;
    end
    launch_checks++;
    near_full = 1'b0;
    for (int s = 0; s < SLICES; s++) if (alloc_free[s] < MAX_EMIT) near_full = 1'b1;
    if (near_full) launch_checks_full++;
    if (!match) begin
      fail($sformatf("launch port shows ready %0d producer %0d:%0d, the allocator model expects (slice:context)%s with LAUNCH_ENABLE %0d%s (free slots %0d %0d %0d %0d, last slice %0d)",
                     ln_ready, ln_producer[PID_W-1:CTX_W], ln_producer[CTX_W-1:0], seen, le_val, le_sure() ? "" : " not settled",
                     alloc_free[0], alloc_free[1], alloc_free[2], alloc_free[3], alloc_last));
    end
  endfunction

  // ------------------------------------------------------------------
  // reuse tag store model
  function automatic void tag_lose(int s, string why);
    if (!tag_exact[s]) return;
    tag_exact[s] = 1'b0;
    tag_evicts_exact = 1'b0;
    if (tag_sweeping) fail($sformatf("tag model of slice %0d lost the lookup order in a directed sweep: %s", s, why));
  endfunction

  function automatic void tag_clear_context(int s, int x);
    for (int t = 0; t < 64; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (tag_valid[s][t][w] && tag_owner[s][t][w] == x) tag_valid[s][t][w] = 1'b0;
      end
    end
  endfunction

  // victim way; with releasing set, entries of ended producers that are not yet released count as cleared
  function automatic int tag_victim(int s, int set, int own_context, bit releasing, output bit evict);
    for (int w = 0; w < WAYS; w++) begin
      bit valid;
      int holder;
      valid = tag_valid[s][set][w];
      if (valid && releasing && tag_owner[s][set][w] != own_context) begin
        holder = ctx_uid[s][tag_owner[s][set][w]];
        if (holder >= 0 && prods[holder].ended) valid = 1'b0;
      end
      if (!valid) begin
        evict = 1'b0;
        return w;
      end
    end
    evict = 1'b1;
    return tag_pointer[s];
  endfunction

  function automatic void tag_lookup(producer p, int n);
    int s;
    int set;
    int tag;
    int way;
    int other_way;
    bit evict;
    bit other_evict;
    producer q;
    s = p.slice;
    set = p.pos_key & 63;
    tag = (p.pos_key >> SET_W) & ((1 << TAG_W) - 1);

    // two ports writing one slice leave the order of its lookups open
    foreach (order_q[i]) begin
      q = prods[order_q[i]];
      if (q.uid != p.uid && q.slice == s && q.port != n && q.wrote_position)
        tag_lose(s, $sformatf("producers %0d and %0d write it from ports %0d and %0d", p.pid, q.pid, n, q.port));
    end
    p.wrote_position = 1'b1;
    p.pending_hit = -1;
    if (!tag_exact[s] || p.emitted >= p.declared) return;

    for (int w = 0; w < WAYS; w++) begin
      if (tag_valid[s][set][w] && tag_owner[s][set][w] == p.ctx && tag_value[s][set][w] == tag) begin
        p.pending_hit = 1;
        p.pending_slot = (s << SLOT_W) | tag_slot[s][set][w];
        return;
      end
    end

    way = tag_victim(s, set, p.ctx, 1'b0, evict);
    other_way = tag_victim(s, set, p.ctx, 1'b1, other_evict);
    if (way != other_way || evict != other_evict) begin
      tag_lose(s, $sformatf("an insert into set %0d meets the clear of a producer under release", set));
      return;
    end
    if (evict) begin
      tag_pointer[s] = (tag_pointer[s] + 1) % WAYS;
      tag_evicts++;
    end
    tag_valid[s][set][way] = 1'b1;
    tag_owner[s][set][way] = p.ctx;
    tag_value[s][set][way] = tag;
    tag_slot[s][set][way] = (p.base + p.emitted) % SLOTS;
    p.pending_hit = 0;
  endfunction

  // ------------------------------------------------------------------
  // model flush at a core reset
  function automatic void flush_core();
    order_q.delete();
    launch_q.delete();
    for (int n = 0; n < 4; n++) begin
      port_q[n].delete();
      wphase[n] = 0;
      wv[n] = 1'b0;
    end
    lv = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      head[s] = 0;
      hold_q[s].delete();
      for (int x = 0; x < PRODUCERS; x++) begin
        ctx_uid[s][x] = -1;
        ctx_free_from[s][x] = 0;
      end
      for (int t = 0; t < 64; t++) begin
        live_pairs[s][t] = 0;
        set_users[s][t] = 0;
        last_pressure[s][t] = -1000000;
      end
    end
    pset_uid.delete();
    pset_idx.delete();
    first_launch = 1'b1;
    ov_pending = 1'b0;
    le_val = 1'b1;
    le_unknown = 1'b0;
    models_reset();
    clear_counters();
  endfunction

  function automatic void models_reset();
    for (int s = 0; s < SLICES; s++) begin
      alloc_free[s] = SLOTS;
      for (int x = 0; x < PRODUCERS; x++) alloc_busy[s][x] = 1'b0;
      for (int t = 0; t < 64; t++) begin
        for (int w = 0; w < WAYS; w++) tag_valid[s][t][w] = 1'b0;
      end
      tag_pointer[s] = 0;
      tag_exact[s] = 1'b1;
    end
    alloc_last = SLICES - 1;
    alloc_pending = 1'b0;
    alloc_records = 0;
    returning_q.delete();
    for (int i = 0; i < 8; i++) begin
      taken_hist[i] = 0;
      ready_hist[i] = 1'b0;
    end
  endfunction

  function automatic void clear_counters();
    c_vtx = 0;
    c_tri = 0;
    c_hit = 0;
    c_store = 0;
    c_stored_in = 0;
    c_drop = 0;
    c_launch = 0;
    c_release = 0;
    c_end = 0;
    evict_inexact = 1'b0;
    evict_hi = 0;
    evict_exact = 0;
    tag_evicts = 0;
    tag_evicts_exact = order_q.size() == 0;
    for (int s = 0; s < SLICES; s++) if (!tag_exact[s]) tag_evicts_exact = 1'b0;
    epoch_edge = cyc;
    for (int c = 0; c < 9; c++) begin
      for (int i = 0; i < HIST; i++) history[c][i] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // producer programs
  function automatic producer new_producer(int count);
    producer p;
    p = new(next_uid, count);
    next_uid++;
    prods.push_back(p);
    return p;
  endfunction

  function automatic int make_key(int uid, int index);
    return ((uid & 20'h7FFFF) << SET_W) | (index & 63);
  endfunction

  // one strip of unique vertices and the end marker
  function automatic void add_strip(producer p, int count);
    for (int i = 0; i < count; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
    p.add(ITEM_END, 0, 0);
  endfunction

  // random program: repeats, cuts, overflow and late ends
  function automatic void add_random(producer p, int emit_count, int cut_pct, int repeat_pct);
    int keys [$];
    int key;
    for (int i = 0; i < emit_count; i++) begin
      if (chance(cut_pct)) p.add(ITEM_CUT, 0, 0);
      if (keys.size() > 0 && chance(repeat_pct)) begin
        if (chance(50)) key = keys[keys.size() - 1 - rnd(keys.size() < 3 ? keys.size() : 3)];
        else key = keys[rnd(keys.size())];
      end else begin
        key = (rnd(4) << SET_W) | rnd(64);
        key = key | ((p.uid & 8'hFF) << (SET_W + 2));
        if (chance(30)) key = (rnd(3) << SET_W) | rnd(4);
        keys.push_back(key);
      end
      p.add(ITEM_EMIT, key, chance(beat_gap_pct) ? 1 + rnd(4) : 0);
      if (chance(3)) p.add(ITEM_WAIT, 0, rnd(30));
    end
    if (chance(cut_pct)) p.add(ITEM_CUT, 0, 0);
    if (chance(10)) p.add(ITEM_WAIT_OUT, 0, rnd(20));
    p.add(ITEM_END, 0, 0);
  endfunction

  function automatic void launch(producer p);
    launch_q.push_back(p);
  endfunction

  // ------------------------------------------------------------------
  // launch transfer
  function automatic int choose_port(producer p);
    int best;
    int load;
    int best_load;
    case (port_policy)
      1: return slice_launches[p.slice] % 4;
      2: return rnd(4);
      default: begin
        best = rr_port;
        best_load = 1 << 30;
        for (int k = 0; k < 4; k++) begin
          int n;
          n = (rr_port + k) % 4;
          load = 0;
          foreach (port_q[n][i]) load += prods[port_q[n][i]].items.size() - prods[port_q[n][i]].next_item;
          if (load < best_load) begin
            best_load = load;
            best = n;
          end
        end
        rr_port = (best + 1) % 4;
        return best;
      end
    endcase
  endfunction

  function automatic void on_launch(logic [PID_W-1:0] pid_value);
    producer p;
    int s;
    int x;
    p = launch_q.pop_front();
    s = int'(pid_value[PID_W-1:CTX_W]);
    x = int'(pid_value[CTX_W-1:0]);
    if (first_launch && pid_value != '0) fail($sformatf("first launch after reset went to slice %0d context %0d, expected slice 0 context 0", s, x));

    // allocator model takes the launch from the second edge on; the context's old tags are gone
    if (alloc_busy[s][x]) begin
      bit reached;
      reached = 1'b0;
      foreach (returning_q[i]) begin
        producer q;
        q = prods[returning_q[i]];
        if (reached) break;
        if (!q.slots_returned && q.slice == s && q.ctx == x) reached = 1'b1;
        return_slots(q);
      end
      foreach (order_q[i]) begin
        if (reached) break;
        return_slots(prods[order_q[i]]);
        if (prods[order_q[i]].slice == s && prods[order_q[i]].ctx == x) break;
      end
    end
    alloc_pending = 1'b1;
    alloc_pending_edge = cyc;
    alloc_pending_slice = s;
    alloc_pending_context = x;
    alloc_pending_count = p.declared;
    tag_clear_context(s, x);

    // round robin among candidates after the last launch slice
    if (!first_launch) begin
      for (int k = 1; k <= SLICES; k++) begin
        int t;
        t = (last_launch_slice + k) % SLICES;
        if (t == s) break;
        if (slice_definite(t)) fail($sformatf("launch went to slice %0d, skipping candidate slice %0d", s, t));
      end
    end
    if (!slice_possible(s)) fail($sformatf("launch to slice %0d, which has no free context or fewer than 64 free slots", s));
    for (int y = 0; y < x; y++) begin
      if (ctx_definite(s, y)) fail($sformatf("launch took context %0d of slice %0d while context %0d was free since cycle %0d", x, s, y, ctx_free_from[s][y]));
    end
    if (!ctx_possible(s, x)) fail($sformatf("launch took busy context %0d of slice %0d", x, s));

    p.pid = int'(pid_value);
    p.slice = s;
    p.ctx = x;
    p.base = head[s];
    head[s] = (head[s] + p.declared) % SLOTS;
    p.launched = 1'b1;
    p.launch_edge = cyc;
    ctx_uid[s][x] = p.uid;
    hold_q[s].push_back(p.uid);
    order_q.push_back(p.uid);
    first_launch = 1'b0;
    last_launch_slice = s;
    last_launch_edge = cyc;
    c_launch++;
    if (build_mode != 0) build_program(p);
    if (p.port < 0) p.port = choose_port(p);
    slice_launches[s]++;
    port_q[p.port].push_back(p.uid);
  endfunction

  // programs that depend on the slice the producer landed in
  function automatic void build_program(producer p);
    case (build_mode)
      // part-used segments in the special slice, a writer every cycle, tiny producers elsewhere
      1: begin
        if (special_slice < 0) special_slice = p.slice;
        if (p.slice != special_slice) begin
          p.port = 1 + (slice_launches[p.slice] % 2);
          add_strip(p, 1 + rnd(2));
        end else if (p.declared == MAX_EMIT) begin
          p.port = 3;
          add_strip(p, MAX_EMIT);
        end else begin
          p.port = 0;
          add_strip(p, 1 + rnd(p.declared - 1));
        end
      end
      // the oldest writes while a younger producer of its slice spaces its beats by 20 cycles
      2: begin
        if (special_slice < 0) begin
          special_slice = p.slice;
          p.port = 0;
          for (int i = 0; i < 40; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 1 + (i % 3));
          p.add(ITEM_END, 0, 0);
        end else if (p.slice == special_slice && !special_done) begin
          special_done = 1'b1;
          p.port = 1;
          for (int i = 0; i < 6; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 20);
          p.add(ITEM_END, 0, 0);
        end else begin
          p.port = 2 + (p.uid % 2);
          add_strip(p, 2);
        end
      end
      // the slice's next sweep program, on the port that the program names relative to the slice
      3: begin
        producer plan;
        if (sweep_queue[p.slice].size() == 0) begin
          fail($sformatf("sweep: producer %0d landed in slice %0d, which has no program left", p.pid, p.slice));
          p.add(ITEM_END, 0, 0);
          return;
        end
        plan = sweep_queue[p.slice].pop_front();
        plan.taken_by = p.uid;
        foreach (plan.items[i]) p.items.push_back(plan.items[i]);
        p.port = (p.slice + plan.port) % SLICES;
        if (plan.ctx >= 0 && p.ctx != plan.ctx) fail($sformatf("sweep: producer %0d got context %0d of slice %0d, the sweep expects context %0d", p.pid, p.ctx, p.slice, plan.ctx));
      end
      // the k-th producer of each slice streams on port k, so that three ports meet at every slice
      4: begin
        if (fair_holder < 0) begin
          fair_holder = p.uid;
          p.port = 3;
          p.add(ITEM_WAIT, 0, 1000);
          p.add(ITEM_END, 0, 0);
        end else begin
          p.port = fair_count[p.slice] % 3;
          fair_count[p.slice]++;
          add_strip(p, p.declared);
          fair_uids.push_back(p.uid);
        end
      end
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // write transfer
  function automatic void on_write(int n);
    producer p;
    int k;
    int set;
    p = prods[wuid[n]];
    case (wk[n])
      KIND_POSITION: begin
        if (p.emitted > 0 && cyc - p.pos_edge > p.max_position_gap) p.max_position_gap = cyc - p.pos_edge;
        p.pos_key = int'(wkey[n]);
        p.pos_edge = cyc;
        set = p.pos_key & 63;
        if (!p.key_seen.exists(p.pos_key)) begin
          p.key_seen[p.pos_key] = 1'b1;
          live_pairs[p.slice][set]++;
        end
        if (!p.set_seen.exists(set)) begin
          p.set_seen[set] = 1'b1;
          set_users[p.slice][set]++;
        end
        if (live_pairs[p.slice][set] > WAYS) last_pressure[p.slice][set] = cyc;
        if (live_pairs[p.slice][set] >= WAYS) evict_hi++;
        if (set_users[p.slice][set] > 1) evict_inexact = 1'b1;
        tag_lookup(p, n);
      end
      KIND_ATTRIBUTE: begin
        k = p.emitted;
        p.emitted++;
        if (k < p.declared) begin
          p.em_key.push_back(p.pos_key);
          p.em_pos_edge.push_back(p.pos_edge);
          p.em_attr_edge.push_back(cyc);
          p.em_cut.push_back(p.pending_cut);
          p.em_oldest.push_back(order_q.size() > 0 && order_q[0] == p.uid);
          p.em_backlog.push_back(k - p.out_next);
          p.vslot.push_back(-1);
          p.miss.push_back(1'b0);
          p.predict_hit.push_back(p.pending_hit);
          p.predict_slot.push_back(p.pending_slot);
          p.pending_cut = 1'b0;
          c_stored_in++;
        end else begin
          p.drops++;
          c_drop++;
        end
      end
      KIND_CUT: p.pending_cut = 1'b1;
      default: begin
        p.ended = 1'b1;
        p.end_edge = cyc;
        c_end++;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // output record checks
  function automatic void resolve(producer p, int index, logic [GSLOT_W-1:0] slot, string which);
    int g;
    int j;
    g = int'(slot);
    if (int'(slot[GSLOT_W-1:SLOT_W]) != p.slice) begin
      fail($sformatf("producer %0d emission %0d: %s vertex %03x is not in slice %0d", p.pid, index, which, g, p.slice));
      return;
    end
    if (p.vslot[index] >= 0) begin
      if (g != p.vslot[index]) fail($sformatf("producer %0d emission %0d: %s vertex %03x, expected %03x", p.pid, index, which, g, p.vslot[index]));
      return;
    end
    if (!pset_uid.exists(g) || pset_uid[g] != p.uid) begin
      fail($sformatf("producer %0d emission %0d: %s vertex %03x refers to a slot that this producer never sent", p.pid, index, which, g));
      return;
    end
    j = pset_idx[g];
    if (j >= index || p.em_key[j] != p.em_key[index]) begin
      fail($sformatf("producer %0d emission %0d: reference to slot %03x holds emission %0d of another vertex", p.pid, index, g, j));
      return;
    end
    p.vslot[index] = g;
  endfunction

  function automatic bit must_hit(producer p, int k);
    int set;
    set = p.em_key[k] & 63;
    for (int j = k - 1; j >= 0; j--) begin
      if (p.em_key[j] == p.em_key[k] && p.miss[j]) return last_pressure[p.slice][set] < p.em_pos_edge[j] - 200;
    end
    return 1'b0;
  endfunction

  function automatic void release_producer(producer p);
    void'(order_q.pop_front());
    p.released = 1'b1;
    p.release_edge = cyc;
    c_release++;
    returning_q.push_back(p.uid);
    if (ctx_uid[p.slice][p.ctx] == p.uid) tag_clear_context(p.slice, p.ctx);
    if (ctx_uid[p.slice][p.ctx] == p.uid) begin
      ctx_uid[p.slice][p.ctx] = -1;
      ctx_free_from[p.slice][p.ctx] = cyc + 3;
    end
    foreach (p.key_seen[key]) live_pairs[p.slice][key & 63]--;
    foreach (p.set_seen[set]) set_users[p.slice][set]--;
    foreach (p.set_misses[set]) if (p.set_misses[set] > WAYS) evict_exact += p.set_misses[set] - WAYS;
    if (window_on == 1'b0 && window_done == 1'b0 && test_name == "workload" && p.uid == 0) begin
      window_on = 1'b1;
      window_start = cyc;
      window_start_ns = $realtime;
      $display("workload window opens at cycle %0d after the first producer was released", cyc);
    end
  endfunction

  function automatic void check_record(int first_edge);
    producer p;
    int k;
    int g;
    int own;
    bit expect_tri;
    bit swap;
    logic [REC_W-1:0] data;
    if (order_q.size() == 0) begin
      fail($sformatf("output record of producer %0d with no live producer", out_producer));
      return;
    end
    p = prods[order_q[0]];
    if (int'(out_producer) != p.pid) begin
      fail($sformatf("output record of producer %0d, expected producer %0d (launch order)", out_producer, p.pid));
      return;
    end
    records_total++;
    k = p.out_next;
    if (out_vtx_valid) c_vtx++;
    if (out_tri_valid) c_tri++;
    if (window_on) begin
      if (out_vtx_valid) window_vtx++;
      if (out_tri_valid) window_tri++;
    end

    // the extra empty record
    if (k >= p.stored()) begin
      if (!p.ended || k != p.stored()) begin
        fail($sformatf("producer %0d: record %0d before its emission was written", p.pid, k));
        return;
      end
      if (first_edge <= p.end_edge) fail($sformatf("producer %0d: final empty record before the end marker", p.pid));
      if (!out_last || out_tri_valid || out_vtx_valid) fail($sformatf("producer %0d: record after the final emission is not an empty last record (last %0d tri %0d vtx %0d)", p.pid, out_last, out_tri_valid, out_vtx_valid));
      p.out_next++;
      release_producer(p);
      return;
    end

    // emission k
    if (first_edge <= p.em_attr_edge[k]) fail($sformatf("producer %0d: record %0d valid before its attribute beat was taken", p.pid, k));
    if (p.em_oldest[k] && p.em_backlog[k] <= 2 && last_ready_low < p.em_attr_edge[k] - 4) begin
      int latency;
      latency = first_edge - p.em_attr_edge[k];
      oldest_latency_count++;
      if (latency > oldest_latency_max) oldest_latency_max = latency;
      if (latency > LATENCY_BOUND) fail($sformatf("oldest producer %0d emission %0d: latency %0d cycles, bound %0d", p.pid, k, latency, LATENCY_BOUND));
    end
    if (k == 0 || p.em_cut[k]) begin
      p.strip_len = 0;
      p.strip_tris = 0;
    end
    p.strip_len++;
    data = vertex_data(p.uid, p.em_key[k]);
    own = (p.slice << SLOT_W) | ((p.base + k) % SLOTS);
    if (tag_exact[p.slice] && p.predict_hit[k] >= 0) begin
      tag_checks++;
      if (out_vtx_valid == (p.predict_hit[k] == 1))
        fail($sformatf("producer %0d emission %0d: key %07x gave a %s, the tag model expects a %s", p.pid, k, p.em_key[k], out_vtx_valid ? "miss" : "hit", out_vtx_valid ? "hit" : "miss"));
      else if (p.predict_hit[k] == 1) p.vslot[k] = p.predict_slot[k];
    end
    if (out_vtx_valid) begin
      g = int'(out_vtx_slot);
      if (g != own) fail($sformatf("producer %0d emission %0d: new vertex at %03x, expected slot %03x", p.pid, k, g, own));
      if (out_vtx_data !== data) fail($sformatf("producer %0d emission %0d: vertex data differs from the emission", p.pid, k));
      if (must_hit(p, k)) fail($sformatf("producer %0d emission %0d: key %07x repeated with its entry still live, expected a reuse hit", p.pid, k, p.em_key[k]));
      if (pset_uid.exists(own) && pset_uid[own] != p.uid && !prods[pset_uid[own]].released)
        fail($sformatf("slot %03x rewritten before producer %0d was released", own, prods[pset_uid[own]].pid));
      pset_uid[own] = p.uid;
      pset_idx[own] = k;
      p.vslot[k] = own;
      p.miss[k] = 1'b1;
      if (p.set_misses.exists(p.em_key[k] & 63)) p.set_misses[p.em_key[k] & 63]++;
      else p.set_misses[p.em_key[k] & 63] = 1;
      c_store++;
    end else begin
      bit earlier;
      earlier = 1'b0;
      for (int j = 0; j < k; j++) if (p.em_key[j] == p.em_key[k]) earlier = 1'b1;
      if (!earlier) fail($sformatf("producer %0d emission %0d: no new vertex, but the key was not emitted before", p.pid, k));
      p.miss[k] = 1'b0;
      c_hit++;
    end

    expect_tri = p.strip_len >= 3;
    if (out_tri_valid != expect_tri) fail($sformatf("producer %0d emission %0d: tri_valid %0d, expected %0d (strip length %0d)", p.pid, k, out_tri_valid, expect_tri, p.strip_len));
    if (out_tri_valid && expect_tri) begin
      swap = p.strip_tris[0];
      resolve(p, k, out_tri_vertex2, "third");
      resolve(p, k - 2, swap ? out_tri_vertex1 : out_tri_vertex0, swap ? "second" : "first");
      resolve(p, k - 1, swap ? out_tri_vertex0 : out_tri_vertex1, swap ? "first" : "second");
      p.strip_tris++;
    end

    p.out_next++;
    if (out_last) begin
      if (!p.ended || k != p.stored() - 1) fail($sformatf("producer %0d: out_last on record %0d, final count %0d, ended %0d", p.pid, k, p.stored(), p.ended));
      else if (first_edge <= p.end_edge) fail($sformatf("producer %0d: out_last before the end marker was taken", p.pid));
      release_producer(p);
    end else if (p.ended && k == p.stored() - 1 && first_edge >= p.end_edge + 40 && last_ready_low < p.end_edge) begin
      // with out_ready high the record left the slice a few cycles before it reached the output
      fail($sformatf("producer %0d (declared %0d, stored %0d): end marker taken %0d cycles before the final record, but out_last is low", p.pid, p.declared, p.stored(), first_edge - p.end_edge));
    end
  endfunction

  // ------------------------------------------------------------------
  // core clock edge: sample, check, decide
  always @(posedge clk) core_edge();

  task automatic core_edge();
    bit definite_any;
    bit possible_any;
    int h;
    logic [PID_W+3+4*GSLOT_W+REC_W-1:0] payload;

    cyc++;
    clk_rise_ns = $realtime;
    if (cyc > max_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      $finish;
    end

    // core reset
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_count++;
      end
      if (reset_low_edges == 0) flush_core();
      reset_low_edges++;
      core_age = 0;
    end else begin
      reset_low_edges = 0;
      if (core_age < 1000000) core_age++;
      if (core_age >= 3) in_reset = 1'b0;
    end

    if (core_age < 4) begin
      if ((reset_low_edges >= 5 || (core_age >= 1 && core_age <= 2)) && reset_count > 0) begin
        if (ln_ready) fail("ln_ready high while the core is in reset");
        for (int n = 0; n < 4; n++) if (wr_ready[n]) fail($sformatf("wr%0d_ready high while the core is in reset", n));
        if (out_valid && (reset_low_edges >= 5 || core_age <= 2)) fail("out_valid high while the core is in reset");
      end
      ov_pending = 1'b0;
      last_ready_low = cyc;
    end else begin
      if (core_age == 4) begin
        if (!ln_ready) fail("ln_ready low in the first cycle after the core left reset");
        for (int n = 0; n < 4; n++) if (!wr_ready[n]) fail($sformatf("wr%0d_ready low in the first cycle after the core left reset", n));
      end

      // launch port rules
      check_launch_port();
      for (int s = 0; s < SLICES; s++) begin
        while (hold_q[s].size() > 0 && prods[hold_q[s][0]].released && cyc >= prods[hold_q[s][0]].release_edge + 3) void'(hold_q[s].pop_front());
      end
      definite_any = 1'b0;
      possible_any = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_definite(s)) definite_any = 1'b1;
        if (slice_possible(s)) possible_any = 1'b1;
      end
      if (ln_ready) begin
        if (last_launch_edge == cyc - 1) fail("ln_ready high in the cycle after a launch");
        if (!possible_any) fail("ln_ready high with no slice that has a free context and 64 free slots");
        if (le_sure() && !le_val) fail("ln_ready high while LAUNCH_ENABLE is 0");
      end else if (le_sure() && le_val && core_age >= 8 && last_launch_edge < cyc - 1 && definite_any && definite_hist[0] && definite_hist[1]) begin
        fail("ln_ready low while a slice has a free context and 64 free slots");
      end
      definite_hist[1] = definite_hist[0];
      definite_hist[0] = definite_any;

      // launch
      if (lv && ln_ready) begin
        on_launch(ln_producer);
        lv = 1'b0;
        last_progress = cyc;
      end

      // write beats
      for (int n = 0; n < 4; n++) begin
        if (wv[n] && wr_ready[n]) begin
          on_write(n);
          wv[n] = 1'b0;
          last_progress = cyc;
          if (wphase[n] == 1) begin
            wphase[n] = 2;
          end else begin
            wphase[n] = 0;
            prods[wuid[n]].next_item++;
            if (prods[wuid[n]].done_writing()) begin
              foreach (port_q[n][i]) if (port_q[n][i] == wuid[n]) begin
                port_q[n].delete(i);
                break;
              end
            end
          end
        end
      end

      // output
      payload = {out_producer, out_last, out_tri_valid, out_vtx_valid, out_tri_vertex0, out_tri_vertex1, out_tri_vertex2, out_vtx_slot, out_vtx_data};
      if (!ordrv) last_ready_low = cyc;
      if (window_on && !out_valid) fail("workload: idle output cycle inside the measurement window");
      if (rate_on) begin
        if (out_valid && ordrv) begin
          if (!rate_seen) rate_first = cyc;
          rate_seen = 1'b1;
          rate_last = cyc;
          rate_records++;
          rate_pattern = {rate_pattern, "1"};
        end else if (rate_seen && order_q.size() > 0) begin
          rate_gaps++;
          rate_pattern = {rate_pattern, "0"};
        end
      end
      if (out_valid) begin
        if (!ov_pending) begin
          ov_first = cyc;
          ov_cap = payload;
          ov_pending = 1'b1;
        end else if (payload !== ov_cap) begin
          fail("out_ payload changed while out_valid was waiting for out_ready");
          ov_cap = payload;
        end
        if (ordrv) begin
          alloc_records++;
          check_record(ov_first);
          ov_pending = 1'b0;
          last_progress = cyc;
        end
      end else if (ov_pending) begin
        fail("out_valid dropped before the record was taken");
        ov_pending = 1'b0;
      end
      if (window_on && cyc >= window_start + window_len) begin
        window_on = 1'b0;
        window_done = 1'b1;
        window_end_ns = $realtime;
      end
    end

    // output history for the allocator model
    taken_hist[cyc % 8] = alloc_records;
    ready_hist[cyc % 8] = core_age >= 4 && ordrv;

    // counter history
    h = cyc % HIST;
    history[H_VTX][h] = c_vtx;
    history[H_TRI][h] = c_tri;
    history[H_HIT][h] = c_hit;
    history[H_STORE][h] = c_store;
    history[H_STORED_IN][h] = c_stored_in;
    history[H_DROP][h] = c_drop;
    history[H_LAUNCH][h] = c_launch;
    history[H_RELEASE][h] = c_release;
    history[H_END][h] = c_end;

    if (order_q.size() == 0 && launch_q.size() == 0) last_progress = cyc;
    if (cyc - last_progress > 4000 && core_age > 4) begin
      fail($sformatf("watchdog: no transfer for 4000 cycles with work pending (%0d live, %0d to launch, ln_ready %0d, LAUNCH_ENABLE %0d)", order_q.size(), launch_q.size(), ln_ready, le_val));
      $finish;
    end

    if (core_age >= 3) decide();
  endtask

  // ------------------------------------------------------------------
  // next cycle's inputs
  task automatic decide();
    producer p;
    int count;
    int pick;
    item_t it;
    logic [REC_W-1:0] record;

    // launcher
    if (!lv && launch_q.size() > 0 && !chance(launch_gap_pct)) lv = 1'b1;

    // write ports
    for (int n = 0; n < 4; n++) begin
      if (wv[n]) continue;
      if (wphase[n] == 2) begin
        if (wgap[n] > 0) begin
          wgap[n]--;
          continue;
        end
        p = prods[wuid[n]];
        record = vertex_data(p.uid, p.items[p.next_item].key);
        wv[n] = 1'b1;
        wk[n] = KIND_ATTRIBUTE;
        wkey[n] = KEY_W'($urandom);
        wdat[n] = record[REC_W-1:BEAT_W];
        wphase[n] = 3;
        continue;
      end
      if (port_q[n].size() == 0 || chance(idle_pct[n])) continue;
      count = port_q[n].size();
      pick = -1;
      for (int k = 0; k < count && pick < 0; k++) begin
        int i;
        i = interleave ? (wrr[n] + k) % count : k;
        p = prods[port_q[n][i]];
        while (!p.done_writing() && p.hold_until <= cyc) begin
          it = p.items[p.next_item];
          if (it.kind == ITEM_WAIT) begin
            p.hold_until = cyc + it.gap;
            p.next_item++;
          end else if (it.kind == ITEM_WAIT_OUT) begin
            if (p.out_next < p.stored()) break;
            if (p.wait_mark < 0) p.wait_mark = cyc;
            if (cyc - p.wait_mark < it.gap) break;
            p.wait_mark = -1;
            p.next_item++;
          end else begin
            pick = i;
            break;
          end
        end
        if (pick < 0 && !interleave) break;
      end
      if (pick < 0) continue;
      wrr[n] = (pick + 1) % count;
      p = prods[port_q[n][pick]];
      it = p.items[p.next_item];
      wuid[n] = p.uid;
      wv[n] = 1'b1;
      case (it.kind)
        ITEM_EMIT: begin
          record = vertex_data(p.uid, it.key);
          wk[n] = KIND_POSITION;
          wkey[n] = KEY_W'(it.key);
          wdat[n] = record[BEAT_W-1:0];
          wgap[n] = it.gap;
          wphase[n] = 1;
        end
        ITEM_CUT: begin
          wk[n] = KIND_CUT;
          wkey[n] = KEY_W'($urandom);
          wdat[n] = {4{$urandom}};
          wphase[n] = 4;
        end
        default: begin
          wk[n] = KIND_END;
          wkey[n] = KEY_W'($urandom);
          wdat[n] = {4{$urandom}};
          wphase[n] = 4;
        end
      endcase
    end

    // output ready
    case (out_mode)
      1: ordrv = chance(out_ready_pct);
      2: ordrv = 1'b0;
      default: ordrv = 1'b1;
    endcase
  endtask

  always @(negedge clk) begin
    ln_valid <= lv;
    ln_count <= (launch_q.size() > 0) ? COUNT_W'(launch_q[0].declared) : '0;
    for (int n = 0; n < 4; n++) begin
      wr_valid[n] <= wv[n];
      wr_kind[n] <= wk[n];
      wr_producer[n] <= PID_W'(wv[n] ? prods[wuid[n]].pid : 0);
      wr_key[n] <= wkey[n];
      wr_data[n] <= wdat[n];
    end
    out_ready <= ordrv;
  end

  // ------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the bus that inserts wait states
  typedef struct {
    int seq;
    bit write;
    bit other;
    int other_waits;
    logic [1:0] trans;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_req_t;

  ahb_req_t ahb_q [$];
  ahb_req_t ap;
  ahb_req_t dp;
  bit ap_on = 1'b0;
  bit dp_on = 1'b0;
  bit dp_ours_drv = 1'b0;
  bit other_ready = 1'b1;
  int other_count = 0;
  bit err_first = 1'b0;
  int dp_cycles = 0;
  int ahb_seq = 0;
  int ahb_done [int];
  logic [31:0] ahb_rdata [int];
  bit ahb_err [int];
  int ahb_start_edge [int];
  int ahb_end_edge [int];
  real ahb_start_ns [int];
  real ahb_end_ns [int];

  assign ahb_hready = dp_ours_drv ? ahb_hreadyout : other_ready;

  always @(posedge hclk) ahb_edge();

  task automatic ahb_edge();
    bit bus_ready;
    hcyc++;
    if (!hresetn) begin
      if (dp_on) ahb_abandon(dp);
      if (ap_on) ahb_abandon(ap);
      dp_on = 1'b0;
      ap_on = 1'b0;
      err_first = 1'b0;
      return;
    end

    bus_ready = dp_on ? (dp.other ? other_ready : ahb_hreadyout) : 1'b1;

    // response of our slave
    if (dp_on && !dp.other) begin
      dp_cycles++;
      if (ahb_hresp) begin
        if (!ahb_hreadyout) begin
          if (err_first) fail("AHB ERROR response longer than two cycles");
          err_first = 1'b1;
        end else if (!err_first) begin
          fail("AHB ERROR response without its first cycle");
        end
      end else if (err_first) begin
        fail("AHB ERROR response missing its second cycle");
        err_first = 1'b0;
      end
      if (dp_cycles > 600) begin
        fail("watchdog: AHB transfer never ended");
        $finish;
      end
      if (ahb_hreadyout) begin
        ahb_finish(dp, ahb_hrdata, ahb_hresp);
        err_first = 1'b0;
      end
    end else if (dp_on && dp.other) begin
      other_count++;
      if (other_ready) ahb_finish(dp, '0, 1'b0);
    end

    if (bus_ready) begin
      dp_on = ap_on && ap.trans[1];
      dp = ap;
      dp_cycles = 0;
      if (dp_on) begin
        ahb_start_edge[dp.seq] = cyc;
        ahb_start_ns[dp.seq] = $realtime;
        if (!dp.other && dp.write && dp.addr[7:2] == 6'd1 && dp.size == 3'd2) le_busy = 1'b1;
      end
      if (ap_on && !ap.trans[1]) begin
        ahb_done[ap.seq] = 1;
        ahb_err[ap.seq] = 1'b0;
        ahb_rdata[ap.seq] = '0;
      end
      ap_on = 1'b0;
      other_count = 0;
      if (ahb_q.size() > 0) begin
        ap = ahb_q.pop_front();
        ap_on = 1'b1;
      end
    end
  endtask

  function automatic void ahb_abandon(ahb_req_t r);
    ahb_done[r.seq] = 2;
    ahb_err[r.seq] = 1'b0;
    ahb_rdata[r.seq] = '0;
    if (r.write && !r.other && r.addr[7:2] == 6'd1) begin
      le_busy = 1'b0;
      le_unknown = 1'b1;
    end
  endfunction

  function automatic void ahb_finish(ahb_req_t r, logic [31:0] rdata, bit err);
    ahb_done[r.seq] = 1;
    ahb_rdata[r.seq] = rdata;
    ahb_err[r.seq] = err;
    ahb_end_edge[r.seq] = cyc;
    ahb_end_ns[r.seq] = $realtime;
    if (!r.other) check_response(r, rdata, err);
  endfunction

  // whether the core was in reset around an access
  function automatic int reset_overlap(real t0, real t1);
    int state;
    state = 0;
    foreach (reset_fall_ns[i]) begin
      real f;
      real r;
      f = reset_fall_ns[i];
      r = (i < reset_rise_ns.size()) ? reset_rise_ns[i] : 1.0e18;
      if (t0 >= f + 10.0 && t1 <= r) return 2;
      if (t1 >= f - 1.0 && t0 <= r + 3.0 * period_ns + 20.0) state = 1;
    end
    return state;
  endfunction

  function automatic void check_response(ahb_req_t r, logic [31:0] rdata, bit err);
    int overlap;
    int t0;
    int t1;
    int lo;
    int hi;
    overlap = reset_overlap(ahb_start_ns[r.seq], ahb_end_ns[r.seq]);
    if (r.size != 3'd2) begin
      if (!err) fail($sformatf("AHB transfer of hsize %0d at %02x ended OKAY, expected ERROR", r.size, r.addr));
      return;
    end
    if (overlap == 2 && !err) fail($sformatf("AHB access to %02x during a core reset ended OKAY", r.addr));
    if (overlap == 0 && err) fail($sformatf("AHB access to %02x ended with ERROR outside any core reset", r.addr));
    if (err) begin
      if (r.write && r.addr[7:2] == 6'd1) begin
        le_busy = 1'b0;
        le_known_from = cyc + 4;
      end
      return;
    end

    if (r.write) begin
      if (r.addr[7:2] == 6'd1) begin
        le_busy = 1'b0;
        le_known_from = cyc + 4;
        if (overlap == 0) begin
          le_val = r.wdata[0];
          le_unknown = 1'b0;
          if (r.wdata[1]) clear_counters();
        end
      end
      return;
    end

    // reads
    if (overlap != 0) return;
    t0 = ahb_start_edge[r.seq];
    t1 = cyc;
    case (r.addr[7:2])
      6'h00: if (rdata !== ID_VALUE) fail($sformatf("ID read %08x, expected %08x", rdata, ID_VALUE));
      6'h01: begin
        if (rdata[31:1] !== '0) fail($sformatf("CONTROL read %08x: bits 31:1 must read 0", rdata));
        if (le_unknown) begin
          le_val = rdata[0];
          le_unknown = 1'b0;
          le_known_from = cyc + 4;
        end else if (!le_busy && rdata[0] !== le_val) fail($sformatf("CONTROL read %08x, expected LAUNCH_ENABLE %0d", rdata, le_val));
      end
      6'h02: begin
        if (rdata[31:8] !== '0) fail($sformatf("STATUS read %08x: bits 31:8 must read 0", rdata));
        begin
          lo = hist(H_LAUNCH, t0 - 3) - hist(H_END, t1);
          hi = hist(H_LAUNCH, t1) - hist(H_RELEASE, t0 - 1);
          if (int'(rdata[7:0]) < lo || int'(rdata[7:0]) > hi)
            fail($sformatf("STATUS live producers %0d outside %0d..%0d", rdata[7:0], lo, hi));
        end
      end
      6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09: begin
        if (t0 - 400 > epoch_edge) check_counter(r.addr, rdata, t0, t1);
      end
      default: if (rdata !== '0) fail($sformatf("unmapped offset %02x read %08x, expected 0", r.addr, rdata));
    endcase
  endfunction

  function automatic int hist(int counter, int edge_index);
    if (edge_index > cyc) edge_index = cyc;
    if (edge_index < 0) edge_index = 0;
    return history[counter][edge_index % HIST];
  endfunction

  // a counter read while traffic runs lies between its values at the start and at the end of the access
  function automatic void check_counter(logic [7:0] addr, logic [31:0] value, int t0, int t1);
    int lo;
    int hi;
    string name;
    case (addr[7:2])
      6'h04: begin
        name = "HIT_COUNT";
        lo = hist(H_HIT, t0 - 2);
        hi = hist(H_STORED_IN, t1) - hist(H_STORE, t0 - 2);
      end
      6'h05: begin
        name = "STORE_COUNT";
        lo = hist(H_STORE, t0 - 2);
        hi = hist(H_STORED_IN, t1) - hist(H_HIT, t0 - 2);
      end
      6'h06: begin
        name = "DROP_COUNT";
        lo = 0;
        hi = hist(H_DROP, t1);
      end
      6'h07: begin
        name = "EVICT_COUNT";
        lo = 0;
        hi = evict_hi;
      end
      6'h08: begin
        name = "VERTEX_COUNT";
        lo = hist(H_VTX, t0 - 2);
        hi = hist(H_VTX, t1);
      end
      default: begin
        name = "TRIANGLE_COUNT";
        lo = hist(H_TRI, t0 - 2);
        hi = hist(H_TRI, t1);
      end
    endcase
    if (int'(value) < lo || int'(value) > hi) fail($sformatf("%s read %0d during traffic, outside %0d..%0d", name, value, lo, hi));
  endfunction

  always @(negedge hclk) begin
    if (ap_on) begin
      ahb_hsel <= !ap.other;
      ahb_haddr <= ap.addr;
      ahb_htrans <= ap.trans;
      ahb_hwrite <= ap.write;
      ahb_hsize <= ap.size;
    end else begin
      ahb_hsel <= 1'b0;
      ahb_haddr <= 8'(rnd(256));
      ahb_htrans <= 2'd0;
      ahb_hwrite <= 1'(rnd(2));
      ahb_hsize <= 3'd2;
    end
    if (dp_on && dp.write) begin
      ahb_hwdata <= dp.wdata;
    end else begin
      ahb_hwdata <= 32'hFFFF_FFFF;
    end
    dp_ours_drv <= dp_on && !dp.other;
    other_ready <= !(dp_on && dp.other && other_count < dp.other_waits);
  end

  // ------------------------------------------------------------------
  // AHB tasks
  function automatic int ahb_push(bit write, logic [7:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans, bit other, int waits);
    ahb_req_t r;
    r.seq = ahb_seq;
    ahb_seq++;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    r.trans = trans;
    r.other = other;
    r.other_waits = waits;
    ahb_done[r.seq] = 0;
    ahb_q.push_back(r);
    return r.seq;
  endfunction

  task automatic ahb_wait(int id);
    int guard;
    guard = 0;
    while (ahb_done[id] == 0) begin
      @(posedge hclk);
      guard++;
      if (guard > 2000) begin
        fail("watchdog: AHB access not finished");
        $finish;
      end
    end
    @(negedge hclk);
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] data, output bit err);
    int id;
    id = ahb_push(1'b0, addr, '0, 3'd2, 2'b10, 1'b0, 0);
    ahb_wait(id);
    data = ahb_rdata[id];
    err = ahb_err[id];
  endtask

  task automatic ahb_write(logic [7:0] addr, logic [31:0] data, output bit err);
    int id;
    id = ahb_push(1'b1, addr, data, 3'd2, 2'b10, 1'b0, 0);
    ahb_wait(id);
    err = ahb_err[id];
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit err;
    ahb_read(addr, data, err);
    if (err) fail($sformatf("AHB read of %02x ended with ERROR", addr));
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    bit err;
    ahb_write(addr, data, err);
    if (err) fail($sformatf("AHB write of %02x ended with ERROR", addr));
  endtask

  // every register against the model, with the block quiet
  task automatic check_registers(string where);
    logic [31:0] v;
    int evict_read;
    reg_read(REG_ID, v);
    reg_read(REG_CONTROL, v);
    reg_read(REG_STATUS, v);
    if (int'(v[7:0]) != live_count()) fail($sformatf("%s: STATUS %0d live producers, expected %0d", where, v[7:0], live_count()));
    reg_read(REG_HIT, v);
    if (int'(v) != c_hit) fail($sformatf("%s: HIT_COUNT %0d, expected %0d", where, v, c_hit));
    reg_read(REG_STORE, v);
    if (int'(v) != c_store) fail($sformatf("%s: STORE_COUNT %0d, expected %0d", where, v, c_store));
    if (c_store + c_hit != c_stored_in) fail($sformatf("%s: %0d records for %0d stored emissions", where, c_store + c_hit, c_stored_in));
    reg_read(REG_DROP, v);
    if (int'(v) != c_drop) fail($sformatf("%s: DROP_COUNT %0d, expected %0d", where, v, c_drop));
    reg_read(REG_EVICT, v);
    evict_read = int'(v);
    if (tag_evicts_exact) begin
      if (int'(v) != tag_evicts) fail($sformatf("%s: EVICT_COUNT %0d, the tag model expects %0d", where, v, tag_evicts));
    end else if (!evict_inexact) begin
      if (int'(v) != evict_exact) fail($sformatf("%s: EVICT_COUNT %0d, expected %0d", where, v, evict_exact));
    end else if (int'(v) > evict_hi || int'(v) > c_store) begin
      fail($sformatf("%s: EVICT_COUNT %0d above its bound %0d", where, v, evict_hi));
    end
    reg_read(REG_VERTEX, v);
    if (int'(v) != c_vtx) fail($sformatf("%s: VERTEX_COUNT %0d, expected %0d", where, v, c_vtx));
    reg_read(REG_TRIANGLE, v);
    if (int'(v) != c_tri) fail($sformatf("%s: TRIANGLE_COUNT %0d, expected %0d", where, v, c_tri));
    $display("%s: registers match (records %0d, hits %0d, drops %0d, evictions %0d%s)", where, records_total, c_hit, c_drop, evict_read, tag_evicts_exact ? " exact by the tag model" : evict_inexact ? " bounded" : " exact");
  endtask

  // ------------------------------------------------------------------
  // test helpers
  task automatic tick(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit ports_idle();
    for (int n = 0; n < 4; n++) if (port_q[n].size() > 0 || wv[n]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit);
    int start;
    start = cyc;
    while (launch_q.size() > 0 || order_q.size() > 0 || !ports_idle() || lv) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("watchdog: traffic did not drain within %0d cycles (%0d live, %0d to launch)", limit, order_q.size(), launch_q.size()));
        $finish;
      end
    end
    tick(4);
  endtask

  task automatic wait_launched(int limit);
    int start;
    start = cyc;
    while (launch_q.size() > 0 || lv) begin
      @(negedge clk);
      if (cyc - start > limit) begin
        fail("watchdog: launches did not proceed");
        $finish;
      end
    end
  endtask

  // the core reset, held for a number of core cycles from an arbitrary point in the cycle
  task automatic core_reset(int cycles);
    #(period_ns * (0.1 + 0.8 * (rnd(100) / 100.0)));
    rst_n = 1'b0;
    reset_fall_ns.push_back($realtime);
    tick(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reset_rise_ns.push_back($realtime);
  endtask

  task automatic wait_core_ready();
    while (core_age < 6) @(negedge clk);
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  endtask

  // a batch of random producers
  task automatic random_batch(int count, int max_declared, int overflow_pct);
    producer p;
    for (int i = 0; i < count; i++) begin
      int declared;
      int emit;
      declared = 1 + rnd(max_declared);
      emit = (rnd(10) == 0) ? 0 : 1 + rnd(declared);
      if (chance(overflow_pct)) emit = declared + 1 + rnd(3);
      p = new_producer(declared);
      add_random(p, emit, 8, 20);
      launch(p);
    end
  endtask

  // ------------------------------------------------------------------
  // runs
  task automatic run_workload();
    producer p;
    interleave = 1'b0;
    port_policy = 0;
    for (int i = 0; i < 72; i++) begin
      p = new_producer(MAX_EMIT);
      add_strip(p, MAX_EMIT);
      launch(p);
    end
    wait_quiet(20000);
    if (!window_done) fail("workload: the measurement window did not complete");
    $display("FIGURE vtx_per_kcycle %0d", (window_vtx * 1000) / window_len);
    $display("FIGURE tri_per_kcycle %0d", (window_tri * 1000) / window_len);
    $display("FIGURE workload_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(window_end_ns));
    $display("workload: %0d vertices and %0d triangles in %0d cycles from cycle %0d", window_vtx, window_tri, window_len, window_start);
    check_registers("workload");
    tick(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    tick(2100);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  task automatic run_contention();
    producer p;

    // three younger producers per slice stream on ports 0 to 2 while the oldest writes nothing, so
    // each slice serves its ports round robin and no port waits for more than two other emissions
    build_mode = 4;
    interleave = 1'b0;
    p = new_producer(1);
    launch(p);
    for (int i = 0; i < 3 * SLICES; i++) begin
      p = new_producer(30);
      launch(p);
    end
    wait_quiet(6000);
    build_mode = 0;
    foreach (fair_uids[i]) begin
      p = prods[fair_uids[i]];
      if (p.max_position_gap > 20) fail($sformatf("contention: producer %0d on port %0d waited %0d cycles between emissions while two other ports shared slice %0d", p.pid, p.port, p.max_position_gap, p.slice));
    end
    begin
      int widest;
      widest = 0;
      foreach (fair_uids[i]) if (prods[fair_uids[i]].max_position_gap > widest) widest = prods[fair_uids[i]].max_position_gap;
      $display("contention: longest wait between emissions of a streaming producer %0d cycles", widest);
    end
    for (int s = 0; s < SLICES; s++) if (fair_count[s] != 3) fail($sformatf("contention: slice %0d got %0d streaming producers, expected 3", s, fair_count[s]));

    port_policy = 1;
    interleave = 1'b1;
    for (int i = 0; i < 40; i++) begin
      p = new_producer(40 + rnd(25));
      add_strip(p, p.declared - rnd(4));
      launch(p);
    end
    wait_quiet(20000);
    if (oldest_latency_count == 0) fail("contention: no emission of the oldest producer was measured");
    $display("contention: %0d emissions of the oldest producer measured", oldest_latency_count);
    $display("FIGURE oldest_latency_cycles %0d", oldest_latency_max);
    check_registers("contention");
  endtask

  // one round of sweep programs, each slice taking its own
  task automatic sweep_round(int per_slice, int short_launches = 0, int short_count = MAX_EMIT);
    producer p;
    build_mode = 3;
    for (int i = 0; i < SLICES * per_slice; i++) begin
      p = new_producer((i < short_launches) ? short_count : MAX_EMIT);
      launch(p);
    end
    wait_quiet(8000);
    for (int s = 0; s < SLICES; s++) begin
      if (sweep_queue[s].size() != 0) fail($sformatf("sweep: slice %0d did not take all its programs", s));
      sweep_queue[s].delete();
    end
    build_mode = 0;
  endtask

  function automatic int sweep_key(int tag, int set);
    return ((tag & ((1 << TAG_W) - 1)) << SET_W) | (set & 63);
  endfunction

  function automatic producer sweep_plan(int port_offset, int context_expected);
    producer plan;
    plan = new(-1, 0);
    plan.port = port_offset;
    plan.ctx = context_expected;
    return plan;
  endfunction

  // empty producers that hold the lowest contexts, so that the sweep program of the round gets
  // context 'count' in every slice
  function automatic void sweep_fillers(int count);
    producer plan;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < count; i++) begin
        plan = sweep_plan(0, i);
        plan.add(ITEM_WAIT, 0, 8 * count + 120);
        plan.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
      end
    end
  endfunction

  // every tag bit: a key and the key with one tag bit flipped share a set and both miss
  task automatic sweep_tag_bits();
    producer plan;
    for (int r = 0; r < 2; r++) begin
      sweep_fillers((5 + 5 * r) % PRODUCERS);
      for (int s = 0; s < SLICES; s++) begin
        plan = sweep_plan(0, (5 + 5 * r) % PRODUCERS);
        for (int b = 0; b < TAG_W; b++) begin
          int tag;
          int set;
          set = (s * 17 + r * 29 + b * 3) % 64;
          tag = int'($urandom) & ((1 << TAG_W) - 1);
          tag = r ? (tag | (1 << b)) : (tag & ~(1 << b));
          plan.add(ITEM_EMIT, sweep_key(tag, set), 0);
          plan.add(ITEM_EMIT, sweep_key(tag ^ (1 << b), set), 0);
          plan.add(ITEM_EMIT, sweep_key(tag, set), 0);
        end
        plan.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
      end
      sweep_round(1 + (5 + 5 * r) % PRODUCERS, SLICES * ((5 + 5 * r) % PRODUCERS), 1);
    end
  endtask

  // evictions: six keys in each of two sets, in random order, so that the victim pointer decides
  task automatic sweep_evictions(int rounds);
    producer plan;
    int tags [2][6];
    int sets [2];
    for (int r = 0; r < rounds; r++) begin
      sweep_fillers((1 + 3 * r) % PRODUCERS);
      for (int s = 0; s < SLICES; s++) begin
        plan = sweep_plan(0, (1 + 3 * r) % PRODUCERS);
        sets[0] = rnd(64);
        sets[1] = (sets[0] + 1 + rnd(63)) % 64;
        for (int j = 0; j < 2; j++) begin
          for (int i = 0; i < 6; i++) tags[j][i] = (int'($urandom) & ((1 << TAG_W) - 8)) | i;
        end
        for (int i = 0; i < 5; i++) plan.add(ITEM_EMIT, sweep_key(tags[0][i], sets[0]), 0);
        for (int i = 0; i < 5; i++) plan.add(ITEM_EMIT, sweep_key(tags[0][i], sets[0]), 0);
        for (int i = 10; i < MAX_EMIT; i++) begin
          int j;
          j = rnd(2);
          plan.add(ITEM_EMIT, sweep_key(tags[j][rnd(6)], sets[j]), 0);
        end
        plan.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
      end
      sweep_round(1 + (1 + 3 * r) % PRODUCERS, SLICES * ((1 + 3 * r) % PRODUCERS), 1);
    end
  endtask

  // every way of every set: four keys, each repeated at once so that the hit depends on the new
  // entry alone, or all four inserted back to back and then repeated; then the same keys in the
  // same context after its release, which must miss first
  task automatic sweep_sets(int fillers, bit at_once);
    producer plan [SLICES];
    producer again;
    for (int group = 0; group < 8; group++) begin
      sweep_fillers(fillers);
      for (int s = 0; s < SLICES; s++) begin
        plan[s] = sweep_plan(0, fillers);
        for (int set = 8 * group; set < 8 * group + 8; set++) begin
          int tags [4];
          for (int w = 0; w < WAYS; w++) tags[w] = (int'($urandom) & ((1 << TAG_W) - 4)) | w;
          if (at_once) begin
            for (int w = 0; w < WAYS; w++) begin
              plan[s].add(ITEM_EMIT, sweep_key(tags[w], set), 0);
              plan[s].add(ITEM_EMIT, sweep_key(tags[w], set), 0);
            end
          end else begin
            for (int i = 0; i < 2 * WAYS; i++) plan[s].add(ITEM_EMIT, sweep_key(tags[i % WAYS], set), 0);
          end
        end
        plan[s].add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan[s]);
      end
      sweep_round(fillers + 1, SLICES * fillers, 1);
      sweep_fillers(fillers);
      for (int s = 0; s < SLICES; s++) begin
        again = sweep_plan(0, fillers);
        for (int i = plan[s].items.size() - 2; i >= 0; i--) again.add(ITEM_EMIT, plan[s].items[i].key, 0);
        again.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(again);
      end
      sweep_round(fillers + 1, SLICES * fillers, 1);
    end
  endtask

  // the oldest producer streams alone on its port, so its lookups reach the slice back to back,
  // each one right after the insert of the one before. A younger producer of the slice holds keys
  // in a set, and the oldest one looks them up, which must miss, right after an insert into the
  // same set, or into the empty set that differs in one bit, for every bit, both values of it and
  // every set position within its group of eight.
  task automatic sweep_streams();
    producer plan;
    producer other;
    producer p;
    bit used [64];
    int tags [3];
    int target;
    int near;
    int far;
    int pairs [$];
    int next_pairs [$];
    int tries;
    for (int slice_round = 0; slice_round < SLICES; slice_round++) begin
      pairs.delete();
      for (int bit_index = 0; bit_index < SET_W; bit_index++) begin
        for (int value = 0; value < 2; value++) begin
          for (int low = 0; low < 8; low++) begin
            if (bit_index >= 3 || low[bit_index] != value) pairs.push_back((bit_index << 4) | (value << 3) | low);
          end
        end
      end
      for (int r = 0; pairs.size() > 0 || r == 0; r++) begin
        int ahead;
        target = slice_round;
        ahead = (target - alloc_last - 1 + 2 * SLICES) % SLICES;
        for (int i = 0; i < ahead; i++) begin
          plan = sweep_plan(0, -1);
          plan.add(ITEM_END, 0, 0);
          sweep_queue[(alloc_last + 1 + i) % SLICES].push_back(plan);
        end
        plan = sweep_plan(0, 0);
        other = sweep_plan(0, 1);
        plan.add(ITEM_WAIT, 0, 80);
        for (int i = 0; i < 64; i++) used[i] = 1'b0;
        next_pairs.delete();

        // the same set: insert, then the younger producer's keys in ways 0 and 1
        if (r == 0) begin
          for (int i = 0; i < 8; i++) begin
            do near = 8 * rnd(8) + i; while (used[near]);
            used[near] = 1'b1;
            for (int k = 0; k < 3; k++) tags[k] = (int'($urandom) & ((1 << TAG_W) - 4)) | k;
            other.add(ITEM_EMIT, sweep_key(tags[1], near), 0);
            other.add(ITEM_EMIT, sweep_key(tags[2], near), 0);
            for (int k = 0; k < 3; k++) plan.add(ITEM_EMIT, sweep_key(tags[k], near), 0);
          end
        end else begin
          // a set and its neighbour in one bit: insert into the far one, then the near one
          foreach (pairs[i]) begin
            int bit_index;
            int value;
            int low;
            bit_index = pairs[i] >> 4;
            value = (pairs[i] >> 3) & 1;
            low = pairs[i] & 7;
            tries = 0;
            do begin
              near = (rnd(8) << 3) | low;
              near[bit_index] = !value;
              far = near ^ (1 << bit_index);
              tries++;
            end while ((used[near] || used[far]) && tries < 50);
            if (used[near] || used[far] || plan.items.size() > 60) begin
              next_pairs.push_back(pairs[i]);
              continue;
            end
            used[near] = 1'b1;
            used[far] = 1'b1;
            for (int k = 0; k < 2; k++) tags[k] = (int'($urandom) & ((1 << TAG_W) - 2)) | k;
            other.add(ITEM_EMIT, sweep_key(tags[1], near), 0);
            plan.add(ITEM_EMIT, sweep_key(tags[0], far), 0);
            plan.add(ITEM_EMIT, sweep_key(tags[1], near), 0);
          end
          pairs = next_pairs;
        end
        other.add(ITEM_WAIT, 0, 250);
        other.add(ITEM_END, 0, 0);
        plan.add(ITEM_END, 0, 0);
        sweep_queue[target].push_back(plan);
        sweep_queue[target].push_back(other);
        for (int s = 1; s < SLICES; s++) begin
          plan = sweep_plan(0, -1);
          plan.add(ITEM_END, 0, 0);
          sweep_queue[(target + s) % SLICES].push_back(plan);
        end
        build_mode = 3;
        for (int i = 0; i <= ahead + SLICES; i++) begin
          p = new_producer((i == ahead || i == ahead + SLICES) ? MAX_EMIT : 1);
          launch(p);
        end
        wait_quiet(4000);
        build_mode = 0;
        for (int s = 0; s < SLICES; s++) begin
          if (sweep_queue[s].size() != 0) fail($sformatf("sweep: slice %0d did not take all its stream programs", s));
          sweep_queue[s].delete();
        end
      end
    end
  endtask

  // a producer repeats its keys while other contexts of its slice are released around it, so that
  // clears fall into its lookup cycles; all on one port, so the tag model stays exact
  task automatic sweep_release_hits(int rounds);
    producer plan;
    int tags [4];
    int set;
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        set = rnd(64);
        for (int i = 0; i < PRODUCERS / 2; i++) begin
          plan = sweep_plan(0, i);
          plan.add(ITEM_EMIT, sweep_key(int'($urandom), (set + 1 + i) % 64), 0);
          plan.add(ITEM_EMIT, sweep_key(int'($urandom), (set + 1 + i) % 64), 0);
          plan.add(ITEM_WAIT, 0, 4 * PRODUCERS + 6 + 12 * i + rnd(12));
          plan.add(ITEM_END, 0, 0);
          sweep_queue[s].push_back(plan);
        end
        plan = sweep_plan(0, PRODUCERS / 2);
        for (int w = 0; w < WAYS; w++) tags[w] = (int'($urandom) & ((1 << TAG_W) - 4)) | w;
        for (int i = 0; i < MAX_EMIT; i++) plan.add(ITEM_EMIT, sweep_key(tags[i % WAYS], set), 0);
        plan.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
      end
      sweep_round(1 + PRODUCERS / 2, SLICES * PRODUCERS / 2, 4);
    end
  endtask

  // frees of PRODUCERS - 1 empty producers against lookups into a full set, every set of every slice
  // The end markers share the port of the producer that looks up, so without its random one-cycle
  // pauses every free would reach the slice in a fixed phase with its lookups. A round launches
  // 4 x PRODUCERS producers with ln_ready low in the cycle after each, so each filler waits at least
  // 8 x PRODUCERS + 6 cycles: no filler of a slice ends before the slice's last launch of the round,
  // which must then take the last context (70 + 20 i cycles at 8 contexts).
  task automatic sweep_free_lookups(int rounds);
    producer plan;
    int tags [$];
    int tag;
    int set;
    for (int r = 0; r < rounds; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        set = (r + 16 * s) % 64;
        for (int i = 0; i < PRODUCERS - 1; i++) begin
          plan = sweep_plan(0, i);
          plan.add(ITEM_WAIT, 0, 8 * PRODUCERS + 6 + 20 * i + rnd(10));
          plan.add(ITEM_END, 0, 0);
          sweep_queue[s].push_back(plan);
        end
        plan = sweep_plan(0, PRODUCERS - 1);
        tags.delete();
        for (int i = 0; i < MAX_EMIT; i++) begin
          if (i >= WAYS && chance(40)) begin
            tag = tags[tags.size() - 1 - rnd(WAYS)];
          end else begin
            tag = (int'($urandom) & ((1 << TAG_W) - 64)) | i;
            tags.push_back(tag);
          end
          plan.add(ITEM_EMIT, sweep_key(tag, set), 0);
          if (chance(50)) plan.add(ITEM_WAIT, 0, 1);
        end
        plan.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
      end
      sweep_round(PRODUCERS, SLICES * (PRODUCERS - 1), 1);
    end
  endtask

  // owner bits under other contexts' inserts and clears: X fills four ways of eight sets, Y then
  // inserts into every other set while Z is released, and X repeats its keys afterwards. A free
  // clocks every set's owner bits while the last insert was Y's, so an owner bit loaded on that
  // clock turns X's entries into Y's. The waits put X's inserts alone on the port, the free inside
  // Y's inserts and X's repeats after the free; the edges seen are checked, since the sweep shows
  // nothing when the free misses that window.
  task automatic sweep_owners();
    producer plan_z [SLICES];
    producer plan_x [SLICES];
    producer plan_y [SLICES];
    producer z;
    producer x;
    producer y;
    int tags [8][4];
    int fillers;
    for (int r = 0; r < 8; r++) begin
      fillers = (3 * r) % (PRODUCERS - 3);
      sweep_fillers(fillers);
      for (int s = 0; s < SLICES; s++) begin
        plan_z[s] = sweep_plan(0, fillers);
        plan_z[s].add(ITEM_EMIT, sweep_key(int'($urandom), 8 * r + 62), 0);
        plan_z[s].add(ITEM_WAIT, 0, 150);
        plan_z[s].add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan_z[s]);
        plan_x[s] = sweep_plan(0, fillers + 1);
        for (int set = 8 * r; set < 8 * r + 8; set++) begin
          for (int w = 0; w < WAYS; w++) begin
            tags[set % 8][w] = (int'($urandom) & ((1 << TAG_W) - 4)) | w;
            plan_x[s].add(ITEM_EMIT, sweep_key(tags[set % 8][w], set), 0);
          end
        end
        plan_x[s].add(ITEM_WAIT, 0, 260);
        for (int set = 8 * r; set < 8 * r + 8; set++) begin
          for (int w = 0; w < WAYS; w++) plan_x[s].add(ITEM_EMIT, sweep_key(tags[set % 8][w], set), 0);
        end
        plan_x[s].add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan_x[s]);
        plan_y[s] = sweep_plan(0, fillers + 2);
        plan_y[s].add(ITEM_WAIT, 0, 90);
        for (int i = 0; i < 48; i++) begin
          plan_y[s].add(ITEM_EMIT, sweep_key(int'($urandom), 8 * r + 8 + i), 0);
          plan_y[s].add(ITEM_WAIT, 0, 1);
        end
        plan_y[s].add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan_y[s]);
      end
      sweep_round(fillers + 3, SLICES * fillers, 1);

      // Z's free must fall after X's inserts and Y's first insert, and before X's repeats
      for (int s = 0; s < SLICES; s++) begin
        if (plan_z[s].taken_by < 0 || plan_x[s].taken_by < 0 || plan_y[s].taken_by < 0) continue;
        z = prods[plan_z[s].taken_by];
        x = prods[plan_x[s].taken_by];
        y = prods[plan_y[s].taken_by];
        if (x.em_pos_edge.size() != 64 || y.em_pos_edge.size() != 48 || !z.released) begin
          fail($sformatf("sweep owners: slice %0d did not store the programs whole", s));
          continue;
        end
        if (!(x.em_pos_edge[31] < y.em_pos_edge[0] && y.em_pos_edge[0] + 10 < z.release_edge && z.release_edge + 10 < x.em_pos_edge[32]))
          fail($sformatf("sweep owners: slice %0d freed producer %0d at cycle %0d, outside the window from Y's first insert (%0d, after X's last at %0d) to X's first repeat (%0d)",
                         s, z.pid, z.release_edge, y.em_pos_edge[0], x.em_pos_edge[31], x.em_pos_edge[32]));
      end
    end
  endtask

  // two producers of one slice on two ports share every set and its keys, and each repeats its
  // keys after the other's lookups; no entry may hit across the two. The second one takes each
  // set's keys in the other order, so that a merged hit never points at its own slot.
  task automatic sweep_pairs();
    producer plan;
    producer second;
    int fillers;
    for (int group = 0; group < 4; group++) begin
      fillers = (group < 3) ? (5 * group) % (PRODUCERS - 1) : PRODUCERS - 2;
      sweep_fillers(fillers);
      for (int s = 0; s < SLICES; s++) begin
        plan = sweep_plan(0, fillers);
        for (int set = 16 * group; set < 16 * group + 16; set++) begin
          int tags [2];
          for (int i = 0; i < 2; i++) tags[i] = (int'($urandom) & ((1 << TAG_W) - 2)) | i;
          plan.add(ITEM_EMIT, sweep_key(tags[0], set), 0);
          plan.add(ITEM_EMIT, sweep_key(tags[1], set), 0);
          plan.add(ITEM_EMIT, sweep_key(tags[0], set), 0);
          plan.add(ITEM_EMIT, sweep_key(tags[1], set), 0);
        end
        plan.add(ITEM_END, 0, 0);
        second = sweep_plan(1, fillers + 1);
        for (int i = 0; i < plan.items.size() - 1; i++) second.items.push_back(plan.items[i ^ 1]);
        second.add(ITEM_END, 0, 0);
        sweep_queue[s].push_back(plan);
        sweep_queue[s].push_back(second);
      end
      sweep_round(fillers + 2, SLICES * fillers, 1);
    end
  endtask

  task automatic run_reuse();
    producer p;
    int k [10];

    // directed sweeps, checked hit by hit against the tag model
    interleave = 1'b1;
    tag_sweeping = 1'b1;
    sweep_tag_bits();
    sweep_evictions(3);
    check_registers("reuse tag bits and evictions");
    sweep_sets(PRODUCERS - 1, 1'b1);
    sweep_sets(0, 1'b0);
    check_registers("reuse sets and stale tags");
    sweep_streams();
    sweep_release_hits(2);
    sweep_owners();
    check_registers("reuse hits around releases and owners");
    sweep_free_lookups(64);
    check_registers("reuse lookups in free cycles");

    // one producer at a time: hits in a row, repeats later, evictions in one set
    for (int r = 0; r < 10; r++) begin
      p = new_producer(40);
      for (int i = 0; i < 10; i++) k[i] = ((100 + i + r % 2) << SET_W) | (i < 6 ? 5 : i);
      p.add(ITEM_EMIT, k[6], 0);
      p.add(ITEM_EMIT, k[6], 0);
      p.add(ITEM_EMIT, k[7], 0);
      p.add(ITEM_EMIT, k[8], 0);
      p.add(ITEM_EMIT, k[7], 0);
      p.add(ITEM_EMIT, k[9], 0);
      p.add(ITEM_EMIT, k[6], 0);
      p.add(ITEM_EMIT, k[9], 0);
      p.add(ITEM_EMIT, k[9], 0);
      for (int i = 0; i < 6; i++) p.add(ITEM_EMIT, k[i], rnd(2));
      for (int i = 0; i < 6; i++) p.add(ITEM_EMIT, k[rnd(6)], 0);
      p.add(ITEM_EMIT, k[8], 0);
      p.add(ITEM_EMIT, k[7], 0);
      p.add(ITEM_CUT, 0, 0);
      p.add(ITEM_EMIT, k[7], 0);
      p.add(ITEM_EMIT, k[8], 0);
      p.add(ITEM_EMIT, k[6], 0);
      p.add(ITEM_END, 0, 0);
      launch(p);
      wait_quiet(3000);
    end
    check_registers("reuse sequential");
    tag_sweeping = 1'b0;
    sweep_pairs();
    check_registers("reuse producer pairs");

    // concurrent producers with the same keys and crowded sets
    for (int r = 0; r < 24; r++) begin
      p = new_producer(48);
      for (int i = 0; i < 48; i++) begin
        int key;
        key = (rnd(12) << SET_W) | (chance(60) ? 9 : rnd(3));
        if (i > 0 && chance(25)) key = p.items[p.items.size() - 1 - rnd(i > 3 ? 3 : i)].key;
        p.add(ITEM_EMIT, key, 0);
      end
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    wait_quiet(20000);
    check_registers("reuse concurrent");
  endtask

  task automatic run_markers();
    producer p;
    producer slow;
    interleave = 1'b1;

    // cut as the first and the second beat, end-only producers, cuts after any emission
    p = new_producer(8);
    p.add(ITEM_CUT, 0, 0);
    for (int i = 0; i < 6; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
    p.add(ITEM_END, 0, 0);
    launch(p);
    p = new_producer(6);
    p.add(ITEM_CUT, 0, 0);
    p.add(ITEM_CUT, 0, 0);
    for (int i = 0; i < 5; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
    p.add(ITEM_END, 0, 0);
    launch(p);
    p = new_producer(8);
    p.add(ITEM_EMIT, make_key(p.uid, 0), 0);
    p.add(ITEM_CUT, 0, 0);
    p.add(ITEM_CUT, 0, 0);
    for (int i = 1; i < 7; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
    p.add(ITEM_CUT, 0, 0);
    p.add(ITEM_END, 0, 0);
    launch(p);
    for (int r = 0; r < 3; r++) begin
      p = new_producer(1 + rnd(64));
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    for (int r = 0; r < 16; r++) begin
      p = new_producer(12);
      for (int i = 0; i < 12; i++) begin
        if (chance(30)) p.add(ITEM_CUT, 0, 0);
        p.add(ITEM_EMIT, make_key(p.uid, i), 0);
      end
      if (chance(50)) p.add(ITEM_CUT, 0, 0);
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    wait_quiet(6000);

    // cuts, reuse hits and emissions past the declared count in every context of every slice and
    // on every slot, read back from the banks behind a held oldest producer; a cut before every
    // third emission makes the slot flags of neighbouring slots differ
    for (int turn = 0; turn < 7; turn++) begin
      slow = new_producer(4);
      slow.add(ITEM_EMIT, make_key(slow.uid, 0), 0);
      slow.add(ITEM_WAIT, 0, 400);
      slow.add(ITEM_END, 0, 0);
      launch(slow);
      for (int r = 0; r < 100; r++) begin
        int phase;
        int key;
        p = new_producer(16 + rnd(13));
        phase = (r % 2 == 0) ? rnd(3) : -1;
        key = 0;
        for (int i = 0; i < p.declared + ((r % 2 == 1) ? 1 + rnd(2) : -rnd(3)); i++) begin
          if (phase >= 0 ? (i % 3 == phase) : chance(40)) p.add(ITEM_CUT, 0, 0);
          if (i == 0 || !chance(25)) key = make_key(p.uid, i);
          p.add(ITEM_EMIT, key, 0);
        end
        if (chance(30)) p.add(ITEM_CUT, 0, 0);
        p.add(ITEM_END, 0, 0);
        launch(p);
      end
      wait_quiet(10000);
    end

    // markers on the oldest producer while it is released
    for (int r = 0; r < 4; r++) begin
      slow = new_producer(30);
      slow.port = 0;
      for (int i = 0; i < 30; i++) begin
        if (i % 4 == 3) slow.add(ITEM_CUT, 0, 0);
        slow.add(ITEM_EMIT, make_key(slow.uid, i), 2);
        slow.add(ITEM_WAIT, 0, 3 + rnd(4));
      end
      if (r % 2 == 0) slow.add(ITEM_CUT, 0, 0);
      slow.add(ITEM_END, 0, 0);
      launch(slow);
      for (int j = 0; j < 3; j++) begin
        p = new_producer(5);
        p.port = 1 + j;
        add_strip(p, 5);
        launch(p);
      end
    end
    wait_quiet(8000);

    // late end markers for final records that wait in their slices, one context a round
    // The rounds follow one another on every port, and the oldest producer of a round keeps the
    // output busy while it is written, so a younger producer's end marker reaches its slice after its
    // records when it waits about 100 cycles after the previous round's end.
    interleave = 1'b0;
    for (int r = 0; r < 4; r++) begin
      slow = new_producer(MAX_EMIT);
      slow.port = 0;
      add_strip(slow, MAX_EMIT);
      launch(slow);
      for (int j = 0; j < 3; j++) begin
        p = new_producer(8);
        p.port = 1 + j;
        add_strip(p, 1 + (r + j) % 3);
        p.items[p.items.size() - 1].kind = ITEM_WAIT;
        p.items[p.items.size() - 1].gap = (r == 0) ? 20 + rnd(20) : 100 + rnd(30);
        p.add(ITEM_END, 0, 0);
        launch(p);
      end
    end
    wait_quiet(4000);
    interleave = 1'b1;

    // end marker 50 cycles after the final vertex has left, with a producer queued behind
    p = new_producer(10);
    for (int i = 0; i < 7; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
    p.add(ITEM_WAIT_OUT, 0, 50);
    p.add(ITEM_END, 0, 0);
    launch(p);
    p = new_producer(6);
    add_strip(p, 6);
    launch(p);
    p = new_producer(4);
    p.add(ITEM_EMIT, make_key(p.uid, 0), 0);
    p.add(ITEM_WAIT_OUT, 0, 50);
    p.add(ITEM_CUT, 0, 0);
    p.add(ITEM_END, 0, 0);
    launch(p);
    wait_quiet(4000);

    // declaring 3, emitting 4 and ending, then the next producer
    for (int r = 0; r < 3; r++) begin
      p = new_producer(3);
      for (int i = 0; i < 4 + r; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
      p.add(ITEM_END, 0, 0);
      launch(p);
      p = new_producer(5);
      add_strip(p, 5);
      launch(p);
    end
    wait_quiet(4000);
    check_registers("markers");
  endtask

  task automatic run_ring();
    producer p;
    producer held [$];
    int declared;
    interleave = 1'b1;

    // segments that wrap past slot 511
    for (int r = 0; r < 60; r++) begin
      declared = 37 + rnd(28);
      p = new_producer(declared);
      add_strip(p, declared - rnd(8));
      launch(p);
    end
    wait_quiet(20000);
    check_registers("ring wrap");

    // every context taken: launches wait until a release frees one; a cut in every context
    for (int r = 0; r < SLICES * PRODUCERS + 4; r++) begin
      p = new_producer(4);
      p.add(ITEM_EMIT, make_key(p.uid, 0), 0);
      p.add(ITEM_EMIT, make_key(p.uid, 1), 0);
      p.add(ITEM_WAIT, 0, (r < SLICES * PRODUCERS) ? 400 + 4 * r : 0);
      p.add(ITEM_CUT, 0, 0);
      p.add(ITEM_EMIT, make_key(p.uid, 2), 0);
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    tick(300);
    if (order_q.size() != SLICES * PRODUCERS) fail($sformatf("ring: %0d producers live, expected every context taken", order_q.size()));
    if (ln_ready) fail("ring: ln_ready high with every context taken");
    wait_quiet(20000);
    check_registers("ring contexts");

    // ring full: 64-slot segments until no slice has 64 free slots
    for (int r = 0; r < 40; r++) begin
      p = new_producer(MAX_EMIT);
      p.add(ITEM_EMIT, make_key(p.uid, 0), 0);
      p.add(ITEM_WAIT, 0, (r < 32) ? 300 + 2 * r : 0);
      for (int i = 1; i < 20; i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    tick(250);
    if (order_q.size() != 32) fail($sformatf("ring: %0d producers live, expected 32 with every ring full", order_q.size()));
    wait_quiet(20000);
    check_registers("ring full");

    // rings held near full by producers that live a while, with declared counts on both sides of
    // 32, through several turns of the launch-order FIFO
    for (int r = 0; r < 4 * LAUNCH_DEPTH; r++) begin
      int pick;
      pick = rnd(10);
      declared = (pick < 4) ? 1 + rnd(31) : (pick < 5) ? MAX_EMIT : 32 + rnd(32);
      p = new_producer(declared);
      for (int i = 0; i <= rnd(3); i++) p.add(ITEM_EMIT, make_key(p.uid, i), 0);
      p.add(ITEM_WAIT, 0, 40 + rnd(160));
      p.add(ITEM_END, 0, 0);
      launch(p);
    end
    wait_quiet(30000);
    check_registers("ring near full");
  endtask

  task automatic run_partused();
    producer p;
    build_mode = 1;
    interleave = 1'b1;
    for (int r = 0; r < 100; r++) begin
      p = new_producer((r % 5 == 4) ? MAX_EMIT : 8);
      launch(p);
    end
    wait_quiet(30000);
    check_registers("partused");
  endtask

  task automatic run_short();
    producer p;

    // short producers stored back to back in one slice: the slices take turns while all are
    // candidates, so 64-slot segments fill the other three and the launches after the first 32
    // can only go to the chosen slice
    interleave = 1'b1;
    for (int target = 0; target < SLICES; target++) begin
      int first;
      out_mode = 2;
      first = prods.size();
      for (int r = 0; r < 24 + PRODUCERS; r++) begin
        p = new_producer((r < 32 && (alloc_last + 1 + r) % SLICES != target) ? MAX_EMIT : 3);
        add_strip(p, 1 + r % 3);
        launch(p);
      end
      wait_launched(2000);
      while (!ports_idle()) tick(1);
      tick(60);
      for (int r = 32; r < 24 + PRODUCERS; r++) begin
        if (prods[first + r].slice != target) fail($sformatf("short: launch %0d went to slice %0d, expected slice %0d", r, prods[first + r].slice, target));
      end
      rate_seen = 1'b0;
      rate_records = 0;
      rate_on = 1'b1;
      out_mode = 0;
      wait_quiet(2000);
      rate_on = 1'b0;
      if (rate_gaps != 0) fail($sformatf("short: %0d idle output cycles between stored producers of slice %0d", rate_gaps, target));
      $display("short: %0d records of producers stored in slice %0d in %0d cycles", rate_records, target, rate_last - rate_first + 1);
    end
    rate_seen = 1'b0;
    rate_records = 0;

    // short waves stored ahead, then taken one a cycle
    out_mode = 2;
    interleave = 1'b1;
    for (int r = 0; r < 3 * PRODUCERS; r++) begin
      p = new_producer(r % 2 ? 3 : 1);
      add_strip(p, p.declared);
      launch(p);
    end
    wait_launched(2000);
    while (!ports_idle()) tick(1);
    tick(60);
    rate_on = 1'b1;
    out_mode = 0;
    wait_quiet(2000);
    rate_on = 1'b0;
    if (rate_gaps != 0) fail($sformatf("short: %0d idle output cycles between stored short producers", rate_gaps));
    $display("short: %0d records in %0d cycles", rate_records, rate_last - rate_first + 1);
    $display("FIGURE short_wave_records_per_kcycle %0d", (rate_records * 1000) / (rate_last - rate_first + 1));

    // a younger producer spacing its beats by 20 cycles in the oldest producer's slice
    build_mode = 2;
    for (int r = 0; r < 9; r++) begin
      p = new_producer(r == 0 ? 40 : 6);
      launch(p);
    end
    wait_quiet(4000);
    if (!special_done) fail("short: the younger producer never landed in the oldest producer's slice");
    check_registers("short");
    build_mode = 0;
    run_waves_single();
  endtask

  // producers of one record each, stored with out_ready low and then taken with out_ready high
  task automatic wave_batch(string what, int count, int declared, int emissions);
    producer p;
    out_mode = 2;
    interleave = 1'b1;
    for (int r = 0; r < count; r++) begin
      p = new_producer(declared);
      add_strip(p, emissions);
      launch(p);
    end
    wait_launched(2000);
    while (!ports_idle()) tick(1);
    tick(40);
    rate_seen = 1'b0;
    rate_records = 0;
    rate_gaps = 0;
    rate_pattern = "";
    rate_on = 1'b1;
    out_mode = 0;
    wait_quiet(2000);
    rate_on = 1'b0;
    if (rate_gaps != 0)
      fail($sformatf("waves_single: %0d idle output cycles among the records of %0d %s (out_valid from the first record %s)", rate_gaps, count, what, rate_pattern));
    $display("waves_single: %0d records of %0d %s in %0d cycles", rate_records, count, what, rate_last - rate_first + 1);
    rate_seen = 1'b0;
    rate_records = 0;
  endtask

  task automatic run_waves_single();
    wave_batch("producers of one emission", 12, 1, 1);
    wave_batch("empty producers declared 4", 12, 4, 0);
    wave_batch("producers of one emission", 28, 1, 1);
    check_registers("waves_single");
  endtask

  task automatic run_ahb();
    logic [31:0] v;
    bit err;
    int id [$];
    producer p;

    // reset values
    check_registers("ahb reset values");
    reg_read(REG_CONTROL, v);
    if (v !== 32'h1) fail($sformatf("CONTROL reset value %08x, expected 00000001", v));

    // writes to read-only and unmapped offsets
    for (int a = 0; a < 256; a += 4) begin
      if (a != 4) reg_write(8'(a), 32'hFFFF_FFFE);
    end
    for (int a = 0; a < 256; a += 4) begin
      reg_read(8'(a), v);
    end
    check_registers("ahb after writes to read-only offsets");

    // byte address bits and sizes
    for (int b = 1; b < 4; b++) begin
      reg_read(8'(b), v);
      reg_read(8'(REG_CONTROL + b), v);
    end
    for (int sz = 0; sz < 8; sz++) begin
      if (sz == 2) continue;
      id.push_back(ahb_push(1'b1, REG_CONTROL, 32'h2, 3'(sz), 2'b10, 1'b0, 0));
      ahb_wait(id[id.size() - 1]);
      if (!ahb_err[id[id.size() - 1]]) fail("write with non-word hsize ended OKAY");
      id.push_back(ahb_push(1'b0, REG_ID, '0, 3'(sz), 2'b10, 1'b0, 0));
      ahb_wait(id[id.size() - 1]);
      if (!ahb_err[id[id.size() - 1]]) fail("read with non-word hsize ended OKAY");
    end
    reg_read(REG_CONTROL, v);

    // traffic with reads in between
    for (int r = 0; r < 12; r++) begin
      p = new_producer(16 + rnd(40));
      add_random(p, 10 + rnd(p.declared - 9), 10, 20);
      launch(p);
    end
    for (int r = 0; r < 40; r++) reg_read(8'(4 * rnd(10)), v);
    wait_quiet(10000);
    check_registers("ahb traffic");

    // IDLE and BUSY transfers do nothing, back-to-back transfers and another slave's wait states
    id.delete();
    id.push_back(ahb_push(1'b1, REG_CONTROL, 32'h2, 3'd2, 2'b00, 1'b0, 0));
    id.push_back(ahb_push(1'b1, REG_CONTROL, 32'h2, 3'd2, 2'b01, 1'b0, 0));
    id.push_back(ahb_push(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b0, 0));
    id.push_back(ahb_push(1'b0, REG_VERTEX, '0, 3'd2, 2'b11, 1'b0, 0));
    id.push_back(ahb_push(1'b1, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b1, 3));
    id.push_back(ahb_push(1'b0, REG_CONTROL, '0, 3'd2, 2'b10, 1'b0, 0));
    id.push_back(ahb_push(1'b0, REG_ID, '0, 3'd2, 2'b10, 1'b1, 5));
    id.push_back(ahb_push(1'b1, REG_STATUS, 32'h3, 3'd2, 2'b10, 1'b0, 0));
    id.push_back(ahb_push(1'b0, REG_TRIANGLE, '0, 3'd2, 2'b11, 1'b0, 0));
    id.push_back(ahb_push(1'b1, 8'h0C, 32'h2, 3'd2, 2'b10, 1'b1, 2));
    id.push_back(ahb_push(1'b0, REG_HIT, '0, 3'd2, 2'b10, 1'b0, 0));
    id.push_back(ahb_push(1'b0, REG_STORE, '0, 3'd2, 2'b10, 1'b0, 0));
    foreach (id[i]) ahb_wait(id[i]);
    check_registers("ahb back-to-back");

    // LAUNCH_ENABLE stops launches
    reg_write(REG_CONTROL, 32'h0);
    reg_read(REG_CONTROL, v);
    if (v !== 32'h0) fail($sformatf("CONTROL read %08x after writing 0", v));
    for (int r = 0; r < 4; r++) begin
      p = new_producer(8);
      add_strip(p, 6);
      launch(p);
    end
    tick(300);
    if (order_q.size() != 0) fail("launch accepted while LAUNCH_ENABLE was 0");
    reg_write(REG_CONTROL, 32'h1);
    wait_quiet(3000);

    // COUNTER_CLEAR
    reg_read(REG_VERTEX, v);
    if (v == 0) fail("ahb: no vertices counted before the clear");
    reg_write(REG_CONTROL, 32'h3);
    reg_read(REG_CONTROL, v);
    if (v !== 32'h1) fail($sformatf("CONTROL read %08x after writing 3, expected 00000001", v));
    check_registers("ahb after COUNTER_CLEAR");
    reg_write(REG_CONTROL, 32'h2);
    reg_read(REG_CONTROL, v);
    if (v !== 32'h0) fail($sformatf("CONTROL read %08x after writing 2, expected 00000000", v));
    reg_write(REG_CONTROL, 32'h1);
    for (int r = 0; r < 6; r++) begin
      p = new_producer(10);
      add_random(p, 8, 10, 30);
      launch(p);
    end
    wait_quiet(3000);
    check_registers("ahb after counting again");
  endtask

  task automatic run_reset_core();
    logic [31:0] v;
    bit err;
    int id;
    producer p;

    // rst_n alone in mid-traffic, with the register port in use
    random_batch(30, 64, 5);
    tick(150 + rnd(100));
    fork
      core_reset(8 + rnd(10));
      begin
        for (int r = 0; r < 8; r++) ahb_read(REG_VERTEX, v, err);
      end
    join
    p = new_producer(5);
    add_strip(p, 5);
    launch(p);
    ahb_read(REG_CONTROL, v, err);
    wait_quiet(3000);
    tick(20);
    check_registers("reset_core after mid-traffic reset");

    // tag entries live at a reset: afterwards the same contexts and keys must miss
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        p = new_producer(MAX_EMIT);
        p.port = s;
        for (int set = 0; set < 64; set++) p.add(ITEM_EMIT, sweep_key(4099 + 77 * set, set), 0);
        if (round == 0) p.add(ITEM_WAIT, 0, 2000);
        p.add(ITEM_END, 0, 0);
        launch(p);
      end
      if (round == 0) begin
        wait_launched(200);
        for (int s = 0; s < SLICES; s++) begin
          while (prods[prods.size() - 1 - s].next_item < 64) tick(1);
        end
        tick(20);
        core_reset(8);
        wait_core_ready();
      end
    end
    wait_quiet(3000);
    check_registers("reset_core after a reset with live tag entries");

    // minimum length with no live context, and from random states
    for (int r = 0; r < 6; r++) begin
      if (r > 0) begin
        random_batch(8 + rnd(8), 64, 10);
        tick(rnd(300));
      end
      core_reset(8);
      tick(10);
      random_batch(4, 20, 0);
      wait_quiet(6000);
      check_registers("reset_core after minimum reset");
    end

    // rst_n in each cycle of an AHB write and of an AHB read
    for (int k = 0; k < 36; k++) begin
      bit write;
      write = k % 2 == 0;
      reg_write(REG_CONTROL, 32'h1);
      id = write ? ahb_push(1'b1, REG_CONTROL, 32'h0, 3'd2, 2'b10, 1'b0, 0) : ahb_push(1'b0, REG_STORE, '0, 3'd2, 2'b10, 1'b0, 0);
      while (!ahb_start_edge.exists(id)) @(negedge clk);
      tick(k / 2);
      core_reset(8);
      ahb_wait(id);
      wait_core_ready();
      repeat (12) @(posedge hclk);
      reg_read(REG_CONTROL, v);
      if (v !== 32'h1) fail($sformatf("reset_core: CONTROL %08x after a reset during an access, expected its reset value", v));
      check_registers("reset_core after a reset during an access");
    end
    random_batch(6, 30, 0);
    wait_quiet(4000);
    check_registers("reset_core end");
    run_reset_read_race();
  endtask

  // A register read that rst_n overtakes after the core took it, with rst_n asserted a given number of
  // core cycles after the read's address phase and the phase of hclk against clk in a given bin. The
  // read must end with ERROR or OKAY with the value that the register held, never with another value.
  localparam int RACE_PHASES = 6;

  task automatic race_read(logic [7:0] addr, logic [31:0] held, int offset, int phase_bin, inout int errors_seen, inout int okays_seen);
    int id;
    int bin;
    real phase;
    realtime t0;
    logic [31:0] data;

    // the read is pushed at a falling hclk edge and its address phase ends 1.5 hclk cycles later
    do begin
      @(negedge hclk);
      phase = ($realtime + 3.75 - clk_rise_ns) - period_ns * $floor(($realtime + 3.75 - clk_rise_ns) / period_ns);
    end while (int'($floor(phase / period_ns * RACE_PHASES)) != phase_bin);
    id = ahb_push(1'b0, addr, '0, 3'd2, 2'b10, 1'b0, 0);
    while (!ahb_start_edge.exists(id)) @(negedge hclk);
    t0 = ahb_start_ns[id];
    phase = (t0 - clk_rise_ns) - period_ns * $floor((t0 - clk_rise_ns) / period_ns);
    bin = int'($floor(phase / period_ns * RACE_PHASES));
    if (bin != phase_bin) fail($sformatf("reset_read_race: address phase at %0.3f ns of the clk cycle, expected phase bin %0d", phase, phase_bin));

    #(t0 + offset * period_ns - $realtime);
    rst_n = 1'b0;
    reset_fall_ns.push_back($realtime);
    #(9 * period_ns);
    rst_n = 1'b1;
    reset_rise_ns.push_back($realtime);
    ahb_wait(id);
    data = ahb_rdata[id];
    if (ahb_err[id]) begin
      errors_seen++;
    end else if ($isunknown(data)) begin
      fail($sformatf("reset_read_race: read of %02x with rst_n %0d cycles after its address phase ended OKAY with unknown data %08x", addr, offset, data));
    end else if (data !== held) begin
      fail($sformatf("reset_read_race: read of %02x with rst_n %0d cycles after its address phase (hclk phase %0.3f ns) ended OKAY with %08x, the register held %08x",
                     addr, offset, phase, data, held));
    end else begin
      okays_seen++;
    end
    wait_core_ready();
    repeat (12) @(posedge hclk);
  endtask

  task automatic run_reset_read_race();
    logic [31:0] v;
    producer p;
    int control_errors;
    int control_okays;
    int hit_errors;
    int hit_okays;

    // CONTROL written 0, which the core reset sets to 1, and HIT_COUNT after traffic with repeated
    // keys, which the core reset clears
    control_errors = 0;
    control_okays = 0;
    hit_errors = 0;
    hit_okays = 0;
    for (int offset = 6; offset <= 14; offset++) begin
      for (int phase_bin = 0; phase_bin < RACE_PHASES; phase_bin++) begin
        reg_write(REG_CONTROL, 32'h0);
        reg_read(REG_CONTROL, v);
        if (v !== 32'h0) fail($sformatf("reset_read_race: CONTROL read %08x after writing 0", v));
        race_read(REG_CONTROL, 32'h0, offset, phase_bin, control_errors, control_okays);

        p = new_producer(24);
        for (int i = 0; i < 24; i++) p.add(ITEM_EMIT, make_key(p.uid, i % (8 + offset)), 0);
        p.add(ITEM_END, 0, 0);
        launch(p);
        wait_quiet(2000);
        reg_read(REG_HIT, v);
        if (int'(v) != c_hit) fail($sformatf("reset_read_race: HIT_COUNT %0d, expected %0d", v, c_hit));
        if (c_hit == 0) fail("reset_read_race: no hit counted before the read");
        race_read(REG_HIT, 32'(c_hit), offset, phase_bin, hit_errors, hit_okays);
      end
    end
    $display("reset_read_race: CONTROL = 0 read %0d times with rst_n 6 to 14 cycles after the address phase: %0d ERROR, %0d OKAY with 0",
             control_errors + control_okays, control_errors, control_okays);
    $display("reset_read_race: HIT_COUNT read %0d times in the same way: %0d ERROR, %0d OKAY with the count",
             hit_errors + hit_okays, hit_errors, hit_okays);
    check_registers("reset_read_race end");
  endtask

  task automatic run_reset_fabric();
    logic [31:0] v;
    logic [31:0] store;
    bit err;
    int id;
    producer p;

    // hresetn alone in mid-traffic
    random_batch(30, 64, 5);
    tick(200);
    fork
      begin
        for (int r = 0; r < 6; r++) ahb_read(8'(4 * rnd(10)), v, err);
      end
      begin
        tick(20);
        fabric_reset(2);
      end
    join
    for (int r = 0; r < 6; r++) ahb_read(8'(4 * rnd(10)), v, err);
    wait_quiet(8000);
    check_registers("reset_fabric after mid-traffic reset");

    // hresetn in each cycle of a write and of a read, each followed by an access at the first edge
    for (int k = 0; k < 24; k++) begin
      bit write;
      write = k % 2 == 0;
      reg_write(REG_CONTROL, 32'h1);
      void'(ahb_push(1'b1, 8'h0C, 32'h3, 3'd2, 2'b10, 1'b0, 0));
      id = write ? ahb_push(1'b1, REG_CONTROL, 32'h0, 3'd2, 2'b10, 1'b0, 0) : ahb_push(1'b0, REG_STORE, '0, 3'd2, 2'b10, 1'b0, 0);
      while (!ahb_start_edge.exists(id)) @(negedge hclk);
      repeat (k / 2) @(posedge hclk);
      @(posedge hclk);
      #0.2;
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #0.05;
      hresetn = 1'b1;
      ahb_read(REG_CONTROL, v, err);
      if (err) fail("reset_fabric: access at the first edge after hresetn ended with ERROR");
      if (v[31:1] !== '0) fail($sformatf("reset_fabric: CONTROL read %08x after an abandoned write", v));
      reg_read(REG_ID, v);
      check_registers("reset_fabric after a reset during an access");
    end
    reg_write(REG_CONTROL, 32'h1);

    // hresetn keeps CONTROL
    reg_write(REG_CONTROL, 32'h0);
    fabric_reset(2);
    reg_read(REG_CONTROL, v);
    if (v !== 32'h0) fail($sformatf("reset_fabric: CONTROL %08x after hresetn, expected 00000000", v));
    reg_write(REG_CONTROL, 32'h1);

    // hresetn released before rst_n
    random_batch(8, 40, 0);
    tick(100);
    fork
      core_reset(12);
      fabric_reset(2);
      begin
        wait (hresetn == 1'b0);
        wait (hresetn == 1'b1);
        ahb_read(REG_ID, v, err);
      end
    join
    wait_core_ready();
    repeat (10) @(posedge hclk);
    reg_read(REG_ID, v);
    check_registers("reset_fabric after hresetn before rst_n");

    // both resets at their minimum lengths from random states, in each cycle of a transfer
    for (int k = 0; k < 16; k++) begin
      random_batch(4 + rnd(8), 64, 10);
      tick(rnd(200));
      id = ahb_push(k % 2, REG_CONTROL, 32'h1, 3'd2, 2'b10, 1'b0, 0);
      while (!ahb_start_edge.exists(id)) @(negedge hclk);
      repeat (k / 2) @(posedge hclk);
      fork
        core_reset(8);
        fabric_reset(2);
      join
      ahb_read(REG_ID, v, err);
      wait_core_ready();
      repeat (10) @(posedge hclk);
      check_registers("reset_fabric after both resets");
      random_batch(3, 20, 0);
      wait_quiet(4000);
      check_registers("reset_fabric traffic after both resets");
    end
    reg_read(REG_STORE, store);
  endtask

  task automatic run_random();
    logic [31:0] v;
    interleave = 1'b1;
    port_policy = 2;
    if (seed % 2 == 0) begin
      out_mode = 1;
      out_ready_pct = 40;
      beat_gap_pct = 30;
      for (int n = 0; n < 4; n++) idle_pct[n] = 20 * n;
      launch_gap_pct = 50;
    end else begin
      out_mode = 1;
      out_ready_pct = 90;
      beat_gap_pct = 10;
    end
    for (int phase = 0; phase < 12; phase++) begin
      random_batch(20, phase % 2 ? 64 : 12, 8);
      for (int r = 0; r < 20; r++) begin
        reg_read(8'(4 * rnd(11)), v);
        tick(rnd(30));
      end
      if (phase == 3) begin
        reg_write(REG_CONTROL, 32'h0);
        tick(100);
        reg_write(REG_CONTROL, 32'h1);
      end
      if (phase % 3 == 2) begin
        wait_quiet(20000);
        check_registers("random");
      end
    end
    wait_quiet(20000);
    check_registers("random end");
  endtask

  // ------------------------------------------------------------------
  // main
  // initial reset release
  // hresetn is released by a process of its own rather than a fork in the
  // main sequence: Verilator loses a fork's join state there when its output
  // splitting cuts the long initial block apart.
  initial begin : initial_hresetn
    string name;
    bit minimum;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    minimum = name == "reset_core" || name == "reset_fabric";
    repeat (minimum ? 2 : 4) @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  end

  initial begin
    bit minimum_resets;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int s = 0; s < SLICES; s++) begin
      for (int x = 0; x < PRODUCERS; x++) begin
        ctx_uid[s][x] = -1;
        ctx_free_from[s][x] = 0;
      end
    end
    case (test_name)
      "workload": max_cycles = 12000;
      "reuse": max_cycles = 15000 * PRODUCERS;  // 120,000 at 8 contexts; the sweep grows with the contexts
      "markers": max_cycles = 80000;
      "ahb", "reset_fabric", "reset_read_race": max_cycles = 60000;
      "reset_core": max_cycles = 90000;
      default: max_cycles = 40000;
    endcase
    minimum_resets = test_name == "reset_core" || test_name == "reset_fabric";
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // reset from the start state, at the minimum lengths in the reset runs
    if (test_name == "waves_single") out_mode = 2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    reset_fall_ns.push_back(0.0);
    repeat (minimum_resets ? 8 : 16) @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    reset_rise_ns.push_back($realtime);
    reset_count = 1;
    wait_core_ready();
    repeat (10) @(posedge hclk);

    case (test_name)
      "workload": run_workload();
      "contention": run_contention();
      "reuse": run_reuse();
      "markers": run_markers();
      "ring": run_ring();
      "partused": run_partused();
      "short": run_short();
      "ahb": run_ahb();
      "reset_core": run_reset_core();
      "reset_fabric": run_reset_fabric();
      "random": run_random();
      "waves_single": run_waves_single();
      "reset_read_race": run_reset_read_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(20000);
    tick(10);
    $display("run %s: %0d records, %0d cycles, longest oldest-producer latency %0d cycles over %0d emissions", test_name, records_total, cyc, oldest_latency_max, oldest_latency_count);
    $display("run %s: launch port checked against the allocator model in %0d cycles, %0d of them with a ring below 64 free slots; %0d hits and misses predicted by the tag model", test_name, launch_checks, launch_checks_full, tag_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
