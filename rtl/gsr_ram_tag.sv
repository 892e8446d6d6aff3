// Reuse tag way: one single-port 64x28 macro
module gsr_ram_tag
  import gsr_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [SET_W-1:0]   address,
  input  logic [ENTRY_W-1:0] write_data,
  output logic [ENTRY_W-1:0] read_data
);

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
