// Clock gate enables against the activity of the registers under each gate

// Every check below is bound to the module that holds its gate, or to pca_matrix for
// the phase windows. None is bound to pca_top: the gate-level and mutant runs of the
// same bench read pca_top as a flat netlist without these signals, while a bind to a
// module that such a netlist lacks is ignored.

// Angle pipeline: input, stage and broadcast gates
module pca_angle_gate_checks #(
  parameter int LAST = 17
) (
  input logic          clk,
  input logic          rst_n,
  input logic          in_valid,
  input logic [LAST:0] valid,
  input logic          cs_valid,
  input logic          input_clock_enable,
  input logic          angle_clock_enable,
  input logic          broadcast_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // Input register
  a_input_load: assert property (@(posedge clk) disable iff (!started) in_valid |-> input_clock_enable)
    else $error("angle input gate closed for a pair");

  a_input_idle: assert property (@(posedge clk) disable iff (!started) !in_valid |-> !input_clock_enable)
    else $error("angle input gate open without a pair");

  // Stages
  a_stage0_load: assert property (@(posedge clk) disable iff (!started) in_valid |-> angle_clock_enable)
    else $error("angle stages closed when stage 0 loads");

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_stage
    a_stage_load: assert property (@(posedge clk) disable iff (!started) valid[stage-1] |-> angle_clock_enable)
      else $error("angle stages closed when stage %0d loads", stage);
  end

  a_stage_trailing: assert property (@(posedge clk) disable iff (!started) valid[LAST] |-> angle_clock_enable)
    else $error("angle stages closed before valid[%0d] clears", LAST);

  a_stage_reset: assert property (@(posedge clk) !rst_n |-> angle_clock_enable)
    else $error("angle stages closed during the core reset");

  a_stage_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                 rst_n && (!in_valid && valid == '0) |-> !angle_clock_enable)
    else $error("angle stages open with no pair in flight");

  // Broadcast register
  a_broadcast_load: assert property (@(posedge clk) disable iff (!started) valid[LAST] |-> broadcast_clock_enable)
    else $error("broadcast gate closed when a pair leaves stage %0d", LAST);

  a_broadcast_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                     rst_n && (broadcast_clock_enable) |=> cs_valid)
    else $error("broadcast gate open without a broadcast");

endmodule

// Phase windows of the matrix side: angle pipeline, normalizer and drain tags
module pca_matrix_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] phase,
  input logic       angle_input_enable,
  input logic       angle_enable,
  input logic       broadcast_enable,
  input logic       control_enable,
  input logic [3:0] element_enable
);

  // Encoding of pca_matrix's phase
  localparam logic [2:0] ACCUMULATE = 3'd0;
  localparam logic [2:0] SETTLE     = 3'd1;
  localparam logic [2:0] NORMALIZE  = 3'd2;
  localparam logic [2:0] DECOMPOSE  = 3'd3;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // Angle pipeline
  a_angle_phase: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                  rst_n && (phase != DECOMPOSE) |-> !angle_input_enable && !angle_enable && !broadcast_enable)
    else $error("angle pipeline gate open in phase %0d", phase);

  // Normalizer counters
  a_normalizer_phase: assert property (@(posedge clk) disable iff (!started)
                                       rst_n && (control_enable) |-> phase == NORMALIZE)
    else $error("normalizer gate open in phase %0d", phase);

  // Drain element tags
  a_element_phase: assert property (@(posedge clk) disable iff (!started)
                                    rst_n && (element_enable != '0) |-> phase == ACCUMULATE || phase == SETTLE)
    else $error("drain element gate open in phase %0d", phase);

endmodule

// Accumulation delay stages, operand selects and closing flags
module pca_accum_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic [3:1] delay_valid,
  input logic       closing,
  input logic       accumulation_clock_enable,
  input logic       closing_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // Delay stages and selects
  a_delay1_load: assert property (@(posedge clk) disable iff (!started) running |-> accumulation_clock_enable)
    else $error("accumulation gate closed at a read issue");

  a_delay2_load: assert property (@(posedge clk) disable iff (!started) delay_valid[1] |-> accumulation_clock_enable)
    else $error("accumulation gate closed when delay2 loads");

  a_delay3_load: assert property (@(posedge clk) disable iff (!started) delay_valid[2] |-> accumulation_clock_enable)
    else $error("accumulation gate closed when delay3 and the selects load");

  a_accumulation_idle: assert property (@(posedge clk) disable iff (!started)
                                        rst_n && (!running && delay_valid[2:1] == '0) |-> !accumulation_clock_enable)
    else $error("accumulation gate open between blocks");

  // Closing and drain flags. The closing_* load happens in the cycle before closing rises.
  a_closing_load: assert property (@(posedge clk) disable iff (!started) rst_n && (closing) |-> $past(closing_clock_enable))
    else $error("closing gate closed at a slot end");

  a_drain_flags_load: assert property (@(posedge clk) disable iff (!started) closing |-> closing_clock_enable)
    else $error("closing gate closed when the drain flags load");

  a_closing_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                   rst_n && (closing_clock_enable && !closing) |=> closing)
    else $error("closing gate open without a slot end");

endmodule

// Ingest counter, frame copies, beat register and mean registers
module pca_ingest_gate_checks #(
  parameter int GROUPS = 8
) (
  input logic              clk,
  input logic              rst_n,
  input logic              pix_tvalid,
  input logic              pix_tready,
  input logic              pix_tuser,
  input logic              waiting,
  input logic              in_frame,
  input logic              frame_start,
  input logic              accum_done,
  input logic              frame_hold_means,
  input logic              ingest_clock_enable,
  input logic              beat_clock_enable,
  input logic [2:0]        beat_group,
  input logic [GROUPS-1:0] sum_clock_enable,
  input logic [GROUPS-1:0] mean_clock_enable
);

  logic       started = 1'b0;
  logic [3:0] cycles_out_of_reset;
  logic       taken;
  logic       after_accumulation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_out_of_reset <= '0;
    end else if (cycles_out_of_reset != 4'hf) begin
      cycles_out_of_reset <= cycles_out_of_reset + 4'd1;
    end
  end

  // A beat is taken by the frame that it opens or by the open frame
  assign taken = pix_tvalid && pix_tready && (in_frame || (waiting && pix_tuser));

  // From the end of a frame's accumulation until ingest waits for the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_accumulation <= 1'b0;
    end else if (accum_done) begin
      after_accumulation <= 1'b1;
    end else if (waiting) begin
      after_accumulation <= 1'b0;
    end
  end

  // Counter, block flags and frame copies
  a_ingest_beat: assert property (@(posedge clk) disable iff (!started) taken |-> ingest_clock_enable)
    else $error("ingest gate closed for a taken beat");

  a_ingest_frame_start: assert property (@(posedge clk) disable iff (!started) frame_start |-> ingest_clock_enable)
    else $error("ingest gate closed at a frame start");

  a_ingest_reset: assert property (@(posedge clk) !rst_n |-> ingest_clock_enable)
    else $error("ingest gate closed during the core reset");

  a_ingest_closed: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                    rst_n && (!waiting && !in_frame) |-> !ingest_clock_enable)
    else $error("ingest gate open while no frame is open");

  a_ingest_decompose: assert property (@(posedge clk) disable iff (!started)
                                       rst_n && (after_accumulation && !waiting) |-> !ingest_clock_enable)
    else $error("ingest gate open after the frame's accumulation");

  // Beat register
  a_beat_load: assert property (@(posedge clk) disable iff (!started) taken |-> beat_clock_enable)
    else $error("beat gate closed for a taken beat");

  a_beat_idle: assert property (@(posedge clk) disable iff (!started) rst_n && (!taken) |-> !beat_clock_enable)
    else $error("beat gate open without a taken beat");

  // Band sums. A taken beat of band group g is written in the next cycle, and group g's
  // sums load at the end of that cycle and at no other edge.
  for (genvar group = 0; group < GROUPS; group++) begin : g_sum
    a_sum_load: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                 rst_n && (taken && beat_group == 3'(group)) |=> sum_clock_enable[group])
      else $error("sum gate %0d closed for the write of its beat", group);

    a_sum_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                 rst_n && !(taken && beat_group == 3'(group)) |=> !sum_clock_enable[group])
      else $error("sum gate %0d open without a write of its beat", group);
  end

  // Means. Group g loads g + 1 cycles after accum_done, unless the frame holds its means.
  for (genvar group = 0; group < GROUPS; group++) begin : g_mean
    localparam int DELAY = group + 1;

    a_mean_load: assert property (@(posedge clk) disable iff (!started)
                                  rst_n && (cycles_out_of_reset > 4'(DELAY) && $past(accum_done, DELAY) && !frame_hold_means)
                                  |-> mean_clock_enable[group])
      else $error("mean gate %0d closed in its step of the mean load", group);

    a_mean_idle: assert property (@(posedge clk) disable iff (!started)
                                  rst_n && (mean_clock_enable[group]) |-> $past(accum_done, DELAY) && !frame_hold_means)
      else $error("mean gate %0d open outside its step of the mean load", group);

    a_mean_reset: assert property (@(posedge clk) !rst_n |-> mean_clock_enable[group])
      else $error("mean gate %0d closed during the core reset", group);
  end

endmodule

// Drain element tags, one gate a tile
module pca_drain_gate_checks #(
  parameter int TILES = 4
) (
  input logic             clk,
  input logic             rst_n,
  input logic [TILES-1:0] beat,
  input logic [TILES-1:0] stage_valid1,
  input logic [TILES-1:0] stage_valid2,
  input logic [TILES-1:0] element_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    a_element1_load: assert property (@(posedge clk) disable iff (!started) beat[t] |-> element_clock_enable[t])
      else $error("element gate %0d closed for a drained sum", t);

    a_element2_load: assert property (@(posedge clk) disable iff (!started) stage_valid1[t] |-> element_clock_enable[t])
      else $error("element gate %0d closed when stage 2 loads", t);

    a_element3_load: assert property (@(posedge clk) disable iff (!started) stage_valid2[t] |-> element_clock_enable[t])
      else $error("element gate %0d closed when stage 3 loads", t);

    a_element_reset: assert property (@(posedge clk) !rst_n |-> element_clock_enable[t])
      else $error("element gate %0d closed during the core reset", t);

    a_element_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                     rst_n && (element_clock_enable[t] && !stage_valid1[t] && !stage_valid2[t]) |=> stage_valid1[t])
      else $error("element gate %0d open without a drained sum", t);
  end

endmodule

// Normalizer counters and read tags
module pca_normalizer_gate_checks #(
  parameter int READ_LATENCY = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    start,
  input logic                    running,
  input logic [READ_LATENCY:0]   trace_pipe,
  input logic [READ_LATENCY:1]   tag_valid,
  input logic                    control_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  a_control_start: assert property (@(posedge clk) disable iff (!started) start |-> control_clock_enable)
    else $error("normalizer gate closed at the start pulse");

  a_control_running: assert property (@(posedge clk) disable iff (!started) running |-> control_clock_enable)
    else $error("normalizer gate closed while the steps run");

  a_control_reset: assert property (@(posedge clk) !rst_n |-> control_clock_enable)
    else $error("normalizer gate closed during the core reset");

  // Nothing may be left in the trace or tag lines once the gate closes
  a_control_emptied: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                      rst_n && (!control_clock_enable) |-> trace_pipe == '0 && tag_valid == '0)
    else $error("normalizer gate closed with reads in flight");

  a_control_idle: assert property (@(posedge clk) disable iff (!started)
                                   rst_n && (!start && !running) |-> !control_clock_enable)
    else $error("normalizer gate open outside normalization");

endmodule

// Core configuration, status and snapshot
module pca_config_gate_checks (
  input logic clk,
  input logic rst_n,
  input logic fetch_req,
  input logic fetch_take,
  input logic apply,
  input logic frame_end,
  input logic push_req,
  input logic config_clock_enable,
  input logic status_clock_enable,
  input logic snapshot_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  // Configuration
  a_config_fetched: assert property (@(posedge clk) disable iff (!started) fetch_take |-> config_clock_enable)
    else $error("configuration gate closed when the acknowledge is taken");

  a_config_apply: assert property (@(posedge clk) disable iff (!started) apply |-> config_clock_enable)
    else $error("configuration gate closed when the fetched word applies");

  a_config_reset: assert property (@(posedge clk) !rst_n |-> config_clock_enable)
    else $error("configuration gate closed during the core reset");

  a_config_idle: assert property (@(posedge clk) disable iff (!started)
                                  rst_n && (!fetch_req && !apply) |-> !config_clock_enable)
    else $error("configuration gate open with no fetch open");

  // Status
  a_status_frame_end: assert property (@(posedge clk) disable iff (!started) frame_end |-> status_clock_enable)
    else $error("status gate closed at a frame end");

  a_status_reset: assert property (@(posedge clk) !rst_n |-> status_clock_enable)
    else $error("status gate closed during the core reset");

  a_status_idle: assert property (@(posedge clk) disable iff (!started) rst_n && (!frame_end) |-> !status_clock_enable)
    else $error("status gate open outside a frame end");

  // Snapshot. A push starts in the cycle before push_req rises.
  a_snapshot_push: assert property (@(posedge clk) disable iff (!started)
                                    rst_n && ($rose(push_req)) |-> $past(snapshot_clock_enable))
    else $error("snapshot gate closed when a push starts");

  a_snapshot_idle: assert property (@(posedge clk) disable iff (!rst_n || !started)
                                    rst_n && (snapshot_clock_enable) |=> push_req)
    else $error("snapshot gate open without a push");

  a_snapshot_reset: assert property (@(posedge clk) disable iff (!started) !rst_n |-> !snapshot_clock_enable)
    else $error("snapshot gate open during the core reset");

endmodule

// Ring node: ring register, status holding register and configuration registers
module pca_ring_gate_checks (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_capture,
  input logic ring_shift,
  input logic ring_update,
  input logic push_ack,
  input logic update,
  input logic fetch_open,
  input logic update_pending,
  input logic defaults_due,
  input logic fetch_req_seen,
  input logic ring_clock_enable,
  input logic status_hold_clock_enable,
  input logic config_hold_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      started <= 1'b1;
    end
  end

  // Ring register
  a_ring_capture: assert property (@(posedge ring_clk) disable iff (!started) ring_capture |-> ring_clock_enable)
    else $error("ring gate closed at a capture");

  a_ring_shift: assert property (@(posedge ring_clk) disable iff (!started) ring_shift |-> ring_clock_enable)
    else $error("ring gate closed at a shift");

  a_ring_reset: assert property (@(posedge ring_clk) !ring_rst_n |-> ring_clock_enable)
    else $error("ring gate closed during the ring reset");

  a_ring_idle: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !started)
                                ring_rst_n && (!ring_capture && !ring_shift) |-> !ring_clock_enable)
    else $error("ring gate open with neither capture nor shift");

  // Status holding register. The load happens in the cycle before push_ack rises.
  a_status_hold_push: assert property (@(posedge ring_clk) disable iff (!started)
                                       ring_rst_n && ($rose(push_ack)) |-> $past(status_hold_clock_enable))
    else $error("status holding gate closed when the push request is seen");

  a_status_hold_idle: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !started)
                                       ring_rst_n && (status_hold_clock_enable) |=> push_ack)
    else $error("status holding gate open without a push");

  // Configuration registers
  a_pending_update: assert property (@(posedge ring_clk) disable iff (!started)
                                     update && fetch_open |-> config_hold_clock_enable)
    else $error("configuration holding gate closed at an update during a fetch");

  a_hold_update: assert property (@(posedge ring_clk) disable iff (!started)
                                  update && !fetch_open |-> config_hold_clock_enable)
    else $error("configuration holding gate closed at an update");

  a_hold_pending: assert property (@(posedge ring_clk) disable iff (!started)
                                   update_pending && !fetch_open |-> config_hold_clock_enable)
    else $error("configuration holding gate closed at a pending update");

  a_hold_defaults: assert property (@(posedge ring_clk) disable iff (!started)
                                    defaults_due && !fetch_open && !fetch_req_seen |-> config_hold_clock_enable)
    else $error("configuration holding gate closed at the default load");

  // The registers have no reset, so the defaults must load at the edges of a ring reset
  a_hold_ring_reset: assert property (@(posedge ring_clk) disable iff (!started)
                                      !ring_rst_n && !fetch_req_seen |-> config_hold_clock_enable)
    else $error("configuration holding gate closed during the ring reset");

  a_hold_idle: assert property (@(posedge ring_clk) disable iff (!started)
                                ring_rst_n && (!ring_update && !update_pending && !defaults_due) |-> !config_hold_clock_enable)
    else $error("configuration holding gate open with nothing to load");

endmodule

// Tile: cosine and sine table
module pca_cs_table_gate_checks (
  input logic       clk,
  input logic       write,
  input logic       table_clock_enable
);

  a_table_write: assert property (@(posedge clk) write |-> table_clock_enable)
    else $error("table gate closed at a table write");

  a_table_idle: assert property (@(posedge clk) !write |-> !table_clock_enable)
    else $error("table gate open without a table write");

endmodule

// Tile: accumulator sets
module pca_tile_accumulator_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       accumulate,
  input logic       set,
  input logic [1:0] row,
  input logic       draining,
  input logic       drain_set,
  input logic [3:0] element,
  input logic [1:0] set_clock_enable
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_row
    a_row_load: assert property (@(posedge clk) disable iff (!started)
                                 accumulate && {set, row} == 3'(index) |-> set_clock_enable[index / 4])
      else $error("set gate %0d closed when row %0d loads", index / 4, index);
  end

  for (genvar index = 0; index < 2; index++) begin : g_set
    // The last element of a drain may meet a write to its set
    a_set_draining: assert property (@(posedge clk) disable iff (!started)
                                     rst_n && (draining && drain_set == 1'(index) && element != 4'd15) |-> !set_clock_enable[index])
      else $error("set gate %0d open while its set drains", index);

    a_set_idle: assert property (@(posedge clk) disable iff (!started)
                                 rst_n && (!accumulate) |-> !set_clock_enable[index])
      else $error("set gate %0d open without an accumulate", index);
  end

endmodule

bind pca_angle pca_angle_gate_checks u_gate_checks (
  .clk                    (clk),
  .rst_n                  (rst_n),
  .in_valid               (in_valid),
  .valid                  (valid),
  .cs_valid               (cs_valid),
  .input_clock_enable     (input_clock_enable),
  .angle_clock_enable     (angle_clock_enable),
  .broadcast_clock_enable (broadcast_clock_enable)
);

bind pca_matrix pca_matrix_gate_checks u_gate_checks (
  .clk                (clk),
  .rst_n              (rst_n),
  .phase              (phase),
  .angle_input_enable (u_jacobi.u_angle.input_clock_enable),
  .angle_enable       (u_jacobi.u_angle.angle_clock_enable),
  .broadcast_enable   (u_jacobi.u_angle.broadcast_clock_enable),
  .control_enable     (u_normalizer.control_clock_enable),
  .element_enable     ({u_drain.g_tile[3].element_clock_enable, u_drain.g_tile[2].element_clock_enable,
                        u_drain.g_tile[1].element_clock_enable, u_drain.g_tile[0].element_clock_enable})
);

bind pca_accum pca_accum_gate_checks u_gate_checks (
  .clk                       (clk),
  .rst_n                     (rst_n),
  .running                   (running),
  .delay_valid               (delay_valid),
  .closing                   (closing),
  .accumulation_clock_enable (accumulation_clock_enable),
  .closing_clock_enable      (closing_clock_enable)
);

bind pca_ingest pca_ingest_gate_checks u_gate_checks (
  .clk                 (clk),
  .rst_n               (rst_n),
  .pix_tvalid          (pix_tvalid),
  .pix_tready          (pix_tready),
  .pix_tuser           (pix_tuser),
  .waiting             (waiting),
  .in_frame            (in_frame),
  .frame_start         (frame_start),
  .accum_done          (accum_done),
  .frame_hold_means    (frame_hold_means),
  .ingest_clock_enable (ingest_clock_enable),
  .beat_clock_enable   (take),
  .beat_group          (beat[2:0]),
  .sum_clock_enable    (sum_clock_enable),
  .mean_clock_enable   (mean_clock_enable)
);

bind pca_drain pca_drain_gate_checks u_gate_checks (
  .clk                  (clk),
  .rst_n                (rst_n),
  .beat                 ({g_tile[3].beat, g_tile[2].beat, g_tile[1].beat, g_tile[0].beat}),
  .stage_valid1         ({g_tile[3].stage_valid[1], g_tile[2].stage_valid[1],
                          g_tile[1].stage_valid[1], g_tile[0].stage_valid[1]}),
  .stage_valid2         ({g_tile[3].stage_valid[2], g_tile[2].stage_valid[2],
                          g_tile[1].stage_valid[2], g_tile[0].stage_valid[2]}),
  .element_clock_enable ({g_tile[3].element_clock_enable, g_tile[2].element_clock_enable,
                          g_tile[1].element_clock_enable, g_tile[0].element_clock_enable})
);

bind pca_normalizer pca_normalizer_gate_checks u_gate_checks (
  .clk                  (clk),
  .rst_n                (rst_n),
  .start                (start),
  .running              (running),
  .trace_pipe           (trace_pipe),
  .tag_valid            (tag_valid),
  .control_clock_enable (control_clock_enable)
);

bind pca_config pca_config_gate_checks u_gate_checks (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .fetch_req             (fetch_req),
  .fetch_take            (fetch_take),
  .apply                 (apply),
  .frame_end             (frame_end),
  .push_req              (push_req),
  .config_clock_enable   (config_clock_enable),
  .status_clock_enable   (status_clock_enable),
  .snapshot_clock_enable (snapshot_clock_enable)
);

bind pca_ring pca_ring_gate_checks u_gate_checks (
  .ring_clk                 (ring_clk),
  .ring_rst_n               (ring_rst_n),
  .ring_capture             (ring_capture),
  .ring_shift               (ring_shift),
  .ring_update              (ring_update),
  .push_ack                 (push_ack),
  .update                   (update),
  .fetch_open               (fetch_open),
  .update_pending           (update_pending),
  .defaults_due             (defaults_due),
  .fetch_req_seen           (fetch_req_seen),
  .ring_clock_enable        (ring_clock_enable),
  .status_hold_clock_enable (status_hold_clock_enable),
  .config_hold_clock_enable (config_hold_clock_enable)
);

bind pca_tile_cs_table pca_cs_table_gate_checks u_gate_checks (
  .clk                (clk),
  .write              (write),
  .table_clock_enable (table_clock_enable)
);

bind pca_tile_accumulator pca_tile_accumulator_gate_checks u_gate_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .accumulate       (accumulate),
  .set              (set),
  .row              (row),
  .draining         (draining_q),
  .drain_set        (drain_set_q),
  .element          (element_q),
  .set_clock_enable (set_clock_enable)
);
