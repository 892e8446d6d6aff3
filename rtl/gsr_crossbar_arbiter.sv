// Write crossbar arbiter of one slice
//
// Grants one port a cycle. A granted position beat holds the grant for its port until the attribute
// beat of the same emission is granted. Otherwise the port carrying the oldest producer wins, and
// the other ports are served round robin, starting after the last granted port.
module gsr_crossbar_arbiter #(
  parameter int PORTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] request_oldest,
  input  logic [PORTS-1:0] request_position,
  output logic [PORTS-1:0] grant
);

  localparam int PORT_W = $clog2(PORTS);

  logic hold;
  logic [PORTS-1:0] hold_port;
  logic [PORT_W-1:0] last_port;
  logic [PORT_W-1:0] last_port_next;
  logic [PORTS-1:0] oldest_grant;
  logic [PORTS-1:0] rotate_grant;
  logic [PORT_W-1:0] index;
  logic found;

  // oldest producer first
  always_comb begin
    oldest_grant = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (request[p] && request_oldest[p]) begin
        oldest_grant = '0;
        oldest_grant[p] = 1'b1;
      end
    end
  end

  // round robin after the last granted port
  always_comb begin
    rotate_grant = '0;
    found = 1'b0;
    index = last_port;
    for (int step = 0; step < PORTS; step++) begin
      index = (index == PORT_W'(PORTS - 1)) ? '0 : index + 1'b1;
      if (request[index] && !found) begin
        rotate_grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    if (hold) begin
      grant = request & hold_port;
    end else if (oldest_grant != '0) begin
      grant = oldest_grant;
    end else begin
      grant = rotate_grant;
    end
  end

  // port of this grant
  always_comb begin
    last_port_next = last_port;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        last_port_next = PORT_W'(p);
      end
    end
  end

  // a granted position beat holds the slice for its attribute beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      last_port <= PORT_W'(PORTS - 1);
    end else begin
      if (grant != '0) begin
        hold <= (grant & request_position) != '0;
      end
      last_port <= last_port_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      hold_port <= grant;
    end
  end

endmodule
