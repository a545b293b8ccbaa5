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

# Outputs that the interface specification fixes: the block answers only
# OKAY and SLVERR (section 5), sends only back-invalidates (section 3.3)
# and leaves the writeback header's bits 47:46 reserved (section 3.5).
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]", "mesh_snp_data[0]", "mesh_snp_data[1]",
          "ha_wb_hdr[46]", "ha_wb_hdr[47]"]
reason = "fixed by the interface: OKAY and SLVERR only, back-invalidates only, reserved header bits"

# Every writable register bit lies in byte 0 (the interface specification,
# section 5), so the upper write strobes are not read.
[[allow]]
what   = "unread_input"
names  = ["axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable register bit lies in byte 0"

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
