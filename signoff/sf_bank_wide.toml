# ============================================================================
# sf_bank_wide.toml : sign-off configuration of the bank partition, wide derivative
# ============================================================================
include = "signoff/sf_bank_wide.limits.toml"
design  = "designs/sf_bank_wide.json"

[files]
synth = "build/wide/sf_bank/1_synth.v"
def   = "build/wide/sf_bank/10_final.def"
gds   = "build/wide/sf_bank/10_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wide/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wide/sf_bank_shift.sdc"]

# Scan is stitched after synthesis. The RTL carries the scan ports with the
# outputs tied low, so the functional comparison holds the enable low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained after synthesis"

# Only the INJECT register takes written data in the bank, in bits 1:0
# (the interface specification, section 5). The upper bits of the shared
# write bus arrive at every bank and are not read there.
[[allow]]
what   = "unread_input"
names  = ["csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]",
          "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]",
          "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
          "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
          "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
          "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
          "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
          "csr_wdata[30]", "csr_wdata[31]"]
reason = "the bank's only writable field is INJECT[1:0]"

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Partition budgets, as derived in the clocking chapter (section on bank
# budgets), with the request and response groups 40 ps tighter for the
# derivative's longer spine (section on the wide derivative's budgets): the request and response cross the spine unstaged, every other
# port is registered in the column's station. The least input and output
# delays are what the top delivers at FF in every placement, less a margin,
# and come before the general entries, which bind only what they leave.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.125, 0.625]

[[timing.port]]
name      = ["mrsp_valid"]
modes     = ["func"]
input_ns  = [0.110, 0.800]

[[timing.port]]
name      = ["mrsp_data*"]
modes     = ["func"]
input_ns  = [0.095, 0.950]

[[timing.port]]
name      = ["wb_grant"]
modes     = ["func"]
input_ns  = [0.095, 0.625]

[[timing.port]]
name      = ["mrsp*"]
modes     = ["func"]
input_ns  = [0.105, 0.925]

[[timing.port]]
name      = ["wb_done"]
modes     = ["func"]
input_ns  = [0.065, 0.625]

[[timing.port]]
name      = ["req_valid"]
modes     = ["func"]
input_ns  = [0.050, 1.04]

[[timing.port]]
name      = ["snp_credit", "csr_write", "csr_addr*", "csr_wdata*"]
modes     = ["func"]
input_ns  = [0.050, 0.625]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.045, 0.975]

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.045, 1.04]

[[timing.port]]
name      = ["csr_valid"]
modes     = ["func"]
input_ns  = [0.040, 0.625]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.000, 0.825]

[[timing.port]]
name      = ["wb_req"]
modes     = ["func"]
output_ns = [0.000, 0.850]

[[timing.port]]
name      = ["rsp_valid"]
modes     = ["func"]
output_ns = [0.000, 1.04]

[[timing.port]]
name      = ["wb_valid"]
modes     = ["func"]
output_ns = [0.000, 0.800]

[[timing.port]]
name      = ["rsp*"]
modes     = ["func"]
output_ns = [0.000, 1.04]

[[timing.port]]
name      = ["csr_ready"]
modes     = ["func"]
output_ns = [0.000, 0.850]

[[timing.port]]
name      = ["init_done"]
modes     = ["func"]
output_ns = [0.000, 0.625]

[[timing.port]]
name      = ["snp_valid"]
modes     = ["func"]
output_ns = [0.000, 0.850]

[[timing.port]]
name      = ["snp*", "dlb_low"]
modes     = ["func"]
output_ns = [0.000, 0.625]

[[timing.port]]
name      = ["csr_rdata*"]
modes     = ["func"]
output_ns = [0.000, 0.775]

[[timing.port]]
name      = ["err_proto"]
modes     = ["func"]
output_ns = [0.000, 0.625]

[[timing.port]]
name      = ["wb_hdr*", "wb_data*"]
modes     = ["func"]
output_ns = [0.000, 0.625]

[[timing.port]]
name      = ["err_fatal"]
modes     = ["func"]
output_ns = [0.000, 0.625]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.125, 5]

[[timing.port]]
name      = ["mrsp_valid"]
modes     = ["shift"]
input_ns  = [0.110, 5]

[[timing.port]]
name      = ["mrsp_data*", "wb_grant"]
modes     = ["shift"]
input_ns  = [0.095, 5]

[[timing.port]]
name      = ["mrsp*"]
modes     = ["shift"]
input_ns  = [0.105, 5]

[[timing.port]]
name      = ["wb_done"]
modes     = ["shift"]
input_ns  = [0.065, 5]

[[timing.port]]
name      = ["req_valid"]
modes     = ["shift"]
input_ns  = [0.050, 5]

[[timing.port]]
name      = ["snp_credit", "csr_write", "csr_addr*", "csr_wdata*"]
modes     = ["shift"]
input_ns  = [0.050, 5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.045, 6]

[[timing.port]]
name      = ["req*"]
modes     = ["shift"]
input_ns  = [0.045, 5]

[[timing.port]]
name      = ["csr_valid"]
modes     = ["shift"]
input_ns  = [0.040, 5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.000, 6]

[[timing.port]]
name      = ["wb_req"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["rsp_valid"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["wb_valid"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["rsp*"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["init_done", "csr_ready"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["snp*", "dlb_low"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["csr_rdata*", "err_proto"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["wb_hdr*", "wb_data*"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["err_fatal"]
modes     = ["shift"]
output_ns = [0.000, 5]

[[timing.port]]
name      = ["req*", "rsp*"]
modes     = ["func"]
input_ns  = [0.0, 1.04]
output_ns = [0.0, 1.04]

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

# Power at the workload, with the specification's macro power added (the
# specification, section 9)
[[goal]]
figure = "power_mw"
max    = 23
