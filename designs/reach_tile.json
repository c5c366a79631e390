{
  "top": "reach_tile",
  "files": [
    "rtl/reach_tile.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_lane_merge.sv",
    "rtl/tile_reduce.sv",
    "rtl/tile_row_port.sv",
    "rtl/tile_row_select.sv",
    "rtl/tile_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "reach_engine_tb",
    "files": [
      "rtl/config_crossing.sv",
      "rtl/engine_result_merge.sv",
      "rtl/engine_update_distribution.sv",
      "rtl/memory_bist.sv",
      "rtl/reach_engine.sv",
      "rtl/reset_bypass.sv",
      "rtl/reset_control.sv",
      "rtl/ring_node.sv",
      "rtl/ring_registers.sv",
      "rtl/row_sram.sv",
      "rtl/status_crossing.sv",
      "rtl/synchronizer.sv",
      "tb/reach_model_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/reach_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
      "+test=bist +sram_fault=u_sram_ +sram_fault_skip=u_sram_5_2 +sram_fault_late=u_sram_6_1 +sram_fault_address=77 +sram_fault_bit=9 +sram_fault_value=1 +sram_fault_until_ns=4900 +sram_fault_late_until_ns=9400 +expect_bist_fail=fffeffffffff +expect_bist_fail_late=002000000000 +stop_window +mbist_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/reach_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/reach_tile/func.sdc"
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
