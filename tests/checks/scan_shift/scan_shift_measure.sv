`timescale 1ns/1ps

// Drives a random pattern into every chain and finds the delay at which each
// chain's output repeats it. Inputs change and outputs are sampled on the
// falling edge, so a bit applied before rising edge t shows at the output
// before rising edge t + length.
module scan_shift_measure #(
  parameter int CHAINS = 1,
  parameter int PATTERN_BITS = 256
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  int               max_length;
  int               cycles;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] seen [];

  function automatic bit repeats(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (applied[cycle - delay][chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int found;
    bit inverted;

    scan_in = '0;
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("SCAN FAIL no +max_length given");
      $fatal(1, "no +max_length");
    end
    cycles = max_length + PATTERN_BITS;
    applied = new[cycles];
    seen = new[cycles];

    // Shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[cycle][chain] = 1'($urandom);
      end
      scan_in = applied[cycle];
    end

    // Delay of each chain, in either polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      inverted = 1'b0;
      for (int delay = 1; delay <= max_length && found == 0; delay++) begin
        if (repeats(chain, delay, 1'b0)) begin
          found = delay;
        end else if (repeats(chain, delay, 1'b1)) begin
          found = delay;
          inverted = 1'b1;
        end
      end
      if (found != 0) begin
        $display("SCAN chain %0d length %0d%s", chain, found, inverted ? " inverted" : "");
      end else begin
        $display("SCAN chain %0d length none within %0d cycles", chain, max_length);
      end
    end
    $display("SCAN DONE %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
