// Sotkamo-GSR sizes and encodings
package gsr_pkg;

  // sizing: producer contexts per slice, 8 to 32
  localparam int PRODUCERS = 8;

  localparam int SLICES = 4;
  localparam int SLICE_W = 2;
  localparam int CTX_W = $clog2(PRODUCERS);
  localparam int PID_W = SLICE_W + CTX_W;

  // ring: 512 slots of 256 bits in two bank pairs
  localparam int SLOTS = 512;
  localparam int SLOT_W = 9;
  localparam int ROW_W = 8;
  localparam int BEAT_W = 128;
  localparam int REC_W = 256;

  // reuse tag store: 4 ways of 64 sets, key = {tag, set}
  localparam int WAYS = 4;
  localparam int SET_W = 6;
  localparam int TAG_W = 19;
  localparam int KEY_W = TAG_W + SET_W;
  localparam int ENTRY_W = TAG_W + SLOT_W;

  // emissions a producer may declare
  localparam int MAX_EMIT = 64;
  localparam int COUNT_W = 7;

  // releases requested ahead of the output
  // A request becomes a record on ro_ six cycles after the merge takes the record marked last
  // before it, so eight requests keep one-record producers back to back. While a slice with a free
  // context always has room for the largest producer, producers go through the slices in turn and a
  // slice holds at most two requests; otherwise its queue takes every request ahead.
  localparam int RELEASE_AHEAD = 8;
  localparam int RELEASE_QUEUE = (PRODUCERS * MAX_EMIT <= SLOTS) ? 4 : RELEASE_AHEAD;

  // launch-order FIFO holds every live producer
  localparam int LAUNCH_DEPTH = SLICES * PRODUCERS;

  // global id on the output: {slice, slot}
  localparam int GSLOT_W = SLICE_W + SLOT_W;

  // beat kinds on wr*_kind and wb_kind
  localparam logic [1:0] KIND_POSITION = 2'd0;
  localparam logic [1:0] KIND_ATTRIBUTE = 2'd1;
  localparam logic [1:0] KIND_CUT = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

endpackage
