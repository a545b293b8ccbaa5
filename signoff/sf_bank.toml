# ============================================================================
# sf_bank.toml : sign-off configuration of the bank partition
# ============================================================================
include = "signoff/sf_bank.limits.toml"
design  = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/1_synth.v"
def   = "build/sf_bank/10_final.def"
gds   = "build/sf_bank/10_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_bank_shift.sdc"]

# Scan is stitched after synthesis. The RTL carries the scan ports with the
# outputs tied low, so the functional comparison holds the enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained after synthesis"

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Partition budgets, as derived in the clocking chapter (section on bank
# budgets): the request and response cross the spine unstaged, every other
# port is registered in the column's station.
[[timing.port]]
name      = ["req*", "rsp*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
