{
  "top": "reach_engine",
  "files": [
    "build/eco/src/rtl/clock_buffer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/config_crossing.sv",
    "build/eco/src/rtl/engine_result_merge.sv",
    "build/eco/src/rtl/engine_update_distribution.sv",
    "build/eco/src/rtl/memory_bist.sv",
    "build/eco/src/rtl/reach_engine.sv",
    "build/eco/src/rtl/reach_tile.sv",
    "build/eco/src/rtl/reset_bypass.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/ring_registers.sv",
    "build/eco/src/rtl/row_sram.sv",
    "build/eco/src/rtl/status_crossing.sv",
    "build/eco/src/rtl/synchronizer.sv",
    "build/eco/src/rtl/tile_lane_merge.sv",
    "build/eco/src/rtl/tile_reduce.sv",
    "build/eco/src/rtl/tile_row_port.sv",
    "build/eco/src/rtl/tile_row_select.sv",
    "build/eco/src/rtl/tile_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "reach_engine_tb",
    "files": [
      "build/eco/src/tb/reach_model_pkg.sv",
      "build/eco/src/tb/fakeram_256x128.sv",
      "build/eco/src/tb/reach_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sweep",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=queue",
      "+test=links",
      "+test=limits",
      "+test=resets",
      "+test=min_resets",
      "+test=ring",
      "+test=bist +sram_fault=u_sram_ +sram_fault_skip=u_sram_5_2 +sram_fault_late=u_sram_6_1 +sram_fault_address=77 +sram_fault_bit=9 +sram_fault_value=1 +sram_fault_until_ns=4900 +sram_fault_late_until_ns=9400 +expect_bist_fail=fffeffffffff +expect_bist_fail_late=002000000000 +stop_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/reach_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "reach_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/reach_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
