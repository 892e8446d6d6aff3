// 32-bit event counter with clear
module gsr_event_counter #(
  parameter int STEP_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic [STEP_W-1:0] step,
  output logic [31:0] count
);

  logic counter_clk;

  gsr_clock_gate u_gate (
    .clk(clk),
    .enable(step != '0 || clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // a clear wins over the events of its cycle
  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
