// Unit bench of pca_matrix: drains, normalization, result stream under backpressure
`timescale 1ns/1ps
module pca_matrix_unit_tb;
  import pca_slot_table::*;

  localparam int TILES        = 4;
  localparam int BANDS        = 32;
  localparam int BLOCK_PIXELS = 128;
  localparam int BEATS        = 529;

  // Ready policies of the result stream
  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF   = 1;
  localparam int READY_BURSTS = 2;

  // Frames: full-scale deviations, tiny ones (exponent 0), medium ones
  localparam int    FRAMES = 3;
  localparam string FRAME_NAME      [FRAMES] = '{"large", "small", "medium"};
  localparam int    FRAME_AMPLITUDE [FRAMES] = '{9000, 3, 1500};
  localparam int    FRAME_BLOCKS    [FRAMES] = '{3, 2, 3};
  localparam int    FRAME_READY     [FRAMES] = '{READY_ALWAYS, READY_HALF, READY_BURSTS};

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #3.75 clk = ~clk;

  // Device under test
  logic             drain_start = 1'b0;
  logic [3:0]       drain_slot  = '0;
  logic             drain_first = 1'b0;
  logic             accum_done  = 1'b0;
  logic             frame_done;
  logic [3:0][23:0] tile_rot_x;
  logic [3:0][23:0] tile_rot_y;
  logic [3:0]       tile_rot_valid;
  logic [3:0][3:0]  tile_rot_pair;
  logic [3:0]       tile_rot_dir;
  logic [3:0][47:0] tile_out_data;
  logic [3:0]       tile_out_valid;
  logic             cs_valid;
  logic [3:0]       cs_pair;
  logic [15:0]      cs_cos;
  logic [15:0]      cs_sin;
  logic             cs_neg;
  logic [63:0]      res_tdata;
  logic             res_tvalid;
  logic             res_tlast;
  logic             res_tready  = 1'b0;
  logic [7:0]       angle_latency;
  logic [7:0]       rotate_latency;

  pca_matrix dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .drain_start    (drain_start),
    .drain_slot     (drain_slot),
    .drain_first    (drain_first),
    .accum_done     (accum_done),
    .frame_done     (frame_done),
    .tile_rot_x     (tile_rot_x),
    .tile_rot_y     (tile_rot_y),
    .tile_rot_valid (tile_rot_valid),
    .tile_rot_pair  (tile_rot_pair),
    .tile_rot_dir   (tile_rot_dir),
    .tile_out_data  (tile_out_data),
    .tile_out_valid (tile_out_valid),
    .cs_valid       (cs_valid),
    .cs_pair        (cs_pair),
    .cs_cos         (cs_cos),
    .cs_sin         (cs_sin),
    .cs_neg         (cs_neg),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .angle_latency  (angle_latency),
    .rotate_latency (rotate_latency)
  );

  // Tiles
  logic [TILES-1:0][15:0][47:0] drain_sums;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    pca_matrix_tile_model u_tile (
      .clk          (clk),
      .drain        (drain_start),
      .drain_sums   (drain_sums[t]),
      .rot_cs_cos   (cs_cos),
      .rot_cs_sin   (cs_sin),
      .rot_cs_neg   (cs_neg),
      .rot_cs_valid (cs_valid),
      .rot_cs_pair  (cs_pair),
      .rot_x        (tile_rot_x[t]),
      .rot_y        (tile_rot_y[t]),
      .rot_valid    (tile_rot_valid[t]),
      .rot_pair     (tile_rot_pair[t]),
      .rot_dir      (tile_rot_dir[t]),
      .out_data     (tile_out_data[t]),
      .out_valid    (tile_out_valid[t])
    );
  end

  // Bank contents, read from the SRAM models
  function automatic logic [31:0] peek(input int bank, input int addr);
    case (bank)
      0: return dut.u_banks.g_bank[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      1: return dut.u_banks.g_bank[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      2: return dut.u_banks.g_bank[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      3: return dut.u_banks.g_bank[3].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      4: return dut.u_banks.g_bank[4].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      5: return dut.u_banks.g_bank[5].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      6: return dut.u_banks.g_bank[6].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
      default: return dut.u_banks.g_bank[7].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr];
    endcase
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic expect_word(input string what, input int bank, input int addr, input logic [31:0] expected);
    logic [31:0] actual;
    actual = peek(bank, addr);
    checks++;
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s: bank %0d address %0d is %h, expected %h", what, bank, addr, actual, expected);
      end
    end
  endtask

  function automatic logic [31:0] extend24(input logic [31:0] word);
    return {{8{word[23]}}, word[23:0]};
  endfunction

  // Event cycles, recorded at the edge that ends the cycle
  int cycle = 0;
  int accum_done_cycle;
  int jacobi_start_cycle;
  int jacobi_done_cycle;
  int first_valid_cycle;
  int last_accept_cycle;
  int first_accept_cycle;
  int frame_done_count = 0;
  bit normalizer_started = 1'b0;
  bit jacobi_started = 1'b0;
  bit jacobi_finished = 1'b0;
  bit waiting_first_valid = 1'b0;

  // Expected stream of the frame in flight
  logic [63:0] expected_beats [BEATS];
  int          beat_count;
  bit          held_check = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (accum_done) begin
        accum_done_cycle = cycle;
      end
      if (dut.normalizer_start) begin
        normalizer_started = 1'b1;
      end
      if (dut.jacobi_start) begin
        jacobi_start_cycle = cycle;
        jacobi_started     = 1'b1;
      end
      if (dut.output_start) begin
        jacobi_done_cycle   = cycle;
        jacobi_finished     = 1'b1;
        waiting_first_valid = 1'b1;
      end
      if (waiting_first_valid && res_tvalid) begin
        first_valid_cycle   = cycle;
        waiting_first_valid = 1'b0;
      end

      // Stream rules
      if (held_check) begin
        if (!res_tvalid || res_tdata !== held_data || res_tlast !== held_last) begin
          errors++;
          $display("MISMATCH stream: beat %0d changed while res_tready was low", beat_count);
        end
      end
      held_check = res_tvalid && !res_tready;
      held_data  = res_tdata;
      held_last  = res_tlast;

      if (res_tvalid && res_tready) begin
        checks++;
        if (beat_count >= BEATS) begin
          errors++;
          $display("MISMATCH stream: beat %0d beyond the frame", beat_count);
        end else begin
          if (res_tdata !== expected_beats[beat_count] || res_tlast !== (beat_count == BEATS - 1)) begin
            errors++;
            if (errors <= 20) begin
              $display("MISMATCH stream: beat %0d is %h last %b, expected %h last %b", beat_count, res_tdata,
                       res_tlast, expected_beats[beat_count], beat_count == BEATS - 1);
            end
          end
        end
        if (beat_count == 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
        beat_count++;
      end

      if (frame_done) begin
        frame_done_count++;
        if (cycle != last_accept_cycle + 1 || beat_count != BEATS) begin
          errors++;
          $display("MISMATCH frame_done in cycle %0d after %0d beats, last beat accepted in cycle %0d", cycle,
                   beat_count, last_accept_cycle);
        end
      end
    end
    cycle <= cycle + 1;
  end

  // Ready policy
  int ready_policy = READY_ALWAYS;

  always @(negedge clk) begin
    case (ready_policy)
      READY_ALWAYS: res_tready <= 1'b1;
      READY_HALF:   res_tready <= 1'($urandom_range(1));
      default:      res_tready <= ($urandom_range(9) < 8) ? res_tready : ~res_tready;
    endcase
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Frame sums of the frame in flight
  longint sums [BANDS][BANDS];
  int     exponent;
  int     frames;

  // Frame from the reference model: drained sums by block, slot, tile and element
  localparam int MODEL_BLOCKS = 3;
  logic [47:0] model_drains [MODEL_BLOCKS * 9 * TILES * 16];
  logic [63:0] model_beats [BEATS];
  logic [31:0] model_frame [2];

  // Correlated deviations: two factors with band loadings plus noise, 15-bit range
  task automatic make_block(input int amplitude, output int deviation [BLOCK_PIXELS][BANDS]);
    int load_a [BANDS];
    int load_b [BANDS];
    for (int i = 0; i < BANDS; i++) begin
      load_a[i] = int'($urandom_range(6)) - 3;
      load_b[i] = int'($urandom_range(6)) - 3;
    end
    for (int p = 0; p < BLOCK_PIXELS; p++) begin
      int factor_a;
      int factor_b;
      factor_a = int'($urandom_range(2 * amplitude)) - amplitude;
      factor_b = int'($urandom_range(2 * amplitude)) - amplitude;
      for (int i = 0; i < BANDS; i++) begin
        int value;
        value = (load_a[i] * factor_a + load_b[i] * factor_b) / 4 + int'($urandom_range(amplitude / 2)) - amplitude / 4;
        if (value > 16383) begin
          value = 16383;
        end
        if (value < -16383) begin
          value = -16383;
        end
        deviation[p][i] = value;
      end
    end
  endtask

  task automatic run_frame(input string name, input int amplitude, input int blocks, input int policy, input bit from_model);
    int     deviation [BLOCK_PIXELS][BANDS];
    longint trace;
    int     start_errors;

    start_errors = errors;
    ready_policy = policy;
    normalizer_started = 1'b0;
    jacobi_started     = 1'b0;
    jacobi_finished    = 1'b0;
    beat_count         = 0;
    for (int i = 0; i < BANDS; i++) begin
      for (int j = 0; j < BANDS; j++) begin
        sums[i][j] = 0;
      end
    end

    // Drains, one per slot and block
    for (int b = 0; b < blocks; b++) begin
      if (!from_model) begin
        make_block(amplitude, deviation);
        for (int i = 0; i < BANDS; i++) begin
          for (int j = 0; j < BANDS; j++) begin
            for (int p = 0; p < BLOCK_PIXELS; p++) begin
              sums[i][j] += longint'(deviation[p][i]) * longint'(deviation[p][j]);
            end
          end
        end
      end
      for (int s = 0; s < 9; s++) begin
        for (int t = 0; t < TILES; t++) begin
          for (int e = 0; e < 16; e++) begin
            longint block_sum;
            int     row;
            int     column;
            row       = 4 * int'(SLOT_ROW[s][t]) + e / 4;
            column    = 4 * int'(SLOT_COLUMN[s]) + e % 4;
            block_sum = 0;
            if (from_model) begin
              block_sum = longint'(signed'(model_drains[((b * 9 + s) * TILES + t) * 16 + e]));
              sums[row][column] += block_sum;
              if (SLOT_ROW[s][t] != SLOT_COLUMN[s]) begin
                sums[column][row] += block_sum;
              end
            end else begin
              for (int p = 0; p < BLOCK_PIXELS; p++) begin
                block_sum += longint'(deviation[p][row]) * longint'(deviation[p][column]);
              end
            end
            drain_sums[t][e] = block_sum[47:0];
          end
        end
        @(negedge clk);
        drain_start = 1'b1;
        drain_slot  = 4'(s);
        drain_first = b == 0;
        @(negedge clk);
        drain_start = 1'b0;
        if (b == blocks - 1 && s == 8) begin
          accum_done = 1'b1;
          @(negedge clk);
          accum_done = 1'b0;
        end else begin
          wait_cycles(23 + int'($urandom_range(20)));
        end
      end
    end

    // Frame sums, at the normalizer start
    while (!normalizer_started) begin
      @(posedge clk);
    end
    #1;
    for (int s = 0; s < 9; s++) begin
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < 16; e++) begin
          longint sum;
          sum = sums[4 * SLOT_ROW[s][t] + e / 4][4 * SLOT_COLUMN[s] + e % 4];
          expect_word("frame sum low", 2 * t, 112 + 16 * s + e, sum[31:0]);
          expect_word("frame sum high", 2 * t + 1, 112 + 16 * s + e, {{16{sum[47]}}, sum[47:32]});
        end
      end
    end

    // A and V transposed, at the Jacobi start
    trace = 0;
    for (int i = 0; i < BANDS; i++) begin
      trace += sums[i][i];
    end
    exponent = 0;
    while ((trace >>> exponent) >= (64'sd1 <<< 22)) begin
      exponent++;
    end
    while (!jacobi_started) begin
      @(posedge clk);
    end
    #1;
    checks++;
    if (dut.exponent != 6'(exponent)) begin
      errors++;
      $display("MISMATCH exponent %0d, expected %0d", dut.exponent, exponent);
    end
    for (int i = 0; i < BANDS; i++) begin
      for (int j = 0; j < BANDS; j++) begin
        longint entry;
        entry = sums[i][j] >>> exponent;
        expect_word("A", j % 8, 32 * (j / 8) + i, extend24(entry[31:0]));
        expect_word("V transposed", j % 8, 128 + 32 * (j / 8) + i, (i == j) ? 32'h0040_0000 : 32'h0);
      end
    end
    checks++;
    if (jacobi_start_cycle - accum_done_cycle != dut.START_LATENCY) begin
      errors++;
      $display("MISMATCH accum_done to Jacobi start %0d cycles, expected %0d", jacobi_start_cycle - accum_done_cycle,
               dut.START_LATENCY);
    end

    // Result stream from the banks as the Jacobi sequencer left them
    while (!jacobi_finished) begin
      @(posedge clk);
    end
    #1;
    for (int m = 0; m < 16; m++) begin
      expected_beats[m] = {extend24(peek((2 * m + 1) % 8, 32 * ((2 * m + 1) / 8) + 2 * m + 1)),
                           extend24(peek((2 * m) % 8, 32 * ((2 * m) / 8) + 2 * m))};
    end
    expected_beats[16] = 64'(exponent);
    for (int k = 0; k < BANDS; k++) begin
      for (int m = 0; m < 16; m++) begin
        expected_beats[17 + 16 * k + m] = {extend24(peek((2 * m + 1) % 8, 128 + 32 * ((2 * m + 1) / 8) + k)),
                                           extend24(peek((2 * m) % 8, 128 + 32 * ((2 * m) / 8) + k))};
      end
    end

    // The reference model's beats, where the frame comes from it
    if (from_model) begin
      checks++;
      if (exponent != int'(model_frame[1])) begin
        errors++;
        $display("MISMATCH exponent %0d, the model's is %0d", exponent, model_frame[1]);
      end
      for (int n = 0; n < BEATS; n++) begin
        expected_beats[n] = model_beats[n];
      end
    end

    while (beat_count < BEATS) begin
      @(posedge clk);
    end
    wait_cycles(3);
    checks++;
    if (first_valid_cycle - jacobi_done_cycle != dut.OUTPUT_LATENCY) begin
      errors++;
      $display("MISMATCH Jacobi done to first res_tvalid %0d cycles, expected %0d", first_valid_cycle - jacobi_done_cycle,
               dut.OUTPUT_LATENCY);
    end
    if (policy == READY_ALWAYS) begin
      checks++;
      if (last_accept_cycle - first_accept_cycle != BEATS - 1) begin
        errors++;
        $display("MISMATCH %0d beats took %0d cycles with res_tready high", BEATS,
                 last_accept_cycle - first_accept_cycle + 1);
      end
    end
    $display("frame %s: exponent %0d, accum_done to Jacobi start %0d cycles, Jacobi done to first beat %0d cycles, stream %0d cycles, %0d errors",
             name, exponent, jacobi_start_cycle - accum_done_cycle, first_valid_cycle - jacobi_done_cycle,
             last_accept_cycle - first_accept_cycle + 1, errors - start_errors);
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A falling edge, so that every asynchronous reset acts before the first clock
    #1;
    rst_n = 1'b0;
    repeat (5) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    wait_cycles(5);

    frames = FRAMES;
    for (int f = 0; f < FRAMES; f++) begin
      run_frame(FRAME_NAME[f], FRAME_AMPLITUDE[f], FRAME_BLOCKS[f], FRAME_READY[f], 1'b0);
    end

    // A frame checked beat by beat against the reference model, which needs the
    // real Jacobi sequencer
    if (!$test$plusargs("no_model")) begin
      $readmemh("tests/cases/matrix/drains.hex", model_drains);
      $readmemh("tests/cases/matrix/beats.hex", model_beats);
      $readmemh("tests/cases/matrix/frame.hex", model_frame);
      checks++;
      if (model_frame[0] != 32'(MODEL_BLOCKS)) begin
        errors++;
        $display("MISMATCH the model frame has %0d blocks, the bench holds %0d", model_frame[0], MODEL_BLOCKS);
      end
      frames++;
      run_frame("model", 0, int'(model_frame[0]), READY_HALF, 1'b1);
    end

    checks++;
    if (frame_done_count != frames) begin
      errors++;
      $display("MISMATCH %0d frame_done pulses, expected %0d", frame_done_count, frames);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
