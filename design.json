{
  "top": "rsm",
  "files": [
    "rtl/rsm_reset_sync.sv",
    "rtl/rsm_sync.sv",
    "rtl/rsm_clock_gate.sv",
    "rtl/rsm_skid_buffer.sv",
    "rtl/rsm_rsqrt.sv",
    "rtl/rsm_ring_node.sv",
    "rtl/rsm_regfile.sv",
    "rtl/rsm_mbist.sv",
    "rtl/rsm_mbist_log.sv",
    "rtl/rsm_sram_tile.sv",
    "rtl/rsm_sram_meas.sv",
    "rtl/rsm_sram_bank.sv",
    "rtl/rsm_tile_store.sv",
    "rtl/rsm_meas_store.sv",
    "rtl/rsm_start_port.sv",
    "rtl/rsm_result_port.sv",
    "rtl/rsm_sequencer.sv",
    "rtl/rsm_solver.sv",
    "rtl/rsm_geometry.sv",
    "rtl/rsm_lane.sv",
    "rtl/rsm_update_xbar.sv",
    "rtl/rsm_bank_update.sv",
    "rtl/rsm_gn_accum.sv",
    "rtl/rsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "rsm_tb",
    "files": [
      "tb/rsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=converge",
      "+test=stalls +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +ring_ns=56.3 +short +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=bist",
      "+test=bist_faults +sram_fault0=0:0:5:62:0 +sram_fault1=0:0:100:16:0 +sram_fault2=0:0:100:40:0 +sram_fault3=1:0:200:40:0 +sram_fault4=1:0:200:41:0 +sram_fault5=1:0:300:45:1 +sram_fault6=1:0:300:46:1 +sram_fault7=1:0:300:47:1 +sram_fault8=8:1:300:15:1 +sram_fault9=2:0:60:48:0 +sram_fault10=2:0:60:49:0",
      "+test=frames +ring_ns=43.7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rsm_model/frame.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsm.sdc"
    ]
  },
  "goal": {
    "figure": "iteration_budget_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
