// In-order sequencer
//
// Takes producers from the launch-order FIFO and sends the release request to each one's slice while
// fewer than RELEASE_AHEAD producers are requested and not yet fully released, so the next slices
// fill their release pipelines ahead of the output. Every request is also passed to the merge, which
// keeps them in merge order. The oldest producer goes to the crossbar from a register.
module gsr_sequencer
  import gsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic fifo_valid,
  input  logic [PID_W-1:0] fifo_producer,
  input  logic [COUNT_W-1:0] fifo_count,
  output logic fifo_pop,

  input  logic release_valid,
  input  logic merge_head_valid,
  input  logic [PID_W-1:0] merge_head_producer,

  output logic [SLICES-1:0] rl_valid,
  output logic [CTX_W-1:0] rl_context,

  output logic issue_valid,
  output logic [PID_W-1:0] issue_producer,
  output logic [COUNT_W-1:0] issue_count,

  output logic oldest_valid,
  output logic [PID_W-1:0] oldest_producer
);

  localparam int AHEAD_W = $clog2(RELEASE_AHEAD + 1);

  logic [AHEAD_W-1:0] in_flight;
  logic issue;

  // release_valid arrives one cycle after the record marked last left its slice, so the count of
  // requests in flight is never below the slices' own queue fill.
  assign issue = fifo_valid && (in_flight < AHEAD_W'(RELEASE_AHEAD) || release_valid);
  assign fifo_pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      rl_valid <= '0;
      issue_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + AHEAD_W'(issue) - AHEAD_W'(release_valid);
      for (int s = 0; s < SLICES; s++) begin
        rl_valid[s] <= issue && fifo_producer[PID_W-1:CTX_W] == SLICE_W'(s);
      end
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_producer <= fifo_producer;
      issue_count <= fifo_count;
    end
  end

  assign rl_context = issue_producer[CTX_W-1:0];

  // oldest producer: merge head, then the request in flight to the merge, then the FIFO head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= merge_head_valid || issue_valid || fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_head_valid) begin
      oldest_producer <= merge_head_producer;
    end else if (issue_valid) begin
      oldest_producer <= issue_producer;
    end else begin
      oldest_producer <= fifo_producer;
    end
  end

endmodule
