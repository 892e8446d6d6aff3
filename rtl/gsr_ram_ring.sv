// Ring bank: one single-port 256x128 macro
module gsr_ram_ring
  import gsr_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [ROW_W-1:0]  address,
  input  logic [BEAT_W-1:0] write_data,
  output logic [BEAT_W-1:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
