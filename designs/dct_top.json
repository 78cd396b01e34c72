{
  "top": "dct_top",
  "files": [
    "rtl/common/dct_clock_gate.sv",
    "rtl/common/dct_reset_sync.sv",
    "rtl/common/dct_sync.sv",
    "rtl/slice/dct_slice.sv",
    "rtl/slice/slice_clear.sv",
    "rtl/slice/slice_decide.sv",
    "rtl/slice/slice_footprint.sv",
    "rtl/slice/slice_footprint_ram.sv",
    "rtl/slice/slice_in_queue.sv",
    "rtl/slice/slice_lookup.sv",
    "rtl/slice/slice_map_ram.sv",
    "rtl/slice/slice_meta_queue.sv",
    "rtl/slice/slice_miss.sv",
    "rtl/slice/slice_out.sv",
    "rtl/slice/slice_tag_ram.sv",
    "rtl/slice/slice_tracker.sv",
    "rtl/slice/slice_write_buffer.sv",
    "rtl/top/dct_apb_regs.sv",
    "rtl/top/dct_cmd_merge.sv",
    "rtl/top/dct_link_in.sv",
    "rtl/top/dct_meta_steer.sv",
    "rtl/top/dct_req_xbar.sv",
    "rtl/top/dct_reset.sv",
    "rtl/top/dct_rsp_xbar.sv",
    "rtl/top/dct_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dct_top_tb",
    "files": [
      "tb/dct_bench_pkg.sv",
      "tb/dct_model_pkg.sv",
      "tb/dct_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=r1_tracker",
      "+test=r2_install",
      "+test=r3_victim",
      "+test=r4_parked",
      "+test=r5_one_slice",
      "+test=r6_rsp_credit",
      "+test=r8_replay",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dct_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "dct_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dct_top/config.mk",
    "sdc": [
      "flow/dct_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}