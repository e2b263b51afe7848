module dsc_interp (
  input  logic        clk,
  input  logic        valid_in,
  input  logic [63:0] taps,
  input  logic [3:0]  tap_background,
  input  logic        out_background,
  input  logic [4:0]  phase,
  input  logic [15:0] background,
  output logic        valid_out,
  output logic [15:0] result
);

  logic signed [11:0] coef [4];

  dsc_coef_rom u_coef_rom (
    .phase (phase),
    .coef0 (coef[0]),
    .coef1 (coef[1]),
    .coef2 (coef[2]),
    .coef3 (coef[3])
  );

  // tap substitution
  // a background output forces every tap to the background value: the
  // weights of each phase sum to 1024, so the rounded result is exactly it
  logic [15:0] sample [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      sample[t] = (tap_background[t] || out_background) ? background : taps[16*t +: 16];
    end
  end

  // multiply stage 1, byte partial products
  logic signed [19:0] low_product [4];
  logic signed [19:0] high_product [4];
  logic               multiply1_valid;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      low_product[t] <= 20'($signed({1'b0, sample[t][7:0]})) * 20'(coef[t]);
      high_product[t] <= 20'($signed({1'b0, sample[t][15:8]})) * 20'(coef[t]);
    end
    multiply1_valid <= valid_in;
  end

  // multiply stage 2
  logic signed [27:0] product [4];
  logic               multiply2_valid;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      product[t] <= {high_product[t], 8'd0} + 28'(low_product[t]);
    end
    multiply2_valid <= multiply1_valid;
  end

  // sum stage 1
  logic signed [28:0] sum_low;
  logic signed [28:0] sum_high;
  logic               sum1_valid;

  always_ff @(posedge clk) begin
    sum_low <= 29'(product[0]) + 29'(product[1]);
    sum_high <= 29'(product[2]) + 29'(product[3]);
    sum1_valid <= multiply2_valid;
  end

  // sum stage 2
  // only bit 9 and above are kept: the rounding needs nothing below
  logic signed [20:0] total;
  logic               sum2_valid;

  always_ff @(posedge clk) begin
    total <= 21'((30'(sum_low) + 30'(sum_high)) >>> 9);
    sum2_valid <= sum1_valid;
  end

  // round and saturate
  // adding 512 before the shift is the same as adding bit 9 after it
  logic signed [20:0] rounded;
  logic [15:0]        saturated;
  logic               saturate_valid;

  assign rounded = 21'($signed(total[20:1])) + 21'(total[0]);

  always_ff @(posedge clk) begin
    if (rounded < 0) begin
      saturated <= 16'd0;
    end else if (rounded > 21'sd65535) begin
      saturated <= 16'hffff;
    end else begin
      saturated <= rounded[15:0];
    end
    saturate_valid <= sum2_valid;
  end

  // output register
  always_ff @(posedge clk) begin
    result <= saturated;
    valid_out <= saturate_valid;
  end

endmodule
