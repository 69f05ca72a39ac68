{
  "top": "rp_lane",
  "files": [
    "build/eco/rtl/rp_pkg.sv",
    "build/eco/rtl/rp_icg.sv",
    "build/eco/rtl/rp_sync.sv",
    "build/eco/rtl/rp_stage.sv",
    "build/eco/rtl/rp_sram_ram32x46.sv",
    "build/eco/rtl/rp_sram_rf64x64.sv",
    "build/eco/rtl/rp_sram_ram128x64.sv",
    "build/eco/rtl/rp_sram_ram256x64.sv",
    "build/eco/rtl/rp_sram_rf128x64.sv",
    "build/eco/rtl/rp_lane_in.sv",
    "build/eco/rtl/rp_norm.sv",
    "build/eco/rtl/rp_splitters.sv",
    "build/eco/rtl/rp_search.sv",
    "build/eco/rtl/rp_counters.sv",
    "build/eco/rtl/rp_remap.sv",
    "build/eco/rtl/rp_spray.sv",
    "build/eco/rtl/rp_lane_out.sv",
    "build/eco/rtl/rp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "subiaco_rp_tb",
    "files": [
      "build/eco/rtl/rp_reset.sv",
      "build/eco/rtl/rp_tuple_io.sv",
      "build/eco/rtl/rp_epoch.sv",
      "build/eco/rtl/rp_rebalancer.sv",
      "build/eco/rtl/rp_stats.sv",
      "build/eco/rtl/rp_regs.sv",
      "build/eco/rtl/subiaco_rp.sv",
      "build/eco/tb/rp_tb_pkg.sv",
      "build/eco/tb/subiaco_rp_tb.sv"
    ],
    "inc": [
      "build/eco"
    ],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=keys",
      "+test=stalls +seed=1",
      "+test=counters",
      "+test=markers",
      "+test=held_lane",
      "+test=idle_lane",
      "+test=heavy",
      "+test=resets",
      "+test=reset_transfer",
      "+test=axi",
      "+test=mixed +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane",
    "defines": {
      "CASE_DIR": "\"build/eco/tests/cases/\""
    }
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/model/rpmodel/partitioner.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rp_lane/config.mk",
    "sdc": [
      "constraints/rp_lane.sdc"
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
