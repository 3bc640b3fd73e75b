// Unit testbench of pca_tile, checked against sums and rotations computed here from the tile's rules
`timescale 1ns / 1ps

module pca_tile_unit_tb;

  localparam int DRAIN_LATENCY  = 5;
  localparam int ROTATE_LATENCY = 4;
  localparam int DRAIN_SPACING  = 16;

  // Tile ports
  logic        clk;
  logic        rst_n;
  logic [63:0] acc_col;
  logic [15:0] acc_row;
  logic [5:0]  acc_ctrl;
  logic [15:0] rot_cs_cos;
  logic [15:0] rot_cs_sin;
  logic        rot_cs_neg;
  logic        rot_cs_valid;
  logic [3:0]  rot_cs_pair;
  logic [23:0] rot_x;
  logic [23:0] rot_y;
  logic        rot_valid;
  logic [3:0]  rot_pair;
  logic        rot_dir;
  logic [47:0] out_data;
  logic        out_valid;
  logic        scan_en;
  logic        test_mode;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  pca_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .acc_col      (acc_col),
    .acc_row      (acc_row),
    .acc_ctrl     (acc_ctrl),
    .rot_cs_cos   (rot_cs_cos),
    .rot_cs_sin   (rot_cs_sin),
    .rot_cs_neg   (rot_cs_neg),
    .rot_cs_valid (rot_cs_valid),
    .rot_cs_pair  (rot_cs_pair),
    .rot_x        (rot_x),
    .rot_y        (rot_y),
    .rot_valid    (rot_valid),
    .rot_pair     (rot_pair),
    .rot_dir      (rot_dir),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock and cycle count. Inputs change and outputs are read at the falling
  // edge, so a value set while cycle == n is captured at the end of cycle n.
  int cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference state
  longint      sums [2][16];
  logic [15:0] table_cos [16];
  logic [15:0] table_sin [16];
  logic        table_negative [16];
  logic [47:0] expected [int];
  int          passed;
  int          failed;
  int          last_drain;
  int          rounding_ties;
  int          saturations;
  int          drains;
  int          rotations;
  int          same_cycle_reads;
  bit          protocol_error;

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed24(logic [23:0] value);
    return longint'($signed(value));
  endfunction

  // Divide by 2^15, round half to even, saturate to 24 bits
  function automatic logic [23:0] scale_result(longint total);
    longint quotient;
    longint remainder;
    quotient  = total >>> 15;
    remainder = total - quotient * 32768;
    if (remainder == 16384) begin
      rounding_ties++;
    end
    if (remainder > 16384 || (remainder == 16384 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 64'sd8388607) begin
      quotient = 64'sd8388607;
      saturations++;
    end
    if (quotient < -64'sd8388608) begin
      quotient = -64'sd8388608;
      saturations++;
    end
    return quotient[23:0];
  endfunction

  // Stimulus values
  function automatic logic [15:0] random_deviation();
    case ($urandom_range(7))
      0: return 16'hC000;
      1: return 16'h3FFF;
      2: return 16'h8000;
      3: return 16'h7FFF;
      4: return 16'(signed'(15'($urandom())));
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [23:0] random_entry();
    case ($urandom_range(9))
      0: return 24'h7FFFFF;
      1: return 24'h800000;
      2: return 24'h800001;
      3: return 24'h000000;
      4: return 24'hFFFFFF;
      5: return 24'(signed'(23'($urandom())));
      default: return 24'($urandom());
    endcase
  endfunction

  function automatic logic [15:0] random_magnitude();
    case ($urandom_range(9))
      0: return 16'h8000;
      1: return 16'h0000;
      2: return 16'h4000;
      3: return 16'h7FFF;
      4: return 16'hFFFF;
      default: return 16'($urandom_range(32768));
    endcase
  endfunction

  // Idle ports carry random data, so that nothing depends on it
  task automatic idle();
    acc_col      = {$urandom(), $urandom()};
    acc_row      = 16'($urandom());
    acc_ctrl     = {2'b00, 1'($urandom()), 1'b0, 2'($urandom())};
    rot_cs_cos   = 16'($urandom());
    rot_cs_sin   = 16'($urandom());
    rot_cs_neg   = 1'($urandom());
    rot_cs_valid = 1'b0;
    rot_cs_pair  = 4'($urandom());
    rot_x        = 24'($urandom());
    rot_y        = 24'($urandom());
    rot_valid    = 1'b0;
    rot_pair     = 4'($urandom());
    rot_dir      = 1'($urandom());
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle();
  endtask

  // The expected drain holds every product accepted up to this cycle
  task automatic expect_drain(bit drained_set);
    if (!protocol_error && cycle - last_drain < DRAIN_SPACING) begin
      $error("bench: drain at cycle %0d only %0d cycles after the last", cycle, cycle - last_drain);
    end
    for (int element = 0; element < 16; element++) begin
      expected[cycle + DRAIN_LATENCY + element] = 48'(sums[drained_set][element]);
    end
    last_drain = cycle;
    drains++;
  endtask

  task automatic accumulate(bit set, logic [1:0] row, bit first, bit drain);
    logic [15:0] lanes [4];
    logic [15:0] element;
    for (int column = 0; column < 4; column++) begin
      lanes[column] = random_deviation();
    end
    element  = random_deviation();
    acc_col  = {lanes[3], lanes[2], lanes[1], lanes[0]};
    acc_row  = element;
    acc_ctrl = {drain, first, set, 1'b1, row};
    for (int column = 0; column < 4; column++) begin
      longint product;
      product = signed16(element) * signed16(lanes[column]);
      if (first) begin
        sums[set][4*row + column] = product;
      end else begin
        sums[set][4*row + column] += product;
      end
    end
    if (drain) begin
      expect_drain(~set);
    end
  endtask

  task automatic drain_only(bit set);
    acc_ctrl = {1'b1, 1'b0, set, 1'b0, 2'($urandom())};
    expect_drain(~set);
  endtask

  // Call before write_table in the same cycle: a read sees the old entry
  task automatic rotate(logic [3:0] pair, logic [23:0] x, logic [23:0] y, bit direction);
    longint cosine;
    longint sine;
    longint x_total;
    longint y_total;
    cosine = longint'(table_cos[pair]);
    sine   = table_negative[pair] ? -longint'(table_sin[pair]) : longint'(table_sin[pair]);
    if (!direction) begin
      x_total = cosine * signed24(x) - sine * signed24(y);
      y_total = sine * signed24(x) + cosine * signed24(y);
    end else begin
      x_total = cosine * signed24(x) + sine * signed24(y);
      y_total = -sine * signed24(x) + cosine * signed24(y);
    end
    rot_x     = x;
    rot_y     = y;
    rot_pair  = pair;
    rot_dir   = direction;
    rot_valid = 1'b1;
    expected[cycle + ROTATE_LATENCY] = {scale_result(y_total), scale_result(x_total)};
    rotations++;
  endtask

  task automatic write_table(logic [3:0] pair, logic [15:0] cosine, logic [15:0] sine, bit negative);
    rot_cs_cos           = cosine;
    rot_cs_sin           = sine;
    rot_cs_neg           = negative;
    rot_cs_pair          = pair;
    rot_cs_valid         = 1'b1;
    table_cos[pair]      = cosine;
    table_sin[pair]      = sine;
    table_negative[pair] = negative;
  endtask

  // Output check
  always @(negedge clk) begin
    if (rst_n) begin
      if (expected.exists(cycle)) begin
        if (out_valid === 1'b1 && out_data === expected[cycle]) begin
          passed++;
        end else begin
          failed++;
          $error("cycle %0d: out_valid %b out_data %h, expected %h", cycle, out_valid, out_data, expected[cycle]);
        end
        expected.delete(cycle);
      end else if (out_valid !== 1'b0) begin
        failed++;
        $error("cycle %0d: out_valid %b with no result due", cycle, out_valid);
      end
      if (scan_out !== 2'b00) begin
        failed++;
        $error("cycle %0d: scan_out %b outside scan", cycle, scan_out);
      end
    end
  end

  // Accumulation scenarios
  task automatic accumulate_block(bit set, int pixels, bit drain_other, int gap_percent, bit shuffle);
    bit started [4];
    bit drain_pending;
    started       = '{default: 1'b0};
    drain_pending = drain_other;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      logic [1:0] order [4];
      for (int row = 0; row < 4; row++) begin
        order[row] = 2'(row);
      end
      if (shuffle) begin
        order.shuffle();
      end
      for (int slot = 0; slot < 4; slot++) begin
        while (!drain_pending && $urandom_range(99) < gap_percent) begin
          next_cycle();
        end
        accumulate(set, order[slot], !started[order[slot]], drain_pending);
        started[order[slot]] = 1'b1;
        drain_pending        = 1'b0;
        next_cycle();
      end
    end
  endtask

  task automatic accumulation_phase(int blocks, int pixels_least, int pixels_most, int gap_percent, bit shuffle, bit drain_last);
    bit set;
    set = 1'($urandom());
    // Neither set may take a product while the last drain still reads it
    while (cycle - last_drain < DRAIN_SPACING) begin
      next_cycle();
    end
    for (int block = 0; block < blocks; block++) begin
      accumulate_block(set, $urandom_range(pixels_most, pixels_least), block > 0, gap_percent, shuffle);
      set = ~set;
    end
    if (drain_last) begin
      while (cycle - last_drain < DRAIN_SPACING) begin
        next_cycle();
      end
      drain_only(set);
      next_cycle();
    end
  endtask

  // Rotation scenarios
  task automatic fill_table();
    for (int pair = 0; pair < 16; pair++) begin
      write_table(4'(pair), random_magnitude(), random_magnitude(), 1'($urandom()));
      next_cycle();
    end
  endtask

  task automatic rotation_phase(int count, int gap_percent, int write_percent);
    for (int index = 0; index < count; index++) begin
      while ($urandom_range(99) < gap_percent) begin
        next_cycle();
      end
      rotate(4'($urandom()), random_entry(), random_entry(), 1'($urandom()));
      if ($urandom_range(99) < write_percent) begin
        write_table(4'($urandom()), random_magnitude(), random_magnitude(), 1'($urandom()));
        if (rot_pair == rot_cs_pair) begin
          same_cycle_reads++;
        end
      end
      next_cycle();
    end
  endtask

  task automatic wait_idle();
    while (expected.size() > 0) begin
      next_cycle();
    end
    repeat (3) next_cycle();
  endtask

  // A table write and a rotation read of one entry in the same cycle, then
  // the read in the next cycle that sees the new value
  task automatic table_hazard();
    for (int trial = 0; trial < 8; trial++) begin
      logic [3:0] pair;
      pair = 4'($urandom());
      rotate(pair, random_entry(), random_entry(), 1'($urandom()));
      write_table(pair, random_magnitude(), random_magnitude(), 1'($urandom()));
      same_cycle_reads++;
      next_cycle();
      rotate(pair, random_entry(), random_entry(), 1'($urandom()));
      next_cycle();
    end
  endtask

  // Rounding ties and saturation on purpose
  task automatic rounding_cases();
    write_table(4'd0, 16'h4000, 16'h0000, 1'b0);
    next_cycle();
    write_table(4'd1, 16'h8000, 16'h4000, 1'b1);
    next_cycle();
    write_table(4'd2, 16'h8000, 16'h8000, 1'b0);
    next_cycle();
    write_table(4'd3, 16'hFFFF, 16'hFFFF, 1'b1);
    next_cycle();
    for (int index = 0; index < 200; index++) begin
      rotate(4'($urandom_range(3)), random_entry(), random_entry(), 1'($urandom()));
      next_cycle();
    end
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    repeat (length) next_cycle();
    expected.delete();
    last_drain = -DRAIN_SPACING;
    rst_n = 1'b1;
  endtask

  // Sequence
  initial begin
    int seed;
    string error_case;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    protocol_error = $value$plusargs("protocol_error=%s", error_case);

    passed           = 0;
    failed           = 0;
    rounding_ties    = 0;
    saturations      = 0;
    drains           = 0;
    rotations        = 0;
    same_cycle_reads = 0;
    last_drain       = -DRAIN_SPACING;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = 2'b00;
    rst_n            = 1'b0;
    idle();
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    fill_table();

    // Back-to-back blocks of four pixels put drains exactly 16 cycles apart
    accumulation_phase(6, 4, 4, 0, 1'b0, 1'b1);
    // Longer blocks with idle cycles and rows in any order
    accumulation_phase(8, 4, 12, 20, 1'b1, 1'b1);
    // Full 128-pixel blocks
    accumulation_phase(3, 128, 128, 5, 1'b0, 1'b1);

    // Rotation may start once its first result falls after the last drained sum
    while (cycle - last_drain <= DRAIN_SPACING) begin
      next_cycle();
    end
    rotation_phase(600, 0, 0);
    rotation_phase(600, 30, 25);
    table_hazard();
    rounding_cases();
    wait_idle();

    // A drain pulse in the cycle of the last rotation input
    fill_table();
    rotation_phase(20, 0, 0);
    while (cycle - last_drain < DRAIN_SPACING) begin
      next_cycle();
    end
    rotate(4'($urandom()), random_entry(), random_entry(), 1'($urandom()));
    drain_only(1'($urandom()));
    next_cycle();
    wait_idle();

    // Reset in the middle of a drain and of a rotation burst
    accumulation_phase(3, 4, 6, 10, 1'b0, 1'b1);
    repeat (4) next_cycle();
    apply_reset(2);
    repeat (2) next_cycle();
    accumulation_phase(4, 4, 8, 10, 1'b1, 1'b1);
    wait_idle();
    fill_table();
    rotation_phase(50, 10, 10);
    apply_reset(1);
    fill_table();
    rotation_phase(200, 10, 10);
    accumulation_phase(2, 4, 4, 0, 1'b0, 1'b0);
    wait_idle();

    // Protocol errors that the tile's assertions must catch
    if (protocol_error) begin
      $display("pca_tile_unit_tb: driving protocol error %s", error_case);
      if (error_case == "drain_spacing") begin
        drain_only(1'b0);
        repeat (8) next_cycle();
        drain_only(1'b1);
        next_cycle();
      end else if (error_case == "rotate_in_drain") begin
        drain_only(1'b0);
        repeat (6) next_cycle();
        rotate(4'd0, 24'd1, 24'd2, 1'b0);
        next_cycle();
      end else begin
        $fatal(1, "unknown protocol error case %s", error_case);
      end
      repeat (30) next_cycle();
    end

    $display("pca_tile_unit_tb: %0d drains, %0d rotations, %0d rounding ties, %0d saturated results, %0d same-cycle table reads",
             drains, rotations, rounding_ties, saturations, same_cycle_reads);
    if (expected.size() != 0) begin
      failed += expected.size();
      $error("%0d expected results never came", expected.size());
    end
    $display("pca_tile_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pca_tile_unit_tb failed");
    end
    $finish;
  end

endmodule
