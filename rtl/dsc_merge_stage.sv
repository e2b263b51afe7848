module dsc_merge_stage #(
  parameter bit TAKE_RESERVED = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_in_valid,
  input  logic         slot_in_reserved,
  input  logic [191:0] slot_in_data,
  input  logic [11:0]  slot_in_keep,
  input  logic [23:0]  slot_in_index,
  input  logic         slot_in_parity,
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [11:0]  word_keep,
  input  logic [23:0]  word_index,
  input  logic         word_parity,
  output logic         word_take,
  output logic         slot_out_valid,
  output logic         slot_out_reserved,
  output logic [191:0] slot_out_data,
  output logic [11:0]  slot_out_keep,
  output logic [23:0]  slot_out_index,
  output logic         slot_out_parity
);

  // a slot holds a word when any keep bit is set
  logic slot_full;
  logic slot_open;
  logic load_word;

  assign slot_full = (slot_in_keep != 12'd0);
  assign slot_open = slot_in_valid && !slot_full && (TAKE_RESERVED || !slot_in_reserved);
  assign word_take = word_valid && slot_open;
  assign load_word = word_take || (slot_in_valid && slot_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_out_valid <= 1'b0;
    end else begin
      slot_out_valid <= slot_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_out_reserved <= slot_in_reserved;
    slot_out_keep <= word_take ? word_keep : slot_in_keep;
  end

  // data of an empty slot is never read, so it is loaded only with a word
  always_ff @(posedge clk) begin
    if (load_word) begin
      slot_out_data <= word_take ? word_data : slot_in_data;
      slot_out_index <= word_take ? word_index : slot_in_index;
      slot_out_parity <= word_take ? word_parity : slot_in_parity;
    end
  end

endmodule
