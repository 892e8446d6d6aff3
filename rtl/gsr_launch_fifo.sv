// Launch-order FIFO of live producers
module gsr_launch_fifo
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
  output logic [COUNT_W-1:0] head_count,
  input  logic pop
);

  localparam int POINTER_W = $clog2(LAUNCH_DEPTH);
  localparam int FILL_W = $clog2(LAUNCH_DEPTH + 1);

  logic [LAUNCH_DEPTH-1:0][PID_W-1:0] entry_producer;
  logic [LAUNCH_DEPTH-1:0][COUNT_W-1:0] entry_count;

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [FILL_W-1:0] fill;

  // entries, each behind its own clock gate
  for (genvar i = 0; i < LAUNCH_DEPTH; i++) begin : g_entry
    logic load;
    logic entry_clk;
    logic [PID_W-1:0] producer;
    logic [COUNT_W-1:0] count;

    assign load = (push_valid && write_pointer == POINTER_W'(i)) || !rst_n;

    gsr_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      producer <= push_producer;
      count <= push_count;
    end

    assign entry_producer[i] = producer;
    assign entry_count[i] = count;
  end

  // Live producers never exceed LAUNCH_DEPTH, so a push never meets a full FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_W'(LAUNCH_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(LAUNCH_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + FILL_W'(push_valid) - FILL_W'(pop);
    end
  end

  assign head_valid = fill != '0;
  assign head_producer = entry_producer[read_pointer];
  assign head_count = entry_count[read_pointer];

endmodule
