module dsc_merge_chain_tb;

  localparam int LANES = 6;
  localparam int STAGES = LANES + 1;
  localparam int ORDER [LANES] = '{0, 3, 1, 4, 2, 5};
  localparam int RANDOM_VOLUMES = 14;
  localparam int WATCHDOG = 20000;
  localparam int MINIMUM_RATE_PERMILLE = 970;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // random numbers
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return (random32() % 1000) < unsigned'(permille);
  endfunction

  function automatic logic [15:0] voxel_value(int volume, int index);
    logic [31:0] h;
    h = index * 32'h9E37_79B1 + volume * 32'h85EB_CA77 + 32'h165_667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  // volume description and scoreboard
  class volume_t;
    int          number;
    int          width;
    int          height;
    int          depth;
    bit          parity;
    logic [15:0] background;
    bit          equal_shares;
    bit          full_words;
    int          lane_gap;
    int          background_gap;
    int          y_low [];
    int          y_high [];
    bit          written [];
    int          total;
    int          voxels;
    bit          started;
    int          enqueue_cycle;
    bit          done;
    int          mark_low_cycle;
    int          mark_low_transfers;
    int          mark_high_cycle;
    int          mark_high_transfers;
  endclass

  volume_t volumes [$];
  int      started_count = 0;
  int      done_count = 0;
  int      cycle = 0;
  int      transfers = 0;
  int      passed = 0;
  bit      rate_mode = 1'b0;
  string   fault = "";

  task automatic fail(string message);
    $display("error at cycle %0d: %s", cycle, message);
    $display("merge_chain: %0d passed, 1 failed", passed);
    $fatal(1, "%s", message);
  endtask

  function automatic bit inside_sector(volume_t vol, int y, int z);
    return y >= vol.y_low[z] && y <= vol.y_high[z];
  endfunction

  // lane and background sources
  // each source is a ring buffer, because arrays of queues of structs lost
  // entries in Verilator 5.046
  localparam int CAPACITY = 32768;

  typedef struct packed {
    logic        marker;
    logic [31:0] data;
    logic [23:0] index;
    logic        parity;
    logic        last;
  } pair_entry_t;

  typedef struct packed {
    logic        marker;
    logic [23:0] index;
    logic [11:0] keep;
    logic        parity;
    logic [15:0] value;
  } word_entry_t;

  pair_entry_t lane_store [LANES][CAPACITY];
  int          lane_head [LANES];
  int          lane_tail [LANES];
  word_entry_t background_store [CAPACITY];
  int          background_head = 0;
  int          background_tail = 0;
  int          lane_gap = 0;
  int          background_gap = 0;

  task automatic push_pair(int lane, pair_entry_t pair);
    if (lane_tail[lane] - lane_head[lane] >= CAPACITY) begin
      fail($sformatf("source of lane %0d overflows", lane));
    end
    lane_store[lane][lane_tail[lane] % CAPACITY] = pair;
    lane_tail[lane]++;
  endtask

  task automatic push_word(word_entry_t word);
    if (background_tail - background_head >= CAPACITY) begin
      fail("background source overflows");
    end
    background_store[background_tail % CAPACITY] = word;
    background_tail++;
  endtask

  task automatic enqueue_volume(volume_t vol);
    int cut [LANES+1];
    int count;
    int length;
    int x;
    pair_entry_t pair;
    word_entry_t word;
    for (int z = 0; z < vol.depth; z++) begin
      count = vol.y_high[z] - vol.y_low[z] + 1;
      if (count < 0) begin
        count = 0;
      end
      cut[0] = 0;
      cut[LANES] = count;
      for (int l = 1; l < LANES; l++) begin
        cut[l] = vol.equal_shares ? (l * count) / LANES : random_range(0, count);
      end
      cut.sort();
      for (int l = 0; l < LANES; l++) begin
        for (int y = vol.y_low[z] + cut[l]; y < vol.y_low[z] + cut[l+1]; y++) begin
          for (int xp = 0; xp < vol.width; xp += 2) begin
            pair.marker = 1'b0;
            pair.index = 24'(z * 65536 + y * 256 + xp);
            pair.data = {voxel_value(vol.number, int'(pair.index) + 1), voxel_value(vol.number, int'(pair.index))};
            pair.parity = vol.parity;
            pair.last = (y == vol.y_low[z] + cut[l+1] - 1) && (xp == vol.width - 2);
            push_pair(l, pair);
          end
        end
        pair = '0;
        pair.marker = 1'b1;
        push_pair(l, pair);
      end
      for (int y = 0; y < vol.height; y++) begin
        if (!inside_sector(vol, y, z)) begin
          x = 0;
          while (x < vol.width) begin
            length = vol.full_words ? 12 : random_range(1, 12);
            if (length > vol.width - x) begin
              length = vol.width - x;
            end
            word.marker = 1'b0;
            word.index = 24'(z * 65536 + y * 256 + x);
            word.keep = 12'((1 << length) - 1);
            word.parity = vol.parity;
            word.value = vol.background;
            push_word(word);
            x += length;
          end
        end
      end
      word = '0;
      word.marker = 1'b1;
      push_word(word);
    end
  endtask

  function automatic volume_t make_volume(int width, int height, int depth, int empty_permille);
    volume_t vol = new();
    vol.number = volumes.size();
    vol.width = width;
    vol.height = height;
    vol.depth = depth;
    vol.parity = vol.number[0];
    vol.background = 16'(random32());
    vol.y_low = new[depth];
    vol.y_high = new[depth];
    for (int z = 0; z < depth; z++) begin
      if (chance(empty_permille)) begin
        vol.y_low[z] = 1;
        vol.y_high[z] = 0;
      end else begin
        vol.y_low[z] = random_range(0, height - 1);
        vol.y_high[z] = random_range(vol.y_low[z], height - 1);
      end
    end
    vol.total = width * height * depth;
    vol.written = new[depth * 65536];
    return vol;
  endfunction

  // design under test
  logic         pair_valid [LANES];
  logic [31:0]  pair_data [LANES];
  logic [23:0]  pair_index [LANES];
  logic         pair_parity [LANES];
  logic         pair_end [LANES];
  logic         lane_vox_ready [LANES];
  logic         gather_valid [LANES];
  logic [191:0] gather_data [LANES];
  logic [11:0]  gather_keep [LANES];
  logic [23:0]  gather_index [LANES];
  logic         gather_parity [LANES];
  logic         gather_take [LANES];
  logic         gather_busy [LANES];

  logic         chain_valid [STAGES+1];
  logic         chain_reserved [STAGES];
  logic [191:0] chain_data [STAGES+1];
  logic [11:0]  chain_keep [STAGES+1];
  logic [23:0]  chain_index [STAGES+1];
  logic         chain_parity [STAGES+1];

  logic [15:0]  lane_rows [LANES];
  logic [95:0]  lane_rows_done;
  logic [15:0]  background_rows = '0;
  logic [1:0]   credit_return;

  logic         background_valid;
  logic [23:0]  background_index;
  logic [11:0]  background_keep;
  logic         background_parity;
  logic [15:0]  background_value;
  logic         background_take;

  logic         volume_start;
  logic         snap_parity;
  logic [24:0]  volume_total;
  logic         volume_done;
  logic         volume_done_parity;
  logic         fo_tvalid;
  logic         fo_tready;
  logic [191:0] fo_tdata;
  logic [23:0]  fo_tkeep;
  logic [24:0]  fo_tuser;
  logic         fo_tlast;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rows_done[16*l +: 16] = lane_rows[l];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    dsc_gather u_gather (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .pair_valid     (pair_valid[l]),
      .pair_data      (pair_data[l]),
      .pair_index     (pair_index[l]),
      .pair_parity    (pair_parity[l]),
      .pair_end       (pair_end[l]),
      .lane_vox_ready (lane_vox_ready[l]),
      .word_valid     (gather_valid[l]),
      .word_data      (gather_data[l]),
      .word_keep      (gather_keep[l]),
      .word_index     (gather_index[l]),
      .word_parity    (gather_parity[l]),
      .word_take      (gather_take[l]),
      .busy           (gather_busy[l])
    );

    always @(posedge clk) begin
      if (rst_n && pair_valid[l] && u_gather.u_pair_fifo.full) begin
        fail($sformatf("pair fifo of lane %0d overflows", l));
      end
    end
  end

  dsc_merge_head u_head (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_rows_done       (lane_rows_done),
    .background_rows_done (background_rows),
    .credit_return        (credit_return),
    .slot_out_valid       (chain_valid[0]),
    .slot_out_reserved    (chain_reserved[0]),
    .slot_out_data        (chain_data[0]),
    .slot_out_keep        (chain_keep[0]),
    .slot_out_index       (chain_index[0]),
    .slot_out_parity      (chain_parity[0])
  );

  for (genvar k = 0; k < LANES; k++) begin : gen_stage
    localparam int LANE = ORDER[k];

    dsc_merge_stage u_stage (
      .clk               (clk),
      .rst_n             (rst_n),
      .slot_in_valid     (chain_valid[k]),
      .slot_in_reserved  (chain_reserved[k]),
      .slot_in_data      (chain_data[k]),
      .slot_in_keep      (chain_keep[k]),
      .slot_in_index     (chain_index[k]),
      .slot_in_parity    (chain_parity[k]),
      .word_valid        (gather_valid[LANE]),
      .word_data         (gather_data[LANE]),
      .word_keep         (gather_keep[LANE]),
      .word_index        (gather_index[LANE]),
      .word_parity       (gather_parity[LANE]),
      .word_take         (gather_take[LANE]),
      .slot_out_valid    (chain_valid[k+1]),
      .slot_out_reserved (chain_reserved[k+1]),
      .slot_out_data     (chain_data[k+1]),
      .slot_out_keep     (chain_keep[k+1]),
      .slot_out_index    (chain_index[k+1]),
      .slot_out_parity   (chain_parity[k+1])
    );

    always @(posedge clk) begin
      if (rst_n && gather_take[LANE] && chain_reserved[k]) begin
        fail($sformatf("lane %0d filled a reserved slot", LANE));
      end
    end
  end

  dsc_merge_background_stage u_background_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_in_valid    (chain_valid[LANES]),
    .slot_in_reserved (chain_reserved[LANES]),
    .slot_in_data     (chain_data[LANES]),
    .slot_in_keep     (chain_keep[LANES]),
    .slot_in_index    (chain_index[LANES]),
    .slot_in_parity   (chain_parity[LANES]),
    .word_valid       (background_valid),
    .word_index       (background_index),
    .word_keep        (background_keep),
    .word_parity      (background_parity),
    .word_value       (background_value),
    .word_take        (background_take),
    .slot_out_valid   (chain_valid[STAGES]),
    .slot_out_data    (chain_data[STAGES]),
    .slot_out_keep    (chain_keep[STAGES]),
    .slot_out_index   (chain_index[STAGES]),
    .slot_out_parity  (chain_parity[STAGES])
  );

  dsc_output_stage u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .volume_start       (volume_start),
    .snap_parity        (snap_parity),
    .volume_total       (volume_total),
    .slot_in_valid      (chain_valid[STAGES]),
    .slot_in_data       (chain_data[STAGES]),
    .slot_in_keep       (chain_keep[STAGES]),
    .slot_in_index      (chain_index[STAGES]),
    .slot_in_parity     (chain_parity[STAGES]),
    .credit_return      (credit_return),
    .volume_done        (volume_done),
    .volume_done_parity (volume_done_parity),
    .fo_tvalid          (fo_tvalid),
    .fo_tready          (fo_tready),
    .fo_tdata           (fo_tdata),
    .fo_tkeep           (fo_tkeep),
    .fo_tuser           (fo_tuser),
    .fo_tlast           (fo_tlast)
  );

  // lane models: port register, output register, spine register
  logic        lane_copy [LANES];
  logic        lane_out_valid [LANES];
  pair_entry_t lane_out [LANES];
  int          lane_sent [LANES];

  always @(posedge clk) begin
    pair_entry_t pair;
    int rows;
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        lane_copy[l] <= 1'b0;
        lane_out_valid[l] <= 1'b0;
        pair_valid[l] <= 1'b0;
        lane_rows[l] <= '0;
      end else begin
        lane_copy[l] <= lane_vox_ready[l];
        pair_valid[l] <= lane_out_valid[l];
        pair_data[l] <= lane_out[l].data;
        pair_index[l] <= lane_out[l].index;
        pair_parity[l] <= lane_out[l].parity;
        pair_end[l] <= lane_out[l].last;
        rows = 0;
        while (lane_head[l] < lane_tail[l] && lane_store[l][lane_head[l] % CAPACITY].marker) begin
          rows++;
          lane_head[l]++;
        end
        lane_rows[l] <= lane_rows[l] + 16'(rows);
        lane_out_valid[l] <= 1'b0;
        if (lane_copy[l] && lane_head[l] < lane_tail[l] && !chance(lane_gap)) begin
          pair = lane_store[l][lane_head[l] % CAPACITY];
          lane_sent[l]++;
          if (fault == "data" && l == 2 && lane_sent[l] == 300) begin
            pair.data[7] = !pair.data[7];
          end
          if (!(fault == "duplicate" && l == 4 && lane_sent[l] == 500)) begin
            lane_head[l]++;
          end
          if (!(fault == "drop" && l == 1 && lane_sent[l] == 700)) begin
            lane_out_valid[l] <= 1'b1;
            lane_out[l] <= pair;
          end
        end
      end
    end
  end

  // background writer model
  always @(posedge clk) begin
    word_entry_t word;
    int rows;
    if (!rst_n) begin
      background_valid <= 1'b0;
      background_rows <= '0;
    end else if (!background_valid || background_take) begin
      rows = 0;
      while (background_head < background_tail && background_store[background_head % CAPACITY].marker) begin
        rows++;
        background_head++;
      end
      background_rows <= background_rows + 16'(rows);
      background_valid <= 1'b0;
      if (background_head < background_tail && !chance(background_gap)) begin
        word = background_store[background_head % CAPACITY];
        background_head++;
        background_valid <= 1'b1;
        background_index <= word.index;
        background_keep <= word.keep;
        background_parity <= word.parity;
        background_value <= word.value;
      end
    end
  end

  // volume admission, never two of one parity in flight
  int          start_hold = 0;
  int          enqueued_count = 0;

  always @(posedge clk) begin
    volume_t vol;
    if (!rst_n) begin
      volume_start <= 1'b0;
    end else begin
      volume_start <= 1'b0;
      if (start_hold > 0) begin
        start_hold--;
      end else if (started_count < volumes.size() && (started_count < 2 || volumes[started_count-2].done)) begin
        vol = volumes[started_count];
        vol.started = 1'b1;
        volume_start <= 1'b1;
        snap_parity <= vol.parity;
        volume_total <= 25'(vol.total - ((fault == "total" && vol.number == 3) ? 12 : 0));
        vol.enqueue_cycle = cycle + 8;
        started_count++;
        start_hold = rate_mode ? 7000 : random_range(16, 200);
      end
      if (enqueued_count < started_count && cycle >= volumes[enqueued_count].enqueue_cycle) begin
        vol = volumes[enqueued_count];
        enqueued_count++;
        lane_gap = vol.lane_gap;
        background_gap = vol.background_gap;
        enqueue_volume(vol);
      end
    end
  end

  // output backpressure
  int stop_cycles = 0;

  always @(posedge clk) begin
    if (rate_mode) begin
      fo_tready <= 1'b1;
    end else if (stop_cycles > 0) begin
      stop_cycles--;
      fo_tready <= 1'b0;
    end else if (chance(5)) begin
      stop_cycles = random_range(20, 300);
      fo_tready <= 1'b0;
    end else begin
      fo_tready <= chance(700);
    end
  end

  // output checks
  logic         held_valid = 1'b0;
  logic [191:0] held_data;
  logic [23:0]  held_keep;
  logic [24:0]  held_user;
  logic         held_last;
  logic         done_expected = 1'b0;
  logic         done_parity;
  int           last_transfer_cycle = 0;
  int           reserved_slots = 0;
  int           reserved_fills = 0;
  int           partial_words = 0;
  int           interleaved_words = 0;
  int           wrapped_words = 0;

  // every credit is at the head, in a slot, in the output stage or on its way back
  function automatic int credits_held();
    int held;
    held = int'(u_head.credits) + int'(u_output.tail_valid) + int'(u_output.u_queue.count) + int'(fo_tvalid);
    held += int'(u_output.credit_return) + int'(u_head.return_pipe[0]) + int'(u_head.return_pipe[1]);
    for (int k = 0; k <= STAGES; k++) begin
      held += int'(chain_valid[k]);
    end
    return held;
  endfunction

  task automatic check_transfer();
    volume_t vol;
    int index;
    int x;
    int y;
    int z;
    int count;
    logic [15:0] value;
    vol = null;
    foreach (volumes[v]) begin
      if (vol == null && volumes[v].started && !volumes[v].done && volumes[v].parity == fo_tuser[24]) begin
        vol = volumes[v];
      end
    end
    if (vol == null) begin
      fail($sformatf("write of parity %0d with no volume of that parity in flight", fo_tuser[24]));
    end
    foreach (volumes[v]) begin
      if (volumes[v].started && !volumes[v].done && volumes[v].number < vol.number) begin
        interleaved_words++;
      end
    end
    count = 0;
    for (int i = 0; i < 12; i++) begin
      value = fo_tdata[16*i +: 16];
      if (fo_tkeep[2*i] != fo_tkeep[2*i+1]) begin
        fail($sformatf("tkeep bits of voxel %0d differ", i));
      end
      if (!fo_tkeep[2*i]) begin
        if (value != 16'd0) begin
          fail($sformatf("unwritten voxel %0d carries %h", i, value));
        end
      end else begin
        index = int'(fo_tuser[23:0]) + i;
        x = index % 256;
        y = (index / 256) % 256;
        z = index / 65536;
        if (x >= vol.width || y >= vol.height || z >= vol.depth) begin
          fail($sformatf("voxel %h outside volume %0d", index, vol.number));
        end
        if (vol.written[index]) begin
          fail($sformatf("voxel %h of volume %0d written twice", index, vol.number));
        end
        if (value != (inside_sector(vol, y, z) ? voxel_value(vol.number, index) : vol.background)) begin
          fail($sformatf("voxel %h of volume %0d is %h", index, vol.number, value));
        end
        vol.written[index] = 1'b1;
        count++;
      end
    end
    if (count == 0) begin
      fail("write without a voxel");
    end
    if (count < 12) begin
      partial_words++;
    end
    if (int'(fo_tuser[7:0]) + count > 256) begin
      wrapped_words++;
    end
    vol.voxels += count;
    if (fo_tlast != (vol.voxels == vol.total)) begin
      fail($sformatf("fo_tlast is %0d at %0d of %0d voxels of volume %0d", fo_tlast, vol.voxels, vol.total, vol.number));
    end
    transfers++;
    if (vol.mark_low_cycle == 0 && 4 * vol.voxels >= vol.total) begin
      vol.mark_low_cycle = cycle;
      vol.mark_low_transfers = transfers;
    end
    if (vol.mark_high_cycle == 0 && 4 * vol.voxels >= 3 * vol.total) begin
      vol.mark_high_cycle = cycle;
      vol.mark_high_transfers = transfers;
    end
    if (fo_tlast) begin
      vol.done = 1'b1;
      done_count++;
      passed++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (cycle > 1 && fo_tvalid) begin
        fail("fo_tvalid high during reset");
      end
      held_valid <= 1'b0;
      done_expected <= 1'b0;
    end else begin
      if (held_valid && !(fo_tvalid && fo_tdata == held_data && fo_tkeep == held_keep && fo_tuser == held_user && fo_tlast == held_last)) begin
        fail("fo_ changed while fo_tvalid waited for fo_tready");
      end
      if (volume_done != done_expected || (volume_done && volume_done_parity != done_parity)) begin
        fail("volume_done does not follow the transfer of fo_tlast");
      end
      if (u_output.u_queue.full && u_output.tail_valid && !u_output.queue_pop) begin
        fail("output fifo overflows");
      end
      if (credits_held() != 16) begin
        fail($sformatf("%0d credits in the loop", credits_held()));
      end
      if (chain_valid[0] && chain_reserved[0]) begin
        reserved_slots++;
      end
      if (background_take && chain_reserved[LANES]) begin
        reserved_fills++;
      end
      held_valid <= fo_tvalid && !fo_tready;
      held_data <= fo_tdata;
      held_keep <= fo_tkeep;
      held_user <= fo_tuser;
      held_last <= fo_tlast;
      done_expected <= fo_tvalid && fo_tready && fo_tlast;
      done_parity <= fo_tuser[24];
      if (fo_tvalid && fo_tready) begin
        last_transfer_cycle = cycle;
        check_transfer();
      end
      if (cycle - last_transfer_cycle > WATCHDOG) begin
        fail($sformatf("no write for %0d cycles, %0d of %0d volumes done", WATCHDOG, done_count, volumes.size()));
      end
    end
  end

  // sequence
  function automatic int rate_permille(volume_t vol);
    return 1000 * (vol.mark_high_transfers - vol.mark_low_transfers) / (vol.mark_high_cycle - vol.mark_low_cycle);
  endfunction

  initial begin
    int seed;
    static int widths [8] = '{2, 4, 6, 10, 24, 32, 64, 256};
    volume_t vol;
    volume_t full_sector;
    volume_t with_background;
    int first_rate;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("fault=%s", fault));
    rng = rng ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random32());

    for (int v = 0; v < RANDOM_VOLUMES; v++) begin
      vol = make_volume(widths[random_range(0, 7)], random_range(1, 12), 4 * random_range(1, 2), 150);
      if (vol.width == 256) begin
        vol.height = random_range(1, 3);
        vol.total = vol.width * vol.height * vol.depth;
        foreach (vol.y_low[z]) begin
          vol.y_low[z] = random_range(0, vol.height - 1);
          vol.y_high[z] = random_range(vol.y_low[z], vol.height - 1);
        end
      end
      // twelve values of y over six lanes give a lane word across rows
      if (v == 5) begin
        vol.width = 256;
        vol.height = 12;
        vol.total = vol.width * vol.height * vol.depth;
        foreach (vol.y_low[z]) begin
          vol.y_low[z] = 0;
          vol.y_high[z] = 11;
        end
      end
      vol.lane_gap = random_range(0, 3) * 150;
      vol.background_gap = (v % 3 == 1) ? 950 : random_range(0, 500);
      volumes.push_back(vol);
    end

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (done_count == RANDOM_VOLUMES);
    $display("random volumes: %0d done, %0d reserved slots, %0d reserved fills, %0d partial, %0d interleaved, %0d across rows",
             done_count, reserved_slots, reserved_fills, partial_words, interleaved_words, wrapped_words);
    if (reserved_fills == 0 || partial_words == 0 || interleaved_words == 0 || wrapped_words == 0) begin
      fail("a case of the random volumes was not reached");
    end

    // full rate, every lane busy
    @(posedge clk);
    rate_mode = 1'b1;
    full_sector = make_volume(256, 48, 8, 0);
    full_sector.equal_shares = 1'b1;
    full_sector.full_words = 1'b1;
    foreach (full_sector.y_low[z]) begin
      full_sector.y_low[z] = 0;
      full_sector.y_high[z] = 47;
    end
    if (fault == "rate") begin
      full_sector.lane_gap = 200;
    end
    volumes.push_back(full_sector);
    with_background = make_volume(256, 60, 8, 0);
    with_background.equal_shares = 1'b1;
    with_background.full_words = 1'b1;
    foreach (with_background.y_low[z]) begin
      with_background.y_low[z] = 6;
      with_background.y_high[z] = 53;
    end
    volumes.push_back(with_background);
    wait (done_count == volumes.size());

    first_rate = rate_permille(full_sector);
    $display("full sector: %0d words in %0d cycles, %0d.%03d words a cycle",
             full_sector.mark_high_transfers - full_sector.mark_low_transfers,
             full_sector.mark_high_cycle - full_sector.mark_low_cycle, first_rate / 1000, first_rate % 1000);
    if (first_rate < MINIMUM_RATE_PERMILLE) begin
      fail("full sector rate below 0.970 words a cycle");
    end
    passed++;
    first_rate = rate_permille(with_background);
    $display("with background: %0d words in %0d cycles, %0d.%03d words a cycle",
             with_background.mark_high_transfers - with_background.mark_low_transfers,
             with_background.mark_high_cycle - with_background.mark_low_cycle, first_rate / 1000, first_rate % 1000);
    if (first_rate < MINIMUM_RATE_PERMILLE) begin
      fail("rate with background below 0.970 words a cycle");
    end
    passed++;

    repeat (40) @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      if (gather_busy[l] || lane_head[l] != lane_tail[l]) begin
        fail($sformatf("lane %0d still holds work", l));
      end
    end
    passed++;
    $display("merge_chain: %0d passed, 0 failed", passed);
    $finish;
  end

endmodule
