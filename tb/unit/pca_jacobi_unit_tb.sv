// Unit testbench of pca_jacobi with behavioural banks, the real tiles and the real angle pipeline
`timescale 1ns / 1ps

module pca_jacobi_unit_tb;

  localparam int BANKS   = 8;
  localparam int PORTS   = 16;
  localparam int WORDS   = 256;
  localparam int TIMEOUT = 200000;

  // Clock and cycle count. Inputs change and outputs are read at the falling
  // edge, so a value set while cycle == n is captured at the end of cycle n.
  logic clk;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test
  logic              rst_n;
  logic              start;
  logic              done;
  logic [15:0]       bank_read;
  logic [15:0]       bank_write;
  logic [15:0][7:0]  bank_addr;
  logic [15:0][31:0] bank_wdata;
  logic [15:0][31:0] bank_rdata;
  logic [3:0][23:0]  tile_rot_x;
  logic [3:0][23:0]  tile_rot_y;
  logic [3:0]        tile_rot_valid;
  logic [3:0][3:0]   tile_rot_pair;
  logic [3:0]        tile_rot_dir;
  logic [3:0][47:0]  tile_out_data;
  logic [3:0]        tile_out_valid;
  logic              cs_valid;
  logic [3:0]        cs_pair;
  logic [15:0]       cs_cos;
  logic [15:0]       cs_sin;
  logic              cs_neg;
  logic [7:0]        angle_latency;
  logic [7:0]        rotate_latency;

  pca_jacobi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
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
    .angle_latency  (angle_latency),
    .rotate_latency (rotate_latency)
  );

  // Tiles
  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [1:0] scan_out;

    pca_tile u_tile (
      .clk          (clk),
      .rst_n        (rst_n),
      .acc_col      (64'd0),
      .acc_row      (16'd0),
      .acc_ctrl     (6'd0),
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
      .out_valid    (tile_out_valid[t]),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (2'b00),
      .scan_out     (scan_out)
    );
  end

  // Banks: pin register at edge -1, SRAM at edge 0, capture register at edge 1
  logic [31:0]       memory [BANKS][WORDS];
  logic [15:0]       pin_read;
  logic [15:0]       pin_write;
  logic [15:0][7:0]  pin_addr;
  logic [15:0][31:0] pin_wdata;
  logic [15:0][31:0] sram_out;
  logic [15:0]       sampled;
  logic [15:0][31:0] capture;
  int                port_faults;

  always @(posedge clk) begin
    pin_read  <= bank_read;
    pin_write <= bank_write;
    pin_addr  <= bank_addr;
    pin_wdata <= bank_wdata;
    sampled   <= pin_read;
    for (int port = 0; port < PORTS; port++) begin
      if (pin_read[port]) begin
        sram_out[port] <= memory[port/2][pin_addr[port]];
      end
      if (pin_write[port]) begin
        memory[port/2][pin_addr[port]] <= pin_wdata[port];
      end
      if (sampled[port]) begin
        capture[port] <= sram_out[port];
      end
    end
  end

  assign bank_rdata = capture;

  // The macro has no conflict handling, so the bench counts every conflict at its pins
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (pin_read[port] && pin_write[port]) begin
          $display("cycle %0d: bank %0d port %0d reads and writes", cycle, port / 2, port % 2);
          port_faults++;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if ((pin_read[2*bank] || pin_write[2*bank]) && (pin_read[2*bank+1] || pin_write[2*bank+1])
            && pin_addr[2*bank] == pin_addr[2*bank+1]) begin
          $display("cycle %0d: bank %0d both ports at address %0d", cycle, bank, pin_addr[2*bank]);
          port_faults++;
        end
      end
    end
  end

  // Step lengths from the broadcast of slot 0, which comes at the same cycle of every step
  int first_broadcast;
  int last_broadcast;
  int broadcasts;
  int step_faults;
  int step_cycles;

  always @(negedge clk) begin
    if (rst_n && cs_valid && cs_pair == 4'd0) begin
      if (broadcasts > 0 && cycle - last_broadcast != step_cycles) begin
        $display("cycle %0d: step %0d took %0d cycles, expected %0d", cycle, broadcasts,
                 cycle - last_broadcast, step_cycles);
        step_faults++;
      end
      if (broadcasts == 0) begin
        first_broadcast = cycle;
      end
      last_broadcast = cycle;
      broadcasts++;
    end
  end

  // Test
  logic [31:0] start_image [BANKS*WORDS];
  logic [31:0] final_image [BANKS*WORDS];
  logic [31:0] figures [5];
  string       case_folder;
  int          start_cycle;
  int          done_cycle;
  int          data_faults;
  int          faults;

  task automatic check_figure(string name, int got, int expected);
    if (got != expected) begin
      $display("FAIL %s: %0d, expected %0d", name, got, expected);
      faults++;
    end else begin
      $display("%s: %0d", name, got);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/jacobi/random";
    end
    $readmemh({case_folder, "/start.hex"}, start_image);
    $readmemh({case_folder, "/final.hex"}, final_image);
    $readmemh({case_folder, "/figures.hex"}, figures);
    step_cycles = int'(figures[1]);

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[bank][word] = start_image[WORDS*bank + word];
      end
    end

    // Reset
    cycle           = 0;
    rst_n           = 1'b0;
    start           = 1'b0;
    port_faults     = 0;
    step_faults     = 0;
    data_faults     = 0;
    faults          = 0;
    broadcasts      = 0;
    pin_read        = '0;
    pin_write       = '0;
    sampled         = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // One whole decomposition
    start       = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done && cycle - start_cycle < TIMEOUT) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    repeat (10) @(negedge clk);

    // Results against the model
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (memory[bank][word] !== final_image[WORDS*bank + word]) begin
          if (data_faults < 10) begin
            $display("FAIL bank %0d word %0d: %08h, expected %08h", bank, word,
                     memory[bank][word], final_image[WORDS*bank + word]);
          end
          data_faults++;
        end
      end
    end

    check_figure("jacobi_cycles", done_cycle - start_cycle, int'(figures[0]));
    check_figure("steps", broadcasts, int'(figures[2]));
    check_figure("angle_latency", int'(angle_latency), int'(figures[3]));
    check_figure("rotate_latency", int'(rotate_latency), int'(figures[4]));
    check_figure("step length faults", step_faults, 0);
    check_figure("bank port faults", port_faults, 0);
    check_figure("words differing from the model", data_faults, 0);

    if (faults == 0) begin
      $display("PASS %s", case_folder);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d checks failed", case_folder, faults);
    end
  end

endmodule
