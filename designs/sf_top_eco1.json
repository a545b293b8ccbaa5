{
  "top": "sf_top",
  "files": [
    "build/eco1/src/rtl/common/sf_pkg.sv",
    "build/eco1/src/rtl/common/sf_clock_gate.sv",
    "build/eco1/src/rtl/common/sf_dir_ram.sv",
    "build/eco1/src/rtl/common/sf_pet_ram.sv",
    "build/eco1/src/rtl/common/sf_dlb_ram.sv",
    "build/eco1/src/rtl/bank/sf_bank_csr.sv",
    "build/eco1/src/rtl/bank/sf_dlb.sv",
    "build/eco1/src/rtl/bank/sf_lookup.sv",
    "build/eco1/src/rtl/bank/sf_pet.sv",
    "build/eco1/src/rtl/bank/sf_snpgen.sv",
    "build/eco1/src/rtl/bank/sf_wb.sv",
    "build/eco1/src/rtl/bank/sf_bank.sv",
    "build/eco1/src/rtl/top/sf_csr.sv",
    "build/eco1/src/rtl/top/sf_front.sv",
    "build/eco1/src/rtl/top/sf_mrsp.sv",
    "build/eco1/src/rtl/top/sf_rst.sv",
    "build/eco1/src/rtl/top/sf_snp_arb.sv",
    "build/eco1/src/rtl/top/sf_station.sv",
    "build/eco1/src/rtl/top/sf_wb_gather.sv",
    "build/eco1/src/rtl/top/sf_top.sv"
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
      "build/eco1/src/model/sf_ref_pkg.sv",
      "build/eco1/src/tb/sf_tb_llc.sv",
      "build/eco1/src/tb/sf_tb_mesh.sv",
      "build/eco1/src/tb/sf_tb_home.sv",
      "build/eco1/src/tb/sf_tb_axi.sv",
      "build/eco1/src/tb/sf_tb.sv"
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
  "model": "build/eco1/src/model/sf_ref_pkg.sv",
  "macros": [
    "sf_bank",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sf_top_func.sdc"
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
