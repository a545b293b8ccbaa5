# ============================================================================
# sf_bank.toml : sign-off configuration of the bank partition
# ============================================================================
include = "signoff/sf_bank.limits.toml"
design  = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/1_synth.v"
def   = "build/sf_bank/6_final.def"
gds   = "build/sf_bank/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_bank_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
