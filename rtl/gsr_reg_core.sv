// Register block, core side
//
// Takes a register access once the synchronised request is high, captures read data into a
// register, and raises the acknowledge one cycle later. The acknowledge falls when the
// synchronised request falls. After its own reset the core first waits for the request to be seen
// low, so that a request left high from before the reset is never applied.
module gsr_reg_core
  import gsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic request,
  output logic acknowledge,
  input  logic [5:0] address,
  input  logic write,
  input  logic [1:0] write_data,
  output logic [31:0] read_data,

  output logic launch_enable,
  input  logic [$clog2(LAUNCH_DEPTH + 1)-1:0] live_count,

  input  logic [SLICES-1:0] st_hit,
  input  logic [SLICES-1:0] st_store,
  input  logic [SLICES-1:0] st_drop,
  input  logic [SLICES-1:0] st_evict,
  input  logic vertex_event,
  input  logic triangle_event
);

  localparam logic [31:0] IDENTITY = 32'h4753_5201;
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_CONTROL = 6'h01;
  localparam logic [5:0] OFFSET_STATUS = 6'h02;
  localparam logic [5:0] OFFSET_HIT = 6'h04;
  localparam logic [5:0] OFFSET_STORE = 6'h05;
  localparam logic [5:0] OFFSET_DROP = 6'h06;
  localparam logic [5:0] OFFSET_EVICT = 6'h07;
  localparam logic [5:0] OFFSET_VERTEX = 6'h08;
  localparam logic [5:0] OFFSET_TRIANGLE = 6'h09;
  localparam int STEP_W = $clog2(SLICES + 1);

  logic request_synced;
  logic armed;
  logic taken;
  logic take;
  logic control_write;
  logic counter_clear;
  logic read_clk;
  logic [31:0] register_value;

  logic [SLICES-1:0] hit_events;
  logic [SLICES-1:0] store_events;
  logic [SLICES-1:0] drop_events;
  logic [SLICES-1:0] evict_events;
  logic [STEP_W-1:0] hit_step;
  logic [STEP_W-1:0] store_step;
  logic [STEP_W-1:0] drop_step;
  logic [STEP_W-1:0] evict_step;
  logic [31:0] hit_count;
  logic [31:0] store_count;
  logic [31:0] drop_count;
  logic [31:0] evict_count;
  logic [31:0] vertex_count;
  logic [31:0] triangle_count;

  // handshake
  gsr_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  assign take = request_synced && armed && !taken && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_synced;
      taken <= take;
      if (taken) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CONTROL
  assign control_write = take && write && address == OFFSET_CONTROL;
  assign counter_clear = control_write && write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_enable <= 1'b1;
    end else if (control_write) begin
      launch_enable <= write_data[0];
    end
  end

  // read data, captured at the take so it is settled before the acknowledge rises
  // It has no reset and is loaded only at a take, so a core reset never changes it while the fabric
  // may load it.
  always_comb begin
    case (address)
      OFFSET_ID: register_value = IDENTITY;
      OFFSET_CONTROL: register_value = {31'd0, launch_enable};
      OFFSET_STATUS: register_value = 32'(live_count);
      OFFSET_HIT: register_value = hit_count;
      OFFSET_STORE: register_value = store_count;
      OFFSET_DROP: register_value = drop_count;
      OFFSET_EVICT: register_value = evict_count;
      OFFSET_VERTEX: register_value = vertex_count;
      OFFSET_TRIANGLE: register_value = triangle_count;
      default: register_value = '0;
    endcase
  end

  gsr_clock_gate u_read_gate (
    .clk(clk),
    .enable(take && !write),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= register_value;
  end

  // slice events
  always_ff @(posedge clk) begin
    hit_events <= st_hit;
    store_events <= st_store;
    drop_events <= st_drop;
    evict_events <= st_evict;
  end

  always_comb begin
    hit_step = '0;
    store_step = '0;
    drop_step = '0;
    evict_step = '0;
    for (int s = 0; s < SLICES; s++) begin
      hit_step = hit_step + STEP_W'(hit_events[s]);
      store_step = store_step + STEP_W'(store_events[s]);
      drop_step = drop_step + STEP_W'(drop_events[s]);
      evict_step = evict_step + STEP_W'(evict_events[s]);
    end
  end

  // counters
  gsr_event_counter #(
    .STEP_W(STEP_W)
  ) u_hit_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(hit_step),
    .count(hit_count)
  );

  gsr_event_counter #(
    .STEP_W(STEP_W)
  ) u_store_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(store_step),
    .count(store_count)
  );

  gsr_event_counter #(
    .STEP_W(STEP_W)
  ) u_drop_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(drop_step),
    .count(drop_count)
  );

  gsr_event_counter #(
    .STEP_W(STEP_W)
  ) u_evict_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(evict_step),
    .count(evict_count)
  );

  gsr_event_counter #(
    .STEP_W(1)
  ) u_vertex_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(vertex_event),
    .count(vertex_count)
  );

  gsr_event_counter #(
    .STEP_W(1)
  ) u_triangle_counter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .step(triangle_event),
    .count(triangle_count)
  );

endmodule
