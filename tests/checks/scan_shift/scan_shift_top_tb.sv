`timescale 1ns/1ps

// Scan shift through the nine chains of the top, tile segments included
module scan_shift_top_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;
  localparam int PATTERN_BITS = 256;

  // Both clocks share one waveform in shift mode
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              pix_tready;
  logic [63:0]       res_tdata;
  logic              res_tvalid;
  logic              res_tlast;
  logic              ring_sdo;

  pca_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pix_tdata    (64'd0),
    .pix_tvalid   (1'b0),
    .pix_tuser    (1'b0),
    .pix_tready   (pix_tready),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tready   (1'b0),
    .ring_clk     (clk),
    .ring_rst_n   (1'b1),
    .ring_sdi     (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_sdo     (ring_sdo),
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
