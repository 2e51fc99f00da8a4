{
  "top": "erinome_mxs",
  "files": [
    "rtl/mxs_pkg.sv",
    "rtl/mxs_clock_gate.sv",
    "rtl/mxs_sram_64x64.sv",
    "rtl/mxs_sram_128x64.sv",
    "rtl/mxs_secded_encode.sv",
    "rtl/mxs_secded_decode.sv",
    "rtl/mxs_flit_encode.sv",
    "rtl/mxs_flit_decode.sv",
    "rtl/mxs_lowest_set.sv",
    "rtl/mxs_tag_tracker.sv",
    "rtl/mxs_reorder_buffer.sv",
    "rtl/mxs_egress_queue.sv",
    "rtl/mxs_port.sv",
    "rtl/mxs_sync.sv",
    "rtl/mxs_reset_sync.sv",
    "rtl/mxs_event_counter.sv",
    "rtl/mxs_config_register.sv",
    "rtl/mxs_config.sv",
    "rtl/mxs_lane_input.sv",
    "rtl/mxs_router.sv",
    "rtl/mxs_port_station.sv",
    "rtl/mxs_staging_buffer.sv",
    "rtl/mxs_merge.sv",
    "rtl/erinome_mxs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "erinome_mxs_tb",
    "files": [
      "tb/mxs_soft_error_pkg.sv",
      "tb/mxs_reference_model.sv",
      "tb/mxs_peers.sv",
      "tb/mxs_scoreboard.sv",
      "tb/erinome_mxs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=fullrate",
      "+test=reset",
      "+test=errors",
      "+test=timeout",
      "+test=stall",
      "+test=refused",
      "+test=ordering",
      "+test=config",
      "+test=restart",
      "+test=window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mxs_reference_model.sv",
  "macros": [
    "mxs_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/erinome_mxs.tcl",
    "sdc": [
      "constraints/erinome_mxs.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
