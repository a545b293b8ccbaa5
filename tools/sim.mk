# ============================================================================
# sim.mk : build and run the top-level testbench
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
SIM_RTL   := rtl/common/sf_pkg.sv $(filter-out rtl/common/sf_pkg.sv,$(wildcard rtl/common/*.sv)) \
             $(wildcard macros/*.v) $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv) $(CELL_MODELS)
SIM_BENCH := model/sf_ref_pkg.sv tb/sf_tb_llc.sv tb/sf_tb_mesh.sv tb/sf_tb_home.sv tb/sf_tb_axi.sv \
             tb/sf_tb.sv
SIM_DIR   := build/bench
SIM_RUNS  := workload evict evict_dirty random1 random2 conflicts errors csr reset_core reset_axi credits

plusargs_workload    := +test=workload
plusargs_evict       := +test=evict
plusargs_evict_dirty := +test=evict_dirty
plusargs_random1     := +test=random +seed=1
plusargs_random2     := +test=random +seed=2
plusargs_conflicts   := +test=conflicts
plusargs_errors      := +test=errors
plusargs_csr         := +test=csr
plusargs_reset_core  := +test=reset_core
plusargs_reset_axi   := +test=reset_axi
plusargs_credits     := +test=credits

# ----------------------------------------------------------------------------
# Verilator, as sign-off builds the bench
# ----------------------------------------------------------------------------
VERILATOR       ?= verilator
SIM_THREADS     ?= 4
SIM_VERILATOR   := $(SIM_DIR)/verilator/Vsf_tb

$(SIM_VERILATOR): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sf_tb \
	  --Mdir $(SIM_DIR)/verilator -o Vsf_tb --build-jobs $(SIM_THREADS) \
	  $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim sim-build sim-poppy $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_VERILATOR)

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_VERILATOR)
	@start=$$(date +%s.%N); \
	$(SIM_VERILATOR) $(plusargs_$*) +period_ns=1.25 > $(SIM_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-12s %-8s %6.1f s\n' $* "$$(tail -1 $(SIM_DIR)/$*.log | cut -c1-10)" \
	  $$(echo "$$end - $$start" | bc)

sim: $(addprefix sim-,$(SIM_RUNS))

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------
POPPY      ?= poppy
POPPY_TEST ?= conflicts

sim-poppy:
	mkdir -p $(SIM_DIR)/poppy
	cd $(SIM_DIR)/poppy && $(POPPY) sim $(addprefix $(CURDIR)/,$(SIM_RTL) $(SIM_BENCH)) --top sf_tb \
	  --seed 1 +test=$(POPPY_TEST) +period_ns=1.25 > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
