{
  "top": "tlr_top",
  "files": [
    "rtl/lib/tlr_clock_gate.v",
    "rtl/lib/tlr_sram_mask_data.v",
    "rtl/lib/tlr_sram_mask_tag.v",
    "rtl/lib/tlr_sram_rob.v",
    "rtl/lib/tlr_sram_vertex.v",
    "rtl/lib/tlr_sync.v",
    "rtl/slice/tlr_bin_queue.v",
    "rtl/slice/tlr_decoder.v",
    "rtl/slice/tlr_find_first.v",
    "rtl/slice/tlr_gather.v",
    "rtl/slice/tlr_issue_queue.v",
    "rtl/slice/tlr_output.v",
    "rtl/slice/tlr_read_port.v",
    "rtl/slice/tlr_rob.v",
    "rtl/slice/tlr_slice.v",
    "rtl/slice/tlr_walker.v",
    "rtl/top/tlr_dispatch.v",
    "rtl/top/tlr_mask_cache.v",
    "rtl/top/tlr_mask_queue.v",
    "rtl/top/tlr_read_arbiter.v",
    "rtl/top/tlr_read_queue.v",
    "rtl/top/tlr_regs.v",
    "rtl/top/tlr_reset.v",
    "rtl/top/tlr_round_robin.v",
    "rtl/top/tlr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tlr_tb",
    "files": [
      "tb/tlr_tb_pkg.sv",
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=groups",
      "+test=flush",
      "+test=errors",
      "+test=error_count",
      "+test=core_reset",
      "+test=reg_core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tlr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "tlr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlr_top/config.mk",
    "sdc": [
      "constraints/tlr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
