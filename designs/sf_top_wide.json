{
  "top": "sf_top",
  "files": [
    "build/wide/src/rtl/common/sf_pkg.sv",
    "build/wide/src/rtl/common/sf_clock_gate.sv",
    "build/wide/src/rtl/common/sf_dir_ram.sv",
    "build/wide/src/rtl/common/sf_pet_ram.sv",
    "build/wide/src/rtl/common/sf_dlb_ram.sv",
    "build/wide/src/rtl/bank/sf_bank_csr.sv",
    "build/wide/src/rtl/bank/sf_dlb.sv",
    "build/wide/src/rtl/bank/sf_lookup.sv",
    "build/wide/src/rtl/bank/sf_pet.sv",
    "build/wide/src/rtl/bank/sf_snpgen.sv",
    "build/wide/src/rtl/bank/sf_wb.sv",
    "build/wide/src/rtl/bank/sf_bank.sv",
    "build/wide/src/rtl/top/sf_csr.sv",
    "build/wide/src/rtl/top/sf_front.sv",
    "build/wide/src/rtl/top/sf_mrsp.sv",
    "build/wide/src/rtl/top/sf_rst.sv",
    "build/wide/src/rtl/top/sf_snp_arb.sv",
    "build/wide/src/rtl/top/sf_station.sv",
    "build/wide/src/rtl/top/sf_wb_gather.sv",
    "build/wide/src/rtl/top/sf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "build/wide/src/model/sf_ref_pkg.sv",
      "build/wide/src/tb/sf_tb_llc.sv",
      "build/wide/src/tb/sf_tb_mesh.sv",
      "build/wide/src/tb/sf_tb_home.sv",
      "build/wide/src/tb/sf_tb_axi.sv",
      "build/wide/src/tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=evict",
      "+test=evict_dirty",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conflicts",
      "+test=errors",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=credits",
      "+test=protocol_log"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/wide/src/model/sf_ref_pkg.sv",
  "macros": [
    "sf_bank",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wide/sf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
