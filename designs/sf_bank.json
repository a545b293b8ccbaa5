{
  "top": "sf_bank",
  "files": [
    "rtl/common/sf_pkg.sv",
    "rtl/common/sf_dir_ram.sv",
    "rtl/common/sf_pet_ram.sv",
    "rtl/common/sf_dlb_ram.sv",
    "rtl/bank/sf_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sf_tb",
    "files": ["rtl/top/sf_top.sv", "tb/sf_tb.sv"],
    "instance": "dut.u_bank0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sf_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/sf_bank_func.sdc"]},
  "goal": {"figure": "bench_evictions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
