module dsc_interp_tb;

  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        valid_in = 1'b0;
  logic [63:0] taps = '0;
  logic [3:0]  tap_background = '0;
  logic        out_background = 1'b0;
  logic [4:0]  phase = '0;
  logic [15:0] background = '0;
  logic        valid_out;
  logic [15:0] result;

  dsc_interp dut (
    .clk            (clk),
    .valid_in       (valid_in),
    .taps           (taps),
    .tap_background (tap_background),
    .out_background (out_background),
    .phase          (phase),
    .background     (background),
    .valid_out      (valid_out),
    .result         (result)
  );

  always #5 clk = ~clk;

  // round half away from zero of n / 64
  function automatic int round64(int n);
    int magnitude;
    magnitude = (n < 0) ? -n : n;
    magnitude = (magnitude + 32) / 64;
    return (n < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int coefficient(int k, int t);
    int c0;
    int c2;
    int c3;
    c0 = round64(-k * k * k + 64 * k * k - 1024 * k);
    c2 = round64(-3 * k * k * k + 128 * k * k + 1024 * k);
    c3 = round64(k * k * k - 32 * k * k);
    case (t)
      0: return c0;
      1: return 1024 - c0 - c2 - c3;
      2: return c2;
      default: return c3;
    endcase
  endfunction

  int saturated_low = 0;
  int saturated_high = 0;

  function automatic int model(logic [63:0] tap_values, logic [3:0] tap_flags, logic out_flag,
                               int k, int background_value);
    longint sum;
    longint value;
    if (out_flag) begin
      return background_value;
    end
    sum = 0;
    for (int t = 0; t < 4; t++) begin
      value = tap_flags[t] ? longint'(background_value) : longint'(tap_values[16*t +: 16]);
      sum += longint'(coefficient(k, t)) * value;
    end
    value = (sum + 512) >>> 10;
    if (value < 0) begin
      value = 0;
      saturated_low += 1;
    end
    if (value > 65535) begin
      value = 65535;
      saturated_high += 1;
    end
    return int'(value);
  endfunction

  function automatic logic [15:0] random_sample(int style);
    case (style)
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'($urandom_range(0, 15));
      default: return 16'($urandom);
    endcase
  endfunction

  int expected_value [$];
  int expected_cycle [$];
  int cycle = 0;
  int checked = 0;
  int failed = 0;
  int phase_seen [32];
  int seed = 1;

  // stimulus on the falling edge
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 32; k++) begin
      phase_seen[k] = 0;
    end
    repeat (4) @(negedge clk);
    for (int n = 0; n < 4000; n++) begin
      @(negedge clk);
      valid_in = ($urandom_range(0, 3) != 0);
      phase = (n < 32) ? 5'(n) : 5'($urandom);
      for (int t = 0; t < 4; t++) begin
        taps[16*t +: 16] = random_sample((n < 2000) ? 3 : int'($urandom_range(0, 3)));
      end
      tap_background = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'd0;
      out_background = ($urandom_range(0, 15) == 0);
      background = random_sample(int'($urandom_range(0, 3)));
      if (valid_in) begin
        expected_value.push_back(model(taps, tap_background, out_background, int'(phase), int'(background)));
        expected_cycle.push_back(cycle + LATENCY);
        phase_seen[phase] += 1;
      end
    end
    @(negedge clk);
    valid_in = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    for (int k = 0; k < 32; k++) begin
      if (phase_seen[k] == 0) begin
        $error("phase %0d never driven", k);
        failed += 1;
      end
    end
    if (expected_value.size() != 0) begin
      $error("%0d results never arrived", expected_value.size());
      failed += 1;
    end
    if (saturated_low == 0 || saturated_high == 0) begin
      $error("saturation not reached (%0d low, %0d high)", saturated_low, saturated_high);
      failed += 1;
    end
    $display("dsc_interp: %0d saturated low, %0d saturated high", saturated_low, saturated_high);
    $display("dsc_interp: %0d passed, %0d failed", checked, failed);
    if (failed != 0) begin
      $fatal(1, "dsc_interp unit test failed");
    end
    $finish;
  end

  // checks on the falling edge, after the registered outputs settle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (valid_out === 1'b1) begin
      if (expected_value.size() == 0) begin
        $error("unexpected result at cycle %0d", cycle);
        failed += 1;
      end else begin
        if (expected_cycle[0] != cycle) begin
          $error("result at cycle %0d, expected at %0d", cycle, expected_cycle[0]);
          failed += 1;
        end else if (int'(result) != expected_value[0]) begin
          $error("cycle %0d: result %0d, expected %0d", cycle, result, expected_value[0]);
          failed += 1;
        end else begin
          checked += 1;
        end
        void'(expected_value.pop_front());
        void'(expected_cycle.pop_front());
      end
    end else if (expected_value.size() != 0 && expected_cycle[0] <= cycle) begin
      $error("missing result due at cycle %0d", expected_cycle[0]);
      failed += 1;
      void'(expected_value.pop_front());
      void'(expected_cycle.pop_front());
    end
  end

endmodule
