{
  "top": "chitwan_dfu",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/chitwan_dfu.sv",
    "rtl/dfu_axi_master.sv",
    "rtl/dfu_cache_state.sv",
    "rtl/dfu_cfg_port.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_cmd_decoder.sv",
    "rtl/dfu_context_table.sv",
    "rtl/dfu_crossbar.sv",
    "rtl/dfu_fill_buffer.sv",
    "rtl/dfu_lookup.sv",
    "rtl/dfu_mbist_ctrl.sv",
    "rtl/dfu_mbist_macro.sv",
    "rtl/dfu_miss_tracker.sv",
    "rtl/dfu_partition.sv",
    "rtl/dfu_partition_bist.sv",
    "rtl/dfu_reset_sync.sv",
    "rtl/dfu_response.sv",
    "rtl/dfu_sram_128x64.sv",
    "rtl/dfu_sram_256x128.sv",
    "rtl/dfu_sram_256x256.sv",
    "rtl/dfu_sync.sv",
    "rtl/dfu_tagbank.sv",
    "rtl/dfu_tap.sv",
    "rtl/dfu_validate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chitwan_dfu_tb",
    "files": [
      "tb/sram/dfu_sram_fault_pkg.sv",
      "model/dfu_ref_model.sv",
      "tb/dfu_tb_pkg.sv",
      "tb/chitwan_dfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=config",
      "+test=tags",
      "+test=errors",
      "+test=hazards",
      "+test=resets",
      "+test=stalls",
      "+test=macros",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x256",
    "dfu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chitwan_dfu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
