{
  "top": "kembs_crs",
  "files": [
    "rtl/crs_apb.sv",
    "rtl/crs_clock_gate.sv",
    "rtl/crs_compress.sv",
    "rtl/crs_credit.sv",
    "rtl/crs_desc_queue.sv",
    "rtl/crs_desc_side.sv",
    "rtl/crs_draw_intake.sv",
    "rtl/crs_expand.sv",
    "rtl/crs_expand_lane.sv",
    "rtl/crs_mask_store.sv",
    "rtl/crs_mbist.sv",
    "rtl/crs_mbist_collar.sv",
    "rtl/crs_output.sv",
    "rtl/crs_regs.sv",
    "rtl/crs_replay.sv",
    "rtl/crs_reset_sync.sv",
    "rtl/crs_scoreboard.sv",
    "rtl/crs_seg_intake.sv",
    "rtl/crs_seg_store.sv",
    "rtl/crs_seg_walk.sv",
    "rtl/crs_sram_128x64.sv",
    "rtl/crs_sram_256x32.sv",
    "rtl/crs_sram_256x64.sv",
    "rtl/crs_surv_intake.sv",
    "rtl/crs_sync.sv",
    "rtl/crs_test_bypass.sv",
    "rtl/crs_window_fill.sv",
    "rtl/kembs_crs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kembs_crs_tb",
    "files": [
      "tb/crs_tb_pkg.sv",
      "tb/kembs_crs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=mixed +seed=1",
      "+test=strides +seed=2",
      "+test=epochs +seed=3",
      "+test=ring +seed=4",
      "+test=pairs +seed=5",
      "+test=small +seed=6",
      "+test=segments +seed=7",
      "+test=resets +seed=8",
      "+test=memtest +seed=9",
      "+test=empty +seed=10",
      "+test=errors +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/crs_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "sim/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/bist.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}