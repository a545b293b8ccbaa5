# ============================================================================
# access.mk : memory port access rates from the workload run
# ============================================================================

# ----------------------------------------------------------------------------
# Counting run (poppy, four-state)
# ----------------------------------------------------------------------------
# The counting top sits beside sf_tb and reaches into each bank, so the bench
# runs unchanged. The kit's clock gate latches each enable as in the layout.
ACCESS_DIR       ?= $(BUILD)/access
ACCESS_PERIOD_NS  = 1.25
ACCESS_SOURCES    = $(abspath $(SIM_RTL) $(SIM_BENCH) checks/access_rates_tb.sv)
ACCESS_INPUTS     = rtl macros tb model checks/access_rates_tb.sv checks/access_rates.py

.PHONY: access-rates

access-rates: $(CELL_MODELS)
	@rm -rf $(ACCESS_DIR) && mkdir -p $(ACCESS_DIR)
	@cd $(ACCESS_DIR) && $(POPPY) sim $(ACCESS_SOURCES) --top sf_tb --top access_rates_tb --seed 1 \
	  $(plusargs_workload) +period_ns=$(ACCESS_PERIOD_NS) > workload.log 2>&1 \
	  || { status=$$?; tail -5 workload.log; echo "FAIL  access rates: the workload run stopped (exit $$status)"; exit 1; }
	$(call run_check,python3 checks/access_rates.py --log $(ACCESS_DIR)/workload.log \
	  --output $(ACCESS_DIR)/access_rates.rst --period-ns $(ACCESS_PERIOD_NS) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(ACCESS_INPUTS) || echo ' with local changes')",$(ACCESS_DIR)/access_rates.log,access rates)
	@cp $(ACCESS_DIR)/access_rates.rst runs/access_rates.rst
	@echo "runs/access_rates.rst written"
