{
  "top": "bintan",
  "files": [
    "build/bintan_edge/src/rtl/sync_2ff.v",
    "build/bintan_edge/src/rtl/reset_sync.v",
    "build/bintan_edge/src/rtl/clock_gate.v",
    "build/bintan_edge/src/rtl/id_tie.v",
    "build/bintan_edge/src/rtl/sram_512x32.v",
    "build/bintan_edge/src/rtl/sram_256x64.v",
    "build/bintan_edge/src/rtl/mbist_collar.v",
    "build/bintan_edge/src/rtl/mbist_ctrl.v",
    "build/bintan_edge/src/rtl/sample_writer.v",
    "build/bintan_edge/src/rtl/sample_buffers.v",
    "build/bintan_edge/src/rtl/despread_pipe.v",
    "build/bintan_edge/src/rtl/softchip_rf.v",
    "build/bintan_edge/src/rtl/window_dispatch.v",
    "build/bintan_edge/src/rtl/correlator_lane.v",
    "build/bintan_edge/src/rtl/decision_unit.v",
    "build/bintan_edge/src/rtl/context_banks.v",
    "build/bintan_edge/src/rtl/context_scheduler.v",
    "build/bintan_edge/src/rtl/ahb_regs.v",
    "build/bintan_edge/src/rtl/cdc_config.v",
    "build/bintan_edge/src/rtl/cdc_status.v",
    "build/bintan_edge/src/rtl/bintan.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bintan_tb",
    "files": [
      "build/bintan_edge/src/tb/bintan_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bintan_edge/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=smoke,mbist_runs",
      "+test=workload",
      "+test=backpressure,drift_full_scale",
      "+test=registers,mbist_traffic",
      "+test=boundaries,offset_flip",
      "+test=offsets,frequency_loop",
      "+test=enables,stale_visit,dropped_visit",
      "+test=core_reset,mbist_core_reset,gap_frequency",
      "+test=fabric_reset,mbist_fabric_reset,gap_count",
      "+test=overrun,requeued_visit,edge_preamble",
      "+test=config_latch,latch_window,lost_preamble",
      "+test=collisions,scan_entry,lost_delimiter"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bintan_edge/src/model/bintan_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mbist/flow/settings.tcl",
    "sdc": [
      "constraints/bintan_func.sdc",
      "constraints/bintan_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
