{
  "top": "pca_top",
  "files": [
    "rtl/pca_pkg.sv",
    "rtl/pca_front_pkg.sv",
    "rtl/pca_angle_pkg.sv",
    "rtl/pca_jacobi_pkg.sv",
    "rtl/pca_slot_table.sv",
    "rtl/pca_accum.sv",
    "rtl/pca_angle.sv",
    "rtl/pca_angle_magnitude.sv",
    "rtl/pca_angle_normalize.sv",
    "rtl/pca_angle_rotate.sv",
    "rtl/pca_angle_rotate_step.sv",
    "rtl/pca_angle_round.sv",
    "rtl/pca_angle_turn.sv",
    "rtl/pca_angle_vector.sv",
    "rtl/pca_angle_vector_step.sv",
    "rtl/pca_angle_vector_tail.sv",
    "rtl/pca_banks.sv",
    "rtl/pca_clock_gate.sv",
    "rtl/pca_config.sv",
    "rtl/pca_drain.sv",
    "rtl/pca_frame.sv",
    "rtl/pca_ingest.sv",
    "rtl/pca_issue_table.sv",
    "rtl/pca_jacobi.sv",
    "rtl/pca_jacobi_crossbar.sv",
    "rtl/pca_jacobi_fetch.sv",
    "rtl/pca_jacobi_items.sv",
    "rtl/pca_jacobi_latency.sv",
    "rtl/pca_jacobi_pairs.sv",
    "rtl/pca_jacobi_ports.sv",
    "rtl/pca_matrix.sv",
    "rtl/pca_normalizer.sv",
    "rtl/pca_output.sv",
    "rtl/pca_pixbuf.sv",
    "rtl/pca_reset_sync.sv",
    "rtl/pca_ring.sv",
    "rtl/pca_sram_1p.sv",
    "rtl/pca_sram_2p.sv",
    "rtl/pca_sync.sv",
    "rtl/pca_tile.sv",
    "rtl/pca_tile_accumulator.sv",
    "rtl/pca_tile_cs_table.sv",
    "rtl/pca_tile_multiplier.sv",
    "rtl/pca_tile_round.sv",
    "rtl/pca_top.sv"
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
      "tb/pca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/frames",
      "tests/cases/reset_sweep",
      "tests/cases/status",
      "tests/cases/hold_means"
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
