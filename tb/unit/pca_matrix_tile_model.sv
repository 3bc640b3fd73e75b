// Behavioural tile for the matrix unit bench: drain and rotation at the tile's port latencies
module pca_matrix_tile_model #(
  parameter int DRAIN_LATENCY  = 5,
  parameter int ROTATE_LATENCY = 4
) (
  input  logic        clk,
  input  logic        drain,
  input  logic [15:0][47:0] drain_sums,
  input  logic [15:0] rot_cs_cos,
  input  logic [15:0] rot_cs_sin,
  input  logic        rot_cs_neg,
  input  logic        rot_cs_valid,
  input  logic [3:0]  rot_cs_pair,
  input  logic [23:0] rot_x,
  input  logic [23:0] rot_y,
  input  logic        rot_valid,
  input  logic [3:0]  rot_pair,
  input  logic        rot_dir,
  output logic [47:0] out_data,
  output logic        out_valid
);

  // Drain: the sums of a pulse in cycle k leave in cycles k + DRAIN_LATENCY onwards
  logic [15:0][47:0] held;
  int     drain_timer = -1;

  // Rotation: port register, table, ROTATE_LATENCY - 2 stages and the output register
  logic        cs_valid_q = 1'b0;
  logic [3:0]  cs_pair_q;
  logic [32:0] cs_q;
  logic [32:0] cs_table [16];
  logic        rotate_q = 1'b0;
  logic [23:0] x_q;
  logic [23:0] y_q;
  logic [3:0]  pair_q;
  logic        dir_q;
  logic [47:0] result_pipe [ROTATE_LATENCY];
  logic        valid_pipe [ROTATE_LATENCY];

  function automatic longint round_saturate(input longint value);
    longint quotient;
    longint remainder;
    quotient  = value >>> 15;
    remainder = value & 64'h7fff;
    if (remainder > 64'h4000 || (remainder == 64'h4000 && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient > 64'sd8388607) begin
      quotient = 64'sd8388607;
    end
    if (quotient < -64'sd8388608) begin
      quotient = -64'sd8388608;
    end
    return quotient;
  endfunction

  function automatic logic [47:0] rotate(input logic [32:0] entry, input logic [23:0] x, input logic [23:0] y,
                                         input logic dir);
    longint c;
    longint s;
    longint xs;
    longint ys;
    longint x_new;
    longint y_new;
    c  = longint'(entry[15:0]);
    s  = entry[32] ? -longint'(entry[31:16]) : longint'(entry[31:16]);
    xs = longint'(signed'(x));
    ys = longint'(signed'(y));
    if (!dir) begin
      x_new = round_saturate(c * xs - s * ys);
      y_new = round_saturate(s * xs + c * ys);
    end else begin
      x_new = round_saturate(c * xs + s * ys);
      y_new = round_saturate(c * ys - s * xs);
    end
    return {y_new[23:0], x_new[23:0]};
  endfunction

  initial begin
    out_valid = 1'b0;
    for (int i = 0; i < ROTATE_LATENCY; i++) begin
      valid_pipe[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cs_valid_q <= rot_cs_valid;
    cs_pair_q  <= rot_cs_pair;
    cs_q       <= {rot_cs_neg, rot_cs_sin, rot_cs_cos};
    if (cs_valid_q) begin
      cs_table[cs_pair_q] <= cs_q;
    end

    rotate_q <= rot_valid;
    x_q      <= rot_x;
    y_q      <= rot_y;
    pair_q   <= rot_pair;
    dir_q    <= rot_dir;

    valid_pipe[1]  <= rotate_q;
    result_pipe[1] <= rotate(cs_table[pair_q], x_q, y_q, dir_q);
    for (int i = 2; i <= ROTATE_LATENCY - 2; i++) begin
      valid_pipe[i]  <= valid_pipe[i-1];
      result_pipe[i] <= result_pipe[i-1];
    end

    if (drain) begin
      held        <= drain_sums;
      drain_timer <= 1;
    end else if (drain_timer >= 0 && drain_timer < DRAIN_LATENCY + 15) begin
      drain_timer <= drain_timer + 1;
    end else begin
      drain_timer <= -1;
    end

    if (drain_timer >= DRAIN_LATENCY - 1 && drain_timer < DRAIN_LATENCY + 15) begin
      out_valid <= 1'b1;
      out_data  <= held[drain_timer - DRAIN_LATENCY + 1];
    end else begin
      out_valid <= valid_pipe[ROTATE_LATENCY-2];
      out_data  <= result_pipe[ROTATE_LATENCY-2];
    end
  end

endmodule
