{
  "top": "nfu",
  "files": [
    "build/eco/rtl/nfu_sync.sv",
    "build/eco/rtl/nfu_reset_sync.sv",
    "build/eco/rtl/nfu_icg.sv",
    "build/eco/rtl/nfu_ram_data.sv",
    "build/eco/rtl/nfu_ram_tag.sv",
    "build/eco/rtl/nfu_ram_park.sv",
    "build/eco/rtl/nfu_csr_counter.sv",
    "build/eco/rtl/nfu_csr_regs.sv",
    "build/eco/rtl/nfu_csr_core.sv",
    "build/eco/rtl/nfu_csr.sv",
    "build/eco/rtl/nfu_tag.sv",
    "build/eco/rtl/nfu_data.sv",
    "build/eco/rtl/nfu_mshr.sv",
    "build/eco/rtl/nfu_park.sv",
    "build/eco/rtl/nfu_ctrl.sv",
    "build/eco/rtl/nfu_dequant_lane.sv",
    "build/eco/rtl/nfu_dequant_axis.sv",
    "build/eco/rtl/nfu_dequant.sv",
    "build/eco/rtl/nfu_tri_gather.sv",
    "build/eco/rtl/nfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "csr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nfu_tb",
    "files": [
      "build/eco/tb/nfu_ref.sv",
      "build/eco/tb/nfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hit_under_miss",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=dequant",
      "+test=csr",
      "+test=reset",
      "+test=review",
      "+test=cache",
      "+test=protocol",
      "+test=serial"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/nfu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nfu_func.sdc",
      "constraints/nfu_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
