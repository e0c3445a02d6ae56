{
  "top": "dfu_partition",
  "files": [
    "rtl/dfu_pkg.sv",
    "rtl/dfu_cache_state.sv",
    "rtl/dfu_cfg_port.sv",
    "rtl/dfu_clock_gate.sv",
    "rtl/dfu_context_table.sv",
    "rtl/dfu_fill_buffer.sv",
    "rtl/dfu_lookup.sv",
    "rtl/dfu_mbist_macro.sv",
    "rtl/dfu_miss_tracker.sv",
    "rtl/dfu_partition.sv",
    "rtl/dfu_partition_bist.sv",
    "rtl/dfu_response.sv",
    "rtl/dfu_sram_128x64.sv",
    "rtl/dfu_sram_256x128.sv",
    "rtl/dfu_validate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chitwan_dfu_tb",
    "files": [
      "rtl/chitwan_dfu.sv",
      "rtl/dfu_axi_master.sv",
      "rtl/dfu_cmd_decoder.sv",
      "rtl/dfu_crossbar.sv",
      "rtl/dfu_mbist_ctrl.sv",
      "rtl/dfu_reset_sync.sv",
      "rtl/dfu_sram_256x256.sv",
      "rtl/dfu_sync.sv",
      "rtl/dfu_tagbank.sv",
      "rtl/dfu_tap.sv",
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
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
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
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfu_partition/func.sdc"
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
