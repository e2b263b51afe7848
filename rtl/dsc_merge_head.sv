module dsc_merge_head #(
  parameter int CREDITS = 16,
  parameter int RETURN_STAGES = 2,
  parameter int LAG_LIMIT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  lane_rows_done,
  input  logic [15:0]  background_rows_done,
  input  logic [1:0]   credit_return,
  output logic         slot_out_valid,
  output logic         slot_out_reserved,
  output logic [191:0] slot_out_data,
  output logic [11:0]  slot_out_keep,
  output logic [23:0]  slot_out_index,
  output logic         slot_out_parity
);

  localparam int LANES = 6;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  // credit return from the east end
  // the return crosses the spine, so it is registered on the way
  logic [1:0] return_pipe [RETURN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RETURN_STAGES; i++) begin
        return_pipe[i] <= 2'd0;
      end
    end else begin
      return_pipe[0] <= credit_return;
      for (int i = 1; i < RETURN_STAGES; i++) begin
        return_pipe[i] <= return_pipe[i-1];
      end
    end
  end

  // credits and issue
  // a credit spent on a word is back here 14 cycles later, and one spent on
  // a slot that stays empty after 11, so 16 credits keep a slot every cycle
  logic [CREDIT_WIDTH-1:0] credits;
  logic [1:0]              returned;
  logic                    issue;

  assign returned = return_pipe[RETURN_STAGES-1];
  assign issue = (credits != '0) || (returned != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CREDITS);
    end else begin
      credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(returned);
    end
  end

  // background lag over four cycles
  logic [95:0]      lane_rows;
  logic [15:0]      background_rows;
  logic [8:0]       lead_low [LANES];
  logic [7:0]       lead_high [LANES];
  logic [15:0]      lead [LANES];
  logic [LANES-1:0] lane_ahead;
  logic             reserve;

  always_ff @(posedge clk) begin
    lane_rows <= lane_rows_done;
    background_rows <= background_rows_done;
  end

  // the difference is taken a byte at a time, with the borrow applied a cycle later
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lead_low[l] <= {1'b0, lane_rows[16*l +: 8]} - {1'b0, background_rows[7:0]};
      lead_high[l] <= lane_rows[16*l+8 +: 8] - background_rows[15:8];
    end
  end

  // the counters wrap, so the lead is signed
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lead[l] = {lead_high[l] - 8'(lead_low[l][8]), lead_low[l][7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ahead <= '0;
      reserve <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_ahead[l] <= $signed(lead[l]) > $signed(16'(LAG_LIMIT));
      end
      reserve <= &lane_ahead;
    end
  end

  // issued slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_out_valid <= 1'b0;
      slot_out_reserved <= 1'b0;
    end else begin
      slot_out_valid <= issue;
      slot_out_reserved <= issue && reserve;
    end
  end

  assign slot_out_data = '0;
  assign slot_out_keep = '0;
  assign slot_out_index = '0;
  assign slot_out_parity = 1'b0;

endmodule
