// AHB-Lite register port, fabric side
//
// Holds each access in its data phase while a four-phase request and acknowledge cross into the
// core domain. Address, control and write data are captured into flops without reset, and the
// request rises one hclk cycle later, so the core always samples settled values. A request is only
// raised while the synchronised acknowledge is low, which also lets an abandoned handshake finish
// after hresetn. While the core is in reset, accesses end with the two-cycle ERROR response.
module gsr_reg_fabric (
  input  logic hclk,
  input  logic hresetn,

  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic core_in_reset,
  output logic request,
  input  logic acknowledge,
  output logic [5:0] address,
  output logic write,
  output logic [1:0] write_data,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    ARM,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic request_next;
  logic accept;
  logic acknowledge_synced;
  logic core_reset_flag;

  // crossings from the core domain
  gsr_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  gsr_sync u_core_reset_sync (
    .clk(hclk),
    .d(core_in_reset),
    .q(core_reset_flag)
  );

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;

  // access sequence
  always_comb begin
    state_next = state;
    request_next = request;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (ahb_hsize != 3'd2 || core_reset_flag) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = CAPTURE;
        end
      end
      CAPTURE: begin
        if (core_reset_flag) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (core_reset_flag) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_synced) begin
          state_next = WAIT;
          request_next = 1'b1;
        end
      end
      WAIT: begin
        if (acknowledge_synced) begin
          state_next = IDLE;
          request_next = 1'b0;
        end else if (core_reset_flag) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
        request_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
      ahb_hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    end
  end

  // held access, no reset so that hresetn never changes what the core may be sampling
  always_ff @(posedge hclk) begin
    if (accept) begin
      address <= ahb_haddr[7:2];
      write <= ahb_hwrite;
    end
  end

  // only the CONTROL bits are ever written
  always_ff @(posedge hclk) begin
    if (state == CAPTURE) begin
      write_data <= ahb_hwdata[1:0];
    end
  end

  // read data is held by the core while its acknowledge is high
  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge_synced && !write) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
