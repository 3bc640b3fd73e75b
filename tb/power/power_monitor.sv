// Activity windows of the power measurement and the SRAM edge counts by Liberty state
// verilator tracing_off

package power_window_pkg;

  localparam int IDLE = 0;
  localparam int ACCUMULATION = 1;
  localparam int DECOMPOSITION = 2;
  localparam int OUTPUT = 3;
  localparam int RESET = 4;
  localparam int WINDOWS = 5;

  int window = RESET;

  function automatic string window_name(input int index);
    case (index)
      IDLE: return "idle";
      ACCUMULATION: return "accumulation";
      DECOMPOSITION: return "decomposition";
      OUTPUT: return "output";
      default: return "reset";
    endcase
  endfunction

endpackage

// Bound into pca_top. A frame is open from its first accepted beat (pix_tuser) to
// its last accepted result beat, or until a core reset. Inside a frame the matrix
// unit's phase register tells accumulation, decomposition (settle, normalize,
// decompose) and output apart.
module power_phase_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       pix_tvalid,
  input logic       pix_tready,
  input logic       pix_tuser,
  input logic       res_tvalid,
  input logic       res_tready,
  input logic       res_tlast,
  input logic [2:0] matrix_phase
);

  import power_window_pkg::*;

  // The simulation harness switches its activity file on each change
  import "DPI-C" function void power_window_change(input int window);

  localparam logic [2:0] PHASE_ACCUMULATE = 3'd0;
  localparam logic [2:0] PHASE_STREAM = 3'd4;

  logic   frame_open = 1'b0;
  longint cycles [WINDOWS];
  int     frames = 0;

  initial begin
    for (int index = 0; index < WINDOWS; index++) begin
      cycles[index] = 0;
    end
    power_window_change(RESET);
  end

  function automatic int next_window(input logic open);
    if (rst_n !== 1'b1) begin
      return RESET;
    end
    if (!open) begin
      return IDLE;
    end
    if (matrix_phase == PHASE_ACCUMULATE) begin
      return ACCUMULATION;
    end
    if (matrix_phase == PHASE_STREAM) begin
      return OUTPUT;
    end
    return DECOMPOSITION;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    logic open;
    int   following;
    open = frame_open;
    if (rst_n !== 1'b1) begin
      open = 1'b0;
    end else if (!open && pix_tvalid === 1'b1 && pix_tready === 1'b1 && pix_tuser === 1'b1) begin
      open = 1'b1;
      frames++;
    end else if (open && res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1) begin
      open = 1'b0;
    end
    frame_open <= open;
    if (clk === 1'b1) begin
      cycles[window]++;
    end
    following = next_window(open);
    if (following != window) begin
      window = following;
      power_window_change(following);
    end
  end

  // The phase register settles one cycle after the edge that changes it
  always @(matrix_phase) begin
    int following;
    following = next_window(frame_open);
    if (following != window) begin
      window = following;
      power_window_change(following);
    end
  end

  final begin
    string path;
    int    handle;
    if ($value$plusargs("power_counts=%s", path)) begin
      handle = $fopen(path, "a");
      for (int index = 0; index < WINDOWS; index++) begin
        $fdisplay(handle, "WINDOW %s cycles %0d", window_name(index), cycles[index]);
      end
      $fdisplay(handle, "FRAMES %0d", frames);
      $fclose(handle);
    end
  end

endmodule

// Bound into each SRAM macro: rising clock edges of every port by the state of its
// enables at the edge (men, wen, ren as a three-bit index) and by window
module power_sram_count #(
  parameter int PORTS = 1
) (
  input logic [PORTS-1:0] clk,
  input logic [PORTS-1:0] men,
  input logic [PORTS-1:0] wen,
  input logic [PORTS-1:0] ren
);

  import power_window_pkg::*;

  longint edges [PORTS][WINDOWS][8];
  longint unknown [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      unknown[port] = 0;
      for (int index = 0; index < WINDOWS; index++) begin
        for (int state = 0; state < 8; state++) begin
          edges[port][index][state] = 0;
        end
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always @(posedge clk[port]) begin
      if ($isunknown({men[port], wen[port], ren[port]})) begin
        unknown[port]++;
      end else begin
        edges[port][window][{men[port], wen[port], ren[port]}]++;
      end
    end
  end

  final begin
    string path;
    int    handle;
    if ($value$plusargs("power_counts=%s", path)) begin
      handle = $fopen(path, "a");
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < WINDOWS; index++) begin
          $fwrite(handle, "SRAM %m %s %s", port == 0 ? "A" : "B", window_name(index));
          for (int state = 0; state < 8; state++) begin
            $fwrite(handle, " %0d", edges[port][index][state]);
          end
          $fwrite(handle, "\n");
        end
        $fdisplay(handle, "SRAM_UNKNOWN %m %s %0d", port == 0 ? "A" : "B", unknown[port]);
      end
      $fclose(handle);
    end
  end

endmodule
