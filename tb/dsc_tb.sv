module dsc_tb;

  import dsc_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES    = 200000;
  localparam longint IDLE_CYCLES        = 2000;
  localparam int     CORE_RESET_CYCLES  = 16;
  localparam int     REG_RESET_CYCLES   = 4;
  localparam real    REG_PERIOD_NS      = 5.0;
  localparam real    REG_OFFSET_NS      = 1.3;
  localparam int     REG_TIMEOUT_CYCLES = 4000;

  // a synchronous reset behind the asynchronous assertion reaches the outputs one edge late,
  // so the first edge of a reset is not judged
  localparam int     RESET_GRACE_EDGES  = 1;

  // edges after rst_n rises at which bf_tready must still be low (the two-flop synchronizer)
  localparam int     RELEASE_HOLD_EDGES = 2;

  // edges after a first beat at which bf_tready must still be low: the planner reads the table words of the
  // group's four rows after the capture, one row a cycle, before it can give the first group
  localparam longint FIRST_GROUP_EDGES  = 4;

  // rows that the background writer may trail the slowest lane at the output: the head reserves every slot once it
  // is more than four rows behind, and a lane can still finish the row whose last pairs wait in its output queue
  localparam int     WRITER_LAG_ROWS    = 6;

  // clk cycles over which a stray beat is swept against a W1C
  localparam int     CLEAR_SWEEP_CYCLES = 16;

  // offsets of a core reset swept past the acknowledgement of a register access
  localparam int     ACK_SWEEP_MARGIN   = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         bf_tvalid = 1'b0;
  logic         bf_tready;
  logic [127:0] bf_tdata = '0;
  logic         bf_tlast = 1'b0;
  logic [0:0]   bf_tuser = '0;
  logic         fo_tvalid;
  logic         fo_tready = 1'b0;
  logic [191:0] fo_tdata;
  logic [23:0]  fo_tkeep;
  logic [24:0]  fo_tuser;
  logic         fo_tlast;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  dsc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .bf_tvalid (bf_tvalid),
    .bf_tready (bf_tready),
    .bf_tdata  (bf_tdata),
    .bf_tlast  (bf_tlast),
    .bf_tuser  (bf_tuser),
    .fo_tvalid (fo_tvalid),
    .fo_tready (fo_tready),
    .fo_tdata  (fo_tdata),
    .fo_tkeep  (fo_tkeep),
    .fo_tuser  (fo_tuser),
    .fo_tlast  (fo_tlast),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run state
  string       test_name = "";
  string       run_name = "";
  int unsigned run_seed = 0;
  real         period_ns = 0.714;
  int          errors = 0;
  int          max_reported = 20;
  int          max_errors = 200;
  int unsigned rng_state = 32'h1234_5678;
  longint      cycle = 0;
  longint      last_write_cycle = 0;
  int          volume_counter = 0;
  logic [23:0] watch_index = '1;
  longint      watch_cycle = -1;

  // input side
  dsc_volume   bf_volume = null;
  int          bf_index = 0;
  int          stream_epoch = 0;
  int          gap_percent = 0;
  int          gap_stop_per_100k = 0;
  int          spurious_user_at = -1;
  int          early_last_at = -1;
  bit          missing_last = 1'b0;
  int          garbage_accepted = 0;
  longint      beats_accepted = 0;
  longint      first_beat_cycle = -1000;

  // output side
  dsc_volume   in_flight [$];
  int          next_parity = 0;
  int          volumes_done = 0;
  int          ready_percent = 100;
  int          ready_stop_per_100k = 0;
  int          hold_last_parity = -1;

  // reset tracking
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  bit          core_acted = 1'b0;
  int          reg_low_edges = 0;
  int          reg_high_edges = 0;
  bit          reg_acted = 1'b0;

  // register port
  int          reg_epoch = 0;
  bit          reg_ack_previous = 1'b0;
  bit          reg_ack_given = 1'b0;
  real         reg_ack_time = 0.0;
  bit          tracking = 1'b0;
  int          track_flight_min = 0;
  int          track_flight_max = 0;
  int          track_done_min = 0;
  int          track_done_max = 0;
  longint      track_beats_request = 0;
  longint      track_beats_ack = 0;

  // stream stability
  bit           fo_waiting = 1'b0;
  logic [241:0] fo_held = '0;
  bit           bf_waiting = 1'b0;
  logic [129:0] bf_held = '0;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= max_reported) $display("MISMATCH t=%0.3f ns cycle %0d: %s", now_ns(), cycle, message);
    if (errors == max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // run random numbers, independent of the simulator's own
  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    clk = 1'b0;
    // the half period comes from a plusarg, so it is not a constant
    /* verilator lint_off ZERODLY */
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET_NS * 1ns);
    forever #(REG_PERIOD_NS / 2.0 * 1ns) reg_clk = ~reg_clk;
  end

  // core side monitor
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end
    if (core_low_edges > RESET_GRACE_EDGES) core_acted = 1'b1;

    if (core_acted) begin
      if ($isunknown(bf_tready) || $isunknown(fo_tvalid)) fail("bf_tready or fo_tvalid unknown");
      if (fo_tvalid && $isunknown({fo_tdata, fo_tkeep, fo_tuser, fo_tlast})) fail("fo_ payload unknown while valid");
      if (!rst_n && core_low_edges > RESET_GRACE_EDGES) begin
        if (bf_tready) fail("bf_tready high during core reset");
        if (fo_tvalid) fail("fo_tvalid high during core reset");
      end
      if (rst_n && core_high_edges <= RELEASE_HOLD_EDGES && bf_tready) begin
        fail($sformatf("bf_tready high %0d edges after rst_n rose", core_high_edges));
      end
    end

    if (!rst_n) begin
      fo_waiting = 1'b0;
      bf_waiting = 1'b0;
      last_write_cycle = cycle;
    end else if (core_acted) begin
      check_streams();
      if (bf_tready && cycle - first_beat_cycle <= FIRST_GROUP_EDGES) begin
        fail($sformatf("bf_tready high %0d edges after a first beat, before the planner can give the group",
                       cycle - first_beat_cycle));
      end
      if (bf_tvalid && bf_tready) beat_accepted();
      if (fo_tvalid && fo_tready) begin
        write_seen();
        last_write_cycle = cycle;
      end
      if (cycle - last_write_cycle > WATCHDOG_CYCLES) abort_run("watchdog: no write for 200000 cycles");
    end

    if (tracking) begin
      if (in_flight.size() < track_flight_min) track_flight_min = in_flight.size();
      if (in_flight.size() > track_flight_max) track_flight_max = in_flight.size();
      if (volumes_done < track_done_min) track_done_min = volumes_done;
      if (volumes_done > track_done_max) track_done_max = volumes_done;
    end
  end

  // stable payload while valid waits for ready, on both streams
  function automatic void check_streams();
    if (fo_waiting) begin
      if (!fo_tvalid) fail("fo_tvalid fell before fo_tready");
      else if ({fo_tdata, fo_tkeep, fo_tuser, fo_tlast} != fo_held) fail("fo_ payload changed while waiting for fo_tready");
    end
    fo_waiting = fo_tvalid && !fo_tready;
    fo_held = {fo_tdata, fo_tkeep, fo_tuser, fo_tlast};
    if (bf_waiting) begin
      if (!bf_tvalid) fail("bf_tvalid fell before bf_tready");
      else if ({bf_tdata, bf_tlast, bf_tuser} != bf_held) fail("bf_ payload changed while waiting for bf_tready");
    end
    bf_waiting = bf_tvalid && !bf_tready;
    bf_held = {bf_tdata, bf_tlast, bf_tuser};
  endfunction

  function automatic void beat_accepted();
    if (bf_volume == null) begin
      garbage_accepted++;
      return;
    end
    beats_accepted++;
    if (bf_index == bf_volume.beats() - 1) begin
      bf_volume.input_done = 1'b1;
      bf_volume.last_beat_cycle = cycle;
    end
    if (bf_index == 0) begin
      first_beat_cycle = cycle;
      if (in_flight.size() >= 2) fail($sformatf("volume %0d admitted while two volumes are in flight", bf_volume.number));
      foreach (in_flight[i]) begin
        if (in_flight[i].parity == next_parity) begin
          fail($sformatf("volume %0d admitted while volume %0d of the same parity is in flight", bf_volume.number,
                         in_flight[i].number));
        end
      end
      bf_volume.first_beat_cycle = cycle;
      bf_volume.started = 1'b1;
      bf_volume.parity = next_parity;
      next_parity ^= 1;
      in_flight.push_back(bf_volume);
    end
  endfunction

  function automatic void write_seen();
    dsc_volume volume;
    dsc_volume other;
    int parity;
    logic [24:0] index;
    logic [1:0] keep;
    logic [15:0] value;
    int position;
    bit complete;
    int count;
    int last_x;

    // the fabric files a write under the oldest open volume of its parity
    parity = int'(fo_tuser[24]);
    volume = null;
    other = null;
    foreach (in_flight[i]) begin
      if (in_flight[i].parity == parity) begin
        if (volume == null) volume = in_flight[i];
        else if (other == null) other = in_flight[i];
      end
    end
    if (volume == null) begin
      fail($sformatf("write at index 0x%06x with parity %0d and no such volume in flight", fo_tuser[23:0], parity));
      return;
    end
    if (other != null) begin
      if (volume.shared_parity_writes == 0) begin
        fail($sformatf("write at index 0x%06x with parity %0d while volumes %0d and %0d of that parity are in flight",
                       fo_tuser[23:0], parity, volume.number, other.number));
      end
      volume.shared_parity_writes++;
    end
    if (volume.first_write_cycle < 0) volume.first_write_cycle = cycle;
    if (!volume.is_inside(int'(fo_tuser[23:16]), int'(fo_tuser[15:8])) && int'(fo_tuser[23:16]) > volume.writer_row) begin
      volume.writer_row = int'(fo_tuser[23:16]);
    end
    if (fo_tuser[23:0] == watch_index) watch_cycle = cycle;

    for (int i = 0; i < 12; i++) begin
      keep = fo_tkeep[2 * i +: 2];
      value = fo_tdata[16 * i +: 16];
      index = {1'b0, fo_tuser[23:0]} + 25'(i);
      if (keep == 2'b01 || keep == 2'b10) begin
        fail($sformatf("fo_tkeep pair %0d is %b", i, keep));
      end else if (keep == 2'b00) begin
        if (value != 16'd0) fail($sformatf("voxel %0d not written but its data is 0x%04x", i, value));
      end else begin
        position = index[24] ? -1 : volume.offset(index[23:0]);
        if (position < 0) begin
          fail($sformatf("volume %0d voxel index 0x%06x outside X=%0d Y=%0d Z=%0d", volume.number, index,
                         volume.width, volume.height, volume.depth));
        end else if (volume.written[position]) begin
          fail($sformatf("volume %0d voxel index 0x%06x written twice", volume.number, index));
        end else begin
          volume.written[position] = 1'b1;
          volume.received[position] = value;
          volume.written_count++;
          if (value != volume.expected[position]) begin
            fail($sformatf("volume %0d index 0x%06x (x=%0d y=%0d z=%0d) expected 0x%04x received 0x%04x",
                           volume.number, index[23:0], index[7:0], index[15:8], index[23:16],
                           volume.expected[position], value));
          end
        end
      end
    end

    // packing: whole voxels from voxel 0, and a word is short only at the end of a run, which is always x = X - 1
    count = 0;
    while (count < 12 && fo_tkeep[2 * count +: 2] == 2'b11) count++;
    if (count == 0) begin
      fail($sformatf("write at index 0x%06x with no voxel", fo_tuser[23:0]));
    end else if (count < 12 && (fo_tkeep >> (2 * count)) != '0) begin
      fail($sformatf("write at index 0x%06x keeps voxels after a gap (fo_tkeep %06x)", fo_tuser[23:0], fo_tkeep));
    end else if (count < 12) begin
      last_x = (int'(fo_tuser[7:0]) + count - 1) % 256;
      if (last_x != volume.width - 1) begin
        fail($sformatf("volume %0d write at index 0x%06x holds %0d voxels and ends at x=%0d, not at the end of a run",
                       volume.number, fo_tuser[23:0], count, last_x));
      end
    end

    if (count > 0 && volume.offset(fo_tuser[23:0]) >= 0) begin
      volume.row_written(int'(fo_tuser[23:16]), int'(fo_tuser[15:8]), count);
    end

    if (volume.quarter_count < 0 && volume.written_count * 4 > volume.voxels()) begin
      volume.quarter_count = volume.written_count;
      volume.quarter_cycle = int'(cycle);
      volume.quarter_ns = now_ns();
    end
    if (volume.three_quarter_count < 0 && volume.written_count * 4 > 3 * volume.voxels()) begin
      volume.three_quarter_count = volume.written_count;
      volume.three_quarter_cycle = int'(cycle);
      volume.three_quarter_ns = now_ns();
    end

    complete = volume.written_count == volume.voxels();
    if (fo_tlast && !complete) fail($sformatf("fo_tlast with %0d of %0d voxels of volume %0d written",
                                              volume.written_count, volume.voxels(), volume.number));
    if (complete && !fo_tlast) fail($sformatf("write completing volume %0d has no fo_tlast", volume.number));
    if (complete) begin
      volume.complete = 1'b1;
      volume.complete_cycle = cycle;
      if (volume.shared_parity_writes > 0) begin
        $display("volume %0d: %0d writes while another volume of parity %0d was in flight", volume.number,
                 volume.shared_parity_writes, parity);
      end
      foreach (in_flight[i]) begin
        if (in_flight[i] == volume) begin
          in_flight.delete(i);
          break;
        end
      end
      volumes_done++;
      volume.describe();
      $display("DIGEST %s %0d %08x", volume.run, volume.number, volume.digest());
    end
  endfunction

  // register side monitor
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000) reg_high_edges++;
    end
    if (reg_low_edges > RESET_GRACE_EDGES) reg_acted = 1'b1;

    if (reg_acted) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack && $isunknown(reg_rdata)) fail("reg_rdata unknown while reg_ack is high");
      if (!reg_rst_n && reg_low_edges > RESET_GRACE_EDGES && reg_ack) fail("reg_ack high during register reset");
      if (reg_high_edges >= 2) begin
        if (reg_ack && !reg_ack_previous) begin
          if (!reg_req) fail("reg_ack rose without reg_req");
          if (reg_ack_given) fail("reg_ack rose twice for one request");
          reg_ack_given = 1'b1;
        end
        if (!reg_ack && reg_ack_previous && reg_req) fail("reg_ack fell while reg_req was high");
      end
    end
    if (!reg_rst_n || (!reg_req && !reg_ack)) reg_ack_given = 1'b0;
    reg_ack_previous = reg_ack;
  end

  longint      reg_edges = 0;
  longint      ack_rise_edge = -1;
  real         ack_rise_ns = 0.0;
  bit          sweep_watch = 1'b0;
  string       sweep_name = "";
  int          sweep_offset = 0;

  always @(posedge reg_clk) reg_edges++;

  always @(posedge reg_ack) begin
    ack_rise_edge = reg_edges;
    ack_rise_ns = now_ns();
    if (sweep_watch && !rst_n) begin
      fail($sformatf("%s, core reset at offset %0d: reg_ack rose while rst_n was low", sweep_name, sweep_offset));
    end
  end

  real         clk_fall_ns = 0.0;
  real         clk_period_ns = 0.0;

  always @(negedge clk) begin
    clk_period_ns = now_ns() - clk_fall_ns;
    clk_fall_ns = now_ns();
  end

  // register access, four-phase on reg_clk, driven at the falling edge
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit now = 1'b0);
    int epoch;
    int waited;
    done = 1'b0;
    rdata = '0;
    if (!now) @(negedge reg_clk);
    epoch = reg_epoch;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    track_flight_min = in_flight.size();
    track_flight_max = in_flight.size();
    track_done_min = volumes_done;
    track_done_max = volumes_done;
    track_beats_request = beats_accepted;
    tracking = 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_epoch != epoch) return;
      if (reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) abort_run($sformatf("no reg_ack for access to 0x%04x", addr));
    end
    tracking = 1'b0;
    track_beats_ack = beats_accepted;
    rdata = reg_rdata;
    reg_ack_time = now_ns();
    @(negedge reg_clk);
    if (reg_epoch != epoch) return;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_epoch != epoch) return;
      if (!reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT_CYCLES) abort_run($sformatf("reg_ack stuck high after access to 0x%04x", addr));
    end
    done = 1'b1;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
    if (!done) fail($sformatf("write to 0x%04x not completed", addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
    if (!done) fail($sformatf("read of 0x%04x not completed", addr));
  endtask

  task automatic check_read(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s: read 0x%04x gave 0x%08x, expected 0x%08x", what, addr, data, expected));
  endtask

  // status and counter reads, judged against what the bench saw during the access
  task automatic check_status(string what, bit error_any = 1'b0);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[31:4] != 0 || int'(data[1:0]) < track_flight_min || int'(data[1:0]) > track_flight_max) begin
      fail($sformatf("%s: STATUS 0x%08x, volumes in flight between %0d and %0d", what, data,
                     track_flight_min, track_flight_max));
    end
    if (data[STATUS_ERROR_ANY] != error_any) begin
      fail($sformatf("%s: STATUS 0x%08x, ERROR_ANY expected %0d", what, data, error_any));
    end
    if (track_flight_max == 0 && data[2]) fail($sformatf("%s: planner busy with no volume in flight", what));
  endtask

  // right after a first beat, a stream that takes no beat for the whole access is held by the planner
  task automatic check_status_planning(string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (int'(data[1:0]) < track_flight_min || int'(data[1:0]) > track_flight_max) begin
      fail($sformatf("%s: STATUS 0x%08x, volumes in flight between %0d and %0d", what, data,
                     track_flight_min, track_flight_max));
    end
    if (track_beats_ack == track_beats_request && !data[2]) begin
      fail($sformatf("%s: stream held at the start of a volume but STATUS 0x%08x shows no planning", what, data));
    end
  endtask

  task automatic check_volumes(string what);
    logic [31:0] data;
    reg_read(ADDR_VOLUMES, data);
    if (int'(data) < track_done_min || int'(data) > track_done_max) begin
      fail($sformatf("%s: VOLUMES %0d, expected between %0d and %0d", what, data, track_done_min, track_done_max));
    end
  endtask

  task automatic check_error(logic [31:0] expected, string what);
    check_read(ADDR_ERROR, expected, what);
  endtask

  task automatic clear_error(logic [31:0] bits);
    reg_write(ADDR_ERROR, bits);
  endtask

  task automatic check_config_reset(string what);
    for (int addr = int'(ADDR_WIDTH); addr <= int'(ADDR_BACKGROUND); addr += 4) begin
      check_read(16'(addr), config_reset(16'(addr)), what);
    end
  endtask

  // configuration and tables of a volume
  task automatic write_config(dsc_volume volume);
    reg_write(ADDR_WIDTH, volume.width);
    reg_write(ADDR_HEIGHT, volume.height);
    reg_write(ADDR_DEPTH, volume.depth);
    reg_write(ADDR_SAMPLES, volume.samples);
    // the window rule binds W and the range step together: widen the window first, then narrow it
    reg_write(ADDR_WINDOW_BEATS, 32'd5);
    reg_write(ADDR_RANGE_START, {15'd0, volume.range_start});
    reg_write(ADDR_RANGE_STEP, {17'd0, volume.range_step});
    reg_write(ADDR_WINDOW_BEATS, volume.window_beats);
    reg_write(ADDR_BACKGROUND, {16'd0, volume.background});
    check_error('0, "configuration of a volume");
  endtask

  task automatic write_tables(dsc_volume volume);
    for (int z = 0; z < volume.depth; z++) begin
      reg_write(ADDR_BEAM_TABLE + 16'(4 * z), volume.beam_word[z]);
      reg_write(ADDR_ELEV_TABLE + 16'(4 * z), volume.elev_word[z]);
    end
  endtask

  task automatic configure(dsc_volume volume);
    write_config(volume);
    write_tables(volume);
  endtask

  // volumes and geometry
  function automatic dsc_volume new_volume(int width, int height, int depth, int samples, int window_beats,
                                           real range_start, real range_step, int background, int shift);
    dsc_volume volume;
    volume = new(run_name, volume_counter, run_seed);
    volume_counter++;
    volume.width = width;
    volume.height = height;
    volume.depth = depth;
    volume.samples = samples;
    volume.window_beats = window_beats;
    volume.range_start = 17'(to_q6(range_start));
    volume.range_step = 15'(to_q11(range_step));
    volume.background = 16'(background);
    volume.shift = shift;
    return volume;
  endfunction

  // element count - 1 steps over 63 lines, starting near line 0
  function automatic int full_step(int count);
    return (count > 1) ? (63 * 2048) / (count - 1) : 0;
  endfunction

  function automatic void full_sector(dsc_volume volume);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(z % 7, full_step(volume.width));
      volume.elev_word[z] = table_word((z * 3) % 7, full_step(volume.height));
    end
  endfunction

  // a fan of 63 / steps lines an element, centred on line 31.5 at element centre
  function automatic logic [31:0] fan_word(int steps, real centre);
    int step;
    int start;
    step = (63 * 2048 + steps / 2) / steps;
    if (step > 16383) step = 16383;
    start = int'((31.5 * 2048.0 - centre * real'(step)) / 32.0);
    return table_word(start, step);
  endfunction

  // input stream
  function automatic int pick_gap();
    if (gap_stop_per_100k > 0 && random_range(0, 99999) < gap_stop_per_100k) return random_range(300, 2500);
    if (gap_percent > 0 && random_range(0, 99) < gap_percent) return random_range(1, 4);
    return 0;
  endfunction

  task automatic present_beat(dsc_volume volume, int index);
    bf_volume = volume;
    bf_index = index;
    bf_tdata = volume.beat_data(index);
    bf_tuser = (index == 0 || index == spurious_user_at) ? 1'b1 : 1'b0;
    bf_tlast = ((index == volume.beats() - 1 && !missing_last) || index == early_last_at) ? 1'b1 : 1'b0;
    bf_tvalid = 1'b1;
  endtask

  // beats first to last - 1 of a volume; with hold the valid stays up for a following call
  task automatic send_beats(dsc_volume volume, int first, int last, bit hold = 1'b0);
    int epoch;
    int gap;
    epoch = stream_epoch;
    for (int index = first; index < last; index++) begin
      @(negedge clk);
      if (stream_epoch != epoch) return;
      gap = pick_gap();
      if (gap > 0) begin
        bf_tvalid = 1'b0;
        repeat (gap) @(negedge clk);
        if (stream_epoch != epoch) return;
      end
      present_beat(volume, index);
      do begin
        @(posedge clk);
        if (stream_epoch != epoch) return;
      end while (!bf_tready);
    end
    if (!hold) begin
      @(negedge clk);
      if (stream_epoch == epoch) bf_tvalid = 1'b0;
    end
  endtask

  task automatic send_volume(dsc_volume volume, bit hold = 1'b0);
    send_beats(volume, 0, volume.beats(), hold);
  endtask

  task automatic send_garbage(int count);
    int epoch;
    epoch = stream_epoch;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      if (stream_epoch != epoch) return;
      bf_volume = null;
      bf_tdata = {random_next(), random_next(), random_next(), random_next()};
      bf_tuser = 1'b0;
      bf_tlast = (i == count - 1) ? 1'b1 : 1'b0;
      bf_tvalid = 1'b1;
      do begin
        @(posedge clk);
        if (stream_epoch != epoch) return;
      end while (!bf_tready);
    end
    @(negedge clk);
    if (stream_epoch == epoch) bf_tvalid = 1'b0;
  endtask

  // output backpressure
  initial begin
    int stop;
    stop = 0;
    fo_tready = 1'b0;
    forever begin
      @(negedge clk);
      if (stop > 0) begin
        stop--;
        fo_tready = 1'b0;
      end else if (ready_stop_per_100k > 0 && random_range(0, 99999) < ready_stop_per_100k) begin
        stop = random_range(500, 4000);
        fo_tready = 1'b0;
      end else begin
        fo_tready = (ready_percent >= 100 || random_range(0, 99) < ready_percent) ? 1'b1 : 1'b0;
      end
      if (hold_last_parity >= 0 && fo_tvalid && fo_tlast && int'(fo_tuser[24]) == hold_last_parity) fo_tready = 1'b0;
    end
  end

  // waiting
  task automatic wait_started(dsc_volume volume);
    while (!volume.started) @(posedge clk);
  endtask

  task automatic wait_accepted(dsc_volume volume, int count);
    while (!(bf_volume == volume && bf_index >= count) && !volume.complete) @(posedge clk);
  endtask

  task automatic wait_done();
    while (in_flight.size() != 0) @(posedge clk);
  endtask

  // resets, asserted and released at falling edges
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    stream_epoch++;
    bf_tvalid = 1'b0;
    bf_volume = null;
    foreach (in_flight[i]) $display("volume %0d lost in core reset", in_flight[i].number);
    in_flight.delete();
    next_parity = 0;
    volumes_done = 0;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (60) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // figures
  function automatic int rate(dsc_volume volume);
    if (volume.three_quarter_count < 0 || volume.three_quarter_cycle <= volume.quarter_cycle) return 0;
    return int'((longint'(volume.three_quarter_count) - longint'(volume.quarter_count)) * 1000
                / (longint'(volume.three_quarter_cycle) - longint'(volume.quarter_cycle)));
  endfunction

  task automatic final_checks();
    wait_done();
    check_status("end of run");
    check_volumes("end of run");
    check_error('0, "ERROR at end of run");
  endtask

  // runs
  task automatic run_workload();
    dsc_volume volume;
    longint start_cycle;
    volume = new_volume(256, 256, 8, 1024, 3, 100.25, 3.9, 'h1234, 0);
    full_sector(volume);
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();
    $display("FIGURE voxels_per_kcycle %0d", rate(volume));
    $display("FIGURE full_start_ns %0d", longint'($ceil(volume.quarter_ns)));
    $display("FIGURE full_end_ns %0d", longint'($floor(volume.three_quarter_ns)));
    @(negedge clk);
    $display("FIGURE idle_start_ns %0d", longint'($ceil(now_ns())));
    start_cycle = cycle;
    while (cycle - start_cycle < IDLE_CYCLES) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($floor(now_ns())));
    final_checks();
  endtask

  // a zoomed-out volume of X = Y = 256 centred near the sector's middle, at a step in lines an output element
  task automatic zoom_volume(real step_lines, real beam_start, real elev_start, int background, string figure);
    dsc_volume volume;
    int step;
    step = to_q11(step_lines);
    if (step > 16383) step = 16383;
    volume = new_volume(256, 256, 8, 512, 3, 37.7, 2.6, background, 0);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(to_q6(beam_start) + z, step);
      volume.elev_word[z] = table_word(to_q6(elev_start) - z, step);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();
    $display("FIGURE %s %0d", figure, rate(volume));
  endtask

  // steps 0.5, 1.0 and the largest the tables hold (0x3FFF, 7.9995); the last gives the zoom figure
  task automatic run_zoom();
    zoom_volume(0.5, -32.3, -31.6, 'h0800, "zoom2_voxels_per_kcycle");
    zoom_volume(1.0, -96.3, -95.6, 'h0801, "zoom4_voxels_per_kcycle");
    zoom_volume(8.0, -988.3, -987.6, 'h0802, "zoom_voxels_per_kcycle");
    final_checks();
  endtask

  task automatic run_zoom_in();
    dsc_volume volume;
    volume = new_volume(64, 256, 4, 40, 3, 30.0, 3.0, 'h7FFF, 6);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(to_q6(20.7) + 3 * z, 100 + z);
      volume.elev_word[z] = table_word(to_q6(30.3) - 5 * z, 32);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    final_checks();
  endtask

  task automatic run_pyramid();
    dsc_volume volume;
    volume = new_volume(64, 256, 8, 256, 4, -2.5, 5.5, 'h0040, 2);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = fan_word(z + 8, 31.5);
      volume.elev_word[z] = fan_word(z + 8, 127.5);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    final_checks();
  endtask

  task automatic run_back_to_back();
    dsc_volume first;
    dsc_volume second;
    dsc_volume third;
    bit second_written;
    bit third_written;
    first = new_volume(48, 40, 4, 128, 3, 10.5, 3.25, 'h0100, 0);
    second = new_volume(48, 40, 4, 128, 3, -7.25, 3.25, 'hFEDC, 3);
    third = new_volume(48, 40, 4, 128, 5, -7.25, 7.5, 'hFEDC, 8);
    full_sector(first);
    full_sector(second);
    full_sector(third);
    first.compute();
    second.compute();
    third.compute();
    configure(first);
    second_written = 1'b0;
    third_written = 1'b0;
    fork
      begin
        send_volume(first, 1'b1);
        send_volume(second, 1'b1);
        send_volume(third);
      end
      begin
        wait_started(first);
        reg_write(ADDR_BACKGROUND, {16'd0, second.background});
        reg_write(ADDR_RANGE_START, {15'd0, second.range_start});
        check_read(ADDR_BACKGROUND, {16'd0, second.background}, "write during a volume");
        check_read(ADDR_RANGE_START, {15'd0, second.range_start}, "write during a volume");
        if (second.started) fail("second volume started before its configuration was written");
        wait_started(second);
        check_status("two volumes");
        reg_write(ADDR_WINDOW_BEATS, third.window_beats);
        reg_write(ADDR_RANGE_STEP, {17'd0, third.range_step});
        check_read(ADDR_WINDOW_BEATS, third.window_beats, "write during a volume");
        check_read(ADDR_RANGE_STEP, {17'd0, third.range_step}, "write during a volume");
        check_error('0, "writes during a volume");
        if (third.started) fail("third volume started before its configuration was written");
      end
      begin
        // hold the first volume's last write until the second has sent its last beat, so that the third volume
        // is offered while two are in flight
        wait_started(first);
        hold_last_parity = first.parity;
        while (!second.input_done) @(posedge clk);
        if (first.complete) fail("bench: first volume complete before the last beat of the second");
        repeat (8) @(posedge clk);
        hold_last_parity = -1;
      end
    join
    final_checks();
  endtask

  // The second volume has no background and lane 5, which takes its last beats, has few of its writes, so the
  // volume completes while the writer still works on the first. fo_tready stays low for the first volume's input to
  // keep the writer from running ahead while the lanes wait.
  task automatic run_admission();
    dsc_volume older;
    dsc_volume faster;
    dsc_volume third;
    older = new_volume(256, 256, 4, 256, 3, 20.0, 3.0, 'h0202, 0);
    faster = new_volume(256, 16, 4, 256, 3, 20.0, 3.0, 'h0202, 0);
    third = new_volume(32, 16, 4, 256, 3, 20.0, 3.0, 'h0202, 0);
    for (int z = 0; z < 4; z++) begin
      older.beam_word[z] = table_word(z % 7, full_step(256));
      older.elev_word[z] = table_word(0, (z == 0) ? to_q11(4.2) : to_q11(0.65));
      faster.beam_word[z] = older.beam_word[z];
      faster.elev_word[z] = older.elev_word[z];
      third.beam_word[z] = older.beam_word[z];
      third.elev_word[z] = older.elev_word[z];
    end
    older.compute();
    faster.compute();
    third.compute();
    configure(older);
    ready_percent = 0;
    fork
      begin
        send_volume(older, 1'b1);
        send_volume(faster, 1'b1);
        send_volume(third);
      end
      begin
        wait_started(older);
        reg_write(ADDR_HEIGHT, faster.height);
        if (faster.started) fail("second volume started before its configuration was written");
        wait_started(faster);
        reg_write(ADDR_WIDTH, third.width);
        if (third.started) fail("third volume started before its configuration was written");
      end
      begin
        while (!older.input_done) @(posedge clk);
        ready_percent = 100;
      end
    join
    wait_done();
    if (!faster.complete || !older.complete || older.complete_cycle < faster.complete_cycle) begin
      fail($sformatf("bench: volume %0d (cycles %0d to %0d) did not complete before volume %0d (cycles %0d to %0d)",
                     faster.number, faster.first_beat_cycle, faster.complete_cycle, older.number,
                     older.first_beat_cycle, older.complete_cycle));
    end else begin
      $display("volume %0d completed %0d cycles before volume %0d", faster.number,
               older.complete_cycle - faster.complete_cycle, older.number);
      if (third.first_beat_cycle < older.complete_cycle) begin
        $display("volume %0d admitted %0d cycles before volume %0d completed", third.number,
                 older.complete_cycle - third.first_beat_cycle, older.number);
      end
    end
    final_checks();
  endtask

  // one whole 256-cube, full sector, input as fast as bf_tready allows
  task automatic run_whole_volume();
    dsc_volume volume;
    volume = new_volume(256, 256, 256, 1024, 3, 10.25, 3.9, 'h1234, 0);
    full_sector(volume);
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();
    $display("FIGURE volume_cycles %0d", volume.complete_cycle - volume.first_beat_cycle);
    $display("FIGURE volume_fill_cycles %0d", volume.first_write_cycle - volume.first_beat_cycle);
    $display("FIGURE volume_drain_cycles %0d", volume.complete_cycle - volume.last_beat_cycle);
    $display("FIGURE volume_voxels_per_kcycle %0d", rate(volume));
    final_checks();
  endtask

  task automatic run_range_w5();
    dsc_volume volume;
    int bound;
    volume = new_volume(128, 128, 8, 1024, 5, 968.3, 8.0, 'h0000, 0);
    full_sector(volume);
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();
    bound = (volume.width * volume.height * 1000) / (1024 * volume.window_beats);
    $display("FIGURE w5_voxels_per_kcycle %0d", rate(volume));
    $display("FIGURE w5_input_bound_per_kcycle %0d", bound);
    final_checks();
  endtask

  task automatic run_stalls();
    dsc_volume volume;
    volume = new_volume(160, 144, 4, 200, 3, 50.0, 3.7, 'h5555, 0);
    full_sector(volume);
    volume.compute();
    configure(volume);
    gap_percent = 30;
    gap_stop_per_100k = 25;
    ready_percent = 45;
    ready_stop_per_100k = 10;
    send_volume(volume);
    wait_done();
    gap_percent = 0;
    gap_stop_per_100k = 0;
    ready_percent = 100;
    ready_stop_per_100k = 0;
    final_checks();
  endtask

  task automatic run_malformed();
    dsc_volume volume;
    int spurious;
    int early;
    volume = new_volume(64, 40, 4, 96, 3, 20.0, 2.5, 'h0F0F, 1);
    full_sector(volume);
    volume.compute();
    configure(volume);
    spurious = random_range(1000, 4000);
    early = random_range(6000, 9000);
    spurious_user_at = spurious;
    early_last_at = early;
    missing_last = 1'b1;

    // garbage beats before the volume
    send_garbage(5);
    check_error(32'd1 << ERROR_FRAME, "garbage beats");
    clear_error(32'd1 << ERROR_FRAME);
    check_error('0, "ERROR.FRAME cleared");

    // spurious first-beat mark inside the volume
    send_beats(volume, 0, spurious + 1);
    check_error(32'd1 << ERROR_FRAME, "spurious bf_tuser");
    clear_error(32'd1 << ERROR_FRAME);
    check_error('0, "ERROR.FRAME cleared");

    // early bf_tlast
    send_beats(volume, spurious + 1, early + 1);
    check_error(32'd1 << ERROR_FRAME, "early bf_tlast");
    clear_error(32'd1 << ERROR_FRAME);
    check_error('0, "ERROR.FRAME cleared");

    // last beat without bf_tlast
    send_beats(volume, early + 1, volume.beats());
    wait_done();
    check_error(32'd1 << ERROR_FRAME, "missing bf_tlast");
    clear_error(32'd1 << ERROR_FRAME);
    spurious_user_at = -1;
    early_last_at = -1;
    missing_last = 1'b0;
    if (garbage_accepted != 5) fail($sformatf("%0d garbage beats accepted, expected 5", garbage_accepted));
    final_checks();
  endtask

  // A W1C of ADDRESS and FRAME meets a stray beat that sets FRAME again, one clk cycle later at each step, so that the
  // new error comes before the clear, in its cycle or after it. STATUS bit 3 must follow ERROR in every case. Steps are
  // counted from the reg_clk edge that registers reg_req, because the clk edges from the rise of reg_req vary with the
  // phase of the two clocks. Between volumes bf_tready is high in every other cycle at most, so a step that finds it
  // low sends no beat and is tried again with the W1C a reg_clk cycle later.
  task automatic clear_meets_frame();
    logic [31:0] error;
    logic [31:0] status;
    string what;
    bit taken;
    int tries;
    int first_kept;
    first_kept = -1;
    for (int step = 0; step < CLEAR_SWEEP_CYCLES; step++) begin
      tries = 0;
      do begin
        check_read(16'h0040, '0, "unmapped read");
        repeat (tries) @(negedge reg_clk);
        taken = 1'b0;
        fork
          clear_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_FRAME));
          begin
            while (!reg_req) @(reg_req);
            @(posedge reg_clk);
            repeat (step + 1) @(posedge clk);
            @(negedge clk);
            if (bf_tready) begin
              taken = 1'b1;
              offer_stray_beat();
            end
          end
        join
        reg_read(ADDR_ERROR, error);
        reg_read(ADDR_STATUS, status);
        if (taken) what = $sformatf("W1C of ADDRESS and FRAME, stray beat at step %0d", step);
        else what = $sformatf("W1C of ADDRESS and FRAME, no beat at step %0d", step);
        if (error != '0 && !(taken && error == 32'd1 << ERROR_FRAME)) fail($sformatf("%s: ERROR 0x%08x", what, error));
        if (status != ((error != '0) ? 32'd1 << STATUS_ERROR_ANY : 32'd0)) begin
          fail($sformatf("%s: STATUS 0x%08x with ERROR 0x%08x", what, status, error));
        end
        if (taken && error != '0 && first_kept < 0) first_kept = step;
        if (taken && error == '0 && first_kept >= 0) begin
          fail($sformatf("W1C of ADDRESS and FRAME cleared the stray beat of step %0d but not that of step %0d", step,
                         first_kept));
        end
        if (error != '0) clear_error(ERROR_ALL);
        tries++;
      end while (!taken && tries < 4);
      if (!taken) fail($sformatf("bench: bf_tready low at the edge of step %0d in four tries", step));
    end
    if (first_kept <= 0) fail("bench: the stray beats did not reach from before the W1C to after it");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] stored;
    logic [15:0] addr;
    dsc_volume volume;
    logic [31:0] legal_values [8][4];
    int          current_window = 3;
    int          current_step = 'h2000;
    logic [31:0] illegal_values [8][5];
    int illegal_count [8];
    logic [15:0] unmapped [10];
    int table_rows [14] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 51, 102, 153, 204, 255};

    // reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_STATUS, '0, "STATUS after reset");
    check_read(ADDR_ERROR, '0, "ERROR after reset");
    check_read(ADDR_VOLUMES, '0, "VOLUMES after reset");
    check_config_reset("reset value");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_VOLUMES, 32'hFFFF_FFFF);
    check_read(ADDR_ID, ID_VALUE, "ID after write");
    check_read(ADDR_STATUS, '0, "STATUS after write");
    check_read(ADDR_VOLUMES, '0, "VOLUMES after write");
    clear_error(ERROR_ALL);
    check_error('0, "ERROR cleared");

    // legal values, some with bits above the field
    legal_values[0] = '{32'd2, 32'd100, 32'h8000_0040, 32'd256};
    legal_values[1] = '{32'd1, 32'd77, 32'hFFFF_FE00 | 32'd200, 32'd256};
    legal_values[2] = '{32'd4, 32'd64, 32'h0000_F000 | 32'd8, 32'd256};
    legal_values[3] = '{32'd40, 32'd512, 32'h1234_5000 | 32'd1016, 32'd1024};
    legal_values[4] = '{32'd3, 32'd4, 32'hFFFF_FFF8 | 32'd5, 32'd3};
    legal_values[5] = '{32'h0001_0000, 32'h0000_FFFF, 32'hFFFE_0000 | 32'h0001_2345, 32'h0000_0000};
    legal_values[6] = '{32'h0000_0000, 32'h0000_2000, 32'hFFFF_0000 | 32'h0000_1234, 32'h0000_2000};
    legal_values[7] = '{32'h0000_FFFF, 32'h0000_0001, 32'hABCD_0000 | 32'h0000_1234, 32'h0000_0000};
    for (int r = 0; r < 8; r++) begin
      addr = ADDR_WIDTH + 16'(4 * r);
      for (int i = 0; i < 4; i++) begin
        if (!config_legal(addr, legal_values[r][i], current_window, current_step)) fail("bench: legal value list");
        reg_write(addr, legal_values[r][i]);
        check_read(addr, legal_values[r][i] & config_mask(addr), "legal write");
        if (addr == ADDR_WINDOW_BEATS) current_window = int'(legal_values[r][i] & config_mask(addr));
        if (addr == ADDR_RANGE_STEP) current_step = int'(legal_values[r][i] & config_mask(addr));
      end
    end
    check_error('0, "no error after legal writes");

    // illegal values leave the register and set ERROR.CONFIG
    illegal_values[0] = '{32'd0, 32'd3, 32'd255, 32'd258, 32'd510};
    illegal_values[1] = '{32'd0, 32'd257, 32'd300, 32'd511, 32'h0000_0200};
    illegal_values[2] = '{32'd0, 32'd2, 32'd6, 32'd260, 32'd511};
    illegal_values[3] = '{32'd0, 32'd32, 32'd44, 32'd1032, 32'd2047};
    illegal_values[4] = '{32'd0, 32'd1, 32'd2, 32'd6, 32'd7};
    illegal_values[5] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    illegal_values[6] = '{32'h0000_6000, 32'h0000_7FFF, 32'h0000_6001, 32'hFFFF_E000, 32'h0000_7000};
    illegal_values[7] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    illegal_count = '{5, 5, 5, 5, 5, 0, 5, 0};
    for (int r = 0; r < 8; r++) begin
      addr = ADDR_WIDTH + 16'(4 * r);
      for (int i = 0; i < illegal_count[r]; i++) begin
        if (config_legal(addr, illegal_values[r][i], current_window, current_step)) fail("bench: illegal value list");
        reg_read(addr, stored);
        reg_write(addr, illegal_values[r][i]);
        check_read(addr, stored, "illegal write");
        check_error(32'd1 << ERROR_CONFIG, "illegal write");
        clear_error(32'd1 << ERROR_CONFIG);
      end
    end
    check_error('0, "ERROR.CONFIG cleared");

    // the window rule across W and the range step
    reg_write(ADDR_WINDOW_BEATS, 32'd3);
    reg_write(ADDR_RANGE_STEP, 32'h0000_2000);
    check_error('0, "window rule at W = 3, step 4.0");
    reg_write(ADDR_RANGE_STEP, 32'h0000_2001);
    check_read(ADDR_RANGE_STEP, 32'h0000_2000, "step above the reach of W = 3");
    check_error(32'd1 << ERROR_CONFIG, "step above the reach of W = 3");
    clear_error(32'd1 << ERROR_CONFIG);
    reg_write(ADDR_WINDOW_BEATS, 32'd5);
    reg_write(ADDR_RANGE_STEP, 32'h0000_4AAA);
    check_read(ADDR_RANGE_STEP, 32'h0000_4AAA, "largest step of W = 5");
    check_error('0, "largest step of W = 5");
    reg_write(ADDR_RANGE_STEP, 32'h0000_4AAB);
    check_read(ADDR_RANGE_STEP, 32'h0000_4AAA, "step above the reach of W = 5");
    check_error(32'd1 << ERROR_CONFIG, "step above the reach of W = 5");
    clear_error(32'd1 << ERROR_CONFIG);
    reg_write(ADDR_WINDOW_BEATS, 32'd4);
    check_read(ADDR_WINDOW_BEATS, 32'd5, "W narrowed below the step's reach");
    check_error(32'd1 << ERROR_CONFIG, "W narrowed below the step's reach");
    clear_error(32'd1 << ERROR_CONFIG);
    reg_write(ADDR_RANGE_STEP, 32'h0000_2000);
    reg_write(ADDR_WINDOW_BEATS, 32'd3);
    check_error('0, "window rule restored");

    // byte address bits 1:0 are ignored
    reg_write(ADDR_WIDTH, 32'd120);
    check_read(ADDR_WIDTH | 16'h3, 32'd120, "address bits 1:0");
    reg_write(ADDR_HEIGHT | 16'h1, 32'd99);
    check_read(ADDR_HEIGHT, 32'd99, "address bits 1:0");

    // unmapped addresses read 0 and set ERROR.ADDRESS, which STATUS shows as ERROR_ANY
    unmapped = '{16'h0030, 16'h003C, 16'h0100, 16'h0810, 16'h0FFC, 16'h1800, 16'h2010, 16'h4000, 16'h8010, 16'hFFFC};
    foreach (unmapped[i]) begin
      check_read(unmapped[i], '0, "unmapped read");
      check_error(32'd1 << ERROR_ADDRESS, "unmapped read");
      check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after an unmapped read");
      clear_error(32'd1 << ERROR_ADDRESS);
      check_read(ADDR_STATUS, '0, "ERROR_ANY after ERROR.ADDRESS cleared");
      reg_write(unmapped[i], 32'h0000_00F0);
      check_error(32'd1 << ERROR_ADDRESS, "unmapped write");
      check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after an unmapped write");
      clear_error(32'd1 << ERROR_ADDRESS);
    end
    check_read(ADDR_WIDTH, 32'd120, "WIDTH after unmapped writes");
    check_read(ADDR_HEIGHT, 32'd99, "HEIGHT after unmapped writes");
    check_read(ADDR_ID, ID_VALUE, "ID after unmapped writes");

    // tables between volumes, with a row for each address bit so that no two rows alias
    foreach (table_rows[i]) begin
      reg_write(ADDR_BEAM_TABLE + 16'(4 * table_rows[i]), 32'hA5A5_0000 ^ (32'(table_rows[i]) * 32'h0001_0203));
      reg_write(ADDR_ELEV_TABLE + 16'(4 * table_rows[i]), 32'h5A5A_FFFF ^ (32'(table_rows[i]) * 32'h0102_0304));
    end
    foreach (table_rows[i]) begin
      check_read(ADDR_BEAM_TABLE + 16'(4 * table_rows[i]), 32'hA5A5_0000 ^ (32'(table_rows[i]) * 32'h0001_0203),
                 "beam table");
      check_read(ADDR_ELEV_TABLE + 16'(4 * table_rows[i]), 32'h5A5A_FFFF ^ (32'(table_rows[i]) * 32'h0102_0304),
                 "elevation table");
    end
    check_error('0, "no error after table accesses");

    // write-one-to-clear: a zero leaves a bit, a one clears only its own
    reg_write(16'h0040, 32'd0);
    reg_write(ADDR_WIDTH, 32'd7);
    check_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_CONFIG), "two errors");
    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY with two errors");
    clear_error(32'd0);
    check_error((32'd1 << ERROR_ADDRESS) | (32'd1 << ERROR_CONFIG), "W1C of zero");
    clear_error((32'd1 << ERROR_CONFIG) | (32'd1 << ERROR_WINDOW) | 32'hFFFF_FFE0);
    check_error(32'd1 << ERROR_ADDRESS, "W1C of CONFIG");
    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY with ADDRESS left after W1C of CONFIG");
    clear_error(32'd1 << ERROR_ADDRESS);
    check_error('0, "W1C of ADDRESS");
    check_read(ADDR_STATUS, '0, "ERROR_ANY after W1C of the last bit");
    clear_meets_frame();

    // a volume with table accesses during it
    volume = new_volume(32, 24, 4, 64, 3, 5.0, 3.0, 'h0300, 4);
    full_sector(volume);
    volume.beam_word[200] = 32'h1357_9BDF;
    volume.compute();
    configure(volume);
    reg_write(ADDR_BEAM_TABLE + 16'(4 * 200), volume.beam_word[200]);
    fork
      send_volume(volume);
      begin
        wait_started(volume);
        check_status_planning("start of a volume");
        reg_write(ADDR_ELEV_TABLE + 16'(4 * 2), ~volume.elev_word[2]);
        check_error(32'd1 << ERROR_TABLE, "table write during a volume");
        check_status("ERROR.TABLE set", 1'b1);
        clear_error(32'd1 << ERROR_TABLE);
        check_read(ADDR_ELEV_TABLE + 16'(4 * 2), volume.elev_word[2], "table read during a volume");
        reg_write(ADDR_BEAM_TABLE + 16'(4 * 200), 32'h0);
        check_error(32'd1 << ERROR_TABLE, "table write during a volume");
        clear_error(32'd1 << ERROR_TABLE);
        reg_write(ADDR_WIDTH, 32'd48);
        check_read(ADDR_WIDTH, 32'd48, "configuration write during a volume");
        for (int i = 0; i < 8; i++) begin
          check_read(ADDR_BEAM_TABLE + 16'(4 * (i % 4)), volume.beam_word[i % 4], "table read during a volume");
          check_read(ADDR_ELEV_TABLE + 16'(4 * (i % 4)), volume.elev_word[i % 4], "table read during a volume");
          check_status("volume in flight");
        end
      end
    join
    wait_done();
    check_volumes("after the volume");
    check_status("after the volume");
    check_read(ADDR_ELEV_TABLE + 16'(4 * 2), volume.elev_word[2], "refused table write");
    check_read(ADDR_BEAM_TABLE + 16'(4 * 200), volume.beam_word[200], "refused table write");
    reg_write(ADDR_ELEV_TABLE + 16'(4 * 2), ~volume.elev_word[2]);
    check_read(ADDR_ELEV_TABLE + 16'(4 * 2), ~volume.elev_word[2], "table write between volumes");

    // a stray beat sets ERROR.FRAME
    send_garbage(1);
    check_error(32'd1 << ERROR_FRAME, "stray beat");
    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "ERROR_ANY after a stray beat");
    clear_error(32'd1 << ERROR_FRAME);
    final_checks();
  endtask

  // a beat without a first-beat mark, offered at a falling edge until it is taken
  task automatic offer_stray_beat();
    bf_volume = null;
    bf_tdata = {random_next(), random_next(), random_next(), random_next()};
    bf_tuser = 1'b0;
    bf_tlast = 1'b0;
    bf_tvalid = 1'b1;
    do @(posedge clk); while (!bf_tready);
    @(negedge clk);
    bf_tvalid = 1'b0;
  endtask

  // core reset in mid-volume, with a write pending through it or a read in the first register cycle after it
  task automatic core_reset_in_traffic(dsc_volume volume, bit pending_write);
    logic [31:0] data;
    bit done;
    real release_time;
    wait_accepted(volume, random_range(2000, 9000));
    fork
      begin
        core_reset_assert();
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_time = now_ns();
        offer_stray_beat();
      end
      begin
        @(negedge reg_clk);
        while (rst_n) @(negedge reg_clk);
        if (pending_write) begin
          reg_access(1'b1, ADDR_WIDTH, 32'd100, data, done, 1'b1);
          if (reg_ack_time < release_time) fail("reg_ack given during the core reset");
        end else begin
          while (!rst_n) @(negedge reg_clk);
          reg_access(1'b0, ADDR_WIDTH, '0, data, done, 1'b1);
          if (data != config_reset(ADDR_WIDTH)) fail($sformatf("WIDTH read after core reset gave %0d", data));
        end
        if (!done) fail("register access around the core reset not completed");
      end
    join
    check_read(ADDR_WIDTH, pending_write ? 32'd100 : config_reset(ADDR_WIDTH), "WIDTH after core reset");
    for (int addr = int'(ADDR_HEIGHT); addr <= int'(ADDR_BACKGROUND); addr += 4) begin
      check_read(16'(addr), config_reset(16'(addr)), "configuration after core reset");
    end
    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "STATUS after core reset and a stray beat");
    check_read(ADDR_VOLUMES, '0, "VOLUMES after core reset");
    check_error(32'd1 << ERROR_FRAME, "stray beat after core reset");
    clear_error(ERROR_ALL);
  endtask

  // register reset at a given register cycle of a transfer, counted from the rise of reg_req
  task automatic reg_reset_at(int offset, bit write, logic [31:0] old_value, logic [31:0] step_value);
    logic [31:0] data;
    bit done;
    fork
      reg_access(write, ADDR_BACKGROUND, 32'h0000_ABCD, data, done);
      begin
        while (!reg_req) @(reg_req);
        repeat (offset) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_epoch++;
        reg_req = 1'b0;
        tracking = 1'b0;
      end
    join
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_RANGE_STEP, '0, data, done, 1'b1);
    if (!done || data != step_value) begin
      fail($sformatf("read right after register reset at offset %0d gave 0x%08x", offset, data));
    end
    reg_read(ADDR_BACKGROUND, data);
    if (data != old_value && !(write && data == 32'h0000_ABCD)) begin
      fail($sformatf("BACKGROUND 0x%08x after register reset at offset %0d", data, offset));
    end
    reg_write(ADDR_BACKGROUND, old_value);
    check_error('0, "ERROR after register reset");
  endtask

  // A write acknowledged before rst_n falls is not performed again, so WIDTH reads its reset value. A write that the
  // reset meets before its acknowledgement is performed once the core leaves reset, so WIDTH reads the value written.
  task automatic reset_against_write(int offset);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    bit done;
    bit acked_first;
    value = 32'(2 * (offset + 2));
    ack_rise_edge = -1;
    acked_first = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_WIDTH, value, data, done);
        if (!done) fail($sformatf("write with a core reset at edge %0d not completed", offset));
      end
      begin
        while (!reg_req) @(reg_req);
        repeat (offset) @(negedge clk);
        core_reset_assert();
        acked_first = ack_rise_edge >= 0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    expected = acked_first ? config_reset(ADDR_WIDTH) : value;
    reg_read(ADDR_WIDTH, data);
    if (data != expected) begin
      fail($sformatf("WIDTH %0d after a write of %0d with a core reset at edge %0d %s reg_ack, expected %0d", data,
                     value, offset, acked_first ? "after" : "before", expected));
    end
  endtask

  // true when an edge of reg_clk falls at the given time
  function automatic bit reg_clk_edge_at(real time_ns);
    real half;
    real phase;
    half = REG_PERIOD_NS / 2.0;
    phase = (time_ns - REG_OFFSET_NS) / half;
    phase -= $floor(phase + 0.5);
    return phase * half < 0.0005 && phase * half > -0.0005;
  endfunction

  // An access to WIDTH, with a core reset of CORE_RESET_CYCLES that falls at the (offset + 1)th falling edge of clk
  // after reg_req rises, or none for a negative offset. At the bench's clocks the two drift by 2 ps a reg_clk cycle,
  // and now and then a falling edge of clk lands exactly on an edge of reg_clk, where rst_n and the port's flops would
  // race. The access therefore starts at the first falling edge of reg_clk at which neither the rise of reg_req nor an
  // edge of rst_n meets such an edge.
  task automatic access_with_reset(bit write, int offset, logic [31:0] value, output logic [31:0] rdata,
                                   output bit acked_first, output int ack_offset);
    real first_fall;
    bit clash;
    bit done;
    do begin
      @(negedge reg_clk);
      first_fall = clk_fall_ns + clk_period_ns;
      clash = (now_ns() - clk_fall_ns < 0.0005) || (first_fall - now_ns() < 0.0005);
      if (offset >= 0) begin
        clash |= reg_clk_edge_at(first_fall + offset * clk_period_ns);
        clash |= reg_clk_edge_at(first_fall + (offset + CORE_RESET_CYCLES) * clk_period_ns);
      end
    end while (clash);

    ack_rise_edge = -1;
    acked_first = 1'b0;
    sweep_offset = offset;
    sweep_watch = 1'b1;
    fork
      reg_access(write, ADDR_WIDTH, value, rdata, done, 1'b1);
      if (offset >= 0) begin
        repeat (offset) @(negedge clk);
        core_reset_assert();
        acked_first = ack_rise_edge >= 0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    sweep_watch = 1'b0;
    ack_offset = int'($floor((ack_rise_ns - first_fall) / clk_period_ns));
    if (!done) fail($sformatf("%s, core reset at offset %0d: access not completed", sweep_name, offset));
  endtask

  // A core reset swept across a write or a read of WIDTH, one clk cycle a step, from the rise of reg_req to a few
  // cycles past the rise of reg_ack. The sweep runs on until ACK_SWEEP_MARGIN resets in a row came after reg_ack,
  // because the clk edges from the rise of reg_req to reg_ack vary with the phase of the two clocks.
  task automatic core_reset_sweep(bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [31:0] data;
    bit acked_first;
    int ack_offset;
    int last;
    int offset;
    int after_ack;
    int first_after;
    old_value = 32'd120;
    new_value = 32'd200;
    if (write) sweep_name = $sformatf("WIDTH write of %0d over %0d", new_value, old_value);
    else sweep_name = $sformatf("WIDTH read of %0d", old_value);

    // undisturbed access
    reg_write(ADDR_WIDTH, old_value);
    access_with_reset(write, -1, new_value, rdata, acked_first, ack_offset);
    if (!write && rdata != old_value) fail($sformatf("%s without a core reset gave %0d", sweep_name, rdata));
    last = ack_offset + ACK_SWEEP_MARGIN;

    offset = 0;
    after_ack = 0;
    first_after = -1;
    while (offset <= last || after_ack < ACK_SWEEP_MARGIN) begin
      if (offset > 4 * last) begin
        fail($sformatf("bench: %s, no core reset after reg_ack up to offset %0d", sweep_name, offset));
        break;
      end
      reg_write(ADDR_WIDTH, old_value);
      access_with_reset(write, offset, new_value, rdata, acked_first, ack_offset);
      if (write) begin
        // acknowledged first: not performed again, and the reset returns WIDTH to its reset value
        expected = acked_first ? config_reset(ADDR_WIDTH) : new_value;
        reg_read(ADDR_WIDTH, data);
        if (data != expected) begin
          fail($sformatf("%s, core reset at offset %0d %s reg_ack: WIDTH reads %0d, expected %0d", sweep_name, offset,
                         acked_first ? "after" : "before", data, expected));
        end
      end else begin
        expected = acked_first ? old_value : config_reset(ADDR_WIDTH);
        if (rdata != expected) begin
          fail($sformatf("%s, core reset at offset %0d %s reg_ack: read gave %0d, expected %0d", sweep_name, offset,
                         acked_first ? "after" : "before", rdata, expected));
        end
      end
      if (acked_first && first_after < 0) first_after = offset;
      after_ack = acked_first ? after_ack + 1 : 0;
      offset++;
    end
    $display("core reset sweep, %s: offsets 0 to %0d, reg_ack after offset %0d undisturbed, reset after reg_ack from offset %0d",
             sweep_name, offset - 1, last - ACK_SWEEP_MARGIN, first_after);
    if (first_after <= 0) fail($sformatf("bench: %s, no core reset before reg_ack", sweep_name));
  endtask

  // lane 5 holds y = shift + 213 to 255 of row 0, and its word of x = 252 to 263 runs on into the next value of y
  function automatic dsc_volume cut_volume(int shift);
    dsc_volume volume;
    volume = new_volume(256, 256, 4, 64, 3, 2.0, 4.0, 'h5A5A, 0);
    for (int z = 0; z < 4; z++) begin
      volume.beam_word[z] = table_word(z, full_step(256));
      volume.elev_word[z] = table_word((z == 0) ? -shift : 0, 32);
    end
    volume.compute();
    return volume;
  endfunction

  task automatic cut_at(dsc_volume volume, longint offset);
    fork
      send_volume(volume);
      begin
        wait_started(volume);
        while (cycle < volume.first_beat_cycle + offset) @(posedge clk);
        core_reset_assert();
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
  endtask

  task automatic lane5_word_cuts();
    dsc_volume volume;
    longint crossing;
    volume = cut_volume(0);
    configure(volume);
    watch_index = 24'(213 * 256 + 252);
    watch_cycle = -1;
    fork
      send_volume(volume);
      begin
        while (watch_cycle < 0 && !volume.complete) @(posedge clk);
      end
    join_any
    crossing = watch_cycle - volume.first_beat_cycle;
    watch_index = '1;
    if (watch_cycle < 0) fail("bench: no lane 5 word crossing from y = 213 to 214");
    wait_done();
    for (int shift = 1; shift <= 17; shift++) begin
      volume = cut_volume(shift);
      configure(volume);
      cut_at(volume, crossing - 21 + longint'(shift));
    end
    volume = cut_volume(18);
    configure(volume);
    send_volume(volume);
    wait_done();
  endtask

  task automatic run_resets();
    dsc_volume lost;
    dsc_volume volume;
    logic [31:0] data;
    bit done;

    // core reset alone, a write pending through it
    lost = new_volume(64, 64, 8, 64, 3, 12.0, 3.5, 'h1111, 5);
    full_sector(lost);
    lost.compute();
    configure(lost);
    fork
      send_volume(lost);
      core_reset_in_traffic(lost, 1'b1);
    join
    volume = new_volume(40, 30, 4, 64, 3, 12.0, 3.5, 'h1313, 5);
    full_sector(volume);
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();

    // core reset alone, a read in the first register cycle after it
    lost = new_volume(40, 30, 4, 64, 3, 12.0, 3.5, 'h1212, 5);
    full_sector(lost);
    lost.compute();
    configure(lost);
    fork
      send_volume(lost);
      core_reset_in_traffic(lost, 1'b0);
    join

    // register reset alone in mid-volume, at each cycle of a transfer
    volume = new_volume(40, 30, 4, 64, 3, 12.0, 3.5, 'h2222, 5);
    full_sector(volume);
    volume.compute();
    configure(volume);
    fork
      send_volume(volume);
      begin
        wait_accepted(volume, random_range(100, 2000));
        for (int offset = 0; offset < 14; offset++) begin
          reg_reset_at(offset, offset % 2 == 1, {16'd0, volume.background}, {17'd0, volume.range_step});
        end
      end
    join
    wait_done();
    check_volumes("after register resets");

    // both resets together
    lost = new_volume(40, 30, 4, 64, 3, 12.0, 3.5, 'h4444, 5);
    full_sector(lost);
    lost.compute();
    configure(lost);
    fork
      send_volume(lost);
      begin
        wait_accepted(lost, random_range(3000, 9000));
        core_reset_assert();
        reg_rst_n = 1'b0;
        reg_epoch++;
        reg_req = 1'b0;
        tracking = 1'b0;
        fork
          begin
            repeat (CORE_RESET_CYCLES) @(negedge clk);
            rst_n = 1'b1;
            offer_stray_beat();
          end
          begin
            #(REG_RESET_CYCLES * REG_PERIOD_NS * 1ns);
            @(negedge reg_clk);
            reg_rst_n = 1'b1;
            reg_access(1'b0, ADDR_WIDTH, '0, data, done, 1'b1);
            if (!done || data != config_reset(ADDR_WIDTH)) fail($sformatf("WIDTH after both resets gave %0d", data));
          end
        join
      end
    join
    check_config_reset("configuration after both resets");
    check_read(ADDR_STATUS, 32'd1 << STATUS_ERROR_ANY, "STATUS after both resets and a stray beat");
    check_read(ADDR_VOLUMES, '0, "VOLUMES after both resets");
    check_error(32'd1 << ERROR_FRAME, "stray beat after both resets");
    clear_error(ERROR_ALL);

    // core reset at every edge of a register write
    for (int offset = 0; offset < 42; offset++) reset_against_write(offset);
    clear_error(ERROR_ALL);

    // core reset swept across a write and a read
    core_reset_sweep(1'b1);
    core_reset_sweep(1'b0);

    lane5_word_cuts();

    // the block works again
    volume = new_volume(40, 30, 4, 64, 3, 12.0, 3.5, 'h3333, 5);
    full_sector(volume);
    volume.compute();
    configure(volume);
    send_volume(volume);
    final_checks();
  endtask

  task automatic run_background();
    dsc_volume first;
    dsc_volume second;
    int steps;
    first = new_volume(128, 256, 8, 256, 3, 40.0, 3.0, 'h0000, 0);
    second = new_volume(128, 256, 8, 256, 3, 40.0, 3.0, 'hFFFF, 0);
    for (int z = 0; z < 256; z++) begin
      steps = (z < 8) ? 8 + (247 * z) / 7 : 255;
      first.beam_word[z] = table_word(z % 5, full_step(128));
      first.elev_word[z] = fan_word(steps, 127.5);
      second.beam_word[z] = first.beam_word[z];
      second.elev_word[z] = first.elev_word[z];
    end
    first.compute();
    second.compute();
    configure(first);
    fork
      begin
        send_volume(first, 1'b1);
        send_volume(second);
      end
      begin
        wait_started(first);
        reg_write(ADDR_BACKGROUND, {16'd0, second.background});
        check_read(ADDR_BACKGROUND, {16'd0, second.background}, "write during a volume");
        if (second.started) fail("second volume started before its configuration was written");
      end
    join
    wait_done();
    writer_behind();
    final_checks();
  endtask

  // Half of y inside in every row of a deep volume, so that the lanes fill the merge chain and the background
  // writer falls behind them while the input runs on. The input and the writes give how far behind the planner
  // the writer is: a beat of group g means rows 0 to 4g + 3 are planned, and a background write of row z means the
  // writer has finished rows 0 to z - 1.
  task automatic writer_behind();
    dsc_volume volume;
    int planned;
    int behind;
    volume = new_volume(256, 256, 16, 256, 3, 40.0, 3.0, 'h0F0F, 0);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(z % 5, full_step(256));
      volume.elev_word[z] = fan_word(128, 127.5);
    end
    volume.compute();
    configure(volume);
    behind = 0;
    fork
      send_volume(volume);
      while (!volume.complete) begin
        @(posedge clk);
        if (bf_volume == volume && bf_index > 0 && volume.writer_row >= 0) begin
          planned = 4 * ((bf_index - 1) / (volume.window_beats * LINES_PER_GROUP) + 1);
          if (planned - volume.writer_row > behind) behind = planned - volume.writer_row;
        end
      end
    join
    $display("FIGURE writer_behind_rows %0d", behind);
  endtask

  // Rows since reset pass 256 while the background writer is held to the slowest lane by reserved slots and lane 1
  // runs ahead of lane 0. The group's first row spans the whole sector and sets the planner's six intervals, the
  // next two lie in intervals 2 to 5 and the last in interval 0, so lane 1 has about a quarter of the others' work.
  // A second volume follows at once, so that every lane is still busy when its count passes 256.
  task automatic run_writer_lag();
    dsc_volume first;
    dsc_volume second;
    int lanes_done;
    int writer_done;
    int lag;
    int worst;
    first = new_volume(256, 256, 256, 256, 3, 40.0, 3.0, 'h0F0F, 0);
    second = new_volume(256, 256, 16, 256, 3, 40.0, 3.0, 'h0F0F, 0);
    for (int z = 0; z < 256; z++) begin
      first.beam_word[z] = table_word(z % 5, full_step(256));
      case (z % 4)
        0:       first.elev_word[z] = table_word(0, 1095);
        3:       first.elev_word[z] = table_word(-2133, 350);
        default: first.elev_word[z] = table_word(1358, 724);
      endcase
      second.beam_word[z] = first.beam_word[z];
      second.elev_word[z] = first.elev_word[z];
    end
    first.compute();
    second.compute();
    configure(first);
    worst = 0;
    fork
      begin
        send_volume(first, 1'b1);
        send_volume(second);
      end
      begin
        wait_started(first);
        reg_write(ADDR_DEPTH, second.depth);
      end
      while (!second.complete) begin
        @(posedge clk);
        lanes_done = first.lane_rows + ((first.lane_rows == first.depth) ? second.lane_rows : 0);
        writer_done = first.writer_rows + ((first.writer_rows == first.depth) ? second.writer_rows : 0);
        lag = lanes_done - writer_done;
        if (lag > worst) begin
          worst = lag;
          if (worst > WRITER_LAG_ROWS) begin
            fail($sformatf("background writer %0d rows behind the lanes (%0d rows written by every lane, %0d by the writer)",
                           lag, lanes_done, writer_done));
          end
        end
      end
    join
    $display("FIGURE writer_lag_rows %0d", worst);
    final_checks();
  endtask

  // configuration limits: smallest sizes, widest and zero steps, a group with no inside value
  task automatic run_limits();
    dsc_volume volume;
    real elev_start [4];
    elev_start = '{-0.5, 0.0, 63.9, 64.0};

    volume = new_volume(2, 1, 4, 40, 5, -3.0, 9.333, 'h0A0A, 0);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(to_q6(62.5), 16383);
      volume.elev_word[z] = table_word(to_q6(elev_start[z % 4]), 16383);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();

    // the smallest width over a deep volume; in odd depth groups every value of y lies on line 0, so every window
    // base is -1, and in even groups the rows span lines 30 to 100, so that no base is negative
    volume = new_volume(2, 256, 36, 64, 3, 2.0, 1.5, 'h2E2E, 0);
    for (int z = 0; z < 256; z++) begin
      volume.beam_word[z] = table_word(to_q6(20.0) + 5 * z, 3 * 2048 + z);
      volume.elev_word[z] = ((z / 4) % 2 == 1) ? table_word(0, 0) : table_word(to_q6(30.0), (70 * 2048) / 255);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();

    volume = new_volume(256, 2, 4, 1024, 3, 1023.9, 0.0, 'hFFFF, 0);
    volume.beam_word[0] = table_word(-131072, 16383);
    volume.beam_word[1] = table_word(0, 0);
    volume.beam_word[2] = table_word(to_q6(63.99), 0);
    volume.beam_word[3] = table_word(to_q6(-1.0), 1);
    for (int z = 0; z < 4; z++) volume.elev_word[z] = table_word(to_q6(10.0), 0);
    volume.compute();
    configure(volume);
    send_volume(volume);
    wait_done();

    volume = new_volume(4, 256, 4, 64, 3, 20.0, 1.0, 'h8001, 7);
    for (int z = 0; z < 4; z++) begin
      volume.beam_word[z] = table_word(to_q6(30.0), 2048);
      volume.elev_word[z] = table_word(-131072, 16383);
    end
    volume.compute();
    configure(volume);
    send_volume(volume);
    final_checks();
  endtask

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    run_name = $sformatf("%s_seed%0d", test_name, run_seed);
    if ($value$plusargs("report=%d", max_reported)) max_errors = max_reported + 1;
    rng_state = run_seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (rng_state == 0) rng_state = 1;
    errors = 0;
    cycle = 0;
    last_write_cycle = 0;
    volume_counter = 0;
    in_flight.delete();
    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "zoom":         run_zoom();
      "zoom_in":      run_zoom_in();
      "pyramid":      run_pyramid();
      "back_to_back": run_back_to_back();
      "range_w5":     run_range_w5();
      "registers":    run_registers();
      "stalls":       run_stalls();
      "malformed":    run_malformed();
      "resets":       run_resets();
      "background":   run_background();
      "limits":       run_limits();
      "admission":    run_admission();
      "whole_volume": run_whole_volume();
      "writer_lag":   run_writer_lag();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
