module dsc_planner_tb;

  typedef struct packed {
    logic [8:0]  width;
    logic [8:0]  height;
    logic [8:0]  depth;
    logic [10:0] samples;
    logic [2:0]  window_beats;
    logic [16:0] range_start;
    logic [14:0] range_step;
    logic [15:0] background;
  } config_t;

  typedef struct packed {
    logic [7:0]  row;
    logic        parity;
    logic [31:0] beam;
    logic [31:0] elev;
    logic [47:0] share_first;
    logic [53:0] share_count;
    logic [41:0] base;
    logic [16:0] range_start;
    logic [14:0] range_step;
    logic [2:0]  window_beats;
    logic [10:0] samples;
    logic [8:0]  width;
    logic [15:0] background;
  } plan_t;

  typedef struct packed {
    logic [7:0]  row;
    logic        parity;
    logic [7:0]  first;
    logic [8:0]  count;
    logic [8:0]  width;
    logic [8:0]  height;
    logic [15:0] background;
  } record_t;

  typedef struct packed {
    logic [23:0] index;
    logic [11:0] keep;
    logic        parity;
    logic [15:0] value;
  } word_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        volume_start = 1'b0;
  config_t     snapshot = '0;
  logic        snap_parity = 1'b0;
  logic        table_request = 1'b0;
  logic        table_write = 1'b0;
  logic        table_select = 1'b0;
  logic [7:0]  table_row = '0;
  logic [31:0] table_write_data = '0;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        group_valid;
  logic [41:0] group_base;
  logic        group_ready = 1'b0;
  logic        plan_valid;
  logic        plan_ready = 1'b0;
  plan_t       plan;
  logic        bg_row_valid;
  logic        bg_row_ready;
  record_t     record;
  logic        busy;
  logic        word_valid;
  word_t       word;
  logic        word_take = 1'b0;
  logic [15:0] rows_done;

  dsc_planner planner (
    .clk               (clk),
    .rst_n             (rst_n),
    .volume_start      (volume_start),
    .snap_width        (snapshot.width),
    .snap_height       (snapshot.height),
    .snap_depth        (snapshot.depth),
    .snap_samples      (snapshot.samples),
    .snap_window_beats (snapshot.window_beats),
    .snap_range_start  (snapshot.range_start),
    .snap_range_step   (snapshot.range_step),
    .snap_background   (snapshot.background),
    .snap_parity       (snap_parity),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_row         (table_row),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (table_read_data),
    .group_valid       (group_valid),
    .group_base        (group_base),
    .group_ready       (group_ready),
    .plan_valid        (plan_valid),
    .plan_ready        (plan_ready),
    .plan_row          (plan.row),
    .plan_parity       (plan.parity),
    .plan_beam_start   (plan.beam[31:14]),
    .plan_beam_step    (plan.beam[13:0]),
    .plan_elev_start   (plan.elev[31:14]),
    .plan_elev_step    (plan.elev[13:0]),
    .plan_share_first  (plan.share_first),
    .plan_share_count  (plan.share_count),
    .plan_base         (plan.base),
    .plan_range_start  (plan.range_start),
    .plan_range_step   (plan.range_step),
    .plan_window_beats (plan.window_beats),
    .plan_samples      (plan.samples),
    .plan_width        (plan.width),
    .plan_background   (plan.background),
    .bg_row_valid      (bg_row_valid),
    .bg_row_ready      (bg_row_ready),
    .bg_row            (record.row),
    .bg_parity         (record.parity),
    .bg_inside_first   (record.first),
    .bg_inside_count   (record.count),
    .bg_width          (record.width),
    .bg_height         (record.height),
    .bg_background     (record.background),
    .busy              (busy)
  );

  dsc_background_writer writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .bg_row_valid    (bg_row_valid),
    .bg_row_ready    (bg_row_ready),
    .bg_row          (record.row),
    .bg_parity       (record.parity),
    .bg_inside_first (record.first),
    .bg_inside_count (record.count),
    .bg_width        (record.width),
    .bg_height       (record.height),
    .bg_background   (record.background),
    .word_valid      (word_valid),
    .word_index      (word.index),
    .word_keep       (word.keep),
    .word_parity     (word.parity),
    .word_value      (word.value),
    .word_take       (word_take),
    .rows_done       (rows_done)
  );

  // run state
  int seed = 1;
  int fault = 0;
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int volume_count = 0;
  int rows_expected = 0;
  int last_progress = 0;
  int outstanding [64];
  int group_ready_percent = 100;
  int plan_ready_percent = 100;
  int take_percent = 100;
  int hold_after_done = 0;
  config_t first_config;
  config_t second_config;
  int table_accesses = 0;
  int table_dones = 0;

  logic [31:0] beam_table [256];
  logic [31:0] elev_table [256];
  int          planner_reads_expected [256];
  int          port_reads [2][256];
  int          macro_reads [2][256];

  logic [41:0] expected_groups [$];
  int          group_volumes [$];
  plan_t       expected_plans [$];
  int          plan_volumes [$];
  record_t     expected_records [$];
  int          record_volumes [$];
  word_t       expected_words [$];
  int          word_volumes [$];

  int windows_checked = 0;
  int widest_window = 0;
  int words_checked = 0;
  int check_share_size = 0;

  // latency log of the run with every handshake ready
  int latency_start = 0;
  int latency_group [$];
  int latency_plans [$];

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    failed += 1;
  endfunction

  function automatic longint elev_position(logic [31:0] table_word, int y);
    return longint'($signed(table_word[31:14])) * 32 + longint'(y) * longint'(table_word[13:0]);
  endfunction

  function automatic bit in_sector(longint q);
    return (q >= 0) && (q < 131072);
  endfunction

  function automatic logic [11:0] keep_of(int length);
    return 12'((1 << length) - 1);
  endfunction

  function automatic void push_run(int volume, int start, int length, logic parity, logic [15:0] value);
    word_t item;
    for (int offset = 0; offset < length; offset += 12) begin
      item.index = 24'(start + offset);
      item.keep = keep_of((length - offset < 12) ? length - offset : 12);
      item.parity = parity;
      item.value = value;
      expected_words.push_back(item);
      word_volumes.push_back(volume);
      outstanding[volume] += 1;
    end
  endfunction

  // behavioural model of the slab planner and the background writer
  function automatic void model_volume(int volume, config_t c, logic parity);
    for (int g = 0; g < int'(c.depth) / 4; g++) begin
      logic [31:0] elev [4];
      bit          found [4];
      int          y_first [4];
      int          y_last [4];
      longint      q_first [4];
      longint      q_last [4];
      bit          any;
      longint      lowest;
      longint      highest;
      longint      bound [7];
      logic [41:0] bases;

      for (int r = 0; r < 4; r++) begin
        int z = 4 * g + r;
        elev[r] = elev_table[z];
        if (fault == 1 && volume == 0 && z == 1) begin
          elev[r][13:0] = elev[r][13:0] + 14'd1;
        end
        found[r] = 0;
        y_first[r] = 0;
        y_last[r] = 0;
        for (int y = 0; y < int'(c.height); y++) begin
          longint q = elev_position(elev[r], y);
          if (in_sector(q)) begin
            if (!found[r]) begin
              y_first[r] = y;
              q_first[r] = q;
            end
            found[r] = 1;
            y_last[r] = y;
            q_last[r] = q;
          end
        end
        planner_reads_expected[z] += 1;
      end

      any = 0;
      lowest = 0;
      highest = 0;
      for (int r = 0; r < 4; r++) begin
        if (found[r]) begin
          if (!any || q_first[r] < lowest) begin
            lowest = q_first[r];
          end
          if (!any || q_last[r] > highest) begin
            highest = q_last[r];
          end
          any = 1;
        end
      end
      for (int k = 0; k < 7; k++) begin
        bound[k] = any ? lowest + (longint'(k) * (highest - lowest)) / 6 : 0;
      end
      for (int l = 0; l < 6; l++) begin
        bases[7*l +: 7] = 7'((bound[l] >>> 11) - 1);
      end
      expected_groups.push_back(bases);
      group_volumes.push_back(volume);
      outstanding[volume] += 1;

      for (int r = 0; r < 4; r++) begin
        plan_t item;
        int    first [6];
        int    count [6];
        for (int l = 0; l < 6; l++) begin
          first[l] = 0;
          count[l] = 0;
        end
        if (found[r]) begin
          for (int y = y_first[r]; y <= y_last[r]; y++) begin
            longint q = elev_position(elev[r], y);
            int     lane = 0;
            for (int k = 1; k <= 5; k++) begin
              if (bound[k] <= q) begin
                lane += 1;
              end
            end
            if (count[lane] == 0) begin
              first[lane] = y;
            end
            count[lane] += 1;
          end
        end
        item.row = 8'(4 * g + r);
        item.parity = parity;
        item.beam = beam_table[4 * g + r];
        item.elev = elev[r];
        for (int l = 0; l < 6; l++) begin
          item.share_first[8*l +: 8] = 8'(first[l]);
          item.share_count[9*l +: 9] = 9'(count[l]);
        end
        item.base = bases;
        item.range_start = c.range_start;
        item.range_step = c.range_step;
        item.window_beats = c.window_beats;
        item.samples = c.samples;
        item.width = c.width;
        item.background = c.background;
        expected_plans.push_back(item);
        plan_volumes.push_back(volume);
        outstanding[volume] += 1;
      end

      for (int r = 0; r < 4; r++) begin
        record_t item;
        item.row = 8'(4 * g + r);
        item.parity = parity;
        item.first = found[r] ? 8'(y_first[r]) : 8'd0;
        item.count = found[r] ? 9'(y_last[r] - y_first[r] + 1) : 9'd0;
        item.width = c.width;
        item.height = c.height;
        item.background = c.background;
        expected_records.push_back(item);
        record_volumes.push_back(volume);
        outstanding[volume] += 1;
      end

      for (int r = 0; r < 4; r++) begin
        int z = 4 * g + r;
        int run_start = -1;
        int run_length = 0;
        int inside_first = y_first[r];
        if (fault == 2 && volume == 1 && found[r] && inside_first > 0) begin
          inside_first -= 1;
        end
        for (int y = 0; y < int'(c.height); y++) begin
          int index = z * 65536 + y * 256;
          if (found[r] && y >= inside_first && y <= y_last[r]) begin
            continue;
          end
          if (c.width == 9'd256 && run_start >= 0 && run_start + run_length == index) begin
            run_length += 256;
          end else begin
            if (run_start >= 0) begin
              push_run(volume, run_start, run_length, parity, c.background);
            end
            run_start = index;
            run_length = int'(c.width);
          end
        end
        if (run_start >= 0) begin
          push_run(volume, run_start, run_length, parity, c.background);
        end
        rows_expected += 1;
      end
    end
  endfunction

  // checks at the rising edge, on the values before it
  logic        group_held = 1'b0;
  logic [41:0] group_last;
  logic        plan_held = 1'b0;
  plan_t       plan_last;
  logic        record_held = 1'b0;
  record_t     record_last;
  logic        word_held = 1'b0;
  word_t       word_last;

  function automatic void check_windows(plan_t item);
    for (int l = 0; l < 6; l++) begin
      int base = int'($signed(item.base[7*l +: 7]));
      int first = int'(item.share_first[8*l +: 8]);
      int count = int'(item.share_count[9*l +: 9]);
      for (int y = first; y < first + count; y++) begin
        longint q = elev_position(item.elev, y);
        int     line = int'(q >>> 11);
        if (!in_sector(q)) begin
          fail($sformatf("row %0d lane %0d: y %0d of the share lies outside the sector", item.row, l, y));
        end
        if (line - 1 < base || line + 2 > base + 15) begin
          fail($sformatf("row %0d lane %0d: taps %0d to %0d of y %0d outside window %0d to %0d",
                         item.row, l, line - 1, line + 2, y, base, base + 15));
        end
        if (line + 2 - base > widest_window) begin
          widest_window = line + 2 - base;
        end
        windows_checked += 1;
      end
      if (check_share_size != 0 && count != 42 && count != 43) begin
        fail($sformatf("row %0d lane %0d: full-sector share of %0d values", item.row, l, count));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({group_valid, plan_valid, bg_row_valid, word_valid, table_done, busy, bg_row_ready, rows_done})) begin
        fail("control output unknown after reset");
      end
      if (group_held && (!group_valid || group_base !== group_last)) begin
        fail("group record changed before it was taken");
      end
      if (plan_held && (!plan_valid || plan !== plan_last)) begin
        fail("plan changed before it was taken");
      end
      if (record_held && (!bg_row_valid || record !== record_last)) begin
        fail("row record changed before it was taken");
      end
      if (word_held && (!word_valid || word !== word_last)) begin
        fail("word changed before it was taken");
      end
      group_held <= group_valid && !group_ready;
      group_last <= group_base;
      plan_held <= plan_valid && !plan_ready;
      plan_last <= plan;
      record_held <= bg_row_valid && !bg_row_ready;
      record_last <= record;
      word_held <= word_valid && !word_take;
      word_last <= word;

      if (group_valid && group_ready) begin
        last_progress <= cycle;
        if (expected_groups.size() == 0) begin
          fail("unexpected group record");
        end else begin
          if (group_base !== expected_groups[0]) begin
            fail($sformatf("group record %h, expected %h", group_base, expected_groups[0]));
          end else begin
            passed += 1;
          end
          outstanding[group_volumes[0]] -= 1;
          void'(expected_groups.pop_front());
          void'(group_volumes.pop_front());
        end
        latency_group.push_back(cycle - latency_start);
      end

      if (plan_valid && plan_ready) begin
        last_progress <= cycle;
        if (expected_plans.size() == 0) begin
          fail("unexpected plan");
        end else begin
          if (plan !== expected_plans[0]) begin
            fail($sformatf("plan of row %0d: %h, expected %h", plan.row, plan, expected_plans[0]));
          end else begin
            passed += 1;
          end
          outstanding[plan_volumes[0]] -= 1;
          void'(expected_plans.pop_front());
          void'(plan_volumes.pop_front());
        end
        check_windows(plan);
        if (plan.row[1:0] == 2'd3) begin
          latency_plans.push_back(cycle - latency_start);
        end
      end

      if (bg_row_valid && bg_row_ready) begin
        last_progress <= cycle;
        if (expected_records.size() == 0) begin
          fail("unexpected row record");
        end else begin
          if (record !== expected_records[0]) begin
            fail($sformatf("row record %h, expected %h", record, expected_records[0]));
          end else begin
            passed += 1;
          end
          outstanding[record_volumes[0]] -= 1;
          void'(expected_records.pop_front());
          void'(record_volumes.pop_front());
        end
      end

      if (word_valid && word_take) begin
        last_progress <= cycle;
        if (expected_words.size() == 0) begin
          fail($sformatf("unexpected word at index %h", word.index));
        end else begin
          if (word !== expected_words[0]) begin
            fail($sformatf("word %h keep %h parity %0d value %h, expected %h keep %h parity %0d value %h",
                           word.index, word.keep, word.parity, word.value, expected_words[0].index,
                           expected_words[0].keep, expected_words[0].parity, expected_words[0].value));
          end else begin
            passed += 1;
          end
          outstanding[word_volumes[0]] -= 1;
          void'(expected_words.pop_front());
          void'(word_volumes.pop_front());
        end
        words_checked += 1;
      end

      if (planner.u_beam_table.enable && !planner.u_beam_table.write) begin
        macro_reads[0][planner.u_beam_table.address] += 1;
      end
      if (planner.u_elev_table.enable && !planner.u_elev_table.write) begin
        macro_reads[1][planner.u_elev_table.address] += 1;
      end
    end
  end

  // handshakes from the splitter, the lanes and the merge stage
  always @(negedge clk) begin
    if (table_done) begin
      table_dones += 1;
    end
    group_ready = ($urandom_range(0, 99) < group_ready_percent);
    plan_ready = ($urandom_range(0, 99) < plan_ready_percent);
    word_take = ($urandom_range(0, 99) < take_percent);
  end

  task automatic table_access(input bit write, input bit select, input int row, input logic [31:0] data,
                              output logic [31:0] read_value);
    int waited = 0;
    @(negedge clk);
    table_request = 1'b1;
    table_write = write;
    table_select = select;
    table_row = 8'(row);
    table_write_data = data;
    do begin
      @(negedge clk);
      waited += 1;
      if (waited > 2000) begin
        fail("table access never served");
        break;
      end
    end while (!table_done);
    read_value = table_read_data;
    table_accesses += 1;
    repeat (hold_after_done) @(negedge clk);
    table_request = 1'b0;
    table_write = 1'b0;
    table_row = 8'($urandom);
    table_write_data = $urandom;
    if (write) begin
      if (select) begin
        elev_table[row] = data;
      end else begin
        beam_table[row] = data;
      end
    end else begin
      port_reads[select][row] += 1;
    end
  endtask

  task automatic write_row(int z, logic [31:0] beam_word, logic [31:0] elev_word);
    logic [31:0] unused;
    hold_after_done = int'($urandom_range(0, 2));
    table_access(1, 0, z, beam_word, unused);
    table_access(1, 1, z, elev_word, unused);
  endtask

  task automatic read_row_back(int z);
    logic [31:0] value;
    bit          select = $urandom_range(0, 1) == 1;
    hold_after_done = int'($urandom_range(0, 2));
    table_access(0, select, z, 32'd0, value);
    if (value !== (select ? elev_table[z] : beam_table[z])) begin
      fail($sformatf("table %0d row %0d read %h, expected %h", select, z, value,
                     select ? elev_table[z] : beam_table[z]));
    end else begin
      passed += 1;
    end
  endtask

  task automatic start_volume(config_t c);
    logic parity = 1'(volume_count);
    @(negedge clk);
    latency_start = cycle;
    volume_start = 1'b1;
    snapshot = c;
    snap_parity = parity;
    outstanding[volume_count] = 0;
    model_volume(volume_count, c, parity);
    @(negedge clk);
    if (!busy) begin
      fail("planner not busy after volume_start");
    end
    volume_start = 1'b0;
    snapshot = make_config(int'($urandom_range(0, 511)), int'($urandom_range(0, 511)), int'($urandom_range(0, 511)));
    snap_parity = 1'($urandom);
    volume_count += 1;
  endtask

  // waits for a volume while reading the tables through the port
  task automatic finish_volume(int volume);
    last_progress = cycle;
    while (outstanding[volume] != 0) begin
      repeat (int'($urandom_range(20, 200))) @(negedge clk);
      if (outstanding[volume] != 0 && $urandom_range(0, 3) == 0) begin
        read_row_back(int'($urandom_range(0, 255)));
      end
      if (cycle - last_progress > 100000) begin
        fail($sformatf("volume %0d stalled with %0d items outstanding", volume, outstanding[volume]));
        break;
      end
    end
  endtask

  task automatic finish_all();
    for (int v = 0; v < volume_count; v++) begin
      finish_volume(v);
    end
    repeat (20) @(negedge clk);
    if (table_dones != table_accesses) begin
      fail($sformatf("%0d table_done cycles for %0d accesses", table_dones, table_accesses));
    end
    if (rows_done != 16'(rows_expected)) begin
      fail($sformatf("rows_done %0d, expected %0d", rows_done, rows_expected));
    end else begin
      passed += 1;
    end
    if (busy) begin
      fail("planner busy after every volume finished");
    end
  endtask

  function automatic logic [31:0] table_word(int start_q6, int step_q11);
    logic [17:0] start;
    logic [13:0] step;
    start = 18'(start_q6);
    step = 14'(step_q11);
    return {start, step};
  endfunction

  // a fan centred on line 31.5 at the value `centre`
  function automatic logic [31:0] fan_word(real lines_per_value, real centre);
    int step = int'(lines_per_value * 2048.0);
    int start;
    if (step > 16383) begin
      step = 16383;
    end
    start = int'((31.5 * 2048.0 - centre * real'(step)) / 32.0);
    return table_word(start, step);
  endfunction

  function automatic config_t make_config(int width, int height, int depth);
    config_t c;
    c.width = 9'(width);
    c.height = 9'(height);
    c.depth = 9'(depth);
    c.samples = 11'(8 * $urandom_range(5, 128));
    c.window_beats = 3'($urandom_range(3, 5));
    c.range_start = 17'($urandom);
    c.range_step = 15'($urandom_range(0, 24575));
    c.background = 16'($urandom);
    return c;
  endfunction

  function automatic logic [31:0] random_word();
    int start = int'($urandom_range(0, 14336)) - 5120;
    int step = int'($urandom_range(0, 16383));
    case ($urandom_range(0, 3))
      0: step = step / 64;
      1: step = step / 8;
      2: start = int'($signed(18'($urandom)));
      default: ;
    endcase
    return table_word(start, step);
  endfunction

  function automatic void set_pace(int group_percent, int plan_percent, int take);
    group_ready_percent = group_percent;
    plan_ready_percent = plan_percent;
    take_percent = take;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($urandom(seed));
    for (int z = 0; z < 256; z++) begin
      planner_reads_expected[z] = 0;
      for (int s = 0; s < 2; s++) begin
        port_reads[s][z] = 0;
        macro_reads[s][z] = 0;
      end
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // full sector with every handshake ready, for the planning latency
    for (int z = 0; z < 16; z++) begin
      write_row(z, table_word(0, 505), table_word(0, 505));
    end
    set_pace(100, 100, 100);
    check_share_size = 1;
    start_volume(make_config(256, 256, 16));
    finish_all();
    check_share_size = 0;
    if (latency_plans.size() != 4 || latency_group.size() != 4) begin
      fail("latency run did not complete four groups");
    end else begin
      $display("dsc_planner: full sector Y=256, group 0 record %0d cycles and its fourth plan %0d cycles after volume_start",
               latency_group[0], latency_plans[0]);
      $display("dsc_planner: later groups complete every %0d, %0d and %0d cycles",
               latency_plans[1] - latency_plans[0], latency_plans[2] - latency_plans[1],
               latency_plans[3] - latency_plans[2]);
    end

    // pyramid from just below its apex, both fans
    set_pace(60, 50, 70);
    for (int z = 0; z < 64; z++) begin
      write_row(z, fan_word(63.0 / real'(z + 5), 63.5), fan_word(63.0 / real'(z + 5), 127.5));
    end
    start_volume(make_config(128, 256, 64));
    finish_all();

    // zoomed out, steps of 2.0 and of 0.5
    set_pace(80, 80, 90);
    for (int z = 0; z < 8; z++) begin
      write_row(z, fan_word(2.0, 127.5), fan_word(2.0, 127.5));
    end
    start_volume(make_config(256, 256, 8));
    finish_all();
    for (int z = 0; z < 8; z++) begin
      write_row(z, fan_word(0.5, 127.5), fan_word(0.5, 127.5 + real'(z)));
    end
    start_volume(make_config(256, 256, 8));
    finish_all();

    // zoom-in: 256 values of y over four lines
    set_pace(50, 30, 50);
    for (int z = 0; z < 8; z++) begin
      write_row(z, table_word(1280 + 64 * z, 32), table_word(1920 + 16 * z, 32));
    end
    start_volume(make_config(256, 256, 8));
    finish_all();

    // rows and a group with no inside value, and a single line at each edge
    set_pace(70, 70, 70);
    write_row(0, random_word(), table_word(-32 * 64, 1024));
    write_row(1, random_word(), table_word(100 * 64, 512));
    write_row(2, random_word(), table_word(-2048 * 64, 1024));
    write_row(3, random_word(), table_word(10 * 64, 0));
    for (int z = 4; z < 8; z++) begin
      write_row(z, random_word(), table_word(-640 * z, 16));
    end
    write_row(8, random_word(), table_word(4064, 512));
    write_row(9, random_word(), table_word(-4080, 512));
    write_row(10, random_word(), table_word(0, 0));
    write_row(11, random_word(), table_word(4095, 0));
    start_volume(make_config(64, 200, 12));
    finish_all();
    start_volume(make_config(256, 256, 12));
    finish_all();
    start_volume(make_config(2, 1, 4));
    finish_all();

    // unit steps, so that every position of the span is some y and each
    // share boundary shows its bound exactly, with spans of every remainder
    set_pace(100, 100, 100);
    for (int z = 0; z < 4; z++) begin
      write_row(z, random_word(), table_word(1280 + z, 1));
    end
    for (int height = 251; height <= 256; height++) begin
      start_volume(make_config(2, height, 4));
      finish_all();
    end

    // every row of the tables, 64 groups
    set_pace(90, 90, 90);
    for (int z = 0; z < 256; z++) begin
      write_row(z, random_word(), random_word());
    end
    start_volume(make_config(8, 16, 256));
    finish_all();

    // random tables and sizes, two volumes in flight
    for (int pass = 0; pass < 4; pass++) begin
      set_pace(int'($urandom_range(20, 100)), int'($urandom_range(10, 100)), int'($urandom_range(20, 100)));
      for (int z = 0; z < 64; z++) begin
        write_row(z, random_word(), random_word());
      end
      first_config = make_config(2 * int'($urandom_range(1, 128)), int'($urandom_range(1, 256)),
                                 4 * int'($urandom_range(1, 16)));
      second_config = make_config(2 * int'($urandom_range(1, 128)), int'($urandom_range(1, 256)),
                                  4 * int'($urandom_range(1, 16)));
      start_volume(first_config);
      repeat (int'($urandom_range(0, 3))) @(negedge clk);
      start_volume(second_config);
      finish_volume(volume_count - 2);
      start_volume(make_config(2 * int'($urandom_range(1, 128)), int'($urandom_range(1, 256)),
                               4 * int'($urandom_range(1, 16))));
      finish_all();
    end

    for (int z = 0; z < 256; z++) begin
      for (int s = 0; s < 2; s++) begin
        if (macro_reads[s][z] - port_reads[s][z] != planner_reads_expected[z]) begin
          fail($sformatf("table %0d row %0d read %0d times by the planner, expected %0d", s, z,
                         macro_reads[s][z] - port_reads[s][z], planner_reads_expected[z]));
        end
      end
    end
    if (expected_groups.size() + expected_plans.size() + expected_records.size() + expected_words.size() != 0) begin
      fail("expected items never arrived");
    end
    if (windows_checked == 0 || words_checked == 0 || passed == 0) begin
      fail("nothing was checked");
    end
    $display("dsc_planner: %0d volumes, %0d rows, %0d share values checked against their windows (taps up to base + %0d), %0d words",
             volume_count, rows_expected, windows_checked, widest_window, words_checked);
    $display("dsc_planner: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "dsc_planner unit test failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
