// Strip-cut tracker of a slice. It runs on the release stream, one record a
// cycle, and keeps the last two vertex slots and the winding parity of the
// producer under release; the first record of each release and a record
// stored with "cut before" restart the strip.
module gsr_slice_tracker
  import gsr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // read stage
  input  logic              stage_valid,
  input  logic              stage_bypass,
  input  logic              stage_extra,
  input  logic              stage_first,
  input  logic              stage_last,
  input  logic              stage_reference,
  input  logic              stage_cut,
  input  logic [SLOT_W-1:0] stage_slot,
  input  logic [CTX_W-1:0]  stage_context,
  input  logic [REC_W-1:0]  bypass_data,
  input  logic [REC_W-1:0]  read_data,

  // record to the output queue
  output logic              push,
  output logic              push_last,
  output logic              push_triangle,
  output logic [SLOT_W-1:0] push_vertex0,
  output logic [SLOT_W-1:0] push_vertex1,
  output logic [SLOT_W-1:0] push_vertex2,
  output logic              push_new_vertex,
  output logic [SLOT_W-1:0] push_vertex_slot,
  output logic [REC_W-1:0]  push_vertex_data,
  output logic [CTX_W-1:0]  push_context
);

  logic [REC_W-1:0]  record;
  logic              restart;
  logic [SLOT_W-1:0] vertex;
  logic [1:0]        depth;
  logic [1:0]        depth_now;
  logic              odd;
  logic              odd_now;
  logic [SLOT_W-1:0] older;
  logic [SLOT_W-1:0] previous;
  logic              strip_clk;

  assign record = stage_bypass ? bypass_data : read_data;
  assign restart = stage_first | stage_cut;
  assign vertex = stage_reference ? record[SLOT_W-1:0] : stage_slot;

  // strip position, saturating at the third vertex
  assign depth_now = restart ? 2'd0 : depth;
  assign odd_now = restart ? 1'b0 : odd;

  // record
  assign push = stage_valid;
  assign push_last = stage_last;
  assign push_triangle = !stage_extra & (depth_now == 2'd2);
  assign push_vertex0 = odd_now ? previous : older;
  assign push_vertex1 = odd_now ? older : previous;
  assign push_vertex2 = vertex;
  assign push_new_vertex = !stage_extra & !stage_reference;
  assign push_vertex_slot = stage_slot;
  assign push_vertex_data = record;
  assign push_context = stage_context;

  // strip state
  // No reset is needed: the first record of every release restarts the strip.
  gsr_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (!rst_n | (stage_valid & !stage_extra)),
    .test_enable (scan_en),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    older <= previous;
    previous <= vertex;
    depth <= (depth_now == 2'd2) ? 2'd2 : depth_now + 2'd1;
    odd <= push_triangle ? !odd_now : odd_now;
  end

endmodule
