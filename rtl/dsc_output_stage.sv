module dsc_output_stage #(
  parameter int CAPTURE_DELAY = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         volume_start,
  input  logic         snap_parity,
  input  logic [24:0]  volume_total,
  input  logic         slot_in_valid,
  input  logic [191:0] slot_in_data,
  input  logic [11:0]  slot_in_keep,
  input  logic [23:0]  slot_in_index,
  input  logic         slot_in_parity,
  output logic [1:0]   credit_return,
  output logic         volume_done,
  output logic         volume_done_parity,
  output logic         fo_tvalid,
  input  logic         fo_tready,
  output logic [191:0] fo_tdata,
  output logic [23:0]  fo_tkeep,
  output logic [24:0]  fo_tuser,
  output logic         fo_tlast
);

  localparam int QUEUE_DEPTH = 15;
  localparam int ENTRY_WIDTH = 1 + 1 + 24 + 12 + 192;

  // volume totals
  // the total is taken some cycles after volume_start, so the top may
  // pipeline its product
  logic [CAPTURE_DELAY-1:0] start_delay;
  logic                     capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[CAPTURE_DELAY-2:0], volume_start};
    end
  end

  assign capture = start_delay[CAPTURE_DELAY-1];

  // tail register with the voxel count of the word
  logic         slot_full;
  logic [3:0]   slot_voxels;
  logic         tail_valid;
  logic [191:0] tail_data;
  logic [11:0]  tail_keep;
  logic [23:0]  tail_index;
  logic         tail_parity;
  logic [3:0]   tail_voxels;
  logic         tail_last;

  assign slot_full = (slot_in_keep != 12'd0);

  always_comb begin
    slot_voxels = 4'd0;
    for (int i = 0; i < 12; i++) begin
      slot_voxels = slot_voxels + 4'(slot_in_keep[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= slot_in_valid && slot_full;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_in_valid && slot_full) begin
      tail_data <= slot_in_data;
      tail_keep <= slot_in_keep;
      tail_index <= slot_in_index;
      tail_parity <= slot_in_parity;
      tail_voxels <= slot_voxels;
    end
  end

  // voxels written of each parity
  // the count runs up from the last fo_tlast of its parity, so a volume's
  // first words may arrive before its total is captured
  logic [24:0] written [2];
  logic [24:0] total [2];
  logic [24:0] written_sum [2];
  logic [1:0]  parity_last;

  always_ff @(posedge clk) begin
    if (capture) begin
      total[snap_parity] <= volume_total;
    end
  end

  // both sums are formed, so the parity selects only the result
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      written_sum[p] = written[p] + 25'(tail_voxels);
      parity_last[p] = (written_sum[p] == total[p]);
    end
  end

  assign tail_last = parity_last[tail_parity];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        written[p] <= 25'd0;
      end else if (tail_valid && tail_parity == 1'(p)) begin
        written[p] <= parity_last[p] ? 25'd0 : written_sum[p];
      end
    end
  end

  // output fifo and output register, 16 words together
  // every word passes through the fifo, so fo_tready, which arrives late,
  // steers only the pop and the output register
  logic                   out_free;
  logic                   queue_empty;
  logic                   queue_pop;
  logic [ENTRY_WIDTH-1:0] queue_entry;
  logic [11:0]            out_keep;
  logic                   transfer;

  assign out_free = !fo_tvalid || fo_tready;
  assign queue_pop = out_free && !queue_empty;

  dsc_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (scan_en),
    .push      (tail_valid),
    .push_data ({tail_last, tail_parity, tail_index, tail_keep, tail_data}),
    .pop       (queue_pop),
    .pop_data  (queue_entry),
    .empty     (queue_empty),
    // verilator lint_off PINCONNECTEMPTY
    .full      (),
    .count     ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_tvalid <= 1'b0;
    end else if (out_free) begin
      fo_tvalid <= !queue_empty;
    end
  end

  // tlast and keep are reset, so that no control output is unknown before the first write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fo_tlast <= 1'b0;
      out_keep <= '0;
    end else if (queue_pop) begin
      fo_tlast <= queue_entry[ENTRY_WIDTH-1];
      out_keep <= queue_entry[203:192];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      fo_tuser <= queue_entry[228:204];
      fo_tdata <= queue_entry[191:0];
    end
  end

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      fo_tkeep[2*i] = out_keep[i];
      fo_tkeep[2*i+1] = out_keep[i];
    end
  end

  // credits back to the head
  assign transfer = fo_tvalid && fo_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
      volume_done <= 1'b0;
    end else begin
      credit_return <= 2'(slot_in_valid && !slot_full) + 2'(transfer);
      volume_done <= transfer && fo_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && fo_tlast) begin
      volume_done_parity <= fo_tuser[24];
    end
  end

endmodule
