{
  "top": "bintan",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_512x32.v",
    "rtl/sram_256x64.v",
    "rtl/sample_writer.v",
    "rtl/sample_buffers.v",
    "rtl/despread_pipe.v",
    "rtl/softchip_rf.v",
    "rtl/window_dispatch.v",
    "rtl/correlator_lane.v",
    "rtl/decision_unit.v",
    "rtl/context_banks.v",
    "rtl/context_scheduler.v",
    "rtl/ahb_regs.v",
    "rtl/cdc_config.v",
    "rtl/cdc_status.v",
    "rtl/bintan.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bintan_tb",
    "files": ["tb/bintan_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=boundaries",
      "+test=offsets",
      "+test=enables,stale_visit,dropped_visit",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=overrun",
      "+test=config_latch,latch_window",
      "+test=collisions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bintan_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl",
           "sdc": ["constraints/bintan_func.sdc", "constraints/bintan_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
