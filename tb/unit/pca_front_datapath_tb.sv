`timescale 1ns/1ps

// Unit bench of frame control, ingest, pixel buffer and accumulation sequencer
module pca_front_datapath_tb;

  import pca_front_pkg::*;
  import pca_slot_table::*;

  localparam real CORE_HALF_NS = 3.75;
  localparam real RESET_MIN_NS = 160.0;
  localparam int BANDS = 32;
  localparam int TILES = 4;
  localparam int MAX_PIXELS = 1 << 14;
  localparam int FRESH_DELAY = 30;
  localparam int DONE_DELAY = 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tready;
  logic        fetch_fresh;
  logic        enable_next = 1'b1;
  logic [3:0]  size = 4'd14;
  logic        frame_done = 1'b0;

  always #(CORE_HALF_NS) clk = ~clk;

  // Design under test, wired as in pca_top
  logic             core_rst_n;
  logic             waiting;
  logic             in_frame;
  logic             open_next;
  logic             in_frame_next;
  logic             frame_start;
  logic             frame_last;
  logic             busy;
  logic             frame_end;
  logic             early;
  logic             lost;
  logic             hold_next;
  logic             halves_full_next;
  logic             block_begin;
  logic             block_complete;
  logic             write_valid;
  logic             write_block_end;
  logic             write_frame_end;
  logic [2:0]       write_group;
  logic [7:0]       write_addr;
  logic [63:0]      write_data;
  logic             accum_done;
  logic [7:0]       read_mask;
  logic [7:0]       read_addr;
  logic [7:0][63:0] read_data;
  logic [63:0]      acc_col;
  logic [3:0][15:0] acc_row;
  logic [5:0]       acc_ctrl;
  logic             drain_start;
  logic [3:0]       drain_slot;
  logic             drain_first;

  pca_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  pca_frame u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fetch_fresh   (fetch_fresh),
    .enable_next   (enable_next),
    .frame_start   (frame_start),
    .frame_last    (frame_last),
    .frame_done    (frame_done),
    .waiting       (waiting),
    .in_frame      (in_frame),
    .open_next     (open_next),
    .in_frame_next (in_frame_next),
    .busy          (busy),
    .frame_end     (frame_end)
  );

  pca_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tready       (pix_tready),
    .size             (size),
    .waiting          (waiting),
    .in_frame         (in_frame),
    .open_next        (open_next),
    .in_frame_next    (in_frame_next),
    .frame_start      (frame_start),
    .frame_last       (frame_last),
    .early            (early),
    .lost             (lost),
    .hold_next        (hold_next),
    .halves_full_next (halves_full_next),
    .block_begin      (block_begin),
    .block_complete   (block_complete),
    .write_valid      (write_valid),
    .write_block_end  (write_block_end),
    .write_frame_end  (write_frame_end),
    .write_group      (write_group),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .accum_done       (accum_done)
  );

  pca_pixbuf u_pixbuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .write_valid (write_valid),
    .write_group (write_group),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_mask   (read_mask),
    .read_addr   (read_addr),
    .read_data   (read_data)
  );

  pca_accum u_accum (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .block_begin      (block_begin),
    .block_complete   (block_complete),
    .write_valid      (write_valid),
    .write_block_end  (write_block_end),
    .write_frame_end  (write_frame_end),
    .hold_next        (hold_next),
    .halves_full_next (halves_full_next),
    .read_mask        (read_mask),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .acc_col          (acc_col),
    .acc_row          (acc_row),
    .acc_ctrl         (acc_ctrl),
    .drain_start      (drain_start),
    .drain_slot       (drain_slot),
    .drain_first      (drain_first),
    .accum_done       (accum_done)
  );

  // Bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int frame_errors = 0;

  function automatic void fail(input string message);
    errors++;
    frame_errors++;
    if (errors <= 40) begin
      $display("%0t ERROR: %s", $time, message);
    end
  endfunction

  // Edge count; at a falling edge it is the index of the last rising edge
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Configuration stand-in: a fetch completes FRESH_DELAY cycles after each reset and frame end
  int fresh_count = FRESH_DELAY;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fetch_fresh <= 1'b0;
      fresh_count <= FRESH_DELAY;
    end else if (frame_end) begin
      fetch_fresh <= 1'b0;
      fresh_count <= FRESH_DELAY;
    end else if (fresh_count > 0) begin
      fresh_count <= fresh_count - 1;
    end else begin
      fetch_fresh <= 1'b1;
    end
  end

  // Matrix stand-in: the last result beat DONE_DELAY cycles after accum_done
  int done_count = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_count <= 0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= done_count == 1;
      if (accum_done) begin
        done_count <= DONE_DELAY;
      end else if (done_count > 0) begin
        done_count <= done_count - 1;
      end
    end
  end

  // Reference model of the frame in flight
  int          model_means [BANDS];
  longint      model_sums [BANDS];
  shortint     samples [MAX_PIXELS][BANDS];
  int          frame_size = 10;
  int          frame_pixels = 1024;
  bit          frame_open = 1'b0;
  bit          frame_closed = 1'b0;
  bit          model_idle = 1'b1;
  bit          gapless = 1'b1;
  longint      start_edge = 0;
  int          taken_beats = 0;
  int          reset_beat = -1;
  int          early_beat = -1;
  bit          reset_request = 1'b0;

  function automatic logic [15:0] deviation(input int pixel, input int band);
    int value;
    value = int'(samples[pixel][band]) - model_means[band];
    return 16'(value);
  endfunction

  function automatic logic [63:0] deviation_word(input int pixel, input int group);
    logic [63:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[16*lane +: 16] = deviation(pixel, 4 * group + lane);
    end
    return word;
  endfunction

  // Source
  typedef struct {
    logic [63:0] data;
    bit          tuser;
    bit          junk;
  } beat_t;

  beat_t source [$];
  int    gap_percent = 0;
  int    junk_taken = 0;
  int    lost_seen = 0;
  int    early_expected = 0;
  int    early_seen = 0;
  int    disable_cycles = 0;

  bit pix_tready_taken = 1'b0;

  always @(negedge clk) begin
    if (!(pix_tvalid && !pix_tready_taken)) begin
      pix_tvalid = 1'b0;
      if (source.size() > 0 && ($urandom_range(99) >= gap_percent)) begin
        pix_tvalid = 1'b1;
        pix_tdata = source[0].data;
        pix_tuser = source[0].tuser;
      end
    end
    pix_tready_taken = 1'b0;
  end

  // Expected pixel-buffer writes, in beat order
  typedef struct {
    int          group;
    logic [7:0]  addr;
    logic [63:0] data;
  } write_t;

  write_t expected_writes [$];

  always @(posedge clk) begin
    if (lost === 1'b1) begin
      lost_seen++;
    end
    if (early === 1'b1) begin
      early_seen++;
    end
    if (pix_tvalid && pix_tready === 1'b1) begin
      beat_t beat;
      beat = source.pop_front();
      pix_tready_taken = 1'b1;
      if (frame_closed) begin
        fail("beat accepted after the frame's last beat and before a fresh fetch");
      end
      if (beat.junk) begin
        junk_taken++;
      end else begin
        int pixel;
        int group;
        write_t write;
        pixel = taken_beats / 8;
        group = taken_beats % 8;
        if (taken_beats == 0) begin
          start_edge = cycle + 1;
          frame_open = 1'b1;
        end
        if (gapless && taken_beats == BLOCK_BEATS - 1 && cycle + 1 != start_edge + longint'(BLOCK_BEATS) - 1) begin
          fail($sformatf("block 0 took %0d edges, expected one beat a cycle", cycle + 1 - start_edge + 1));
        end
        write.group = group;
        write.addr = 8'(pixel);
        write.data = deviation_word(pixel, group);
        expected_writes.push_back(write);
        taken_beats++;
        if (taken_beats == 8 * frame_pixels) begin
          frame_closed = 1'b1;
        end
        if (taken_beats == reset_beat) begin
          reset_request = 1'b1;
        end
      end
    end
  end

  // Pixel-buffer write check at every SRAM
  bit started = 1'b0;

  for (genvar k = 0; k < 8; k++) begin : g_write_check
    always @(posedge clk) begin
      if (started && u_pixbuf.g_sram[k].enable_q === 1'b1 && u_pixbuf.g_sram[k].write_q === 1'b1) begin
        write_t write;
        if (expected_writes.size() == 0) begin
          fail($sformatf("unexpected write to SRAM %0d", k));
        end else begin
          write = expected_writes.pop_front();
          if (write.group != k || write.addr !== u_pixbuf.g_sram[k].addr_q ||
              write.data !== u_pixbuf.g_sram[k].wdata_q) begin
            fail($sformatf("SRAM %0d write at %h data %h, expected SRAM %0d at %h data %h", k,
                           u_pixbuf.g_sram[k].addr_q, u_pixbuf.g_sram[k].wdata_q, write.group, write.addr,
                           write.data));
          end
        end
      end
    end
  end

  // Accumulation check, on the registered acc_* outputs
  int     acc_index = 0;
  longint last_accumulate = 0;
  longint drain_due = -1;
  int     drain_due_slot = 0;
  bit     drain_due_first = 1'b0;
  bit     drain_due_last = 1'b0;
  logic   drain_due_set = 1'b0;
  longint done_due = -1;
  logic   slot_set = 1'b0;

  always @(negedge clk) begin
    #1;
    if (core_rst_n === 1'b0) begin
      if (pix_tready !== 1'b0 || acc_ctrl !== 6'd0 || drain_start !== 1'b0 || accum_done !== 1'b0) begin
        fail("outputs active during the core reset");
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_rst_n === 1'b1) begin
      if (acc_ctrl[2] === 1'b1) begin
        int block;
        int slot;
        int pixel;
        int row;
        int rest;
        logic [63:0] expected_col;
        block = acc_index / BLOCK_CYCLES;
        rest = acc_index % BLOCK_CYCLES;
        slot = rest / 512;
        pixel = 128 * block + (rest % 512) / 4;
        row = rest % 4;
        if (!frame_open) begin
          fail("accumulate outside a frame");
        end
        if (acc_index == 0) begin
          if (gapless && cycle != start_edge + longint'(FIRST_ACCUMULATE_EDGES)) begin
            fail($sformatf("first accumulate loaded %0d edges after the pix_tuser beat, expected %0d",
                           cycle - start_edge, FIRST_ACCUMULATE_EDGES));
          end
        end else if (cycle != last_accumulate + 1 && (rest != 0 || gapless)) begin
          fail($sformatf("accumulation stalled for %0d cycles at block %0d slot %0d", cycle - last_accumulate - 1,
                         block, slot));
        end
        if (rest % 512 == 0) begin
          slot_set = acc_index == 0 ? acc_ctrl[3] : ~slot_set;
        end
        expected_col = deviation_word(pixel, int'(SLOT_COLUMN[slot]));
        if (acc_col !== expected_col) begin
          fail($sformatf("acc_col %h, expected %h (block %0d slot %0d pixel %0d)", acc_col, expected_col, block,
                         slot, pixel));
        end
        for (int tile = 0; tile < TILES; tile++) begin
          if (acc_row[tile] !== deviation(pixel, 4 * int'(SLOT_ROW[slot][tile]) + row)) begin
            fail($sformatf("acc_row[%0d] %h, expected %h (block %0d slot %0d pixel %0d row %0d)", tile,
                           acc_row[tile], deviation(pixel, 4 * int'(SLOT_ROW[slot][tile]) + row), block, slot,
                           pixel, row));
          end
        end
        if (acc_ctrl[1:0] !== 2'(row) || acc_ctrl[4] !== (pixel % 128 == 0) || acc_ctrl[3] !== slot_set) begin
          fail($sformatf("acc_ctrl %b at block %0d slot %0d pixel %0d row %0d", acc_ctrl, block, slot, pixel,
                         row));
        end
        if (rest % 512 == 511) begin
          drain_due = cycle + 1;
          drain_due_slot = slot;
          drain_due_first = block == 0;
          drain_due_last = acc_index == BLOCK_CYCLES * (frame_pixels / 128) - 1;
          drain_due_set = slot_set;
        end
        last_accumulate = cycle;
        acc_index++;
      end
      if (drain_start === 1'b1 || cycle == drain_due) begin
        if (!(drain_start === 1'b1 && acc_ctrl[5] === 1'b1 && cycle == drain_due && drain_slot === 4'(drain_due_slot) &&
              drain_first === drain_due_first && acc_ctrl[3] === ~drain_due_set)) begin
          fail($sformatf("drain %b slot %0d first %b set %b, expected slot %0d first %b in cycle %0d", drain_start,
                         drain_slot, drain_first, acc_ctrl[3], drain_due_slot, drain_due_first, drain_due));
        end
        if (drain_due_last) begin
          done_due = cycle + 1;
        end
      end
      if (accum_done === 1'b1 || cycle == done_due) begin
        if (!(accum_done === 1'b1 && cycle == done_due &&
              cycle == last_accumulate + longint'(DONE_AFTER_LAST_ACCUMULATE))) begin
          fail($sformatf("accum_done %b in cycle %0d, expected in cycle %0d", accum_done, cycle, done_due));
        end
      end
    end
  end

  // Model of the mean load at the end of the frame's accumulation
  always @(posedge clk) begin
    if (accum_done === 1'b1 && core_rst_n === 1'b1) begin
      for (int band = 0; band < BANDS; band++) begin
        model_means[band] = int'(model_sums[band] >> frame_size);
      end
      if (expected_writes.size() != 0) begin
        fail($sformatf("%0d pixel-buffer writes missing", expected_writes.size()));
      end
      if (acc_index != BLOCK_CYCLES * (frame_pixels / 128)) begin
        fail($sformatf("%0d accumulate cycles, expected %0d", acc_index, BLOCK_CYCLES * (frame_pixels / 128)));
      end
      model_idle = 1'b1;
    end
  end

  // Core reset in mid-frame, asserted between edges; the rest of the frame is discarded by ingest
  always @(negedge clk) begin
    if (reset_request) begin
      reset_request = 1'b0;
      rst_n = 1'b0;
      foreach (model_means[band]) begin
        model_means[band] = 0;
      end
      foreach (source[index]) begin
        source[index].junk = 1'b1;
      end
      expected_writes.delete();
      drain_due = -1;
      done_due = -1;
      frame_open = 1'b0;
      frame_closed = 1'b0;
      model_idle = 1'b1;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (fetch_fresh === 1'b1) begin
      frame_closed = 1'b0;
    end
  end

  // Frame generation, from a xorshift generator so that every simulator draws the same samples
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic queue_frame(input int seed, input int constant_band, input int constant_value);
    int unsigned state;
    state = 32'h9E3779B9 ^ 32'(seed);
    foreach (model_sums[band]) begin
      model_sums[band] = 0;
    end
    for (int pixel = 0; pixel < frame_pixels; pixel++) begin
      for (int band = 0; band < BANDS; band++) begin
        int value;
        value = int'(next_random(state) % 16384);
        if (band == constant_band) begin
          value = constant_value;
        end
        samples[pixel][band] = shortint'(value);
        model_sums[band] += longint'(value);
      end
    end
    for (int index = 0; index < 8 * frame_pixels; index++) begin
      beat_t beat;
      int pixel;
      int group;
      pixel = index / 8;
      group = index % 8;
      beat.junk = 1'b0;
      beat.tuser = index == 0 || index == early_beat;
      for (int lane = 0; lane < 4; lane++) begin
        beat.data[16*lane +: 16] = {2'(next_random(state)), 14'(samples[pixel][4 * group + lane])};
      end
      source.push_back(beat);
    end
  endtask

  task automatic queue_junk(input int count);
    for (int index = 0; index < count; index++) begin
      beat_t beat;
      beat.junk = 1'b1;
      beat.tuser = 1'b0;
      beat.data = {$urandom(), $urandom()};
      source.push_back(beat);
    end
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (!model_idle && cycles < 2000000) begin
      @(posedge clk);
      cycles++;
    end
    if (!model_idle) begin
      fail("frame did not finish");
    end
  endtask

  task automatic frame_end_report(input string name);
    if (frame_errors == 0) begin
      passed++;
      $display("%0t pass: %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL: %s (%0d errors)", $time, name, frame_errors);
    end
    frame_errors = 0;
  endtask

  // Watchdog
  initial begin
    #(40ms);
    $display("ERROR: watchdog expired");
    $fatal(1, "pca_front_datapath: watchdog");
  end

  // Table check: every unordered pair of band groups in exactly one slot and tile
  initial begin
    int seen [8][8];
    foreach (seen[row, column]) begin
      seen[row][column] = 0;
    end
    for (int slot = 0; slot < 9; slot++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        int row;
        int column;
        row = int'(SLOT_ROW[slot][tile]);
        column = int'(SLOT_COLUMN[slot]);
        seen[row][column]++;
        if (row != column) begin
          seen[column][row]++;
        end
      end
    end
    foreach (seen[row, column]) begin
      if (seen[row][column] != 1) begin
        fail($sformatf("band groups %0d and %0d are in %0d slots", row, column, seen[row][column]));
      end
    end
  end

  function automatic void split_into(input string line, ref string tokens [$]);
    int start;
    start = 0;
    for (int index = 0; index <= line.len(); index++) begin
      if (index == line.len() || line[index] == " " || line[index] == "\n" || line[index] == "\t") begin
        if (index > start) begin
          tokens.push_back(line.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  // Cases
  initial begin
    string case_path;
    int    case_file;
    string line;
    string word;
    int    fields;

    if (!$value$plusargs("cases=%s", case_path)) begin
      case_path = "tests/cases/front/datapath_frames.txt";
    end

    // A falling edge at the start, so that every asynchronous reset takes effect
    #1;
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    started = 1'b1;

    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", case_path));
    end
    while (case_file != 0 && !$feof(case_file)) begin
      if ($fgets(line, case_file) == 0) begin
        break;
      end
      fields = $sscanf(line, "%s", word);
      if (fields != 1 || word.substr(0, 0) == "#") begin
        continue;
      end
      if (word == "junk") begin
        int count;
        void'($sscanf(line, "%s %d", word, count));
        queue_junk(count);
      end else if (word == "disable") begin
        void'($sscanf(line, "%s %d", word, disable_cycles));
      end else if (word == "frame") begin
        string tokens [$];
        string name;
        int    seed;
        int    constant_band;
        int    constant_value;
        int    position;
        tokens.delete();
        split_into(line, tokens);
        frame_size = tokens.size() > 1 ? tokens[1].atoi() : 0;
        seed = tokens.size() > 2 ? tokens[2].atoi() : 0;
        gap_percent = tokens.size() > 3 ? tokens[3].atoi() : 0;
        if (tokens.size() < 4 || frame_size < 10 || frame_size > 14) begin
          fail($sformatf("unreadable frame line: %s", line));
          continue;
        end
        constant_band = -1;
        constant_value = 0;
        early_beat = -1;
        reset_beat = -1;
        position = 4;
        while (position + 1 < tokens.size()) begin
          if (tokens[position] == "early") begin
            early_beat = tokens[position + 1].atoi();
            position += 2;
          end else if (tokens[position] == "reset") begin
            reset_beat = tokens[position + 1].atoi();
            position += 2;
          end else if (tokens[position] == "constant" && position + 2 < tokens.size()) begin
            constant_band = tokens[position + 1].atoi();
            constant_value = tokens[position + 2].atoi();
            position += 3;
          end else begin
            fail($sformatf("unknown frame option %s", tokens[position]));
            position = tokens.size();
          end
        end
        wait_idle();
        gapless = gap_percent == 0;
        frame_pixels = 1 << frame_size;
        size = 4'(frame_size);
        taken_beats = 0;
        acc_index = 0;
        drain_due = -1;
        done_due = -1;
        if (early_beat >= 0) begin
          early_expected++;
        end
        if (disable_cycles > 0) begin
          enable_next = 1'b0;
        end
        queue_frame(seed, constant_band, constant_value);
        model_idle = 1'b0;
        if (disable_cycles > 0) begin
          while (waiting !== 1'b1) begin
            @(posedge clk);
          end
          repeat (disable_cycles) @(posedge clk);
          if (taken_beats != 0 || pix_tready !== 1'b0) begin
            fail("ingest opened while the enable was low");
          end
          enable_next = 1'b1;
          disable_cycles = 0;
        end
        wait_idle();
        frame_open = 1'b0;
        name = $sformatf("frame of 2^%0d pixels, seed %0d, gaps %0d%%", frame_size, seed, gap_percent);
        if (early_beat >= 0) begin
          name = {name, ", early pix_tuser"};
        end
        if (reset_beat >= 0) begin
          name = {name, ", core reset"};
        end
        if (constant_band >= 0) begin
          name = {name, ", constant band"};
        end
        frame_end_report(name);
      end else begin
        fail($sformatf("unknown case line: %s", line));
      end
    end
    if (case_file != 0) begin
      $fclose(case_file);
    end

    // Discarded beats, early starts and the last frame's end
    repeat (DONE_DELAY + FRESH_DELAY + 10) @(posedge clk);
    if (source.size() != 0) begin
      fail($sformatf("%0d beats never accepted", source.size()));
    end
    if (lost_seen != junk_taken || early_seen != early_expected) begin
      fail($sformatf("lost %0d of %0d discarded beats, early %0d of %0d", lost_seen, junk_taken, early_seen,
                     early_expected));
    end
    frame_end_report("discarded beats and early frame starts");

    $display("pca_front_datapath: %0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "pca_front_datapath: %0d errors", errors);
    end
    $finish;
  end

endmodule
