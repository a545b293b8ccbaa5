# ============================================================================
# flow.mk : tool commands and options of the implementation flow
# ============================================================================

THREADS          ?= 4

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH             = gatesyn
SYNTH_SCRIPT      = tools/synth.tcl
SYNTH_EFFORT     ?= medium
# The SDC may source the sign-off helper and the project's common constraints
# (the grades' SDC lie one folder below them).
SDC_READ_DIR      = /opt/signoff $(CURDIR)/constraints
run_synth         = $(SYNTH) --run-record $(1).json $(SYNTH_SCRIPT) > $(1).log 2>&1

# ----------------------------------------------------------------------------
# Place and route (laypnr, OpenROAD command language)
# ----------------------------------------------------------------------------
PNR               = laypnr
run_pnr           = $(PNR) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan is held off and
# the scan outputs, which the RTL ties low, are left out of both designs.
EQUIV             = eqcheck
EQUIV_WALL_S     ?= 1800
EQUIV_LIBS        = $(SS_LIB_FILES) $(MACRO_LIB_FILES)
EQUIV_CLOCKS      = clk

define equiv_check
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_NAME) \
	  $(foreach p,$(SYNTH_PARAMETERS),-G $(p)) \
	  $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
	  --remove-port scan_out --findings $(1)/in/reference.findings \
	  -o $(1)/in/reference.v $(VERILOG_FILES) > $(LOG_DIR)/6_reference.log 2>&1
	cp $(2) $(1)/in/netlist.v
	cp -r $(WORK)/stages $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach l,$(EQUIV_LIBS),'$(l)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(foreach c,$(EQUIV_CLOCKS),'$(c)'))]" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['$(TAP_CELL_NAME)']" \
	  "hints: ['in/stages']" \
	  "report_json: 'report.json'" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" > $(1)/job.yaml
	cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > $(3) 2>&1
endef
comma := ,

# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------
# Errors stop make. The CI variant also stops on a constraint that matches
# nothing, which the timer reports only as a warning.
LOG_ERRORS        = ^\[ERROR|^Error:|^ERROR
SDC_NO_MATCH      = \[WARNING STA-[0-9]+\].*not found
check_log         = ! grep -E '$(LOG_ERRORS)' $(1)
check_sdc_matches = ! grep -E '$(SDC_NO_MATCH)' $(1)
