// Write port input buffer
//
// Two-entry buffer of one write port with a registered ready, so the port runs at one beat a cycle.
// A position beat of a younger producer asks for its slice only once its attribute beat is in the
// buffer too, which keeps a younger emission from holding a slice with a gap between its beats.
// The oldest producer's position beat asks alone, and markers are one-beat requests.
module gsr_port_in
  import gsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic early_rst_n,
  input  logic scan_en,

  input  logic wr_valid,
  output logic wr_ready,
  input  logic [1:0] wr_kind,
  input  logic [PID_W-1:0] wr_producer,
  input  logic [KEY_W-1:0] wr_key,
  input  logic [BEAT_W-1:0] wr_data,

  input  logic oldest_valid,
  input  logic [PID_W-1:0] oldest_producer,

  output logic request,
  output logic request_oldest,
  output logic [SLICE_W-1:0] request_slice,
  output logic [1:0] head_kind,
  output logic [CTX_W-1:0] head_context,
  output logic [KEY_W-1:0] head_key,
  output logic [BEAT_W-1:0] head_data,
  input  logic pop
);

  logic [1:0] head_kind_q;
  logic [PID_W-1:0] head_producer;
  logic [KEY_W-1:0] head_key_q;
  logic [BEAT_W-1:0] head_data_q;
  logic [1:0] next_kind;
  logic [PID_W-1:0] next_producer;
  logic [KEY_W-1:0] next_key;
  logic [BEAT_W-1:0] next_data;

  logic [1:0] fill;
  logic [1:0] fill_next;
  logic [1:0] fill_popped;
  logic [1:0] fill_kept;
  logic take;
  logic head_load;
  logic next_load;
  logic head_clk;
  logic next_clk;

  assign take = wr_valid && wr_ready;

  // head and next entry
  // The head is always the first entry, so the requests and the crossbar's
  // data select start from registers; the second beat moves up at a pop.
  // A beat taken into a one-entry buffer is also written to the second entry when the head pops,
  // where it is never read, so that the gate enable does not wait for the pop.
  assign head_load = (pop && (fill[1] || take)) || (fill == 2'd0 && take) || !rst_n;
  assign next_load = (take && fill != 2'd0) || !rst_n;

  gsr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  gsr_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fill[1]) begin
      head_kind_q <= next_kind;
      head_producer <= next_producer;
      head_key_q <= next_key;
      head_data_q <= next_data;
    end else begin
      head_kind_q <= wr_kind;
      head_producer <= wr_producer;
      head_key_q <= wr_key;
      head_data_q <= wr_data;
    end
  end

  always_ff @(posedge next_clk) begin
    next_kind <= wr_kind;
    next_producer <= wr_producer;
    next_key <= wr_key;
    next_data <= wr_data;
  end

  // fill
  // Both outcomes of the pop are formed first, because the pop comes late from the arbiters. A full
  // buffer takes no beat and an empty one is never popped.
  assign fill_popped = {1'b0, fill[1] | take};
  assign fill_kept = {fill[1] | (fill[0] & take), fill[0] ^ take};
  assign fill_next = pop ? fill_popped : fill_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else begin
      fill <= fill_next;
    end
  end

  // ready is low in reset and while both entries are taken
  always_ff @(posedge clk) begin
    wr_ready <= early_rst_n && (!rst_n || !fill_next[1]);
  end

  // head of the buffer
  assign head_kind = head_kind_q;
  assign head_key = head_key_q;
  assign head_data = head_data_q;
  assign head_context = head_producer[CTX_W-1:0];
  assign request_slice = head_producer[PID_W-1:CTX_W];

  // oldest producer's beat at the head
  // Registered, with the compare made for each beat that can become the head,
  // so the arbiter starts from a register. After the merge moves on, the
  // sequencer's oldest_producer names the new oldest producer one cycle later
  // and this register flags its beats one cycle after that, so the new oldest
  // producer loses two cycles of priority.
  logic oldest_head;
  logic oldest_next;
  logic oldest_input;
  logic oldest_popped;
  logic oldest_kept;

  assign oldest_head = oldest_valid && (head_producer == oldest_producer);
  assign oldest_next = oldest_valid && (next_producer == oldest_producer);
  assign oldest_input = oldest_valid && (wr_producer == oldest_producer);
  assign oldest_popped = fill[1] ? oldest_next : (take ? oldest_input : oldest_head);
  assign oldest_kept = (fill == 2'd0 && take) ? oldest_input : oldest_head;

  always_ff @(posedge clk) begin
    request_oldest <= pop ? oldest_popped : oldest_kept;
  end

  // slice request
  assign request = (fill != 2'd0) && (head_kind_q != KIND_POSITION || fill[1] || request_oldest);

endmodule
