module dsc_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [31:0]  pair_data,
  input  logic [23:0]  pair_index,
  input  logic         pair_parity,
  input  logic         pair_end,
  output logic         lane_vox_ready,
  output logic         word_valid,
  output logic [191:0] word_data,
  output logic [11:0]  word_keep,
  output logic [23:0]  word_index,
  output logic         word_parity,
  input  logic         word_take,
  output logic         busy
);

  localparam int PAIRS = 6;
  localparam int DEPTH = 8;
  localparam int ROOM = 4;
  localparam int ENTRY_WIDTH = 32 + 24 + 1 + 3 + 1;

  // word position of each arriving pair
  localparam logic [23:0] STEP = 24'd2;

  logic        previous_last;
  logic [2:0]  previous_slot;
  logic [23:0] previous_index;
  logic        previous_parity;
  logic [23:0] sum_bit;
  logic [23:0] sum_carry;
  logic        index_continues;
  logic        pair_first;
  logic [2:0]  pair_slot;
  logic        pair_last;

  // pair_index == previous_index + STEP, checked bit by bit from the carry
  // that each bit implies, so no carry chain sits before the fifo
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sum_bit[i] = previous_index[i] ^ STEP[i] ^ pair_index[i];
    end
    sum_carry[0] = 1'b0;
    for (int i = 1; i < 24; i++) begin
      sum_carry[i] = (previous_index[i-1] & STEP[i-1]) | ((previous_index[i-1] | STEP[i-1]) & !pair_index[i-1]);
    end
    index_continues = (sum_bit == sum_carry);
  end

  always_comb begin
    pair_first = previous_last || !index_continues || (pair_parity != previous_parity);
    pair_slot = pair_first ? 3'd0 : previous_slot + 3'd1;
    pair_last = pair_end || (pair_slot == 3'(PAIRS - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_last <= 1'b1;
    end else if (pair_valid) begin
      previous_last <= pair_last;
    end
  end

  // clock gates, each opened by what loads its registers and held open through reset
  logic pair_clk;
  logic assembly_clk;
  logic word_clk;

  dsc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_valid) begin
      previous_slot <= pair_slot;
      previous_index <= pair_index;
      previous_parity <= pair_parity;
    end
  end

  // pair fifo
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   fifo_empty;
  logic [3:0]             fifo_count;
  logic                   pop;
  logic [31:0]            head_data;
  logic [23:0]            head_index;
  logic                   head_parity;
  logic [2:0]             head_slot;
  logic                   head_last;

  dsc_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (DEPTH)
  ) u_pair_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .push      (pair_valid),
    .push_data ({pair_last, pair_slot, pair_parity, pair_index, pair_data}),
    .pop       (pop),
    .pop_data  (head_entry),
    .empty     (fifo_empty),
    // verilator lint_off PINCONNECTEMPTY
    .full      (),
    // verilator lint_on PINCONNECTEMPTY
    .count     (fifo_count)
  );

  assign {head_last, head_slot, head_parity, head_index, head_data} = head_entry;

  // close, move and pop
  logic assembly_valid;
  logic assembly_complete;
  logic close_word;
  logic output_free;
  logic move_word;

  assign close_word = assembly_valid && (assembly_complete || (!fifo_empty && head_slot == 3'd0));
  assign output_free = !word_valid || word_take;
  assign move_word = close_word && output_free;
  assign pop = !fifo_empty && (!close_word || output_free);

  // assembly word
  logic [191:0]     assembly_data;
  logic [PAIRS-1:0] assembly_keep;
  logic [23:0]      assembly_index;
  logic             assembly_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_valid <= 1'b0;
      assembly_complete <= 1'b0;
    end else if (pop) begin
      assembly_valid <= 1'b1;
      assembly_complete <= head_last;
    end else if (move_word) begin
      assembly_valid <= 1'b0;
      assembly_complete <= 1'b0;
    end
  end

  // a pair at slot 0 opens a word and clears the other slots; the gate opens for any queued pair, a superset of pop
  // that is known early in the cycle
  dsc_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (!fifo_empty | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (pop && (head_slot == 3'd0 || head_slot == 3'(i))) begin
        assembly_data[32*i +: 32] <= (head_slot == 3'(i)) ? head_data : 32'd0;
        assembly_keep[i] <= (head_slot == 3'(i));
      end
    end
    if (pop && head_slot == 3'd0) begin
      assembly_index <= head_index;
      assembly_parity <= head_parity;
    end
  end

  // closed word
  logic [PAIRS-1:0] pair_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (move_word) begin
      word_valid <= 1'b1;
    end else if (word_take) begin
      word_valid <= 1'b0;
    end
  end

  // a word moves only from a valid assembly word, so that bit opens the gate
  dsc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (assembly_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (move_word) begin
      word_data <= assembly_data;
      pair_keep <= assembly_keep;
      word_index <= assembly_index;
      word_parity <= assembly_parity;
    end
  end

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      word_keep[2*i] = pair_keep[i];
      word_keep[2*i+1] = pair_keep[i];
    end
  end

  // pairs already sent reach the fifo up to three cycles after
  // lane_vox_ready falls, so it falls while four entries are still free
  logic [3:0] count_next;

  assign count_next = fifo_count + 4'(pair_valid) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_vox_ready <= 1'b0;
    end else begin
      lane_vox_ready <= (count_next <= 4'(DEPTH - ROOM));
    end
  end

  assign busy = pair_valid || !fifo_empty || assembly_valid || word_valid;

endmodule
