{
  "top": "tlr_slice",
  "files": [
    "rtl/lib/tlr_clock_gate.v",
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
    "rtl/slice/tlr_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlr_tb",
    "files": [
      "rtl/lib/tlr_clock_gate.v",
      "rtl/lib/tlr_sram_mask_data.v",
      "rtl/lib/tlr_sram_mask_tag.v",
      "rtl/lib/tlr_sram_rob.v",
      "rtl/lib/tlr_sram_vertex.v",
      "rtl/lib/tlr_sync.v",
      "rtl/top/tlr_dispatch.v",
      "rtl/top/tlr_mask_cache.v",
      "rtl/top/tlr_mask_queue.v",
      "rtl/top/tlr_read_arbiter.v",
      "rtl/top/tlr_read_queue.v",
      "rtl/top/tlr_regs.v",
      "rtl/top/tlr_reset.v",
      "rtl/top/tlr_round_robin.v",
      "rtl/top/tlr_top.v",
      "tb/tlr_tb_pkg.sv",
      "tb/tlr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=groups",
      "+test=flush",
      "+test=errors",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlr_slice/config.mk",
    "sdc": [
      "constraints/tlr_slice.sdc"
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
