# ============================================================================
# sf_top.mk : top level settings by flow stage
# ============================================================================

DESIGN_NAME          = sf_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
VERILOG_FILES        = rtl/common/sf_pkg.sv \
                       $(filter-out rtl/top/sf_top.sv,$(sort $(wildcard rtl/top/*.sv))) \
                       rtl/top/sf_top.sv \
                       rtl/bank/sf_bank.sv
SYNTH_PARAMETERS     =
SYNTH_BLACKBOXES     = sf_bank
SYNTH_RESETS         = rst_n rst_axi_n
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS  = 8
SDC_FILE             = constraints/sf_top_func.sdc
SHIFT_SDC_FILE       = constraints/sf_top_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
BLOCK_LEF            = $(BUILD)/sf_bank/views/sf_bank.lef
BLOCK_LIB_SS         = $(BUILD)/sf_bank/views/sf_bank_slow.lib
BLOCK_VIEWS          = $(BLOCK_LEF) $(BLOCK_LIB_SS)
FLOORPLAN_TCL        = flow/sf_top_floorplan.tcl
IO_PLACEMENT_TCL     = flow/sf_top_pins.tcl
CORE_MARGIN          = 2.16
SPINE_HEIGHT         = 50.22
BANK_CHANNEL         = 10.8
FRONT_END_WIDTH      = 10.8
CENTRE_PIN_REACH     = 60.0
MACRO_HALO           = 1.0
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M7
TAP_DISTANCE         = 25
SHORT_ROW_LENGTH     = 14

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS          = clk:scan_in[32]:scan_out[32] clk:scan_in[33]:scan_out[33] \
                       clk:scan_in[34]:scan_out[34] axi_clk:scan_in[35]:scan_out[35]
SCAN_ENABLE          = scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_TCL              = flow/sf_top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement keeps the buffers of its trial repairs.
# At the top that cost 5,028 cells and 29 ps of placed slack against a
# plain global placement with the same bank views, so the top leaves it off.
GPL_TIMING_DRIVEN    = 0
GPL_ROUTABILITY_DRIVEN = 1
PLACE_DENSITY        = 0.55
MAX_FANOUT           = 24
SETUP_SLACK_MARGIN   = 0
