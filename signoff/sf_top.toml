# ============================================================================
# sf_top.toml : sign-off configuration of the snoop filter top
# ============================================================================
include = "signoff/sf_top.limits.toml"
design  = "designs/sf_top.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/sf_top/1_synth.v"
def   = "build/sf_top/10_final.def"
gds   = "build/sf_top/10_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/sf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sf_top_shift.sdc"]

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

[[macro]]
name = "sf_bank"
lef  = "build/sf_bank/views/sf_bank.lef"
gds  = "build/sf_bank/10_final.gds"
lib  = { slow = "build/sf_bank/views/sf_bank_slow.lib", typical = "build/sf_bank/views/sf_bank_typical.lib", fast = "build/sf_bank/views/sf_bank_fast.lib" }
