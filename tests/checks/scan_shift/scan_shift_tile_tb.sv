`timescale 1ns/1ps

// Scan shift through both chains of the tile, measuring each chain's length
module scan_shift_tile_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [47:0]       out_data;
  logic              out_valid;

  pca_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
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
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  scan_shift_measure #(.CHAINS(CHAINS), .PATTERN_BITS(PATTERN_BITS)) u_measure (
    .clk      (clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
