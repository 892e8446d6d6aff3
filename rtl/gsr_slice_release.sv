// Release engine of a slice. Requests wait in order in a short queue, and
// the engine walks one context at a time from its base, issuing one record a
// cycle while the output queue has a free place: a bank read once the record
// is written, or a copy of the write register when the record is there now.
// When the context has ended it marks its final record last, or sends one
// extra empty record marked last, and takes the next request in the same
// cycle so the output does not idle between contexts.
module gsr_slice_release
  import gsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // release request
  input  logic               rl_valid,
  input  logic [CTX_W-1:0]   rl_context,

  // context table
  output logic [CTX_W-1:0]   start_context,
  input  logic [SLOT_W-1:0]  start_base,
  input  logic [COUNT_W-1:0] start_count,
  input  logic               start_ended,
  output logic [CTX_W-1:0]   engine_context,
  input  logic [COUNT_W-1:0] table_count,
  input  logic               table_ended,

  // write side
  input  logic               pending_valid,
  input  logic [CTX_W-1:0]   pending_context,
  input  logic [COUNT_W-1:0] pending_index,
  input  logic               record_valid,
  input  logic               record_waited,
  input  logic [CTX_W-1:0]   record_context,
  input  logic [COUNT_W-1:0] record_index,
  input  logic               record_pair,
  input  logic               record_reference,
  input  logic               record_cut,
  input  logic [REC_W-1:0]   record_data,

  // ring banks
  output logic               read_valid,
  output logic [SLOT_W-1:0]  read_slot,
  input  logic               read_reference,
  input  logic               read_cut,

  // output queue credit
  input  logic               space,
  output logic               issue,

  // late end marker
  input  logic               queue_open,
  output logic               mark_stage,
  output logic               mark_queue,

  // read stage
  output logic               stage_valid,
  output logic               stage_bypass,
  output logic               stage_extra,
  output logic               stage_first,
  output logic               stage_last,
  output logic               stage_reference,
  output logic               stage_cut,
  output logic [SLOT_W-1:0]  stage_slot,
  output logic [CTX_W-1:0]   stage_context,
  output logic [REC_W-1:0]   bypass_data,

  output logic               busy
);

  localparam int QUEUE_W = $clog2(RELEASE_QUEUE);

  logic [CTX_W-1:0]   queue_context [RELEASE_QUEUE];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_clk;
  logic               start;

  logic               engine_valid;
  logic [COUNT_W-1:0] engine_count;
  logic               engine_ended;
  logic [COUNT_W-1:0] engine_index;
  logic [SLOT_W-1:0]  engine_slot;
  logic               available;
  logic               in_record;
  logic               in_pending;
  logic               blocked;
  logic               go;
  logic               bypass;
  logic               extra;
  logic               finish;
  logic               final_record;
  logic               done;
  logic               stage_clk;
  logic               bypass_clk;

  // request queue
  gsr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (!rst_n | rl_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < RELEASE_QUEUE; entry++) begin
      if (queue_write == QUEUE_W'(entry)) begin
        queue_context[entry] <= rl_context;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (rl_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (start) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(rl_valid) - (QUEUE_W + 1)'(start);
    end
  end

  assign start_context = queue_context[queue_read];

  // context state, one cycle behind the table
  // The write index and end flag of the context under release are
  // registered, which takes the table's select off the issue decision; at a
  // start they come from the next context's entry. They lag the table by a
  // cycle: a record counted in the table is still on its way to the write
  // register then, and an end marker comes at least two cycles after the
  // last emission's count, so nothing is lost.
  always_ff @(posedge clk) begin
    engine_count <= start ? start_count : table_count;
    engine_ended <= start ? start_ended : table_ended;
  end

  // issue decision
  // The position buffer and the write register hold the newest emissions of
  // their producer, so a record below the write index that is in neither of
  // them is already in its bank.
  assign available = engine_index != engine_count;
  assign in_record = record_valid & (record_context == engine_context) & (record_index == engine_index);
  assign in_pending = pending_valid & (pending_context == engine_context) & (pending_index == engine_index);
  assign blocked = record_valid & record_waited & (record_pair == engine_slot[0]);
  assign go = engine_valid & space;
  assign bypass = go & in_record;
  assign read_valid = go & available & !in_record & !in_pending & !blocked;
  assign issue = bypass | read_valid | extra;
  assign final_record = engine_ended & ((engine_index + 1'b1) == engine_count);

  // end after the final record
  // The newest record of the context is marked last where it still waits in
  // the read stage or the output queue; only a context with no record left
  // in the slice gets the extra empty record.
  assign finish = engine_valid & engine_ended & !available;
  assign mark_stage = finish & stage_valid & !stage_last;
  assign mark_queue = finish & !mark_stage & queue_open;
  assign extra = finish & !mark_stage & !queue_open & space;
  assign done = extra | mark_stage | mark_queue | ((bypass | read_valid) & final_record);
  assign start = (!engine_valid | done) & (queue_count != '0);
  assign read_slot = engine_slot;

  // engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else if (start) begin
      engine_valid <= 1'b1;
    end else if (done) begin
      engine_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      engine_context <= start_context;
      engine_index <= '0;
      engine_slot <= start_base;
    end else if (issue) begin
      engine_index <= engine_index + 1'b1;
      engine_slot <= engine_slot + 1'b1;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  gsr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!rst_n | issue),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bypass <= bypass;
    stage_extra <= extra;
    stage_first <= engine_index == '0;
    stage_last <= done;
    stage_reference <= bypass ? record_reference : read_reference;
    stage_cut <= bypass ? record_cut : read_cut;
    stage_slot <= engine_slot;
    stage_context <= engine_context;
  end

  // The write register may take the next record before the tracker uses this
  // one, so the bypassed record is copied.
  gsr_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (!rst_n | bypass),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= record_data;
  end

  assign busy = engine_valid | (queue_count != '0) | stage_valid;

  // checks
`ifndef SYNTHESIS
  // Gate-level runs start every register at random, and rst_n here comes from registers that start
  // at random too. The checks therefore wait until rst_n has been low at four edges, more than the
  // three registers between the rst_n pin and this unit can give from their start values.
  logic [2:0] reset_seen = '0;

  always @(posedge clk) begin
    if (!rst_n && reset_seen != 3'd4) begin
      reset_seen <= reset_seen + 3'd1;
    end

    if (rst_n && reset_seen == 3'd4) begin
      assert (!(rl_valid & (queue_count == (QUEUE_W + 1)'(RELEASE_QUEUE)) & !start));
      assert (!(engine_valid & (engine_index > engine_count)));
      assert (!(in_record & in_pending));
    end
  end
`endif

endmodule
