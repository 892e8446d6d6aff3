// Write crossbar
//
// Each slice has its own arbiter and a crossbar register that drives the slice's wb_ pins. A port's
// head beat asks for the slice in its producer id, and the port is popped in the cycle its beat is
// granted. Markers and beats of any kind move one a cycle per slice.
module gsr_crossbar
  import gsr_pkg::*;
#(
  parameter int PORTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] request_oldest,
  input  logic [PORTS-1:0][SLICE_W-1:0] request_slice,
  input  logic [PORTS-1:0][1:0] head_kind,
  input  logic [PORTS-1:0][CTX_W-1:0] head_context,
  input  logic [PORTS-1:0][KEY_W-1:0] head_key,
  input  logic [PORTS-1:0][BEAT_W-1:0] head_data,
  output logic [PORTS-1:0] pop,

  output logic [SLICES-1:0] wb_valid,
  output logic [SLICES-1:0][1:0] wb_kind,
  output logic [SLICES-1:0][CTX_W-1:0] wb_context,
  output logic [SLICES-1:0][KEY_W-1:0] wb_key,
  output logic [SLICES-1:0][BEAT_W-1:0] wb_data
);

  logic [SLICES-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0] position;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign position[p] = head_kind[p] == KIND_POSITION;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [PORTS-1:0] slice_request;
    logic load;
    logic register_clk;
    logic [1:0] kind;
    logic [CTX_W-1:0] context_id;
    logic [KEY_W-1:0] key;
    logic [BEAT_W-1:0] data;
    logic valid_q;
    logic [1:0] kind_q;
    logic [CTX_W-1:0] context_q;
    logic [KEY_W-1:0] key_q;
    logic [BEAT_W-1:0] data_q;

    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign slice_request[p] = request[p] && (request_slice[p] == SLICE_W'(s));
    end

    gsr_crossbar_arbiter #(
      .PORTS(PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(slice_request),
      .request_oldest(request_oldest),
      .request_position(position),
      .grant(grant[s])
    );

    // granted beat
    always_comb begin
      kind = '0;
      context_id = '0;
      key = '0;
      data = '0;
      for (int p = 0; p < PORTS; p++) begin
        kind = kind | ({2{grant[s][p]}} & head_kind[p]);
        context_id = context_id | ({CTX_W{grant[s][p]}} & head_context[p]);
        key = key | ({KEY_W{grant[s][p]}} & head_key[p]);
        data = data | ({BEAT_W{grant[s][p]}} & head_data[p]);
      end
    end

    // crossbar register
    assign load = (grant[s] != '0) || !rst_n;

    gsr_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(register_clk)
    );

    always_ff @(posedge register_clk) begin
      kind_q <= kind;
      context_q <= context_id;
      key_q <= key;
      data_q <= data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= grant[s] != '0;
      end
    end

    assign wb_valid[s] = valid_q;
    assign wb_kind[s] = kind_q;
    assign wb_context[s] = context_q;
    assign wb_key[s] = key_q;
    assign wb_data[s] = data_q;
  end

  // a port's head goes to one slice
  always_comb begin
    pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      pop = pop | grant[s];
    end
  end

endmodule
