module dsc_reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_level,
  input  logic        request_write,
  // verilator lint_off UNUSEDSIGNAL
  // bits 1:0 are the byte offset, which the register map ignores
  input  logic [15:0] request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] request_write_data,
  output logic        done_level,
  output logic [31:0] read_data,
  input  logic        error_frame,
  input  logic        error_window,
  input  logic        volume_done,
  input  logic [1:0]  volumes_in_flight,
  input  logic        planner_busy,
  output logic [8:0]  cfg_width,
  output logic [8:0]  cfg_height,
  output logic [8:0]  cfg_depth,
  output logic [10:0] cfg_samples,
  output logic [2:0]  cfg_window_beats,
  output logic [16:0] cfg_range_start,
  output logic [14:0] cfg_range_step,
  output logic [15:0] cfg_background,
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_row,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [2:0] ACCESS = 3'd2;
  localparam logic [2:0] TABLE = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  localparam logic [31:0] IDENTIFIER = 32'h4453_4302;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] ERROR = 4'd2;
  localparam logic [3:0] VOLUMES = 4'd3;
  localparam logic [3:0] WIDTH = 4'd4;
  localparam logic [3:0] HEIGHT = 4'd5;
  localparam logic [3:0] DEPTH = 4'd6;
  localparam logic [3:0] SAMPLES = 4'd7;
  localparam logic [3:0] WINDOW_BEATS = 4'd8;
  localparam logic [3:0] RANGE_START = 4'd9;
  localparam logic [3:0] RANGE_STEP = 4'd10;
  localparam logic [3:0] BACKGROUND = 4'd11;

  logic        request_synced;
  logic [2:0]  state;
  logic        capture;
  logic        aborted;
  logic        access_write;
  logic [13:0] access_word;
  logic [31:0] access_data;
  logic [4:0]  error;
  logic        error_any;
  logic [31:0] volumes;

  logic        register_hit;
  logic        table_hit;
  logic        unmapped;
  logic        legal;
  logic        register_access;
  logic        table_access;
  logic        legal_value;
  logic        performing;
  logic        writing;
  logic        table_refused;
  logic        config_refused;
  logic [31:0] register_value;
  logic        drop_done;
  logic [4:0]  error_set;
  logic [4:0]  error_clear;

  logic [8:0]  write_width;
  logic [8:0]  write_height;
  logic [8:0]  write_depth;
  logic [10:0] write_samples;
  logic [2:0]  write_window_beats;
  logic [14:0] write_range_step;
  logic        window_rule_beats;
  logic        window_rule_step;

  dsc_sync u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_synced)
  );

  // access sequence
  assign capture = state == IDLE && request_synced;
  // a request level that fell during the access came from a register port reset, so the access ends without done
  assign drop_done = aborted || !request_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      aborted <= 1'b0;
      done_level <= 1'b0;
      table_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
            aborted <= 1'b0;
          end
        end
        DECODE: begin
          state <= ACCESS;
        end
        ACCESS: begin
          if (table_access && !table_refused) begin
            state <= TABLE;
            table_request <= 1'b1;
          end else begin
            state <= drop_done ? IDLE : DONE;
            done_level <= ~drop_done;
          end
        end
        TABLE: begin
          if (table_done) begin
            state <= drop_done ? IDLE : DONE;
            done_level <= ~drop_done;
            table_request <= 1'b0;
          end
        end
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            done_level <= 1'b0;
          end
        end
      endcase
      if (state != IDLE && state != DONE && !request_synced) begin
        aborted <= 1'b1;
      end
    end
  end

  // the access registers and the configuration change only during an access, and VOLUMES only with volume_done;
  // both gates are held open through reset
  logic access_clk;
  logic volumes_clk;

  dsc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_synced | (state != IDLE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  dsc_clock_gate u_volumes_gate (
    .clk         (clk),
    .enable      (volume_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (volumes_clk)
  );

  // request fields, stable since two cycles before request_synced rose
  always_ff @(posedge access_clk) begin
    if (capture) begin
      access_write <= request_write;
      access_word <= request_address[15:2];
      access_data <= request_write_data;
    end
  end

  // address decode and legality, registered a cycle ahead of the access
  assign register_hit = access_word[13:4] == 10'd0 && access_word[3:0] <= BACKGROUND;
  assign table_hit = access_word[13:9] == 5'd2;

  always_ff @(posedge access_clk) begin
    if (state == DECODE) begin
      register_access <= register_hit;
      table_access <= table_hit;
      legal_value <= legal;
    end
  end

  assign unmapped = !register_access && !table_access;
  assign performing = state == ACCESS;
  assign writing = performing && access_write && register_access;
  assign table_refused = access_write && volumes_in_flight != 2'd0;

  assign table_write = access_write;
  assign table_select = access_word[8];
  assign table_row = access_word[7:0];
  assign table_write_data = access_data;

  // window rule 3 x RANGE_STEP + 12 <= 8 W, with the step in Q4.11: 3 x step + 24576 <= 16384 x W
  assign window_rule_beats = {1'b0, cfg_range_step, 1'b0} + {2'b0, cfg_range_step} + 17'd24576 <= {write_window_beats, 14'd0};
  assign window_rule_step = {1'b0, write_range_step, 1'b0} + {2'b0, write_range_step} + 17'd24576 <= {cfg_window_beats, 14'd0};

  // legal values of the configuration fields
  assign write_width = access_data[8:0];
  assign write_height = access_data[8:0];
  assign write_depth = access_data[8:0];
  assign write_samples = access_data[10:0];
  assign write_window_beats = access_data[2:0];
  assign write_range_step = access_data[14:0];

  always_comb begin
    case (access_word[3:0])
      WIDTH: legal = !write_width[0] && write_width >= 9'd2 && write_width <= 9'd256;
      HEIGHT: legal = write_height >= 9'd1 && write_height <= 9'd256;
      DEPTH: legal = write_depth[1:0] == 2'd0 && write_depth >= 9'd4 && write_depth <= 9'd256;
      SAMPLES: legal = write_samples[2:0] == 3'd0 && write_samples >= 11'd40 && write_samples <= 11'd1024;
      WINDOW_BEATS: legal = write_window_beats >= 3'd3 && write_window_beats <= 3'd5 && window_rule_beats;
      RANGE_STEP: legal = window_rule_step;
      default: legal = 1'b1;
    endcase
  end

  assign config_refused = writing && !legal_value;

  // configuration registers
  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      cfg_width <= 9'd256;
      cfg_height <= 9'd256;
      cfg_depth <= 9'd256;
      cfg_samples <= 11'd1024;
      cfg_window_beats <= 3'd3;
      cfg_range_start <= 17'd0;
      cfg_range_step <= 15'h2000;
      cfg_background <= 16'd0;
    end else if (writing && legal_value) begin
      case (access_word[3:0])
        WIDTH: cfg_width <= write_width;
        HEIGHT: cfg_height <= write_height;
        DEPTH: cfg_depth <= write_depth;
        SAMPLES: cfg_samples <= write_samples;
        WINDOW_BEATS: cfg_window_beats <= write_window_beats;
        RANGE_START: cfg_range_start <= access_data[16:0];
        RANGE_STEP: cfg_range_step <= write_range_step;
        BACKGROUND: cfg_background <= access_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // error bits, a new error wins over its clear
  assign error_set[0] = error_frame;
  assign error_set[1] = performing && table_access && table_refused;
  assign error_set[2] = config_refused;
  assign error_set[3] = error_window;
  assign error_set[4] = performing && unmapped;
  assign error_clear = (writing && access_word[3:0] == ERROR) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 5'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  assign error_any = |error;

  always_ff @(posedge volumes_clk) begin
    if (!rst_n) begin
      volumes <= 32'd0;
    end else if (volume_done) begin
      volumes <= volumes + 32'd1;
    end
  end

  // read data, held while done_level is high
  always_comb begin
    case (access_word[3:0])
      ID: register_value = IDENTIFIER;
      STATUS: register_value = {28'd0, error_any, planner_busy, volumes_in_flight};
      ERROR: register_value = {27'd0, error};
      VOLUMES: register_value = volumes;
      WIDTH: register_value = {23'd0, cfg_width};
      HEIGHT: register_value = {23'd0, cfg_height};
      DEPTH: register_value = {23'd0, cfg_depth};
      SAMPLES: register_value = {21'd0, cfg_samples};
      WINDOW_BEATS: register_value = {29'd0, cfg_window_beats};
      RANGE_START: register_value = {15'd0, cfg_range_start};
      RANGE_STEP: register_value = {17'd0, cfg_range_step};
      BACKGROUND: register_value = {16'd0, cfg_background};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge access_clk) begin
    if (state == TABLE && table_done) begin
      read_data <= table_read_data;
    end else if (performing && !table_access) begin
      read_data <= register_access ? register_value : 32'd0;
    end
  end

endmodule
