// Ring banks of a slice and the two flags kept per slot. Slot s is in bank
// pair s[0] at row s[8:1], with its position half in the even bank and its
// attribute half in the odd bank. The release read has the pair first; the
// release engine never reads a pair whose write has already waited a cycle.
module gsr_slice_ring
  import gsr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // record write
  input  logic              write_valid,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic              write_reference,
  input  logic              write_cut,
  input  logic [REC_W-1:0]  write_data,
  output logic              write_grant,

  // release read
  input  logic              read_valid,
  input  logic [SLOT_W-1:0] read_slot,
  output logic              read_reference,
  output logic              read_cut,
  output logic [REC_W-1:0]  read_data
);

  localparam int GROUP = 16;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int GROUPS = SLOTS / GROUP;

  logic [1:0]        pair_read;
  logic [1:0]        pair_write;
  logic [BEAT_W-1:0] bank_data [4];
  logic              read_pair;
  logic [SLOTS-1:0]  reference_flag;
  logic [SLOTS-1:0]  cut_flag;

  assign write_grant = write_valid & !(read_valid & (read_slot[0] == write_slot[0]));

  // bank pairs
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [ROW_W-1:0] row;

    assign pair_read[pair] = read_valid & (read_slot[0] == 1'(pair));
    assign pair_write[pair] = write_grant & (write_slot[0] == 1'(pair));
    assign row = pair_read[pair] ? read_slot[SLOT_W-1:1] : write_slot[SLOT_W-1:1];

    gsr_ram_ring u_position (
      .clk        (clk),
      .enable     (pair_read[pair] | pair_write[pair]),
      .write      (pair_write[pair]),
      .address    (row),
      .write_data (write_data[BEAT_W-1:0]),
      .read_data  (bank_data[2 * pair])
    );

    gsr_ram_ring u_attribute (
      .clk        (clk),
      .enable     (pair_read[pair] | pair_write[pair]),
      .write      (pair_write[pair]),
      .address    (row),
      .write_data (write_data[REC_W-1:BEAT_W]),
      .read_data  (bank_data[2 * pair + 1])
    );
  end

  // read data, valid in the cycle after the read
  always_ff @(posedge clk) begin
    read_pair <= read_slot[0];
  end

  assign read_data = read_pair ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};

  // slot flags, in groups of 16 slots
  for (genvar group = 0; group < GROUPS; group++) begin : g_flags
    logic             group_clk;
    logic [GROUP-1:0] reference_q;
    logic [GROUP-1:0] cut_q;

    gsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (write_valid & (write_slot[SLOT_W-1:GROUP_W] == (SLOT_W - GROUP_W)'(group)))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // The flags are written in every cycle that the record waits, whether or
    // not it has the pair, so their enable does not wait for the release
    // read's decision. No read can reach the slot before its record is in the
    // bank.
    always_ff @(posedge group_clk) begin
      for (int slot = 0; slot < GROUP; slot++) begin
        if (write_valid & (write_slot == SLOT_W'(group * GROUP + slot))) begin
          reference_q[slot] <= write_reference;
          cut_q[slot] <= write_cut;
        end
      end
    end

    assign reference_flag[group*GROUP +: GROUP] = reference_q;
    assign cut_flag[group*GROUP +: GROUP] = cut_q;
  end

  assign read_reference = reference_flag[read_slot];
  assign read_cut = cut_flag[read_slot];

endmodule
