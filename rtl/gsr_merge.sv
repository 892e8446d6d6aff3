// Output merge
//
// Keeps the release requests in merge order and gives ro_ready to the slice of the head producer
// only. When it takes a record marked last, the head moves on at that edge, so the next producer's
// slice is ready in the following cycle. The taken record, with the slice index and producer id
// added, goes into the output register, backed by a skid register, so that out_ready only enables
// registers and ro_ready can come from a register.
module gsr_merge
  import gsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic [PID_W-1:0] push_producer,
  input  logic [COUNT_W-1:0] push_count,

  output logic head_valid,
  output logic [PID_W-1:0] head_producer,

  output logic release_valid,
  output logic [PID_W-1:0] release_producer,
  output logic [COUNT_W-1:0] release_count,

  input  logic [SLICES-1:0] ro_valid,
  output logic [SLICES-1:0] ro_ready,
  input  logic [SLICES-1:0] ro_last,
  input  logic [SLICES-1:0] ro_tri_valid,
  input  logic [SLICES-1:0][SLOT_W-1:0] ro_tri_slot0,
  input  logic [SLICES-1:0][SLOT_W-1:0] ro_tri_slot1,
  input  logic [SLICES-1:0][SLOT_W-1:0] ro_tri_slot2,
  input  logic [SLICES-1:0] ro_vtx_valid,
  input  logic [SLICES-1:0][SLOT_W-1:0] ro_vtx_slot,
  input  logic [SLICES-1:0][REC_W-1:0] ro_vtx_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [PID_W-1:0] out_producer,
  output logic out_last,
  output logic out_tri_valid,
  output logic [GSLOT_W-1:0] out_tri_vertex0,
  output logic [GSLOT_W-1:0] out_tri_vertex1,
  output logic [GSLOT_W-1:0] out_tri_vertex2,
  output logic out_vtx_valid,
  output logic [GSLOT_W-1:0] out_vtx_slot,
  output logic [REC_W-1:0] out_vtx_data,

  output logic vertex_event,
  output logic triangle_event
);

  localparam int QUEUE_W = $clog2(RELEASE_AHEAD);
  localparam int QUEUE_FILL_W = $clog2(RELEASE_AHEAD + 1);

  typedef struct packed {
    logic [PID_W-1:0] producer;
    logic last;
    logic tri_valid;
    logic [GSLOT_W-1:0] tri_vertex0;
    logic [GSLOT_W-1:0] tri_vertex1;
    logic [GSLOT_W-1:0] tri_vertex2;
    logic vtx_valid;
    logic [GSLOT_W-1:0] vtx_slot;
    logic [REC_W-1:0] vtx_data;
  } record_t;

  logic [RELEASE_AHEAD-1:0][PID_W-1:0] queue_producer;
  logic [RELEASE_AHEAD-1:0][COUNT_W-1:0] queue_count;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_read_next;
  logic [QUEUE_W-1:0] queue_read_following;
  logic [QUEUE_W-1:0] queue_write_following;
  logic [QUEUE_FILL_W-1:0] queue_fill;
  logic [QUEUE_FILL_W-1:0] queue_fill_kept;
  logic head_valid_next;
  logic [PID_W-1:0] head_producer_next;
  logic head_valid_moved;
  logic head_valid_stayed;
  logic [PID_W-1:0] head_producer_moved;
  logic [PID_W-1:0] head_producer_stayed;
  logic [SLICES-1:0] select;
  logic [SLICES-1:0] select_next;
  logic [SLICES-1:0] select_moved;
  logic [SLICES-1:0] select_stayed;

  logic take;
  logic take_last;
  record_t taken;
  record_t skid;
  logic skid_valid;
  logic skid_valid_next;
  logic out_load;
  logic skid_load;
  logic any_ready;
  logic out_gate_enable;
  logic skid_gate_enable;
  logic out_clk;
  logic skid_clk;

  // record from the selected slice
  always_comb begin
    taken = '0;
    taken.producer = head_producer;
    for (int s = 0; s < SLICES; s++) begin
      taken.last = taken.last | (select[s] & ro_last[s]);
      taken.tri_valid = taken.tri_valid | (select[s] & ro_tri_valid[s]);
      taken.tri_vertex0 = taken.tri_vertex0 | ({GSLOT_W{select[s]}} & {SLICE_W'(s), ro_tri_slot0[s]});
      taken.tri_vertex1 = taken.tri_vertex1 | ({GSLOT_W{select[s]}} & {SLICE_W'(s), ro_tri_slot1[s]});
      taken.tri_vertex2 = taken.tri_vertex2 | ({GSLOT_W{select[s]}} & {SLICE_W'(s), ro_tri_slot2[s]});
      taken.vtx_valid = taken.vtx_valid | (select[s] & ro_vtx_valid[s]);
      taken.vtx_slot = taken.vtx_slot | ({GSLOT_W{select[s]}} & {SLICE_W'(s), ro_vtx_slot[s]});
      taken.vtx_data = taken.vtx_data | ({REC_W{select[s]}} & ro_vtx_data[s]);
    end
  end

  assign take = (ro_valid & ro_ready) != '0;
  assign take_last = (ro_valid & ro_ready & ro_last) != '0;

  // merge-order queue
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_producer[queue_write] <= push_producer;
      queue_count[queue_write] <= push_count;
    end
  end

  assign queue_read_following = (queue_read == QUEUE_W'(RELEASE_AHEAD - 1)) ? '0 : queue_read + 1'b1;
  assign queue_write_following = (queue_write == QUEUE_W'(RELEASE_AHEAD - 1)) ? '0 : queue_write + 1'b1;
  assign queue_read_next = take_last ? queue_read_following : queue_read;
  assign queue_fill_kept = queue_fill - QUEUE_FILL_W'(take_last);

  // next head
  // The head and the slice select are formed for both outcomes of the take, and take_last, which
  // comes late from the slices, picks one.
  assign head_valid_moved = queue_fill != QUEUE_FILL_W'(1) || push_valid;
  assign head_valid_stayed = queue_fill != '0 || push_valid;
  assign head_producer_moved = (queue_fill != QUEUE_FILL_W'(1)) ? queue_producer[queue_read_following] : push_producer;
  assign head_producer_stayed = (queue_fill != '0) ? queue_producer[queue_read] : push_producer;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      select_moved[s] = head_valid_moved && head_producer_moved[PID_W-1:CTX_W] == SLICE_W'(s);
      select_stayed[s] = head_valid_stayed && head_producer_stayed[PID_W-1:CTX_W] == SLICE_W'(s);
    end
  end

  assign head_valid_next = take_last ? head_valid_moved : head_valid_stayed;
  assign head_producer_next = take_last ? head_producer_moved : head_producer_stayed;
  assign select_next = take_last ? select_moved : select_stayed;

  // The sequencer never has more than RELEASE_AHEAD requests in flight, so a push never meets a
  // full queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
      head_valid <= 1'b0;
      select <= '0;
      ro_ready <= '0;
    end else begin
      if (push_valid) begin
        queue_write <= queue_write_following;
      end
      queue_read <= queue_read_next;
      queue_fill <= queue_fill_kept + QUEUE_FILL_W'(push_valid);
      head_valid <= head_valid_next;
      select <= select_next;
      ro_ready <= select_next & {SLICES{!skid_valid_next}};
    end
  end

  always_ff @(posedge clk) begin
    head_producer <= head_producer_next;
  end

  // release completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= take_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_last) begin
      release_producer <= head_producer;
      release_count <= queue_count[queue_read];
    end
  end

  // output register and skid register
  assign out_load = !out_valid || out_ready;
  assign skid_load = take && !out_load;
  assign skid_valid_next = skid_valid ? !out_load : skid_load;

  // The gates' enables take nothing from the release stream. A gate is clocked well ahead of its
  // registers, and a slice's ro_valid arrives late from up to 200 um away, so the output gate opens
  // whenever a slice is offered ready (registered) instead of when one is valid. The output register
  // may therefore also load in a cycle that brings no record (out_valid then falls; its flags load
  // take-qualified), and the skid register whenever it is empty and the output is stalled; a payload
  // counts only while its valid is high, which is unchanged.
  assign any_ready = ro_ready != '0;
  assign out_gate_enable = out_load && (skid_valid || any_ready);
  assign skid_gate_enable = !out_load && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  gsr_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_gate_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  gsr_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_gate_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= taken;
  end

  // flags of the output register are reset, so no control output is unknown after reset
  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_tri_valid <= 1'b0;
      out_vtx_valid <= 1'b0;
    end else if (skid_valid) begin
      out_last <= skid.last;
      out_tri_valid <= skid.tri_valid;
      out_vtx_valid <= skid.vtx_valid;
    end else begin
      out_last <= take && taken.last;
      out_tri_valid <= take && taken.tri_valid;
      out_vtx_valid <= take && taken.vtx_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_producer <= skid.producer;
      out_tri_vertex0 <= skid.tri_vertex0;
      out_tri_vertex1 <= skid.tri_vertex1;
      out_tri_vertex2 <= skid.tri_vertex2;
      out_vtx_slot <= skid.vtx_slot;
      out_vtx_data <= skid.vtx_data;
    end else begin
      out_producer <= taken.producer;
      out_tri_vertex0 <= taken.tri_vertex0;
      out_tri_vertex1 <= taken.tri_vertex1;
      out_tri_vertex2 <= taken.tri_vertex2;
      out_vtx_slot <= taken.vtx_slot;
      out_vtx_data <= taken.vtx_data;
    end
  end

  // output handshakes for the counters
  always_ff @(posedge clk) begin
    vertex_event <= out_valid && out_ready && out_vtx_valid;
    triangle_event <= out_valid && out_ready && out_tri_valid;
  end

endmodule
