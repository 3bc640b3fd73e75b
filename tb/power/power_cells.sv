// Integrated clock gate of the kit for the activity simulation, which its Liberty
// cannot model (latch open while CLK is low, test enable ORed in front of it)
// verilator tracing_off
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
