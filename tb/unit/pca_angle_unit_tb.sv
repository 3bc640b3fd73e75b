// Unit testbench of the angle pipeline against the model's vectors
module pca_angle_unit_tb;

  // Edges from the input register's edge to the broadcast register's
  localparam int LATENCY     = 18;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_REPORTS = 20;

  bit          clk;
  logic        rst_n = 1'b1;
  logic        in_valid;
  logic [3:0]  in_pair;
  logic [23:0] in_app;
  logic [23:0] in_aqq;
  logic [23:0] in_apq;
  logic        cs_valid;
  logic [3:0]  cs_pair;
  logic [15:0] cs_cos;
  logic [15:0] cs_sin;
  logic        cs_neg;

  pca_angle dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_pair  (in_pair),
    .in_app   (in_app),
    .in_aqq   (in_aqq),
    .in_apq   (in_apq),
    .cs_valid (cs_valid),
    .cs_pair  (cs_pair),
    .cs_cos   (cs_cos),
    .cs_sin   (cs_sin),
    .cs_neg   (cs_neg)
  );

  // Vector word: a_pp, a_qq, a_pq, cos, sin, neg. A word of all ones ends the list.
  logic [107:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Expected pair, cos, sin and neg in order, with the edge after which each must appear
  logic [36:0] expected [$];
  int          expected_edge [$];
  int          edge_count;
  int          checked;
  int          errors;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH at edge %0d: %s", edge_count, text);
    end
  endtask

  // Output check, half a cycle after each edge
  task automatic check();
    if (!rst_n) begin
      if (cs_valid !== 1'b0) begin
        report("cs_valid set during reset");
      end
    end else if (cs_valid === 1'b1) begin
      if (expected.size() == 0) begin
        report("cs_valid with no pair in flight");
      end else begin
        logic [36:0] want;
        int          want_edge;
        want      = expected.pop_front();
        want_edge = expected_edge.pop_front();
        checked++;
        if (edge_count != want_edge) begin
          report($sformatf("result after edge %0d, expected after edge %0d", edge_count, want_edge));
        end
        if ({cs_pair, cs_cos, cs_sin, cs_neg} !== want) begin
          report($sformatf("pair %0d cos %04h sin %04h neg %b, expected pair %0d cos %04h sin %04h neg %b",
                           cs_pair, cs_cos, cs_sin, cs_neg, want[36:33], want[32:17], want[16:1], want[0]));
        end
      end
    end else if (cs_valid !== 1'b0) begin
      report("cs_valid unknown after reset");
    end else if (expected_edge.size() != 0 && expected_edge[0] <= edge_count) begin
      report($sformatf("no result for the pair expected after edge %0d", expected_edge[0]));
      void'(expected.pop_front());
      void'(expected_edge.pop_front());
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      check();
    end
  end

  // Drives one vector before the next edge
  task automatic drive(input logic [107:0] word, input logic [3:0] pair);
    if (word[3:1] != 3'd0) begin
      report($sformatf("malformed vector %h", word));
    end
    in_valid = 1'b1;
    in_pair  = pair;
    in_app   = word[107:84];
    in_aqq   = word[83:60];
    in_apq   = word[59:36];
    expected.push_back({pair, word[35:20], word[19:4], word[0]});
    expected_edge.push_back(edge_count + 1 + LATENCY);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_pair  = 4'hx;
    in_app   = 24'hxxxxxx;
    in_aqq   = 24'hxxxxxx;
    in_apq   = 24'hxxxxxx;
  endtask

  initial begin
    string path;
    int    gap;

    edge_count = 0;
    checked    = 0;
    errors     = 0;
    idle();
    #1;
    rst_n = 1'b0;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/angle/vectors.hex";
    end
    $readmemh(path, vectors);
    vector_count = -1;
    for (int index = 0; index < MAX_VECTORS; index++) begin
      if (vectors[index] === {108{1'b1}}) begin
        vector_count = index;
        break;
      end
    end
    if (vector_count <= 0) begin
      $display("BENCH FAIL: no vectors read from %s", path);
      $error("no vectors");
      $finish;
    end
    $display("%0d vectors from %s", vector_count, path);

    // Reset, released away from the clock edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every vector back to back
    for (int index = 0; index < vector_count; index++) begin
      @(negedge clk);
      drive(vectors[index], 4'(index));
    end
    @(negedge clk);
    idle();

    // Again with gaps of up to three cycles
    gap = 1;
    for (int index = 0; index < vector_count; index++) begin
      @(negedge clk);
      gap = (gap * 5 + 3) % 11;
      if (gap > 7) begin
        idle();
        repeat (gap - 7) @(negedge clk);
      end
      drive(vectors[vector_count - 1 - index], 4'(index * 7));
    end
    @(negedge clk);
    idle();

    repeat (LATENCY + 2) @(negedge clk);

    // Reset in mid-traffic drops the pairs in flight, and a pair right after it passes.
    // The reset moves away from the negative edge, where the outputs are checked.
    for (int index = 0; index < 10; index++) begin
      @(negedge clk);
      drive(vectors[index], 4'(index));
    end
    @(negedge clk);
    idle();
    #1;
    rst_n = 1'b0;
    expected.delete();
    expected_edge.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    drive(vectors[vector_count - 1], 4'hf);
    @(negedge clk);
    idle();

    // Drain
    repeat (LATENCY + 4) @(negedge clk);

    if (expected.size() != 0) begin
      report($sformatf("%0d results missing at the end", expected.size()));
    end
    if (checked != 2 * vector_count + 1) begin
      report($sformatf("%0d results checked, expected %0d", checked, 2 * vector_count + 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS: %0d results checked", checked);
    end else begin
      $display("BENCH FAIL: %0d errors in %0d results", errors, checked);
      $error("angle pipeline differs from the model");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10 * (4 * MAX_VECTORS + 200));
    $display("BENCH FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
