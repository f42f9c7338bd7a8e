{
  "top": "dbf_partition",
  "files": [
    "build/v21/src/rtl/sync_2ff.sv",
    "build/v21/src/rtl/reset_sync.sv",
    "build/v21/src/rtl/clock_gate.sv",
    "build/v21/src/rtl/ring_node.sv",
    "build/v21/src/rtl/sram_sp_256x64.sv",
    "build/v21/src/rtl/sram_tp_256x32.sv",
    "build/v21/src/rtl/dbf_corrector.sv",
    "build/v21/src/rtl/dbf_magnitude.sv",
    "build/v21/src/rtl/dbf_prefix_adder.sv",
    "build/v21/src/rtl/dbf_booth_encoder.sv",
    "build/v21/src/rtl/dbf_multiplier.sv",
    "build/v21/src/rtl/dbf_partition_regs.sv",
    "build/v21/src/rtl/dbf_weight_fetch.sv",
    "build/v21/src/rtl/dbf_beamformer.sv",
    "build/v21/src/rtl/dbf_delay_line.sv",
    "build/v21/src/rtl/dbf_detector.sv",
    "build/v21/src/rtl/dbf_generator.sv",
    "build/v21/src/rtl/dbf_iteration.sv",
    "build/v21/src/rtl/dbf_pulse_store.sv",
    "build/v21/src/rtl/dbf_cfr.sv",
    "build/v21/src/rtl/dbf_element_out.sv",
    "build/v21/src/rtl/dbf_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/v21/src/rtl/dbf_beam_input.sv",
      "build/v21/src/rtl/dbf_gain.sv",
      "build/v21/src/rtl/dbf_dwell_sequencer.sv",
      "build/v21/src/rtl/dbf_broadcast.sv",
      "build/v21/src/rtl/dbf_telemetry.sv",
      "build/v21/src/rtl/dbf_top_regs.sv",
      "build/v21/src/rtl/dbf_top.sv",
      "build/v21/src/tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=150mhz/tlm_workload",
      "+test=150mhz/dwell",
      "+test=150mhz/peaks",
      "+test=150mhz/slip",
      "+test=150mhz/tlm_ring",
      "+test=150mhz/reset_core",
      "+test=150mhz/reset_ring",
      "+test=150mhz/reset_both",
      "+test=150mhz/reset_scan +scan_mode=1",
      "+test=150mhz/reset_first +initial_reset=48 +initial_ring_reset=8 +verilator+rand+reset+2",
      "+test=150mhz/reset_sweep",
      "+test=150mhz/loop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
