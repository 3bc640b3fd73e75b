`timescale 1ns/1ps

// Unit bench of the ring node and the core side of the fetch and push handshakes
module pca_front_ring_tb;

  import pca_front_pkg::*;

  localparam real CORE_HALF_NS = 3.75;
  localparam real RING_HALF_NS = 20.0;
  localparam real RING_PHASE_NS = 7.1;
  localparam real RESET_MIN_NS = 160.0;
  localparam int FETCH_TIMEOUT = 400;
  localparam int CORE_SWEEP = 44;
  localparam int RING_SWEEP = 8;
  localparam real ACK_OFFSET_NS = 0.4;
  localparam real ACK_STEP_NS = 0.9;
  localparam int ACK_SWEEP_MAX = 40;
  localparam logic [5:0] CONFIG_DEFAULT = {1'b0, 1'b0, 4'd14};

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       ring_sdi = 1'b0;
  logic       ring_shift = 1'b0;
  logic       ring_capture = 1'b0;
  logic       ring_update = 1'b0;
  logic       ring_sdo;
  logic       busy = 1'b0;
  logic       frame_end = 1'b0;
  logic       early = 1'b0;
  logic       lost = 1'b0;
  logic [7:0] angle_latency = 8'd21;
  logic [7:0] rotate_latency = 8'd7;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Design under test, wired as in pca_top
  logic                   core_rst_n;
  logic                   ring_core_rst_n;
  logic                   fetch_req;
  logic                   fetch_ack;
  logic [CONFIG_BITS-1:0] config_hold;
  logic                   push_req;
  logic                   push_ack;
  front_status_t          snapshot;
  logic                   fetch_fresh;
  logic [3:0]             size;
  logic                   enable_next;

  pca_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  pca_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_core_rst_n)
  );

  pca_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_core_rst_n),
    .scan_en      (1'b0),
    .ring_sdi     (ring_sdi),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdo     (ring_sdo),
    .fetch_req    (fetch_req),
    .fetch_ack    (fetch_ack),
    .config_hold  (config_hold),
    .push_req     (push_req),
    .push_ack     (push_ack),
    .snapshot     (snapshot)
  );

  pca_config u_config (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .fetch_req      (fetch_req),
    .fetch_ack      (fetch_ack),
    .config_hold    (config_hold),
    .push_req       (push_req),
    .push_ack       (push_ack),
    .snapshot       (snapshot),
    .busy           (busy),
    .frame_end      (frame_end),
    .fetch_fresh    (fetch_fresh),
    .size           (size),
    .enable_next    (enable_next),
    .early          (early),
    .lost           (lost),
    .angle_latency  (angle_latency),
    .rotate_latency (rotate_latency)
  );

  // Bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int section_errors = 0;

  function automatic void fail(input string message);
    errors++;
    section_errors++;
    $display("%0t ERROR: %s", $time, message);
  endfunction

  task automatic section_end(input string name);
    if (section_errors == 0) begin
      passed++;
      $display("%0t pass: %s", $time, name);
    end else begin
      failed++;
      $display("%0t FAIL: %s (%0d errors)", $time, name, section_errors);
    end
    section_errors = 0;
  endtask

  function automatic logic [63:0] status_word(input front_status_t status);
    return {16'd0, status.rotate_latency, status.angle_latency, 5'd0, status.lost, status.early,
            status.bad_size, status.frames, 2'd0, status.busy, status.enable, status.size};
  endfunction

  // Every word loaded into the status holding register since the last ring reset
  logic [63:0] pushed [$];

  always @(posedge ring_clk) begin
    if (u_ring.status_load === 1'b1) begin
      pushed.push_back(status_word(snapshot));
    end
  end

  // The configuration holding register never changes at an edge that finds a fetch open
  always @(posedge ring_clk) begin
    logic                   open_before;
    logic [CONFIG_BITS-1:0] hold_before;
    open_before = ring_core_rst_n === 1'b1 && u_ring.fetch_open === 1'b1;
    hold_before = config_hold;
    #1;
    if (open_before && config_hold !== hold_before) begin
      fail($sformatf("configuration holding register changed from %h to %h during an open fetch",
                     hold_before, config_hold));
    end
  end

  // The core samples the word that the ring acknowledged with, and nothing moved it in between
  logic [CONFIG_BITS-1:0] acknowledged_word;
  logic [CONFIG_BITS-1:0] hold_seen;
  logic                   ack_seen = 1'b0;
  bit                     hold_moved = 1'b0;

  always @(posedge ring_clk) begin
    #1;
    if (fetch_ack === 1'b1 && ack_seen !== 1'b1) begin
      acknowledged_word = config_hold;
      hold_moved = 1'b0;
    end else if (config_hold !== hold_seen) begin
      hold_moved = 1'b1;
    end
    ack_seen = fetch_ack;
    hold_seen = config_hold;
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && u_config.fetch_take === 1'b1 &&
        (hold_moved || config_hold !== acknowledged_word)) begin
      fail($sformatf("core sampled %h, but the ring acknowledged with %h%s", config_hold, acknowledged_word,
                     hold_moved ? " and the holding register has moved since" : ""));
    end
  end

  // The snapshot never changes while a push is open on either side
  always @(posedge clk) begin
    logic          open_before;
    front_status_t snapshot_before;
    open_before = push_req | u_config.push_release | u_config.push_ack_sync | push_ack;
    snapshot_before = snapshot;
    #1;
    if (open_before === 1'b1 && rst_n === 1'b1 && snapshot !== snapshot_before) begin
      fail("status snapshot changed while a push was open");
    end
  end

  // A capture in the cycle of a status load returns the holding register before that edge
  int capture_meets_push = 0;

  always @(posedge ring_clk) begin
    logic [63:0] word_before;
    logic        meets;
    word_before = status_word(u_ring.status_hold);
    meets = ring_capture === 1'b1 && u_ring.status_load === 1'b1 && ring_core_rst_n === 1'b1;
    #1;
    if (meets) begin
      capture_meets_push++;
      if (u_ring.ring_q !== word_before) begin
        fail("capture in the cycle of a push did not return the earlier snapshot");
      end
    end
  end

  // Ring host; drives at the falling edge of ring_clk
  bit ring_abort = 1'b0;

  task automatic ring_shift_in(input logic [63:0] word);
    for (int position = 0; position < 64; position++) begin
      @(negedge ring_clk);
      if (ring_abort) begin
        ring_shift = 1'b0;
        return;
      end
      ring_shift = 1'b1;
      ring_sdi = word[position];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
  endtask

  task automatic ring_update_pulse();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic ring_write(input logic [CONFIG_BITS-1:0] value);
    ring_shift_in({58'd0, value});
    if (!ring_abort) begin
      ring_update_pulse();
    end
  endtask

  task automatic ring_read(output logic [63:0] word);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int position = 0; position < 64; position++) begin
      word[position] = ring_sdo;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  // Core-side waits
  task automatic wait_fetches(input int count);
    int seen;
    int cycles;
    seen = 0;
    cycles = 0;
    while (seen < count && cycles < FETCH_TIMEOUT * count) begin
      @(posedge clk);
      if (u_config.fetch_close === 1'b1) begin
        seen++;
      end
      cycles++;
    end
    if (seen < count) begin
      fail($sformatf("only %0d of %0d fetches completed", seen, count));
    end
  endtask

  task automatic wait_push_idle();
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (cycles < FETCH_TIMEOUT &&
               (u_config.push_start !== 1'b0 || push_req !== 1'b0 || u_config.push_release !== 1'b0 ||
                u_config.push_ack_sync !== 1'b0 || push_ack !== 1'b0 || u_ring.push_req_sync !== 1'b0));
    if (cycles >= FETCH_TIMEOUT) begin
      fail("status push did not settle");
    end
  endtask

  // Status read checks: one whole pushed snapshot, and the live status once pushes have settled
  task automatic read_status_checked(input string when, input bit settled);
    logic [63:0] word;
    bit          found;
    ring_read(word);
    found = 1'b0;
    foreach (pushed[index]) begin
      if (pushed[index] === word) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("%s: status %h is no snapshot that was pushed", when, word));
    end
    if (settled && word !== status_word(u_config.status)) begin
      fail($sformatf("%s: status %h, live status %h", when, word, status_word(u_config.status)));
    end
  endtask

  task automatic check_core(input string when, input int expect_size, input bit expect_enable,
                            input bit expect_bad_size);
    if (size !== 4'(expect_size) || u_config.enable !== expect_enable || u_config.bad_size !== expect_bad_size) begin
      fail($sformatf("%s: core size %0d enable %b bad_size %b, expected %0d %b %b", when, size, u_config.enable,
                     u_config.bad_size, expect_size, expect_enable, expect_bad_size));
    end
  endtask

  // After a ring reset the fetch that was open may still bring the old word, and
  // the next one brings the defaults; a pending update and a cut write never arrive
  task automatic check_ring_defaults(input string when, input logic [CONFIG_BITS-1:0] old_word,
                                     input bit expect_bad_size);
    wait_fetches(1);
    if (u_config.fetched !== old_word && u_config.fetched !== CONFIG_DEFAULT) begin
      fail($sformatf("%s: first fetch after the release brought %h, neither the old %h nor the defaults", when,
                     u_config.fetched, old_word));
    end
    wait_fetches(1);
    if (u_config.fetched !== CONFIG_DEFAULT || config_hold !== CONFIG_DEFAULT) begin
      fail($sformatf("%s: second fetch after the release brought %h, holding register %h, expected the defaults %h",
                     when, u_config.fetched, config_hold, CONFIG_DEFAULT));
    end
    check_core(when, 14, 1'b0, expect_bad_size);
  endtask

  task automatic frame_end_pulse();
    @(negedge clk);
    frame_end = 1'b1;
    @(negedge clk);
    frame_end = 1'b0;
  endtask

  // Resets at the minimum length, starting a fraction into a cycle that varies with the sweep
  task automatic core_reset_pulse(input int step);
    repeat (step % 10) #0.37;
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int step);
    repeat (step % 10) #0.37;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    pushed.delete();
  endtask

  // First ring access: the first edge after the release and two synchronizer edges
  task automatic ring_release_wait();
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Watchdog
  initial begin
    #(30ms);
    $display("ERROR: watchdog expired");
    $fatal(1, "pca_front_ring: watchdog");
  end

  // Cases
  int                     case_file;
  int                     fields;
  int                     case_size;
  int                     case_enable;
  int                     case_clear;
  int                     case_core_size;
  int                     case_bad_size;
  string                  line;
  logic [CONFIG_BITS-1:0] good_config;
  logic [CONFIG_BITS-1:0] other_config;
  logic [CONFIG_BITS-1:0] hold_before_reset;
  logic [63:0]            status_read;
  int                     sampled_in_reset;
  int                     sampled_after_release;

  initial begin
    string case_path;
    if (!$value$plusargs("cases=%s", case_path)) begin
      case_path = "tests/cases/front/ring_configs.txt";
    end

    // Both resets at the minimum length from the start state. The first fetch
    // brings the defaults while the host already shifts in the first case.
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    fork
      begin
        wait_fetches(1);
        if (u_config.fetched !== CONFIG_DEFAULT || config_hold !== CONFIG_DEFAULT) begin
          fail($sformatf("first fetch after power-up brought %h, holding register %h, expected the defaults",
                         u_config.fetched, config_hold));
        end
        check_core("first fetch after power-up", 14, 1'b0, 1'b0);
      end
      ring_release_wait();
    join_any

    // Configuration writes from the case file, the first right after the ring reset
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", case_path));
    end else begin
      while (!$feof(case_file)) begin
        if ($fgets(line, case_file) == 0) begin
          break;
        end
        if (line.len() == 0 || line.substr(0, 0) == "#") begin
          continue;
        end
        fields = $sscanf(line, "%d %d %d %d %d", case_size, case_enable, case_clear, case_core_size,
                         case_bad_size);
        if (fields != 5) begin
          fail($sformatf("unreadable case line: %s", line));
          continue;
        end
        ring_write({1'(case_clear), 1'(case_enable), 4'(case_size)});
        wait_fetches(2);
        check_core($sformatf("write %0d %0d %0d", case_size, case_enable, case_clear), case_core_size,
                   1'(case_enable), 1'(case_bad_size));
        wait_push_idle();
        read_status_checked("after a write", 1'b1);
      end
      $fclose(case_file);
    end
    section_end("configuration writes and range check");

    // Update during an open fetch, in each ring cycle of the fetch
    good_config = {1'b1, 1'b1, 4'd12};
    other_config = {1'b1, 1'b1, 4'd11};
    ring_write(good_config);
    wait_fetches(2);
    for (int step = 0; step < RING_SWEEP; step++) begin
      logic [CONFIG_BITS-1:0] next_config;
      bit                     pending_seen;
      next_config = step[0] ? good_config : other_config;
      ring_shift_in({58'd0, next_config});
      @(negedge ring_clk);
      while (u_ring.fetch_open !== 1'b1) begin
        @(negedge ring_clk);
      end
      repeat (step % 4) @(negedge ring_clk);
      pending_seen = u_ring.fetch_open === 1'b1;
      ring_update_pulse();
      if (pending_seen && u_ring.update_pending !== 1'b1) begin
        fail("update during an open fetch was not held");
      end
      wait_fetches(2);
      if (config_hold !== next_config || size !== next_config[3:0]) begin
        fail($sformatf("update during a fetch: holding register %h core size %0d, expected %h", config_hold,
                       size, next_config));
      end
    end
    section_end("update during an open fetch");

    // Status pushes, with captures in each ring cycle around a push
    busy = 1'b1;
    wait_push_idle();
    read_status_checked("busy", 1'b1);
    busy = 1'b0;
    for (int step = 0; step < RING_SWEEP; step++) begin
      frame_end_pulse();
      @(negedge ring_clk);
      repeat (step) @(negedge ring_clk);
      read_status_checked("capture around a push", 1'b0);
    end
    frame_end_pulse();
    frame_end_pulse();
    wait_push_idle();
    read_status_checked("two changes in one push", 1'b1);
    if (u_config.frames !== 16'(RING_SWEEP + 2)) begin
      fail($sformatf("frame count %0d, expected %0d", u_config.frames, RING_SWEEP + 2));
    end
    // Latencies of the last completed frame, not the growing figures of the frame in progress
    busy = 1'b1;
    angle_latency = 8'd19;
    rotate_latency = 8'd9;
    wait_push_idle();
    ring_read(status_read);
    if (status_read[39:32] !== 8'd21 || status_read[47:40] !== 8'd7 || status_read[5] !== 1'b1) begin
      fail($sformatf("status %h during a frame shows other latencies than the last frame's 21 and 7", status_read));
    end
    busy = 1'b0;
    frame_end_pulse();
    wait_push_idle();
    ring_read(status_read);
    if (status_read[39:32] !== 8'd19 || status_read[47:40] !== 8'd9 || status_read[5] !== 1'b0 ||
        status_read[23:8] !== 16'(RING_SWEEP + 3)) begin
      fail($sformatf("status %h after a frame end, expected latencies 19 and 9, frame count %0d", status_read,
                     RING_SWEEP + 3));
    end
    @(negedge clk);
    lost = 1'b1;
    @(negedge clk);
    lost = 1'b0;
    early = 1'b1;
    @(negedge clk);
    early = 1'b0;
    wait_push_idle();
    read_status_checked("sticky errors", 1'b1);
    ring_write({1'b1, 1'b1, 4'd12});
    wait_fetches(2);
    wait_push_idle();
    read_status_checked("errors cleared", 1'b1);
    if (u_config.lost_seen !== 1'b0 || u_config.early_seen !== 1'b0) begin
      fail("clear did not clear the sticky errors");
    end
    good_config = {1'b0, 1'b1, 4'd12};
    ring_write(good_config);
    wait_fetches(2);
    section_end("status push and capture");

    // Core reset alone in each core cycle of a fetch
    for (int step = 0; step < CORE_SWEEP; step++) begin
      @(posedge fetch_req);
      repeat (step) @(posedge clk);
      hold_before_reset = config_hold;
      core_reset_pulse(step);
      wait_fetches(1);
      @(posedge clk);
      #1;
      if (fetch_fresh !== 1'b1) begin
        fail("no fresh fetch after a core reset");
      end
      check_core($sformatf("core reset %0d cycles into a fetch", step), 12, 1'b1, 1'b0);
      if (config_hold !== hold_before_reset) begin
        fail("core reset changed the configuration holding register");
      end
      wait_push_idle();
      if (u_config.frames !== 16'd0) begin
        fail("core reset did not clear the frame count");
      end
    end
    read_status_checked("after core resets in a fetch", 1'b1);
    section_end("core reset in each cycle of a fetch");

    // Core reset alone in each core cycle of a push
    for (int step = 0; step < CORE_SWEEP; step++) begin
      frame_end_pulse();
      @(posedge push_req);
      repeat (step) @(posedge clk);
      core_reset_pulse(step);
      wait_fetches(1);
      wait_push_idle();
      read_status_checked($sformatf("core reset %0d cycles into a push", step), 1'b1);
    end
    section_end("core reset in each cycle of a push");

    // Ring reset alone in each ring cycle of a fetch
    for (int step = 0; step < RING_SWEEP; step++) begin
      @(posedge u_ring.fetch_req_sync);
      repeat (step) @(posedge ring_clk);
      hold_before_reset = config_hold;
      ring_reset_pulse(step);
      if (ring_sdo !== 1'b0) begin
        fail("ring register not cleared by the ring reset");
      end
      ring_release_wait();
      check_ring_defaults($sformatf("ring reset %0d cycles into a fetch", step), hold_before_reset, 1'b0);
      frame_end_pulse();
      wait_push_idle();
      read_status_checked("after a ring reset in a fetch", 1'b1);
      ring_write(good_config);
      wait_fetches(2);
      check_core("write after a ring reset in a fetch", 12, 1'b1, 1'b0);
    end
    section_end("ring reset in each cycle of a fetch");

    // Ring reset with the request and the acknowledge high and the word not yet
    // sampled. Depending on the core's acknowledge synchronizer the core samples
    // during the reset or only after the release, and both must give the old word.
    sampled_in_reset = 0;
    sampled_after_release = 0;
    for (int step = 0; step < ACK_SWEEP_MAX; step++) begin
      logic [CONFIG_BITS-1:0] word_at_reset;
      logic [CONFIG_BITS-1:0] word_sampled;
      bit                     ring_in_reset;
      int                     cycles;
      word_at_reset = step[0] ? {1'b0, 1'b1, 4'd11} : good_config;
      ring_write(word_at_reset);
      wait_fetches(2);
      @(posedge fetch_ack);
      #(ACK_OFFSET_NS);
      repeat (step) #(ACK_STEP_NS);
      if (fetch_req !== 1'b1 || fetch_ack !== 1'b1) begin
        break;
      end
      if (config_hold !== word_at_reset) begin
        fail($sformatf("holding register %h before the reset, expected %h", config_hold, word_at_reset));
      end
      ring_in_reset = 1'b0;
      cycles = 0;
      fork
        ring_reset_pulse(0);
        begin
          do begin
            @(posedge clk);
            cycles++;
          end while (u_config.fetch_take !== 1'b1 && cycles < FETCH_TIMEOUT);
          ring_in_reset = ring_core_rst_n === 1'b0;
          #1;
          word_sampled = u_config.fetched;
        end
      join
      if (cycles >= FETCH_TIMEOUT) begin
        fail($sformatf("ring reset %.1f ns after the acknowledge: the core never sampled",
                       ACK_OFFSET_NS + step * ACK_STEP_NS));
      end else begin
        if (ring_in_reset) begin
          sampled_in_reset++;
        end else begin
          sampled_after_release++;
        end
        if (word_sampled !== word_at_reset) begin
          fail($sformatf("ring reset %.1f ns after the acknowledge: core sampled %h, expected %h",
                         ACK_OFFSET_NS + step * ACK_STEP_NS, word_sampled, word_at_reset));
        end
      end
      check_ring_defaults($sformatf("ring reset %.1f ns after the acknowledge", ACK_OFFSET_NS + step * ACK_STEP_NS),
                          word_at_reset, 1'b0);
    end
    $display("pca_front_ring: ring resets before the core's sample: %0d sampled in the reset, %0d after the release",
             sampled_in_reset, sampled_after_release);
    if (sampled_in_reset == 0 || sampled_after_release == 0) begin
      fail("the sweep did not reach both a sample in the reset and one after the release");
    end
    ring_write(good_config);
    wait_fetches(2);
    section_end("ring reset between the acknowledge and the core's sample");

    // Ring reset alone in each ring cycle of a push
    for (int step = 0; step < RING_SWEEP; step++) begin
      frame_end_pulse();
      @(posedge u_ring.push_req_sync);
      repeat (step % 4) @(posedge ring_clk);
      hold_before_reset = config_hold;
      ring_reset_pulse(step);
      ring_release_wait();
      frame_end_pulse();
      check_ring_defaults($sformatf("ring reset %0d cycles into a push", step), hold_before_reset, 1'b0);
      wait_push_idle();
      read_status_checked($sformatf("ring reset %0d cycles into a push", step), 1'b1);
      ring_write(good_config);
      wait_fetches(2);
    end
    section_end("ring reset in each cycle of a push");

    // Ring reset in the middle of a configuration write, and with an update pending
    hold_before_reset = config_hold;
    fork
      ring_write({1'b0, 1'b0, 4'd10});
      begin
        repeat (30) @(posedge ring_clk);
        ring_abort = 1'b1;
        ring_reset_pulse(3);
      end
    join
    ring_abort = 1'b0;
    ring_release_wait();
    check_ring_defaults("write cut by a ring reset", hold_before_reset, 1'b0);
    ring_write(good_config);
    wait_fetches(2);
    hold_before_reset = config_hold;
    ring_shift_in({58'd0, 6'b010000 | 6'd13});
    @(negedge ring_clk);
    while (u_ring.fetch_open !== 1'b1) begin
      @(negedge ring_clk);
    end
    ring_update_pulse();
    if (u_ring.update_pending !== 1'b1) begin
      fail("update in an open fetch was not held");
    end
    ring_reset_pulse(5);
    ring_release_wait();
    check_ring_defaults("update pending at a ring reset", hold_before_reset, 1'b0);
    ring_write({1'b0, 1'b1, 4'd13});
    wait_fetches(2);
    check_core("write after a ring reset", 13, 1'b1, 1'b0);
    section_end("ring reset during a write and with an update pending");

    // Both resets together at the minimum length
    fork
      core_reset_pulse(0);
      ring_reset_pulse(0);
    join
    ring_release_wait();
    wait_fetches(1);
    if (u_config.fetched !== CONFIG_DEFAULT) begin
      fail($sformatf("both resets: the first fetch brought %h, not the defaults", u_config.fetched));
    end
    wait_push_idle();
    check_core("both resets", 14, 1'b0, 1'b0);
    read_status_checked("both resets", 1'b1);
    section_end("both resets together");

    if (capture_meets_push == 0) begin
      fail("no capture met a push in the same ring cycle");
      failed++;
    end
    $display("pca_front_ring: captures that met a push: %0d", capture_meets_push);
    $display("pca_front_ring: %0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "pca_front_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
