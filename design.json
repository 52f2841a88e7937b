{
  "top": "pcr",
  "files": [
    "rtl/pcr_clock_mux.sv",
    "rtl/pcr_clock_gate.sv",
    "rtl/pcr_reset_sync.sv",
    "rtl/pcr_sync_bit.sv",
    "rtl/pcr_map_sram.sv",
    "rtl/pcr_hist_sram.sv",
    "rtl/pcr_scan_in_gate.sv",
    "rtl/pcr_scan_out_gate.sv",
    "rtl/evt_fifo.sv",
    "rtl/lane_dist.sv",
    "rtl/map_update.sv",
    "rtl/roll_ctrl.sv",
    "rtl/window_sum.sv",
    "rtl/fit_divider.sv",
    "rtl/spot_fit.sv",
    "rtl/weight_lane.sv",
    "rtl/slot_accum.sv",
    "rtl/slot_out.sv",
    "rtl/ptg_out.sv",
    "rtl/cfg_bridge.sv",
    "rtl/pcr_regs.sv",
    "rtl/pcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "evt_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "evt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcr_tb",
    "files": [
      "tb/pcr_model.sv",
      "tb/pcr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=saturation +core_ns=20",
      "+test=forwarding",
      "+test=roll",
      "+test=slots",
      "+test=fit",
      "+test=reset_core",
      "+test=reset_evt",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=registers",
      "+test=shift +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcr_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "ingest_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
