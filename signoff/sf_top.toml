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

# Bumps, as the floorplan document places them: each rail's bumps 40 um
# apart in both directions on every second M9 strap of that rail, with the
# VSS bumps half a pitch from the VDD bumps in x and y. The VDD straps lie at
# x = 6.76 + 20 k um and the VSS straps at x = 4.16 + 20 k um.
[power]
sources.VDD = [
  ["M9", 6.76, 20.0], ["M9", 46.76, 20.0], ["M9", 86.76, 20.0],
  ["M9", 126.76, 20.0], ["M9", 166.76, 20.0], ["M9", 206.76, 20.0],
  ["M9", 246.76, 20.0], ["M9", 286.76, 20.0], ["M9", 326.76, 20.0],
  ["M9", 366.76, 20.0], ["M9", 406.76, 20.0], ["M9", 446.76, 20.0],
  ["M9", 486.76, 20.0], ["M9", 526.76, 20.0], ["M9", 566.76, 20.0],
  ["M9", 606.76, 20.0], ["M9", 646.76, 20.0], ["M9", 686.76, 20.0],
  ["M9", 6.76, 60.0], ["M9", 46.76, 60.0], ["M9", 86.76, 60.0],
  ["M9", 126.76, 60.0], ["M9", 166.76, 60.0], ["M9", 206.76, 60.0],
  ["M9", 246.76, 60.0], ["M9", 286.76, 60.0], ["M9", 326.76, 60.0],
  ["M9", 366.76, 60.0], ["M9", 406.76, 60.0], ["M9", 446.76, 60.0],
  ["M9", 486.76, 60.0], ["M9", 526.76, 60.0], ["M9", 566.76, 60.0],
  ["M9", 606.76, 60.0], ["M9", 646.76, 60.0], ["M9", 686.76, 60.0],
  ["M9", 6.76, 100.0], ["M9", 46.76, 100.0], ["M9", 86.76, 100.0],
  ["M9", 126.76, 100.0], ["M9", 166.76, 100.0], ["M9", 206.76, 100.0],
  ["M9", 246.76, 100.0], ["M9", 286.76, 100.0], ["M9", 326.76, 100.0],
  ["M9", 366.76, 100.0], ["M9", 406.76, 100.0], ["M9", 446.76, 100.0],
  ["M9", 486.76, 100.0], ["M9", 526.76, 100.0], ["M9", 566.76, 100.0],
  ["M9", 606.76, 100.0], ["M9", 646.76, 100.0], ["M9", 686.76, 100.0],
  ["M9", 6.76, 140.0], ["M9", 46.76, 140.0], ["M9", 86.76, 140.0],
  ["M9", 126.76, 140.0], ["M9", 166.76, 140.0], ["M9", 206.76, 140.0],
  ["M9", 246.76, 140.0], ["M9", 286.76, 140.0], ["M9", 326.76, 140.0],
  ["M9", 366.76, 140.0], ["M9", 406.76, 140.0], ["M9", 446.76, 140.0],
  ["M9", 486.76, 140.0], ["M9", 526.76, 140.0], ["M9", 566.76, 140.0],
  ["M9", 606.76, 140.0], ["M9", 646.76, 140.0], ["M9", 686.76, 140.0],
  ["M9", 6.76, 180.0], ["M9", 46.76, 180.0], ["M9", 86.76, 180.0],
  ["M9", 126.76, 180.0], ["M9", 166.76, 180.0], ["M9", 206.76, 180.0],
  ["M9", 246.76, 180.0], ["M9", 286.76, 180.0], ["M9", 326.76, 180.0],
  ["M9", 366.76, 180.0], ["M9", 406.76, 180.0], ["M9", 446.76, 180.0],
  ["M9", 486.76, 180.0], ["M9", 526.76, 180.0], ["M9", 566.76, 180.0],
  ["M9", 606.76, 180.0], ["M9", 646.76, 180.0], ["M9", 686.76, 180.0],
  ["M9", 6.76, 220.0], ["M9", 46.76, 220.0], ["M9", 86.76, 220.0],
  ["M9", 126.76, 220.0], ["M9", 166.76, 220.0], ["M9", 206.76, 220.0],
  ["M9", 246.76, 220.0], ["M9", 286.76, 220.0], ["M9", 326.76, 220.0],
  ["M9", 366.76, 220.0], ["M9", 406.76, 220.0], ["M9", 446.76, 220.0],
  ["M9", 486.76, 220.0], ["M9", 526.76, 220.0], ["M9", 566.76, 220.0],
  ["M9", 606.76, 220.0], ["M9", 646.76, 220.0], ["M9", 686.76, 220.0],
  ["M9", 6.76, 260.0], ["M9", 46.76, 260.0], ["M9", 86.76, 260.0],
  ["M9", 126.76, 260.0], ["M9", 166.76, 260.0], ["M9", 206.76, 260.0],
  ["M9", 246.76, 260.0], ["M9", 286.76, 260.0], ["M9", 326.76, 260.0],
  ["M9", 366.76, 260.0], ["M9", 406.76, 260.0], ["M9", 446.76, 260.0],
  ["M9", 486.76, 260.0], ["M9", 526.76, 260.0], ["M9", 566.76, 260.0],
  ["M9", 606.76, 260.0], ["M9", 646.76, 260.0], ["M9", 686.76, 260.0]
]
sources.VSS = [
  ["M9", 24.16, 40.0], ["M9", 64.16, 40.0], ["M9", 104.16, 40.0],
  ["M9", 144.16, 40.0], ["M9", 184.16, 40.0], ["M9", 224.16, 40.0],
  ["M9", 264.16, 40.0], ["M9", 304.16, 40.0], ["M9", 344.16, 40.0],
  ["M9", 384.16, 40.0], ["M9", 424.16, 40.0], ["M9", 464.16, 40.0],
  ["M9", 504.16, 40.0], ["M9", 544.16, 40.0], ["M9", 584.16, 40.0],
  ["M9", 624.16, 40.0], ["M9", 664.16, 40.0],
  ["M9", 24.16, 80.0], ["M9", 64.16, 80.0], ["M9", 104.16, 80.0],
  ["M9", 144.16, 80.0], ["M9", 184.16, 80.0], ["M9", 224.16, 80.0],
  ["M9", 264.16, 80.0], ["M9", 304.16, 80.0], ["M9", 344.16, 80.0],
  ["M9", 384.16, 80.0], ["M9", 424.16, 80.0], ["M9", 464.16, 80.0],
  ["M9", 504.16, 80.0], ["M9", 544.16, 80.0], ["M9", 584.16, 80.0],
  ["M9", 624.16, 80.0], ["M9", 664.16, 80.0],
  ["M9", 24.16, 120.0], ["M9", 64.16, 120.0], ["M9", 104.16, 120.0],
  ["M9", 144.16, 120.0], ["M9", 184.16, 120.0], ["M9", 224.16, 120.0],
  ["M9", 264.16, 120.0], ["M9", 304.16, 120.0], ["M9", 344.16, 120.0],
  ["M9", 384.16, 120.0], ["M9", 424.16, 120.0], ["M9", 464.16, 120.0],
  ["M9", 504.16, 120.0], ["M9", 544.16, 120.0], ["M9", 584.16, 120.0],
  ["M9", 624.16, 120.0], ["M9", 664.16, 120.0],
  ["M9", 24.16, 160.0], ["M9", 64.16, 160.0], ["M9", 104.16, 160.0],
  ["M9", 144.16, 160.0], ["M9", 184.16, 160.0], ["M9", 224.16, 160.0],
  ["M9", 264.16, 160.0], ["M9", 304.16, 160.0], ["M9", 344.16, 160.0],
  ["M9", 384.16, 160.0], ["M9", 424.16, 160.0], ["M9", 464.16, 160.0],
  ["M9", 504.16, 160.0], ["M9", 544.16, 160.0], ["M9", 584.16, 160.0],
  ["M9", 624.16, 160.0], ["M9", 664.16, 160.0],
  ["M9", 24.16, 200.0], ["M9", 64.16, 200.0], ["M9", 104.16, 200.0],
  ["M9", 144.16, 200.0], ["M9", 184.16, 200.0], ["M9", 224.16, 200.0],
  ["M9", 264.16, 200.0], ["M9", 304.16, 200.0], ["M9", 344.16, 200.0],
  ["M9", 384.16, 200.0], ["M9", 424.16, 200.0], ["M9", 464.16, 200.0],
  ["M9", 504.16, 200.0], ["M9", 544.16, 200.0], ["M9", 584.16, 200.0],
  ["M9", 624.16, 200.0], ["M9", 664.16, 200.0],
  ["M9", 24.16, 240.0], ["M9", 64.16, 240.0], ["M9", 104.16, 240.0],
  ["M9", 144.16, 240.0], ["M9", 184.16, 240.0], ["M9", 224.16, 240.0],
  ["M9", 264.16, 240.0], ["M9", 304.16, 240.0], ["M9", 344.16, 240.0],
  ["M9", 384.16, 240.0], ["M9", 424.16, 240.0], ["M9", 464.16, 240.0],
  ["M9", 504.16, 240.0], ["M9", 544.16, 240.0], ["M9", 584.16, 240.0],
  ["M9", 624.16, 240.0], ["M9", 664.16, 240.0]
]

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
