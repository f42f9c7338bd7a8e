{
  "top": "dbf_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ring_node.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/dbf_corrector.sv",
    "rtl/dbf_magnitude.sv",
    "rtl/dbf_prefix_adder.sv",
    "rtl/dbf_booth_encoder.sv",
    "rtl/dbf_multiplier.sv",
    "rtl/dbf_partition_regs.sv",
    "rtl/dbf_weight_fetch.sv",
    "rtl/dbf_beamformer.sv",
    "rtl/dbf_delay_line.sv",
    "rtl/dbf_detector.sv",
    "rtl/dbf_generator.sv",
    "rtl/dbf_iteration.sv",
    "rtl/dbf_pulse_store.sv",
    "rtl/dbf_cfr.sv",
    "rtl/dbf_element_out.sv",
    "rtl/dbf_partition.sv",
    "rtl/dbf_beam_input.sv",
    "rtl/dbf_gain.sv",
    "rtl/dbf_dwell_sequencer.sv",
    "rtl/dbf_broadcast.sv",
    "rtl/dbf_telemetry.sv",
    "rtl/dbf_top_regs.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dwell",
      "+test=peaks",
      "+test=slip",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_scan +scan_mode=1",
      "+test=reset_first +initial_reset=44 +initial_ring_reset=8 +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=loop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_element_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
