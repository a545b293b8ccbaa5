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
SDC_READ_DIR      = /opt/signoff
run_synth         = $(SYNTH) --run-record $(1).json $(SYNTH_SCRIPT) > $(1).log 2>&1
synth_reference   = $(SYNTH) ref --top $(DESIGN_NAME) \
                      $(foreach p,$(SYNTH_PARAMETERS),-G $(p)) \
                      $(foreach b,$(SYNTH_BLACKBOXES),--blackbox $(b)) \
                      $(foreach l,$(SS_LIB_FILES) $(MACRO_LIB_FILES),--lib $(l)) \
                      --remove-port scan_out --findings $(2).findings -o $(2) $(1)

# ----------------------------------------------------------------------------
# Place and route (laypnr, OpenROAD command language)
# ----------------------------------------------------------------------------
PNR               = laypnr
run_pnr           = $(PNR) -exit -no_splash -threads $(THREADS) -log $(1).log $(2) > /dev/null

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
EQUIV             = eqcheck
EQUIV_WALL_S     ?= 1800
run_equiv         = $(EQUIV) --config $(1)

# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------
# Errors stop make. The CI variant also stops on a constraint that matches
# nothing, which the timer reports only as a warning.
LOG_ERRORS        = ^\[ERROR|^Error:|^ERROR
SDC_NO_MATCH      = \[WARNING STA-[0-9]+\].*not found
check_log         = ! grep -E '$(LOG_ERRORS)' $(1)
check_sdc_matches = ! grep -E '$(SDC_NO_MATCH)' $(1)
