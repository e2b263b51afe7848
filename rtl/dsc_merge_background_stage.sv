module dsc_merge_background_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_in_valid,
  input  logic         slot_in_reserved,
  input  logic [191:0] slot_in_data,
  input  logic [11:0]  slot_in_keep,
  input  logic [23:0]  slot_in_index,
  input  logic         slot_in_parity,
  input  logic         word_valid,
  input  logic [23:0]  word_index,
  input  logic [11:0]  word_keep,
  input  logic         word_parity,
  input  logic [15:0]  word_value,
  output logic         word_take,
  output logic         slot_out_valid,
  output logic [191:0] slot_out_data,
  output logic [11:0]  slot_out_keep,
  output logic [23:0]  slot_out_index,
  output logic         slot_out_parity
);

  // unwritten voxels carry 0
  logic [191:0] word_data;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      word_data[16*i +: 16] = word_keep[i] ? word_value : 16'd0;
    end
  end

  dsc_merge_stage #(
    .TAKE_RESERVED (1'b1)
  ) u_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_in_valid     (slot_in_valid),
    .slot_in_reserved  (slot_in_reserved),
    .slot_in_data      (slot_in_data),
    .slot_in_keep      (slot_in_keep),
    .slot_in_index     (slot_in_index),
    .slot_in_parity    (slot_in_parity),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_keep         (word_keep),
    .word_index        (word_index),
    .word_parity       (word_parity),
    .word_take         (word_take),
    .slot_out_valid    (slot_out_valid),
    // no stage after this one looks at the reservation
    // verilator lint_off PINCONNECTEMPTY
    .slot_out_reserved (),
    // verilator lint_on PINCONNECTEMPTY
    .slot_out_data     (slot_out_data),
    .slot_out_keep     (slot_out_keep),
    .slot_out_index    (slot_out_index),
    .slot_out_parity   (slot_out_parity)
  );

endmodule
