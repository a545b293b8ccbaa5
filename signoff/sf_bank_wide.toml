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
# budgets) and split again for the wide derivative (section on the wide
# derivative's budgets): the request and response cross the spine unstaged,
# every other port is registered in the column's station. The least input
# and output delays come before the general entries, which bind only what
# they leave.
# budget_split.py func begin
# Written by flow/budget_split.py from make budgets on runs W-T5 and W-B4 (sign-off's SPEF of both levels) for err_fatal and mrsp_data, and on runs W-T3 and W-B2 for the other groups

[[timing.port]]
name      = ["mrsp_valid"]
modes     = ["func"]
input_ns  = [0.000, 0.855]

[[timing.port]]
name      = ["snp_credit"]
modes     = ["func"]
input_ns  = [0.000, 0.530]

[[timing.port]]
name      = ["csr_ready"]
modes     = ["func"]
output_ns = [0.000, 0.820]

[[timing.port]]
name      = ["csr_valid"]
modes     = ["func"]
input_ns  = [0.000, 0.670]

[[timing.port]]
name      = ["csr_write"]
modes     = ["func"]
input_ns  = [0.000, 0.625]

[[timing.port]]
name      = ["err_fatal"]
modes     = ["func"]
output_ns = [0.000, 0.755]

[[timing.port]]
name      = ["err_proto"]
modes     = ["func"]
output_ns = [0.000, 0.530]

[[timing.port]]
name      = ["init_done"]
modes     = ["func"]
output_ns = [0.000, 0.605]

[[timing.port]]
name      = ["req_valid"]
modes     = ["func"]
input_ns  = [0.025, 0.980]

[[timing.port]]
name      = ["rsp_valid"]
modes     = ["func"]
output_ns = [0.000, 0.845]

[[timing.port]]
name      = ["snp_valid"]
modes     = ["func"]
output_ns = [0.000, 0.850]

[[timing.port]]
name      = ["wb_grant"]
modes     = ["func"]
input_ns  = [0.010, 0.750]

[[timing.port]]
name      = ["wb_valid"]
modes     = ["func"]
output_ns = [0.000, 0.890]

[[timing.port]]
name      = ["dlb_low"]
modes     = ["func"]
output_ns = [0.000, 0.585]

[[timing.port]]
name      = ["wb_done"]
modes     = ["func"]
input_ns  = [0.010, 0.735]

[[timing.port]]
name      = ["wb_req"]
modes     = ["func"]
output_ns = [0.000, 0.865]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.000, 0.670]

[[timing.port]]
name      = ["csr_rdata*"]
modes     = ["func"]
output_ns = [0.000, 0.785]

[[timing.port]]
name      = ["csr_wdata*"]
modes     = ["func"]
input_ns  = [0.005, 0.635]

[[timing.port]]
name      = ["mrsp_data*"]
modes     = ["func"]
input_ns  = [0.050, 0.925]

[[timing.port]]
name      = ["csr_addr*"]
modes     = ["func"]
input_ns  = [0.000, 0.625]

[[timing.port]]
name      = ["rsp_data*"]
modes     = ["func"]
output_ns = [0.000, 0.835]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.000, 0.885]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.030, 0.975]

[[timing.port]]
name      = ["wb_data*"]
modes     = ["func"]
output_ns = [0.000, 0.660]

[[timing.port]]
name      = ["wb_hdr*"]
modes     = ["func"]
output_ns = [0.000, 0.715]

[[timing.port]]
name      = ["mrsp*"]
modes     = ["func"]
input_ns  = [0.015, 0.905]

[[timing.port]]
name      = ["req*"]
modes     = ["func"]
input_ns  = [0.040, 0.975]

[[timing.port]]
name      = ["snp*"]
modes     = ["func"]
output_ns = [0.000, 0.710]
# budget_split.py func end

# budget_split.py shift begin
# Written by flow/budget_split.py from make budgets on runs W-T5 and W-B4 (sign-off's SPEF of both levels) for err_fatal and mrsp_data, and on runs W-T3 and W-B2 for the other groups

[[timing.port]]
name      = ["mrsp_valid"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["snp_credit"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["csr_ready"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["csr_valid"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["csr_write"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["err_fatal"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["err_proto"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["init_done"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["req_valid"]
modes     = ["shift"]
input_ns  = [0.025, 5.000]

[[timing.port]]
name      = ["rsp_valid"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["snp_valid"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["wb_grant"]
modes     = ["shift"]
input_ns  = [0.010, 5.000]

[[timing.port]]
name      = ["wb_valid"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["dlb_low"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["wb_done"]
modes     = ["shift"]
input_ns  = [0.010, 5.000]

[[timing.port]]
name      = ["wb_req"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["csr_rdata*"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["csr_wdata*"]
modes     = ["shift"]
input_ns  = [0.005, 5.000]

[[timing.port]]
name      = ["mrsp_data*"]
modes     = ["shift"]
input_ns  = [0.050, 5.000]

[[timing.port]]
name      = ["csr_addr*"]
modes     = ["shift"]
input_ns  = [0.000, 5.000]

[[timing.port]]
name      = ["rsp_data*"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.000, 6.000]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.030, 6.000]

[[timing.port]]
name      = ["wb_data*"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["wb_hdr*"]
modes     = ["shift"]
output_ns = [0.000, 5.000]

[[timing.port]]
name      = ["mrsp*"]
modes     = ["shift"]
input_ns  = [0.015, 5.000]

[[timing.port]]
name      = ["req*"]
modes     = ["shift"]
input_ns  = [0.040, 5.000]

[[timing.port]]
name      = ["snp*"]
modes     = ["shift"]
output_ns = [0.000, 5.000]
# budget_split.py shift end

[[timing.port]]
name      = ["req*", "rsp*"]
modes     = ["func"]
input_ns  = [0.0, 0.975]
output_ns = [0.0, 0.835]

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
