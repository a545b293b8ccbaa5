{
  "top": "sf_bank",
  "files": [
    "rtl/common/sf_pkg.sv",
    "rtl/common/sf_clock_gate.sv",
    "rtl/common/sf_dir_ram.sv",
    "rtl/common/sf_pet_ram.sv",
    "rtl/common/sf_dlb_ram.sv",
    "rtl/bank/sf_bank_csr.sv",
    "rtl/bank/sf_dlb.sv",
    "rtl/bank/sf_lookup.sv",
    "rtl/bank/sf_pet.sv",
    "rtl/bank/sf_snpgen.sv",
    "rtl/bank/sf_wb.sv",
    "rtl/bank/sf_bank.sv"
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
    "top": "sf_tb",
    "files": [
      "rtl/top/sf_csr.sv",
      "rtl/top/sf_front.sv",
      "rtl/top/sf_mrsp.sv",
      "rtl/top/sf_rst.sv",
      "rtl/top/sf_snp_arb.sv",
      "rtl/top/sf_station.sv",
      "rtl/top/sf_wb_gather.sv",
      "rtl/top/sf_top.sv",
      "model/sf_ref_pkg.sv",
      "tb/sf_tb_llc.sv",
      "tb/sf_tb_mesh.sv",
      "tb/sf_tb_home.sv",
      "tb/sf_tb_axi.sv",
      "tb/sf_tb.sv"
    ],
    "instance": "dut.u_bank0",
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
      "+test=credits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sf_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sf_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evictions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
