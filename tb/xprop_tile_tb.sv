`timescale 1ns/1ps

// Four-state check: the tile's control output is known from the end of reset on
module xprop_tile_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real RESET_NS = 160.0;
  localparam int IDLE_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] out_data;
  logic        out_valid;
  logic [1:0]  scan_out;

  pca_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .acc_col      (64'd0),
    .acc_row      (16'd0),
    .acc_ctrl     (6'd0),
    .rot_cs_cos   (16'd0),
    .rot_cs_sin   (16'd0),
    .rot_cs_neg   (1'b0),
    .rot_cs_valid (1'b0),
    .rot_cs_pair  (4'd0),
    .rot_x        (24'd0),
    .rot_y        (24'd0),
    .rot_valid    (1'b0),
    .rot_pair     (4'd0),
    .rot_dir      (1'b0),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Reset for its minimum length, then idle cycles sampled mid-cycle
  int unknown_cycles = 0;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(out_valid)) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("XPROP unknown out_valid=%b at %0.1f ns, cycle %0d after reset", out_valid, $realtime, cycle);
        end
      end
    end

    if (unknown_cycles != 0) begin
      $display("XPROP FAIL out_valid unknown in %0d of %0d cycles", unknown_cycles, IDLE_CYCLES);
      $error("control output unknown after reset");
    end else begin
      $display("XPROP PASS out_valid known in all %0d cycles", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
