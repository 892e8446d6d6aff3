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

  logic [1:0][1:0] entry_kind;
  logic [1:0][PID_W-1:0] entry_producer;
  logic [1:0][KEY_W-1:0] entry_key;
  logic [1:0][BEAT_W-1:0] entry_data;
  logic [1:0] entry_load;

  logic write_pointer;
  logic read_pointer;
  logic [1:0] fill;
  logic [1:0] fill_next;
  logic take;
  logic [PID_W-1:0] head_producer;

  assign take = wr_valid && wr_ready;

  // buffer entries
  assign entry_load[0] = (take && !write_pointer) || !rst_n;
  assign entry_load[1] = (take && write_pointer) || !rst_n;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [1:0] kind;
    logic [PID_W-1:0] producer;
    logic [KEY_W-1:0] key;
    logic [BEAT_W-1:0] data;

    gsr_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= wr_kind;
      producer <= wr_producer;
      key <= wr_key;
      data <= wr_data;
    end

    assign entry_kind[i] = kind;
    assign entry_producer[i] = producer;
    assign entry_key[i] = key;
    assign entry_data[i] = data;
  end

  // pointers and fill
  assign fill_next = fill + {1'b0, take} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ pop;
      fill <= fill_next;
    end
  end

  // ready is low in reset and while both entries are taken
  always_ff @(posedge clk) begin
    wr_ready <= early_rst_n && (!rst_n || !fill_next[1]);
  end

  // head of the buffer
  assign head_kind = entry_kind[read_pointer];
  assign head_producer = entry_producer[read_pointer];
  assign head_key = entry_key[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_context = head_producer[CTX_W-1:0];
  assign request_slice = head_producer[PID_W-1:CTX_W];

  // slice request
  assign request_oldest = oldest_valid && (head_producer == oldest_producer);
  assign request = (fill != 2'd0) && (head_kind != KIND_POSITION || fill[1] || request_oldest);

endmodule
