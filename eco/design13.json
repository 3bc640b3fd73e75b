{
  "top": "pca_top",
  "files": [
    "build/eco13/src/rtl/pca_pkg.sv",
    "build/eco13/src/rtl/pca_front_pkg.sv",
    "build/eco13/src/rtl/pca_angle_pkg.sv",
    "build/eco13/src/rtl/pca_jacobi_pkg.sv",
    "build/eco13/src/rtl/pca_slot_table.sv",
    "build/eco13/src/rtl/pca_accum.sv",
    "build/eco13/src/rtl/pca_angle.sv",
    "build/eco13/src/rtl/pca_angle_magnitude.sv",
    "build/eco13/src/rtl/pca_angle_normalize.sv",
    "build/eco13/src/rtl/pca_angle_rotate.sv",
    "build/eco13/src/rtl/pca_angle_rotate_step.sv",
    "build/eco13/src/rtl/pca_angle_round.sv",
    "build/eco13/src/rtl/pca_angle_turn.sv",
    "build/eco13/src/rtl/pca_angle_vector.sv",
    "build/eco13/src/rtl/pca_angle_vector_step.sv",
    "build/eco13/src/rtl/pca_angle_vector_tail.sv",
    "build/eco13/src/rtl/pca_banks.sv",
    "build/eco13/src/rtl/pca_clock_gate.sv",
    "build/eco13/src/rtl/pca_config.sv",
    "build/eco13/src/rtl/pca_drain.sv",
    "build/eco13/src/rtl/pca_frame.sv",
    "build/eco13/src/rtl/pca_ingest.sv",
    "build/eco13/src/rtl/pca_issue_table.sv",
    "build/eco13/src/rtl/pca_jacobi.sv",
    "build/eco13/src/rtl/pca_jacobi_crossbar.sv",
    "build/eco13/src/rtl/pca_jacobi_fetch.sv",
    "build/eco13/src/rtl/pca_jacobi_items.sv",
    "build/eco13/src/rtl/pca_jacobi_latency.sv",
    "build/eco13/src/rtl/pca_jacobi_pairs.sv",
    "build/eco13/src/rtl/pca_jacobi_ports.sv",
    "build/eco13/src/rtl/pca_matrix.sv",
    "build/eco13/src/rtl/pca_normalizer.sv",
    "build/eco13/src/rtl/pca_output.sv",
    "build/eco13/src/rtl/pca_pixbuf.sv",
    "build/eco13/src/rtl/pca_reset_sync.sv",
    "build/eco13/src/rtl/pca_ring.sv",
    "build/eco13/src/rtl/pca_sram_1p.sv",
    "build/eco13/src/rtl/pca_sram_2p.sv",
    "build/eco13/src/rtl/pca_sync.sv",
    "build/eco13/src/rtl/pca_tile.sv",
    "build/eco13/src/rtl/pca_tile_accumulator.sv",
    "build/eco13/src/rtl/pca_tile_cs_table.sv",
    "build/eco13/src/rtl/pca_tile_multiplier.sv",
    "build/eco13/src/rtl/pca_tile_round.sv",
    "build/eco13/src/rtl/pca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "FUNCTIONAL"
  ],
  "bench": {
    "top": "pca_tb",
    "files": [
      "build/eco13/src/tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/frames",
      "tests/cases/reset_sweep",
      "tests/cases/status",
      "build/eco13/src/tests/cases/hold_means"
    ],
    "seconds": 47,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=frames +seed=3 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_sweep",
      "+test=status",
      "+test=hold_means"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pca_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pca_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pca_top_func.sdc",
      "constraints/pca_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
