# ============================================================================
# Makefile : Glenelg-SF implementation flow and project targets
# ============================================================================

LEVEL        ?= sf_bank
BUILD        ?= build
# A speed grade (GRADE=1ghz) builds in a folder of its own, from its own
# patched copy of the RTL, and its top reads the grade's bank (section 13).
GRADE        ?=
GRADE_DIR    ?= $(BUILD)/$(GRADE)
ifneq ($(GRADE),)
WORK         ?= $(GRADE_DIR)/$(LEVEL)
RTL_DIR      ?= $(GRADE_DIR)/src/rtl
BANK_WORK    ?= $(GRADE_DIR)/sf_bank
endif
WORK         ?= $(BUILD)/$(LEVEL)
FLOW_HOME    ?= /opt/orfs/flow
# An ECO builds from a patched copy of the RTL, and its top reads the ECO'd
# bank.
RTL_DIR      ?= rtl
BANK_WORK    ?= $(BUILD)/sf_bank

include flow/asap7.mk
include flow/$(LEVEL).mk
# A grade's settings are read after the level's and override them.
GRADE_SETTINGS = $(if $(GRADE),flow/$(LEVEL)_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_SETTINGS)
endif
include tools/flow.mk
include tools/cts.mk

RESULTS_DIR   = $(WORK)
# Routed stages take their parasitics from the open extractor, which
# sign-off runs (flow/extract_routed.tcl), on the layout read with these LEFs.
EXTRACTOR     = openroad
EXTRACT_LEFS  = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(BLOCK_LEF)
REPORTS_DIR   = $(WORK)/reports
LOG_DIR       = $(WORK)/logs
NUM_CORES     = $(THREADS)
.EXPORT_ALL_VARIABLES:

.DEFAULT_GOAL := all

.PHONY: all bank top synth floorplan scan pdn place picture abstract \
        cts groute route eco final route-picture handoff handoff-level \
        ci-flow ci-eqcheck model clean-level ir-split FORCE
.DELETE_ON_ERROR:

all: bank top

bank:
	$(MAKE) LEVEL=sf_bank WORK=$(BUILD)/sf_bank place picture abstract

top:
	$(MAKE) LEVEL=sf_top WORK=$(BUILD)/sf_top place picture

model:
	$(MAKE) -C model/protocol

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so a stage runs again only then.
$(WORK)/%.sum: FORCE
	@mkdir -p $(@D) $(LOG_DIR) $(REPORTS_DIR)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAGE_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# Each stage is keyed on the values of its own section of the level
# settings, so a placement setting does not start synthesis again.
LEVEL_SETTINGS = flow/asap7.mk tools/flow.mk
section_names  = $(shell awk '/^\# -+$$/ && before ~ /^\# -+$$/ {section = substr(last, 3)} \
                   {before = last; last = $$0} \
                   section == "$(1)" && /^[A-Z0-9_]+ *[?:+]?=/ {print $$1}' flow/$(LEVEL).mk $(GRADE_SETTINGS))
section_values = $(foreach name,$(call section_names,$(1)),$(name)=$($(name)))

# ----------------------------------------------------------------------------
# 1. Synthesis
# ----------------------------------------------------------------------------
synth: $(WORK)/1_synth.v

$(WORK)/1_synth.sum: STAGE_SETTINGS = $(call section_values,Synthesis) SYNTH_EFFORT=$(SYNTH_EFFORT)
$(WORK)/1_synth.sum: $(VERILOG_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(LEVEL_SETTINGS)

$(WORK)/1_synth.v: $(WORK)/1_synth.sum
	$(call run_synth,$(LOG_DIR)/1_synth)
	$(call check_log,$(LOG_DIR)/1_synth.log)

# ----------------------------------------------------------------------------
# 2. Floorplan
# ----------------------------------------------------------------------------
floorplan: $(WORK)/2_floorplan.odb

$(WORK)/2_floorplan.sum: STAGE_SETTINGS = $(call section_values,Floorplan)
$(WORK)/2_floorplan.sum: $(WORK)/1_synth.v flow/floorplan.tcl $(FLOORPLAN_TCL) \
                         $(IO_PLACEMENT_TCL) $(SDC_FILE) $(BLOCK_VIEWS) $(LEVEL_SETTINGS)

$(WORK)/2_floorplan.odb: $(WORK)/2_floorplan.sum
	$(call run_pnr,$(LOG_DIR)/2_floorplan,flow/floorplan.tcl)
	$(call check_log,$(LOG_DIR)/2_floorplan.log)

# ----------------------------------------------------------------------------
# 3. Scan flop swap
# ----------------------------------------------------------------------------
scan: $(WORK)/3_scan.odb

$(WORK)/3_scan.sum: STAGE_SETTINGS = $(call section_values,Scan)
$(WORK)/3_scan.sum: $(WORK)/2_floorplan.odb flow/scan_swap.tcl $(LEVEL_SETTINGS)

$(WORK)/3_scan.odb: $(WORK)/3_scan.sum
	$(call run_pnr,$(LOG_DIR)/3_scan,flow/scan_swap.tcl)
	$(call check_log,$(LOG_DIR)/3_scan.log)

# ----------------------------------------------------------------------------
# 4. Power grid
# ----------------------------------------------------------------------------
pdn: $(WORK)/4_pdn.odb

$(WORK)/4_pdn.sum: STAGE_SETTINGS = $(call section_values,Power grid)
$(WORK)/4_pdn.sum: $(WORK)/3_scan.odb flow/pdn.tcl $(PDN_TCL) $(LEVEL_SETTINGS)

$(WORK)/4_pdn.odb: $(WORK)/4_pdn.sum
	$(call run_pnr,$(LOG_DIR)/4_pdn,flow/pdn.tcl)
	$(call check_log,$(LOG_DIR)/4_pdn.log)

# ----------------------------------------------------------------------------
# 5. Placement
# ----------------------------------------------------------------------------
place: $(WORK)/5_place.odb

$(WORK)/5_place.sum: STAGE_SETTINGS = $(call section_values,Placement) $(call section_values,Scan)
$(WORK)/5_place.sum: $(WORK)/4_pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                     flow/open.tcl flow/report.tcl $(SDC_FILE) $(BLOCK_VIEWS) $(LEVEL_SETTINGS)

$(WORK)/5_place.odb: $(WORK)/5_place.sum
	$(call run_pnr,$(LOG_DIR)/5_place,flow/place.tcl)
	$(call check_log,$(LOG_DIR)/5_place.log)

# ----------------------------------------------------------------------------
# 6. Clock tree and repair
# ----------------------------------------------------------------------------
cts: $(WORK)/6_cts.odb

$(WORK)/6_cts.sum: STAGE_SETTINGS = $(call section_values,Clock tree) CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)
$(WORK)/6_cts.sum: $(WORK)/5_place.odb flow/cts.tcl flow/channels.tcl flow/corners.tcl flow/clock_arrival.tcl flow/root_delay.tcl \
                   flow/stage_report.tcl \
                   flow/report.tcl $(SDC_FILE) $(BLOCK_VIEWS) $(BLOCK_LIB_FF) $(BLOCK_LIB_FF_BUDGET) $(LEVEL_SETTINGS)

$(WORK)/6_cts.odb: $(WORK)/6_cts.sum
	$(call run_pnr,$(LOG_DIR)/6_cts,flow/cts.tcl)
	$(call check_log,$(LOG_DIR)/6_cts.log)

# ----------------------------------------------------------------------------
# 7. Global route and repair
# ----------------------------------------------------------------------------
groute: $(WORK)/7_groute.odb

$(WORK)/7_groute.sum: STAGE_SETTINGS = $(call section_values,Global route) \
                                       $(call section_values,Clock tree)
$(WORK)/7_groute.sum: $(WORK)/6_cts.odb flow/global_route.tcl flow/channels.tcl flow/corners.tcl \
                      flow/stage_report.tcl $(SDC_FILE) $(LEVEL_SETTINGS)

$(WORK)/7_groute.odb: $(WORK)/7_groute.sum
	$(call run_pnr,$(LOG_DIR)/7_groute,flow/global_route.tcl)
	$(call check_log,$(LOG_DIR)/7_groute.log)

# ----------------------------------------------------------------------------
# 8. Detailed route
# ----------------------------------------------------------------------------
route: $(WORK)/8_route.odb

$(WORK)/8_route.sum: STAGE_SETTINGS = $(call section_values,Detailed route)
$(WORK)/8_route.sum: $(WORK)/7_groute.odb flow/route.tcl flow/corners.tcl \
                     flow/stage_report.tcl flow/extract.tcl flow/extract_routed.tcl $(SDC_FILE) $(LEVEL_SETTINGS)

$(WORK)/8_route.odb: $(WORK)/8_route.sum
	$(call run_pnr,$(LOG_DIR)/8_route,flow/route.tcl)
	$(call check_log,$(LOG_DIR)/8_route.log)

# ----------------------------------------------------------------------------
# 9. Repair on extracted parasitics
# ----------------------------------------------------------------------------
eco: $(WORK)/9_eco.odb

$(WORK)/9_eco.sum: STAGE_SETTINGS = $(call section_values,ECO) $(call section_values,Detailed route) ECO_HOLD_TOOL_ARGS=$(ECO_HOLD_TOOL_ARGS)
$(WORK)/9_eco.sum: $(WORK)/8_route.odb flow/eco.tcl flow/channels.tcl flow/corners.tcl \
                   flow/clock_arrival.tcl flow/root_delay.tcl flow/stage_report.tcl flow/extract.tcl flow/extract_routed.tcl $(SDC_FILE) \
                   $(BLOCK_LIB_SS_BUDGET) $(LEVEL_SETTINGS)

$(WORK)/9_eco.odb: $(WORK)/9_eco.sum
	$(call run_pnr,$(LOG_DIR)/9_eco,flow/eco.tcl)
	$(call check_log,$(LOG_DIR)/9_eco.log)

# ----------------------------------------------------------------------------
# 10. Fill, final results and GDS
# ----------------------------------------------------------------------------
final: $(WORK)/10_final.gds

# In the folder of a metal-only ECO (ECO_BASE_DIR set), the final results are
# the base level's final database with the ECO's patch mapped onto its spare
# cells and routed (section 12).
ifeq ($(ECO_BASE_DIR),)
$(WORK)/10_final.sum: STAGE_SETTINGS = $(call section_values,Finish) EXTRACTION_CUT_RESISTANCE=$(EXTRACTION_CUT_RESISTANCE)
$(WORK)/10_final.sum: $(WORK)/9_eco.odb flow/finish.tcl flow/corners.tcl \
                      flow/stage_report.tcl flow/extract.tcl flow/extract_routed.tcl $(SDC_FILE) $(LEVEL_SETTINGS)

$(WORK)/10_final.odb: $(WORK)/10_final.sum
	$(call run_pnr,$(LOG_DIR)/10_final,flow/finish.tcl)
	$(call check_log,$(LOG_DIR)/10_final.log)
else
$(WORK)/10_final.sum: STAGE_SETTINGS = $(call section_values,Finish) $(call section_values,Detailed route) \
                                       EXTRACTION_CUT_RESISTANCE=$(EXTRACTION_CUT_RESISTANCE)
$(WORK)/10_final.sum: $(ECO_BASE_DIR)/10_final.odb $(ECO_PATCH) flow/eco_metal.tcl flow/eco_spares.tcl \
                      flow/corners.tcl flow/stage_report.tcl flow/extract.tcl flow/extract_routed.tcl \
                      $(SDC_FILE) $(BLOCK_VIEWS) $(BLOCK_LIB_FF) $(LEVEL_SETTINGS)

$(WORK)/10_final.odb: $(WORK)/10_final.sum
	$(call run_pnr,$(LOG_DIR)/10_final,flow/eco_metal.tcl)
	$(call check_log,$(LOG_DIR)/10_final.log)
endif

$(WORK)/10_final.gds: $(WORK)/10_final.odb flow/gds.py $(BLOCK_GDS)
	GDS_DEF=$(WORK)/10_final.def GDS_OUT=$@ \
	GDS_LEF_FILES="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(BLOCK_LEF)" \
	GDS_CELL_FILES="$(GDS_CELL_FILES) $(BLOCK_GDS)" \
	  klayout -zz -r flow/gds.py > $(LOG_DIR)/10_gds.log 2>&1

# ----------------------------------------------------------------------------
# Picture of the placed level
# ----------------------------------------------------------------------------
picture: $(WORK)/5_place.png

$(WORK)/%.png: $(WORK)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -exit -no_splash \
	  -threads $(THREADS) -log $(LOG_DIR)/$*_picture.log flow/picture.tcl > /dev/null
	$(call check_log,$(LOG_DIR)/$*_picture.log)

# ----------------------------------------------------------------------------
# Picture of the routed level
# ----------------------------------------------------------------------------
route-picture: $(WORK)/10_final_route.png

$(WORK)/10_final_route.png: $(WORK)/10_final.odb flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=10_final PICTURE_FILE=$@ openroad -exit -no_splash \
	  -threads $(THREADS) -log $(LOG_DIR)/10_final_route_picture.log flow/route_picture.tcl > /dev/null
	$(call check_log,$(LOG_DIR)/10_final_route_picture.log)

# ----------------------------------------------------------------------------
# Worst setup path of each class of a saved stage
# ----------------------------------------------------------------------------
CLASS_STAGE ?= 5_place

.PHONY: path-classes

path-classes: $(WORK)/$(CLASS_STAGE).odb
	OPEN_STAGE=$(CLASS_STAGE) $(call run_pnr,$(LOG_DIR)/$(CLASS_STAGE)_classes,flow/path_classes.tcl)
	$(call check_log,$(LOG_DIR)/$(CLASS_STAGE)_classes.log)
	@cat $(REPORTS_DIR)/$(CLASS_STAGE)_classes.txt

# ----------------------------------------------------------------------------
# Block views
# ----------------------------------------------------------------------------
# The views come from the final database unless VIEW_STAGE names an earlier
# one (5_place gives placed views for a quick top).
VIEW_STAGE ?= 10_final
VIEWS = $(WORK)/views/$(DESIGN_NAME)
# Margin over each minimum input delay of the bank, in ps, that the fast
# budget view asks of the top and the budget check holds the top to. The
# check asks no margin under the maximum delays, and the slow budget view
# asks none: the setup margins of the top's repairs add their own.
BUDGET_MARGIN = 10
BUDGET_SETUP_MARGIN = 0
abstract: $(VIEWS).lef $(VIEWS)_slow.lib $(VIEWS)_typical.lib $(VIEWS)_fast.lib $(VIEWS)_fast_budget.lib \
          $(VIEWS)_slow_budget.lib

$(VIEWS).lef: $(WORK)/$(VIEW_STAGE).odb flow/views.tcl
	ABSTRACT_VIEW=lef $(call run_pnr,$(LOG_DIR)/11_views_lef,flow/views.tcl)
	$(call check_log,$(LOG_DIR)/11_views_lef.log)

$(VIEWS)_slow.lib $(VIEWS)_typical.lib $(VIEWS)_fast.lib: $(VIEWS)_%.lib: $(WORK)/$(VIEW_STAGE).odb flow/views.tcl
	ABSTRACT_VIEW=$* $(call run_pnr,$(LOG_DIR)/11_views_$*,flow/views.tcl)
	$(call check_log,$(LOG_DIR)/11_views_$*.log)

# The budget views, for the top's implementation only: the fast view with
# every input's hold check raised to the minimum budget plus BUDGET_MARGIN,
# and the slow view with every input's setup check raised to the maximum
# budget less BUDGET_SETUP_MARGIN (the clocking document, section 4.4). The
# session of each corner writes its slacks.
$(VIEWS)_fast_budget.lib: $(VIEWS)_fast.lib flow/budget_view.py
	python3 flow/budget_view.py --check hold --lib $(VIEWS)_fast.lib --slacks $(VIEWS)_fast_slacks.tsv \
	  --margin $(BUDGET_MARGIN) --library-name $(DESIGN_NAME)_fast_budget --output $@ \
	  > $(LOG_DIR)/11_views_fast_budget.log 2>&1 || { cat $(LOG_DIR)/11_views_fast_budget.log; exit 1; }
	@cat $(LOG_DIR)/11_views_fast_budget.log

$(VIEWS)_slow_budget.lib: $(VIEWS)_slow.lib flow/budget_view.py
	python3 flow/budget_view.py --check setup --lib $(VIEWS)_slow.lib --slacks $(VIEWS)_slow_slacks.tsv \
	  --margin $(BUDGET_SETUP_MARGIN) --library-name $(DESIGN_NAME)_slow_budget --output $@ \
	  > $(LOG_DIR)/11_views_slow_budget.log 2>&1 || { cat $(LOG_DIR)/11_views_slow_budget.log; exit 1; }
	@cat $(LOG_DIR)/11_views_slow_budget.log

# ----------------------------------------------------------------------------
# 12. Metal-only ECO 1
# ----------------------------------------------------------------------------
# The RTL, reference model and testbench of ECO 1 are the checkout's, patched
# by eco/eco1.patch in a copy. Each level synthesizes the patched RTL on its
# own (the netlist that equivalence compares with), and maps the gate-level
# patch eco/LEVEL_eco1.tcl onto the spare cells of the base's final
# database. The top's ECO reads the ECO'd bank.
ECO_NAME    = eco1
ECO_DIR     = $(BUILD)/$(ECO_NAME)
ECO_SOURCE  = $(ECO_DIR)/src
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv model/*.sv))

.PHONY: eco1 eco1-source eco1-bank eco1-top

eco1: eco1-top

eco1-source: $(ECO_SOURCE)/applied.sum

$(ECO_SOURCE)/applied.sum: $(ECO_SOURCES) eco/$(ECO_NAME).patch
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < eco/$(ECO_NAME).patch
	cd $(ECO_SOURCE) && find rtl tb model -type f | sort | xargs sha256sum > applied.sum

eco1-bank: bank-final eco1-source
	$(MAKE) LEVEL=sf_bank WORK=$(ECO_DIR)/sf_bank RTL_DIR=$(ECO_SOURCE)/rtl \
	  ECO_BASE_DIR=$(BUILD)/sf_bank ECO_PATCH=eco/sf_bank_$(ECO_NAME).tcl synth final abstract route-picture

eco1-top: top-final eco1-bank
	$(MAKE) LEVEL=sf_top WORK=$(ECO_DIR)/sf_top RTL_DIR=$(ECO_SOURCE)/rtl BANK_WORK=$(ECO_DIR)/sf_bank \
	  ECO_BASE_DIR=$(BUILD)/sf_top ECO_PATCH=eco/sf_top_$(ECO_NAME).tcl synth final route-picture

# The checks of the ECO'd layouts that the ECO can move: scan shift, flat
# timing and clocks, the spares used, the port-input setup and the budgets.
# The files that a check chooses by BUILD are left out of the environment,
# which this make would fill from its own build folder, so that the flat
# timing and clock report of checks-eco1 do not read the base.
# Floorplan and cell area are the base's, which the ECO keeps (frozen).
ECO_CHECK_TARGETS = check-scan-shift check-flat-timing check-clock check-spares port-setup budgets

.PHONY: checks-eco1

checks-eco1:
	+@failed=""; for target in $(ECO_CHECK_TARGETS); do \
	  env $(addprefix -u ,$(SIGNOFF_CHOSEN_VARS)) $(MAKE) --no-print-directory BUILD=$(ECO_DIR) SIGNOFF_DIR=$(BUILD)/signoff SIGNOFF_SUFFIX=_$(ECO_NAME) \
	    SPARES_BASE='--patch eco/$$(DESIGN_NAME)_$(ECO_NAME).tcl' $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  checks-$(ECO_NAME):$$failed"; exit 1; fi; echo "PASS  checks-$(ECO_NAME)"

# ----------------------------------------------------------------------------
# 13. The 1 GHz speed grade and 14. the wide derivative
# ----------------------------------------------------------------------------
# A grade (1ghz) or a derivative (wide) builds the base function again: the
# RTL with ECO 1 and then its own patches
# (eco/NAME_*.patch, in name order) applied to a copy, synthesized and laid
# out in full at both levels with its own settings (flow/LEVEL_NAME.mk) and
# constraints (constraints/NAME), in its own build folder. Its top reads its
# own bank. The rules of each are made by grade_rules below; in the text of
# a rule, NAME is 1ghz or wide.
GRADES        = 1ghz wide
grade_build   = $(BUILD)/$(1)
grade_source  = $(BUILD)/$(1)/src
grade_patches = eco/$(ECO_NAME).patch $(sort $(wildcard eco/$(1)_*.patch))
grade_make    = $(MAKE) GRADE=$(1) GRADE_DIR=$(call grade_build,$(1)) RTL_DIR=$(call grade_source,$(1))/rtl \
                  BANK_WORK=$(call grade_build,$(1))/sf_bank
# The project's checks on a grade's layouts, each against the grade's
# constraints and sign-off's parasitics of the grade. The bank's folder is
# given, since the caller's own is in the environment and would win; in
# release 1.4 the grade's top floorplan check read the base bank's view,
# whose outline is the grade's.
grade_check_args = BUILD=$(call grade_build,$(1)) GRADE=$(1) GRADE_DIR=$(call grade_build,$(1)) \
                   RTL_DIR=$(call grade_source,$(1))/rtl BANK_WORK=$(call grade_build,$(1))/sf_bank SIGNOFF_DIR=$(BUILD)/signoff SIGNOFF_SUFFIX=_$(1) \
                   FLAT_SDC_DIR=constraints/$(1) EXTRACTION_SDC_DIR=constraints/$(1) \
                   FOUR_STATE_ROOT=$(abspath $(call grade_source,$(1)))
# The hand-off of a grade, in a folder of its own, also carries the grade's
# clock table and the budget table of its layouts.
grade_handoff_dir = $(BUILD)/handoff/$(1)
unexport grade_build grade_source grade_patches grade_make grade_check_args grade_handoff_dir

# The checks of a grade, and the derivative's lockstep with ECO 1
GRADE_CHECK_TARGETS_1ghz = $(CHECK_TARGETS)
GRADE_CHECK_TARGETS_wide = $(CHECK_TARGETS) check-lockstep

define grade_rules
.PHONY: $(1) $(1)-source $(1)-bank $(1)-top checks-$(1) handoff-$(1)

$(1): $(1)-top

$(1)-source: $(call grade_source,$(1))/applied.sum

$(call grade_source,$(1))/applied.sum: $$(ECO_SOURCES) $(call grade_patches,$(1))
	rm -rf $(call grade_source,$(1)) && mkdir -p $(call grade_source,$(1))
	cp -r rtl tb model $(call grade_source,$(1))/
	for patch in $(call grade_patches,$(1)); do patch -p1 -s -d $(call grade_source,$(1)) < $$$$patch || exit 1; done
	cd $(call grade_source,$(1)) && find rtl tb model -type f | sort | xargs sha256sum > applied.sum

$(1)-bank: $(1)-source
	$$(call grade_make,$(1)) LEVEL=sf_bank WORK=$(call grade_build,$(1))/sf_bank final abstract route-picture

$(1)-top: $(1)-bank
	$$(call grade_make,$(1)) LEVEL=sf_top WORK=$(call grade_build,$(1))/sf_top final route-picture

checks-$(1): $(1)-source
	+@failed=""; for target in $$(GRADE_CHECK_TARGETS_$(1)); do \
	  env $$(addprefix -u ,$$(SIGNOFF_CHOSEN_VARS)) $$(MAKE) --no-print-directory $$(call grade_check_args,$(1)) $$$$target || failed="$$$$failed $$$$target"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "FAIL  checks-$(1):$$$$failed"; exit 1; fi; echo "PASS  checks-$(1)"

handoff-$(1): $(1)
	env $$(addprefix -u ,$$(SIGNOFF_CHOSEN_VARS)) $$(MAKE) $$(call grade_check_args,$(1)) HANDOFF_DIR=$(call grade_handoff_dir,$(1)) \
	  LEVEL=sf_bank WORK=$(call grade_build,$(1))/sf_bank handoff-level
	env $$(addprefix -u ,$$(SIGNOFF_CHOSEN_VARS)) $$(MAKE) $$(call grade_check_args,$(1)) HANDOFF_DIR=$(call grade_handoff_dir,$(1)) \
	  LEVEL=sf_top WORK=$(call grade_build,$(1))/sf_top BANK_WORK=$(call grade_build,$(1))/sf_bank handoff-level
	$$(MAKE) --no-print-directory $$(call grade_check_args,$(1)) HANDOFF_DIR=$(call grade_handoff_dir,$(1)) check-views
	env $$(addprefix -u ,$$(SIGNOFF_CHOSEN_VARS)) $$(MAKE) --no-print-directory $$(call grade_check_args,$(1)) \
	  CLOCK_TABLE_RECORD=runs/clock_table_$(1).rst clock-table > /dev/null
	env $$(addprefix -u ,$$(SIGNOFF_CHOSEN_VARS)) $$(MAKE) --no-print-directory $$(call grade_check_args,$(1)) budgets > /dev/null
	cp $(call grade_build,$(1))/checks/clock_table.rst $(call grade_handoff_dir,$(1))/clock_table.rst
	cp $(call grade_build,$(1))/checks/budgets/budgets.rst $(call grade_handoff_dir,$(1))/budgets.rst
	@cd $(call grade_handoff_dir,$(1)) && for file in clock_table.rst budgets.rst; do \
	  printf '%-28s %11s  %s  %s\n' $$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d ' ' -f 1) \
	    "make handoff-$(1), from $(call grade_build,$(1))/checks" >> MANIFEST.txt; done
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
# A trial run collects the views in another folder with HANDOFF_DIR=folder.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF      = $(HANDOFF_DIR)/$(DESIGN_NAME)
MANIFEST     = $(HANDOFF)/MANIFEST.txt
made_by      = make LEVEL=$(LEVEL) WORK=$(WORK) $(1)

# The hand-off is made from the ECO'd layouts of both levels (section 12).
handoff: eco1
	$(MAKE) LEVEL=sf_bank WORK=$(ECO_DIR)/sf_bank RTL_DIR=$(ECO_SOURCE)/rtl \
	  ECO_BASE_DIR=$(BUILD)/sf_bank ECO_PATCH=eco/sf_bank_$(ECO_NAME).tcl handoff-level
	$(MAKE) LEVEL=sf_top WORK=$(ECO_DIR)/sf_top RTL_DIR=$(ECO_SOURCE)/rtl BANK_WORK=$(ECO_DIR)/sf_bank \
	  ECO_BASE_DIR=$(BUILD)/sf_top ECO_PATCH=eco/sf_top_$(ECO_NAME).tcl handoff-level
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory $(addprefix handoff-,$(GRADES))

# $(1) name in the hand-off folder, $(2) what made the file
define handoff_entry
@cd $(HANDOFF) && printf '%-28s %11s  %s  %s\n' $(1) $$(stat -c %s $(1)) \
	  $$(sha256sum $(1) | cut -d ' ' -f 1) '$(2)' >> MANIFEST.txt
endef

# $(1) source, $(2) name in the hand-off folder, $(3) what made the source
define handoff_file
	cp $(1) $(HANDOFF)/$(2)
	$(call handoff_entry,$(2),$(3))
endef

# Notes of the manifest
HANDOFF_NOTES = \
  "The GDS contains the fill cells. The SRAM macros ($(if $(filter wide,$(GRADE)),fakeram_256x64,fakeram_256x128) and fakeregfile_64x64) are empty cells in it, because the kit has no layout for them." \
  "The flow extracts the routed level once, with the single extraction model of the kit, so $(DESIGN_NAME).spef is the one SPEF and is used with the slow, typical and fast Liberty alike. The flow writes no SPEF for another corner. It is extracted by the open extractor (OpenRCX) from the final DEF with the rules, model and cut resistances that sign-off uses, as sign-off extracts the layout (make check-extraction compares the two)." \
  "$(DESIGN_NAME)_scan_chains.txt gives the ports, clock, length and flop order of every scan chain, traced in $(DESIGN_NAME).v and held to the order stitched at placement." \
  "$(DESIGN_NAME)_func.sdc and $(DESIGN_NAME)_shift.sdc constrain the func and shift modes of the final layout and source no other file. Every port budget counts from the clock arrival at a reference register pin at each corner, and the head of each file names that pin and its offset from the mean arrival of the level's registers. Both files were timed on $(DESIGN_NAME).v and $(DESIGN_NAME).spef at the slow and fast corners and agree with the project's constraints within $(HANDOFF_SDC_TOLERANCE) ps beyond the gap between the reference pins of the two runs. $(DESIGN_NAME)_func_routed.sdc is the func mode as written after extraction, with propagated clocks." \
  $(if $(ECO_BASE_DIR),$(HANDOFF_NOTES_ECO)) \
  $(if $(GRADE),$(HANDOFF_NOTES_GRADE)) \
  $(HANDOFF_NOTES_$(DESIGN_NAME))
HANDOFF_NOTES_ECO = \
  "The layout is the 800 MHz base with $(ECO_NAME) mapped onto its spare cells by metal and via changes only (the integration notes, section on metal-only ECOs). $(DESIGN_NAME)_spares_base.txt and $(DESIGN_NAME)_spares_$(ECO_NAME).txt list every spare cell by cluster, type and place, with its state, before and after the ECO."
HANDOFF_NOTES_GRADE = $(HANDOFF_NOTES_GRADE_$(GRADE)) \
  "$(DESIGN_NAME)_spares.txt lists every spare cell by cluster, type and place, all free."
HANDOFF_NOTES_GRADE_1ghz = \
  "The layout is the $(GRADE) grade: the base function with $(ECO_NAME), built again with the grade's clocks, budgets and settings. Its constraints are the grade's own, and they need axi_clk at exactly half the frequency of clk (the integration notes, section 9)."
HANDOFF_NOTES_GRADE_wide = \
  "The layout is the wide derivative: the base function with $(ECO_NAME) at 800 MHz in a region at most 240 um tall, with the directory as eight fakeram_256x64 macros a bank (the integration notes, section 10). Its constraints are the derivative's own."
HANDOFF_NOTES_sf_top = \
  "sf_top.gds contains the eight banks, merged from the GDS of sf_bank. The LEF and Liberty views of sf_bank are read by the top and are delivered with sf_bank only."

handoff-level: $(WORK)/10_final.gds abstract
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@{ echo "# MANIFEST.txt : hand-off views of $(DESIGN_NAME)"; \
	   echo "# Written by make handoff-level from $(WORK)"; \
	   echo; \
	   echo "Commit  $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ' dirty')"; \
	   echo; \
	   printf '%-28s %11s  %-64s  %s\n' File Bytes SHA-256 'Made by'; } > $(MANIFEST)

	$(call handoff_file,$(WORK)/10_final.gds,$(DESIGN_NAME).gds,$(call made_by,final))
	$(call handoff_file,$(VIEWS).lef,$(DESIGN_NAME).lef,$(call made_by,VIEW_STAGE=$(VIEW_STAGE) abstract))
	$(call handoff_file,$(VIEWS)_slow.lib,$(DESIGN_NAME)_slow.lib,$(call made_by,VIEW_STAGE=$(VIEW_STAGE) abstract))
	$(call handoff_file,$(VIEWS)_typical.lib,$(DESIGN_NAME)_typical.lib,$(call made_by,VIEW_STAGE=$(VIEW_STAGE) abstract))
	$(call handoff_file,$(VIEWS)_fast.lib,$(DESIGN_NAME)_fast.lib,$(call made_by,VIEW_STAGE=$(VIEW_STAGE) abstract))
	$(call handoff_file,$(WORK)/10_final.v,$(DESIGN_NAME).v,$(call made_by,final))
	$(call handoff_file,$(WORK)/10_final_power.v,$(DESIGN_NAME)_power.v,$(call made_by,final))
	$(call handoff_file,$(WORK)/10_final.spef,$(DESIGN_NAME).spef,$(call made_by,final))
	$(call handoff_file,$(WORK)/10_final.sdc,$(DESIGN_NAME)_func_routed.sdc,$(call made_by,final))
	+$(MAKE) --no-print-directory handoff-sdc-level
	$(call handoff_entry,$(DESIGN_NAME)_func.sdc,$(call made_by,handoff-sdc-level))
	$(call handoff_entry,$(DESIGN_NAME)_shift.sdc,$(call made_by,handoff-sdc-level))
	+$(MAKE) --no-print-directory scan-order-level
	$(call handoff_entry,$(DESIGN_NAME)_scan_chains.txt,$(call made_by,scan-order-level))
	$(if $(ECO_BASE_DIR),+$(MAKE) --no-print-directory handoff-spares-level)
	$(if $(GRADE),+$(MAKE) --no-print-directory handoff-grade-spares-level)
	@printf '\n%s\n' $(HANDOFF_NOTES) | fold -s -w 78 | sed 's/ *$$//' >> $(MANIFEST)

# Spare cells by type and place, in the base and after the ECO
spares_list = python3 checks/spares.py --level $(DESIGN_NAME) --lef $(SC_LEF) $(MACRO_LEF) $(BLOCK_LEF) \
              --def $(1) --list $(HANDOFF)/$(2) $(3) > $(CHECKS_DIR)/$(2:.txt=.log) 2>&1 \
              || { cat $(CHECKS_DIR)/$(2:.txt=.log); false; }
unexport spares_list

.PHONY: handoff-spares-level handoff-grade-spares-level

handoff-grade-spares-level:
	@mkdir -p $(CHECKS_DIR)
	$(call spares_list,$(WORK)/10_final.def,$(DESIGN_NAME)_spares.txt,--base)
	$(call handoff_entry,$(DESIGN_NAME)_spares.txt,$(call made_by,handoff-grade-spares-level))

handoff-spares-level:
	@mkdir -p $(CHECKS_DIR)
	$(call spares_list,$(ECO_BASE_DIR)/10_final.def,$(DESIGN_NAME)_spares_base.txt,--base)
	$(call handoff_entry,$(DESIGN_NAME)_spares_base.txt,$(call made_by,handoff-spares-level))
	$(call spares_list,$(WORK)/10_final.def,$(DESIGN_NAME)_spares_$(ECO_NAME).txt,--patch $(ECO_PATCH))
	$(call handoff_entry,$(DESIGN_NAME)_spares_$(ECO_NAME).txt,$(call made_by,handoff-spares-level))

# ----------------------------------------------------------------------------
# Resolved constraints of the hand-off
# ----------------------------------------------------------------------------
# Each mode's constraints are read on the final layout at both corners with
# the tree built and written out again, with every port budget against the
# reference register pin that the helper chose. Both forms are then timed on
# the hand-off netlist and SPEF, one corner a session, and must agree within
# HANDOFF_SDC_TOLERANCE ps beyond the gap between their reference pins. Other
# resolved files are timed with RESOLVED_SDC_DIR=folder.
HANDOFF_SDC_CHECKS    = $(CHECKS_DIR)/handoff_sdc_$(DESIGN_NAME)
HANDOFF_SDC_TOLERANCE = 0.5
RESOLVED_SDC_DIR     ?= $(HANDOFF)
HANDOFF_SDC_MODE     ?= func
HANDOFF_CORNER       ?= slow
HANDOFF_SDC_FORM     ?= source
source_sdc            = $(if $(filter shift,$(1)),$(SHIFT_SDC_FILE),$(SDC_FILE))
# Each level's sub-make works out its own folder.
unexport source_sdc RESOLVED_SDC_DIR

.PHONY: handoff-sdc-level handoff-sdc-resolve check-handoff-sdc-level handoff-sdc-timing

handoff-sdc-level:
	@mkdir -p $(HANDOFF)
	+@status=0; for mode in func shift; do \
	  $(MAKE) --no-print-directory HANDOFF_SDC_MODE=$$mode handoff-sdc-resolve || status=1; \
	done; exit $$status
	+$(MAKE) --no-print-directory check-handoff-sdc-level

handoff-sdc-resolve:
	$(call run_check,HANDOFF_SDC_STEP=resolve HANDOFF_MODE=$(HANDOFF_SDC_MODE) \
	  HANDOFF_LAYOUT=$(WORK)/10_final.odb HANDOFF_SOURCE_SDC=$(call source_sdc,$(HANDOFF_SDC_MODE)) \
	  HANDOFF_SPEF_SLOW=$(call flat_spef,$(DESIGN_NAME),slow) HANDOFF_SPEF_FAST=$(call flat_spef,$(DESIGN_NAME),fast) \
	  HANDOFF_RESOLVED_SDC=$(HANDOFF)/$(DESIGN_NAME)_$(HANDOFF_SDC_MODE).sdc \
	  $(CHECK_TIMER) checks/handoff_sdc.tcl,$(HANDOFF_SDC_CHECKS)/resolve_$(HANDOFF_SDC_MODE).log,resolved sdc $(DESIGN_NAME) $(HANDOFF_SDC_MODE))

# Every session runs, and the source run of a corner comes before the
# resolved run that is compared with it.
check-handoff-sdc-level:
	@rm -f $(HANDOFF_SDC_CHECKS)/*_source.txt $(HANDOFF_SDC_CHECKS)/*_resolved.txt
	+@status=0; for mode in func shift; do for corner in slow fast; do for form in source resolved; do \
	  $(MAKE) --no-print-directory HANDOFF_SDC_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC_FORM=$$form \
	    handoff-sdc-timing || status=1; \
	done; done; done; \
	if [ $$status -ne 0 ]; then echo "FAIL  handoff sdc $(DESIGN_NAME)"; exit 1; fi; echo "PASS  handoff sdc $(DESIGN_NAME)"

handoff-sdc-timing:
	$(call run_check,HANDOFF_SDC_STEP=time HANDOFF_MODE=$(HANDOFF_SDC_MODE) HANDOFF_CORNER=$(HANDOFF_CORNER) \
	  HANDOFF_SDC_FORM=$(HANDOFF_SDC_FORM) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN_NAME).v HANDOFF_SPEF=$(HANDOFF)/$(DESIGN_NAME).spef \
	  HANDOFF_SDC=$(if $(filter source,$(HANDOFF_SDC_FORM)),$(call source_sdc,$(HANDOFF_SDC_MODE)),$(RESOLVED_SDC_DIR)/$(DESIGN_NAME)_$(HANDOFF_SDC_MODE).sdc) \
	  HANDOFF_BLOCK_LIB=$(if $(filter sf_top,$(DESIGN_NAME)),$(HANDOFF_DIR)/sf_bank/sf_bank_$(HANDOFF_CORNER).lib) \
	  HANDOFF_RESULTS=$(abspath $(HANDOFF_SDC_CHECKS)) HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	  $(CHECK_TIMER) checks/handoff_sdc.tcl,$(HANDOFF_SDC_CHECKS)/$(HANDOFF_SDC_MODE)_$(HANDOFF_CORNER)_$(HANDOFF_SDC_FORM).log,handoff timing $(DESIGN_NAME) $(HANDOFF_SDC_MODE) $(HANDOFF_CORNER) $(HANDOFF_SDC_FORM))

# Scan chain order of the level's final netlist, the top's traced through
# the bank's. A chain that breaks, leaves its clock or differs from the
# order stitched at placement fails, and no file is left. Another netlist
# of one level is given with SCAN_NETLIST=file.
SCAN_ORDER_NETLISTS = $(or $(SCAN_NETLIST),$(WORK)/10_final.v) \
                      $(if $(filter sf_top,$(DESIGN_NAME)),$(BANK_WORK)/10_final.v)
# An ECO keeps the chains of its base, stitched at the base's placement.
STITCHED_CHAINS     = $(or $(ECO_BASE_DIR),$(WORK))/reports/scan_chains.txt

.PHONY: scan-order scan-order-level

scan-order:
	+$(call each_level,scan-order-level)

scan-order-level:
	@mkdir -p $(HANDOFF)
	$(call run_check,python3 checks/scan_order.py $(addprefix --netlist ,$(SCAN_ORDER_NETLISTS)) \
	  --top $(DESIGN_NAME) --chains '$(SCAN_CHAINS)' --stitched $(STITCHED_CHAINS) \
	  --output $(HANDOFF)/$(DESIGN_NAME)_scan_chains.txt,$(CHECKS_DIR)/scan_order_$(DESIGN_NAME).log,scan order $(DESIGN_NAME))

# The top's bank is built in its own folder, the base's or an ECO's, with
# that folder's settings and not the top's.
ifneq ($(LEVEL),sf_bank)
bank_eco_args = $(if $(filter $(BUILD)/sf_bank,$(BANK_WORK))$(GRADE),ECO_BASE_DIR= ECO_PATCH=,\
                  ECO_BASE_DIR=$(BUILD)/sf_bank ECO_PATCH=eco/sf_bank_$(ECO_NAME).tcl)
unexport bank_eco_args
$(BLOCK_VIEWS) $(BLOCK_LIB_TT) $(BLOCK_LIB_FF) $(BLOCK_LIB_FF_BUDGET) $(BLOCK_LIB_SS_BUDGET) $(BLOCK_GDS): FORCE
	+$(MAKE) LEVEL=sf_bank WORK=$(BANK_WORK) $(bank_eco_args) abstract final
endif

# ----------------------------------------------------------------------------
# Drop of the top grid by layer
# ----------------------------------------------------------------------------
# The top's static drop is solved with the open solver that sign-off uses,
# at sign-off's instance power and feed points, first as built and then
# with the layers of each step made ideal in turn from the bumps down. The
# drop that a step removes is the share of its layers. IR_POINT_HALF=0.8
# with IR_DEF of an older layout gives one 1.6 um point a bump.
IR_SPLIT_DIR   ?= $(BUILD)/ir_split
IR_DEF         ?= $(BUILD)/sf_top/10_final.def
IR_POWER       ?= $(SIGNOFF_DIR)/sf_top/power/instances.tsv
IR_BANK_WATTS  ?= 0.0459
IR_NETS        ?= VDD VSS
IR_STEPS       ?= none M9 V8 M8 V7 M7 V6 M6
IR_LEFS         = $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(BLOCK_LEF)

ir-split:
	@mkdir -p $(IR_SPLIT_DIR)
	@for net in $(IR_NETS); do \
	  python3 flow/bumps.py --list signoff/sf_top.toml $$net > $(IR_SPLIT_DIR)/points_$$net.txt || exit 1; \
	  ideal=""; \
	  for step in $(IR_STEPS); do \
	    [ $$step = none ] || ideal="$$ideal $$step"; \
	    IR_NET=$$net IR_DEF=$(IR_DEF) IR_LEFS="$(IR_LEFS)" IR_POWER=$(IR_POWER) \
	    IR_BANK_WATTS=$(IR_BANK_WATTS) IR_SOURCES=$(IR_SPLIT_DIR)/points_$$net.txt \
	    IR_IDEAL="$$ideal" IR_OUT=$(IR_SPLIT_DIR)/$${net}_$$step \
	    openroad -exit -no_splash -threads $(THREADS) -log $(IR_SPLIT_DIR)/$${net}_$$step.log \
	      flow/ir_split.tcl > /dev/null || exit 1; \
	    drop=$$(sed -n 's/^Worstcase IR drop: *//p' $(IR_SPLIT_DIR)/$${net}_$$step.log); \
	    [ -n "$$drop" ] || { echo "FAIL  $$net $$step: no drop in the log"; exit 1; }; \
	    printf '%-4s ideal %-26s worst drop %s V\n' $$net "$${ideal:-none}" $$drop; \
	  done; \
	done > $(IR_SPLIT_DIR)/split.txt; status=$$?; cat $(IR_SPLIT_DIR)/split.txt; exit $$status

# ----------------------------------------------------------------------------
# CI variant: bank through global placement, then equivalence
# ----------------------------------------------------------------------------
ci-flow:
	$(MAKE) LEVEL=sf_bank WORK=$(BUILD)/ci ci-place

ci-eqcheck:
	$(MAKE) LEVEL=sf_bank WORK=$(BUILD)/ci ci-equiv

$(WORK)/5_global.sum: STAGE_SETTINGS = $(call section_values,Placement) $(call section_values,Scan)
$(WORK)/5_global.sum: $(WORK)/4_pdn.odb flow/ci_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                      flow/open.tcl $(SDC_FILE) $(LEVEL_SETTINGS)

$(WORK)/5_global.odb: $(WORK)/5_global.sum
	$(call run_pnr,$(LOG_DIR)/5_global,flow/ci_place.tcl)
	$(call check_log,$(LOG_DIR)/5_global.log)
	$(call check_sdc_matches,$(LOG_DIR)/5_global.log)

.PHONY: ci-place ci-equiv
ci-place: $(WORK)/5_global.odb

ci-equiv: $(WORK)/5_global.odb
	$(call equiv_check,$(WORK)/equiv,$(WORK)/5_global_equiv.v,$(abspath $(LOG_DIR))/6_equiv.log)

clean-level:
	rm -rf $(WORK)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each check prints its items as PASS, FAIL or NOTE and ends with a verdict
# line. A run that exits 0 without a PASS verdict is taken as a FAIL, so a
# crash or a missing report never passes.
-include tools/checks.mk

CHECKS_DIR       = $(BUILD)/checks
FLOORPLAN_STAGE ?= 5_place

# Both levels are checked even when the first fails.
each_level = @status=0; for level in sf_bank sf_top; do \
               $(MAKE) --no-print-directory LEVEL=$$level WORK=$(BUILD)/$$level $(1) || status=1; \
             done; exit $$status

# $(1) command, $(2) log, $(3) verdict name
define run_check
	@mkdir -p $(dir $(2))
	@( $(1) ) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE) |^      [a-z]' $(2); \
	if [ $$status -eq 0 ] && grep -q '^PASS  $(3)$$' $(2); then exit 0; fi; \
	grep -q '^FAIL  $(3)' $(2) || { echo "FAIL  $(3): stopped without a verdict (exit $$status), see $(2)"; \
	                                 grep -m 3 -E 'Error|ERROR|error' $(2); }; \
	exit 1
endef

.PHONY: checks check-floorplan check-floorplan-level check-four-state check-four-state-rtl \
        check-four-state-netlist check-scan-shift check-scan-shift-level check-flat-timing \
        check-flat-timing-mode check-clock check-area check-area-level

# Every check runs, and the target fails when one of them has failed.
CHECK_TARGETS = check-floorplan check-four-state check-scan-shift check-flat-timing check-clock check-area \
                check-spares port-setup budgets

checks:
	+@failed=""; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL  checks:$$failed"; exit 1; fi; echo "PASS  checks"

# The floorplan check runs on the CI variant with LEVEL=sf_bank
# WORK=$(BUILD)/ci FLOORPLAN_STAGE=5_global, and on another layout of one
# level with FLOORPLAN_DEF=file.
check-floorplan:
	+$(call each_level,check-floorplan-level)

check-floorplan-level:
	$(call run_check,CHECK_DEF=$(or $(FLOORPLAN_DEF),$(WORK)/$(FLOORPLAN_STAGE).def) \
	  CHECK_FLOORPLAN_DEF=$(WORK)/2_floorplan.def \
	  openroad -exit -no_splash -threads $(THREADS) checks/floorplan.tcl,$(CHECKS_DIR)/floorplan_$(DESIGN_NAME).log,floorplan $(DESIGN_NAME))

# Four-state run of the top's RTL and of its synthesized netlist. A patch to
# a copy of the RTL is applied with FOUR_STATE_PATCH=file.
FOUR_STATE_STAGE ?= 1_synth
FOUR_STATE_RTL    = rtl/common/sf_pkg.sv $(filter-out rtl/common/sf_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/bank/*.sv) $(wildcard rtl/top/*.sv)
FOUR_STATE_ROOT   = $(if $(FOUR_STATE_PATCH),$(abspath $(CHECKS_DIR))/four_state_patched,$(CURDIR))
CELL_MODELS       = $(CHECKS_DIR)/cells/asap7_cells.v

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl: $(CELL_MODELS)
	@rm -rf $(CHECKS_DIR)/four_state_rtl $(CHECKS_DIR)/four_state_patched
	@mkdir -p $(CHECKS_DIR)/four_state_rtl
	$(if $(FOUR_STATE_PATCH),mkdir -p $(FOUR_STATE_ROOT) && cp -r rtl $(FOUR_STATE_ROOT)/ && \
	  patch -p1 -d $(FOUR_STATE_ROOT) < $(FOUR_STATE_PATCH))
	$(call run_check,$(call check_sim,$(CHECKS_DIR)/four_state_rtl,\
	  $(addprefix $(FOUR_STATE_ROOT)/,$(FOUR_STATE_RTL)) $(abspath $(CELL_MODELS) $(wildcard macros/*.v) checks/four_state_tb.sv),\
	  four_state_tb),$(abspath $(CHECKS_DIR))/four_state_rtl.log,four-state)

check-four-state-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/four_state_netlist
	$(call run_check,$(call check_sim,$(CHECKS_DIR)/four_state_netlist,\
	  $(abspath $(CELL_MODELS) $(wildcard macros/*.v) $(BUILD)/sf_bank/$(FOUR_STATE_STAGE).v \
	  $(BUILD)/sf_top/$(FOUR_STATE_STAGE).v rtl/common/sf_pkg.sv checks/four_state_tb.sv),\
	  four_state_tb,$(CHECK_SIM_GATES)),$(abspath $(CHECKS_DIR))/four_state_netlist.log,four-state)

$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# The simulator's targets take the RTL with the cell models, since the memory
# clock gates are kit cells.
-include tools/sim.mk

# Memory port access rates of the workload run, written to runs/access_rates.rst
-include tools/access.mk

# Scan shift through every chain of the latest netlist of each level. The top
# runs with the bank's netlist. Another netlist of one level is given with
# SCAN_NETLIST=file.
latest_netlist = $(firstword $(wildcard $(1)/10_final.v) $(1)/5_place.v)
SCAN_NETLISTS  = $(or $(SCAN_NETLIST),$(call latest_netlist,$(WORK))) \
                 $(if $(filter sf_top,$(DESIGN_NAME)),$(call latest_netlist,$(BUILD)/sf_bank))
SCAN_DIR       = $(CHECKS_DIR)/scan_shift_$(DESIGN_NAME)

check-scan-shift:
	+$(call each_level,check-scan-shift-level)

check-scan-shift-level: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call run_check,python3 checks/scan_shift.py $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  --top $(DESIGN_NAME) --bench $(SCAN_DIR)/scan_shift_tb.sv && \
	  $(call check_sim,$(SCAN_DIR),$(abspath $(CELL_MODELS) $(wildcard macros/*.v) $(SCAN_NETLISTS)) \
	  scan_shift_tb.sv,scan_shift_tb,$(CHECK_SIM_GATES)),$(abspath $(CHECKS_DIR))/scan_shift_$(DESIGN_NAME).log,scan shift)

-include ci.mk

# Flat timing and the clock report run on both levels' final netlists, with
# sign-off's extracted parasitics where a sign-off run newer than the layout
# has left them, and with the flow's own extraction otherwise.
# The checks of an ECO's layouts run with BUILD=its folder, SIGNOFF_DIR=the
# sign-off folder and SIGNOFF_SUFFIX=_eco1 (section 12).
SIGNOFF_DIR         ?= $(BUILD)/signoff
SIGNOFF_SUFFIX      ?=
from_signoff         = $(shell test $(SIGNOFF_DIR)/$(1)$(SIGNOFF_SUFFIX)/parasitics/SS.spef -nt $(BUILD)/$(1)/10_final.def && echo yes)
flat_netlist         = $(if $(call from_signoff,$(1)),$(SIGNOFF_DIR)/$(1)$(SIGNOFF_SUFFIX)/layout/final.v,$(BUILD)/$(1)/10_final.v)
signoff_corner       = $(if $(filter slow,$(1)),SS,FF)
# Functions are not exported, since make would expand them for every shell
# with the caller's arguments.
unexport from_signoff flat_netlist flat_spef signoff_corner
flat_spef            = $(if $(call from_signoff,$(1)),$(SIGNOFF_DIR)/$(1)$(SIGNOFF_SUFFIX)/parasitics/$(call signoff_corner,$(2)).spef,$(BUILD)/$(1)/10_final.spef)
FLAT_TOP_NETLIST    ?= $(call flat_netlist,sf_top)
FLAT_BANK_NETLIST   ?= $(call flat_netlist,sf_bank)
FLAT_TOP_SPEF_SLOW  ?= $(call flat_spef,sf_top,slow)
FLAT_TOP_SPEF_FAST  ?= $(call flat_spef,sf_top,fast)
FLAT_BANK_SPEF_SLOW ?= $(call flat_spef,sf_bank,slow)
FLAT_BANK_SPEF_FAST ?= $(call flat_spef,sf_bank,fast)
FLAT_SDC_DIR        ?= constraints
CHECK_REPORTS        = $(abspath $(CHECKS_DIR))/flat

check-flat-timing:
	+@status=0; for mode in func shift; do \
	  $(MAKE) --no-print-directory CHECK_MODE=$$mode check-flat-timing-mode || status=1; \
	done; exit $$status

check-flat-timing-mode:
	$(call run_check,FLAT_SDC=$(FLAT_SDC_DIR)/sf_top_$(CHECK_MODE).sdc \
	  $(CHECK_TIMER) checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_$(CHECK_MODE).log,flat timing $(CHECK_MODE))

check-clock:
	$(call run_check,FLAT_SDC=$(FLAT_SDC_DIR)/sf_top_func.sdc \
	  $(CHECK_TIMER) checks/clock_report.tcl,$(CHECKS_DIR)/clock_report.log,clock report)

# ----------------------------------------------------------------------------
# Clock table for chip integration
# ----------------------------------------------------------------------------
# The table reads the same flat design as check-clock. It fails on a missing
# or damaged input only. A missed clock target is reported in the table and
# left to check-clock. CLOCK_TABLE_EXTRACTION names the origin of each
# level's parasitics (sign-off or flow) and is given with FLAT_* overrides.
CLOCK_TABLE_EXTRACTION ?= top $(if $(call from_signoff,sf_top),sign-off,flow) \
                          bank $(if $(call from_signoff,sf_bank),sign-off,flow)

CLOCK_TABLE_RECORD ?= runs/clock_table.rst

.PHONY: clock-table

clock-table:
	@rm -f $(CHECKS_DIR)/clock_table.rst
	$(call run_check,FLAT_SDC=$(FLAT_SDC_DIR)/sf_top_func.sdc \
	  CLOCK_TABLE_FILE=$(abspath $(CHECKS_DIR))/clock_table.rst CLOCK_TABLE_COMMIT=$$(git rev-parse HEAD) \
	  $(CHECK_TIMER) checks/clock_table.tcl,$(CHECKS_DIR)/clock_table.log,clock table)
	@cp $(CHECKS_DIR)/clock_table.rst $(CLOCK_TABLE_RECORD)
	@cat $(CLOCK_TABLE_RECORD)

# Hold buffers, SLVT share and utilization of each routed level, against
# its placed layout. Another layout of one level is given with AREA_DEF=file.
AREA_STAGE ?= 10_final

check-area:
	+$(call each_level,check-area-level)

check-area-level:
	$(call run_check,CHECK_DEF=$(or $(AREA_DEF),$(WORK)/$(AREA_STAGE).def) CHECK_BEFORE_DEF=$(WORK)/5_place.def \
	  openroad -exit -no_splash -threads $(THREADS) checks/area.tcl,$(CHECKS_DIR)/area_$(DESIGN_NAME).log,area $(DESIGN_NAME))

# Spare clusters of each level's final layout: their share of the cell area,
# their flops, their reach and their hookup (the specification, section on
# spare cells). In a base layout every spare must be unused, and after an
# ECO (SPARES_BASE=--patch file) exactly the patch's cells are used. Another
# layout of one level is given with SPARES_DEF=file, and its list is written
# to SPARES_LIST=file.
SPARES_STAGE ?= 10_final
SPARES_BASE  ?= --base
SPARES_LIST  ?= $(CHECKS_DIR)/spares_$(DESIGN_NAME).txt
# Each level's sub-make works out its own list; the caller's, in the
# environment, named a folder of another build (release 1.5 run).
unexport SPARES_LIST

.PHONY: check-spares check-spares-level

check-spares:
	+$(call each_level,check-spares-level)

check-spares-level:
	$(call run_check,python3 checks/spares.py --def $(or $(SPARES_DEF),$(WORK)/$(SPARES_STAGE).def) \
	  --level $(DESIGN_NAME) --lef $(SC_LEF) $(MACRO_LEF) $(BLOCK_LEF) --list $(SPARES_LIST) $(SPARES_BASE),\
	  $(CHECKS_DIR)/spares_$(DESIGN_NAME).log,spares $(DESIGN_NAME))

# Ports of every hand-off view against the level's netlist, run at the end of
# the hand-off. Another folder of one level is checked with VIEW_PORTS_DIR=folder.
.PHONY: check-views check-views-level

check-views:
	+$(call each_level,check-views-level)

check-views-level:
	$(call run_check,python3 checks/view_ports.py --level $(DESIGN_NAME) \
	  --folder $(or $(VIEW_PORTS_DIR),$(HANDOFF)),$(CHECKS_DIR)/view_ports_$(DESIGN_NAME).log,view ports $(DESIGN_NAME))

# ----------------------------------------------------------------------------
# Hold buffers by endpoint class, and the bank's port budgets
# ----------------------------------------------------------------------------
# The split reads one level's final layout with the fast parasitics that the
# flat checks take. Another layout of one level is given with
# HOLD_SPLIT_DEF=file and HOLD_SPLIT_SPEF=file. The budgets time the bank
# alone and both levels flat, hold at FF and setup at SS in each mode, one
# session each, and hold the top to the bank's minimum and maximum delays
# in every placement, with BUDGET_MARGIN ps over each minimum input delay.
HOLD_SPLIT_DEF   ?= $(WORK)/10_final.def
HOLD_SPLIT_SPEF  ?= $(call flat_spef,$(DESIGN_NAME),fast)
BUDGETS_DIR       = $(abspath $(CHECKS_DIR))/budgets
BUDGET_CHECK_MODE ?= func
BUDGET_CORNER     ?= fast
unexport HOLD_SPLIT_DEF HOLD_SPLIT_SPEF

.PHONY: hold-split hold-split-level budgets budgets-session

hold-split:
	+$(call each_level,hold-split-level)

hold-split-level:
	$(call run_check,HOLD_SPLIT_DEF=$(HOLD_SPLIT_DEF) HOLD_SPLIT_SPEF=$(HOLD_SPLIT_SPEF) HOLD_SPLIT_SDC=$(SDC_FILE) \
	  $(CHECK_TIMER) checks/hold_split.tcl,$(CHECKS_DIR)/hold_split_$(DESIGN_NAME).log,hold split $(DESIGN_NAME))

# Worst setup of each level's paths from its input ports, at the slow corner
# with the parasitics that the flat checks take, against the goal of the
# port-input paths.
PORT_SETUP_DEF   ?= $(WORK)/10_final.def
PORT_SETUP_SPEF  ?= $(call flat_spef,$(DESIGN_NAME),slow)
PORT_SETUP_GOAL   = 50
# Each level's sub-make works out its own files.
unexport PORT_SETUP_DEF PORT_SETUP_SPEF

.PHONY: port-setup port-setup-level

port-setup:
	+$(call each_level,port-setup-level)

port-setup-level:
	$(call run_check,PORT_SETUP_DEF=$(PORT_SETUP_DEF) PORT_SETUP_SPEF=$(PORT_SETUP_SPEF) PORT_SETUP_SDC=$(SDC_FILE) \
	  PORT_SETUP_LOG=$(abspath $(CHECKS_DIR))/port_setup_$(DESIGN_NAME).log \
	  $(CHECK_TIMER) checks/port_setup.tcl,$(CHECKS_DIR)/port_setup_$(DESIGN_NAME).log,port setup $(DESIGN_NAME))

# Timing window of each input group of the top at both grades' budgets, one
# corner a session. The fast session runs first, since the slow one times its
# hold paths again. Another top layout is given with PORT_WINDOWS_DEF=file.
PORT_WINDOWS_DIR    ?= $(CHECKS_DIR)/port_windows
PORT_WINDOWS_DEF    ?= $(BUILD)/sf_top/10_final.def
PORT_WINDOWS_LIBS    = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_*VT_[SF][SF]_nldm_*.lib.gz)
unexport PORT_WINDOWS_DEF

.PHONY: port-windows port-windows-session port-windows-grade

port-windows:
	@mkdir -p $(PORT_WINDOWS_DIR)
	+@$(MAKE) --no-print-directory LEVEL=sf_top WORK=$(BUILD)/sf_top PORT_WINDOW_CORNER=fast port-windows-session
	+@$(MAKE) --no-print-directory LEVEL=sf_top WORK=$(BUILD)/sf_top PORT_WINDOW_CORNER=slow \
	  PORT_WINDOW_PAIRS=$(PORT_WINDOWS_DIR)/fast.tsv port-windows-session
	+@status=0; for grade in 800mhz 1ghz; do \
	  $(MAKE) --no-print-directory LEVEL=sf_top PORT_WINDOW_GRADE=$$grade port-windows-grade || status=1; \
	done; exit $$status

port-windows-session:
	$(call run_check,PORT_WINDOW_DEF=$(PORT_WINDOWS_DEF) PORT_WINDOW_SPEF=$(call flat_spef,sf_top,$(PORT_WINDOW_CORNER)) \
	  PORT_WINDOW_SDC=$(SDC_FILE) PORT_WINDOW_OUT=$(PORT_WINDOWS_DIR)/$(PORT_WINDOW_CORNER).tsv \
	  $(CHECK_TIMER) checks/port_windows.tcl,$(PORT_WINDOWS_DIR)/$(PORT_WINDOW_CORNER).log,port windows $(PORT_WINDOW_CORNER))

port-windows-grade:
	$(call run_check,python3 checks/port_windows.py --slow $(PORT_WINDOWS_DIR)/slow.tsv --fast $(PORT_WINDOWS_DIR)/fast.tsv \
	  --grade $(PORT_WINDOW_GRADE) --liberty $(PORT_WINDOWS_LIBS) --table $(PORT_WINDOWS_DIR)/windows_$(PORT_WINDOW_GRADE).rst,\
	  $(PORT_WINDOWS_DIR)/windows_$(PORT_WINDOW_GRADE).log,port windows $(PORT_WINDOW_GRADE))

budgets:
	@rm -rf $(BUDGETS_DIR) && mkdir -p $(BUDGETS_DIR)
	+@status=0; for mode in func shift; do for corner in fast slow; do for context in bank flat; do \
	  $(MAKE) --no-print-directory BUDGET_CHECK_MODE=$$mode BUDGET_CORNER=$$corner BUDGET_CONTEXT=$$context \
	    budgets-session || status=1; \
	done; done; done; exit $$status
	$(call run_check,python3 checks/budgets.py --folder $(BUDGETS_DIR) --margin $(BUDGET_MARGIN) \
	  --table $(BUDGETS_DIR)/budgets.rst,$(CHECKS_DIR)/budgets.log,budgets)
	@cat $(BUDGETS_DIR)/budgets.rst

budgets-session:
	$(call run_check,BUDGET_CONTEXT=$(BUDGET_CONTEXT) BUDGET_MODE=$(BUDGET_CHECK_MODE) BUDGET_CORNER=$(BUDGET_CORNER) \
	  BUDGET_SDC_DIR=$(FLAT_SDC_DIR) BUDGET_OUT=$(BUDGETS_DIR)/$(BUDGET_CONTEXT)_$(BUDGET_CHECK_MODE)_$(BUDGET_CORNER).tsv \
	  $(CHECK_TIMER) checks/budgets.tcl,$(BUDGETS_DIR)/$(BUDGET_CONTEXT)_$(BUDGET_CHECK_MODE)_$(BUDGET_CORNER).log,budgets $(BUDGET_CONTEXT) $(BUDGET_CHECK_MODE) $(BUDGET_CORNER))

# ----------------------------------------------------------------------------
# The flow's extraction against sign-off's
# ----------------------------------------------------------------------------
# Each level's final netlist is timed on the flow's SPEF in each mode, setup
# at SS and hold at FF, one session each, by the flow's own timer, and its
# worst slack must lie within EXTRACTION_TOLERANCE ps of sign-off's figure
# for that mode and corner. The top's port registers are timed on both SPEF
# files at both corners and their clock arrivals must agree as closely. The
# two SPEF files are also compared by net class (reported, not judged).
# Sign-off must have run on the layouts: its report and SPEF must be newer
# than the DEF. Other builds are read with EXTRACTION_BUILD=folder and
# EXTRACTION_SIGNOFF=folder, and their constraints with
# EXTRACTION_SDC_DIR=folder. The check is not one of make checks: the bank's
# setup misses its goal (the clocking document, section 6.2).
EXTRACTION_BUILD     ?= $(BUILD)
EXTRACTION_SIGNOFF   ?= $(SIGNOFF_DIR)
EXTRACTION_DIR        = $(abspath $(CHECKS_DIR))/extraction
EXTRACTION_TOLERANCE  = 3
EXTRACTION_SDC_DIR   ?= constraints
XT_LEVEL  ?= sf_bank
XT_MODE   ?= func
XT_CORNER ?= slow
XT_SOURCE ?= flow
xt_spef    = $(if $(filter flow,$(XT_SOURCE)),$(EXTRACTION_BUILD)/$(XT_LEVEL)/10_final.spef,$(EXTRACTION_SIGNOFF)/$(XT_LEVEL)$(SIGNOFF_SUFFIX)/parasitics/$(if $(filter slow,$(XT_CORNER)),SS,FF).spef)
xt_name    = $(XT_LEVEL)_$(XT_MODE)_$(XT_CORNER)_$(XT_SOURCE)
unexport xt_spef xt_name

.PHONY: check-extraction extraction-sessions extraction-session

# The sessions run side by side, one thread each; each prints its verdict.
check-extraction:
	@rm -rf $(EXTRACTION_DIR) && mkdir -p $(EXTRACTION_DIR)
	+@status=0; for level in sf_bank sf_top; do \
	  test $(EXTRACTION_SIGNOFF)/$$level$(SIGNOFF_SUFFIX)/report.json -nt $(EXTRACTION_BUILD)/$$level/10_final.def && \
	  test $(EXTRACTION_SIGNOFF)/$$level$(SIGNOFF_SUFFIX)/parasitics/SS.spef -nt $(EXTRACTION_BUILD)/$$level/10_final.def || \
	    { echo "FAIL  extraction correlation: no sign-off run of $$level newer than its layout"; status=1; }; \
	done; [ $$status -eq 0 ] || exit 1; \
	$(MAKE) --no-print-directory -j $(THREADS) extraction-sessions || status=1; \
	for level in sf_bank sf_top; do \
	  $(call run_check_inline,python3 checks/extraction_classes.py --level $$level \
	    --def $(EXTRACTION_BUILD)/$$level/10_final.def --flow $(EXTRACTION_BUILD)/$$level/10_final.spef \
	    --signoff $(EXTRACTION_SIGNOFF)/$$level$(SIGNOFF_SUFFIX)/parasitics/SS.spef,$(EXTRACTION_DIR)/classes_$$level.log) || status=1; \
	done; exit $$status
	$(call run_check,python3 checks/extraction_correlation.py --folder $(EXTRACTION_DIR) \
	  --report sf_bank $(EXTRACTION_SIGNOFF)/sf_bank$(SIGNOFF_SUFFIX)/report.json --report sf_top $(EXTRACTION_SIGNOFF)/sf_top$(SIGNOFF_SUFFIX)/report.json \
	  --tolerance $(EXTRACTION_TOLERANCE),$(CHECKS_DIR)/extraction_correlation.log,extraction correlation)

# A class table prints whole, and fails without its verdict line.
run_check_inline = ( $(1) ) > $(2) 2>&1 && grep -q '^PASS  extraction classes' $(2) && sed -n 's/^NOTE  //p' $(2) \
                   || { grep -E '^FAIL' $(2); false; }

XT_SESSIONS = $(foreach level,sf_bank sf_top,$(foreach mode,func shift,$(foreach corner,slow fast,\
                xt-$(level)-$(mode)-$(corner)-flow))) \
              xt-sf_top-func-slow-signoff xt-sf_top-func-fast-signoff
.PHONY: $(XT_SESSIONS)

extraction-sessions: $(XT_SESSIONS)

$(XT_SESSIONS):
	+@set -- $(subst -, ,$(patsubst xt-%,%,$@)); \
	$(MAKE) --no-print-directory XT_LEVEL=$$1 XT_MODE=$$2 XT_CORNER=$$3 XT_SOURCE=$$4 extraction-session

extraction-session:
	$(call run_check,XT_NETLIST=$(EXTRACTION_BUILD)/$(XT_LEVEL)/10_final.v XT_SPEF=$(xt_spef) \
	  XT_SDC=$(EXTRACTION_SDC_DIR)/$(XT_LEVEL)_$(XT_MODE).sdc \
	  XT_BLOCK_LIB=$(if $(filter sf_top,$(XT_LEVEL)),$(EXTRACTION_BUILD)/sf_bank/views/sf_bank_$(XT_CORNER).lib) \
	  XT_OUT=$(EXTRACTION_DIR)/$(xt_name).tsv \
	  $(CHECK_TIMER) checks/extraction_timing.tcl,$(EXTRACTION_DIR)/$(xt_name).log,extraction timing $(XT_LEVEL) $(XT_MODE) $(XT_CORNER) $(XT_SOURCE))

# ----------------------------------------------------------------------------
# Lockstep of the wide bank with the bank of ECO 1
# ----------------------------------------------------------------------------
# Every bank place of the ECO 1 top holds the lockstep bank
# (checks/lockstep_bank.sv), which runs the ECO 1 bank and the wide bank on
# the same inputs and gives the top the wide bank's outputs. Every output of
# the two is compared at every rising clock edge from power-up on, in each
# testbench run of LOCKSTEP_RUNS. The check fails on a mismatch, on a run
# that fails the testbench, stops or outlasts LOCKSTEP_TIMEOUT seconds, and
# when no run makes one of the five kinds of directory update. The wide copy
# is damaged with LOCKSTEP_DAMAGE=file, a sed script.
# In a grade's checks BUILD is the grade's own folder, so both trees are
# taken from the build folder that holds GRADE_DIR.
LOCKSTEP_BASE     = $(if $(GRADE),$(patsubst %/$(GRADE),%,$(GRADE_DIR)),$(BUILD))
LOCKSTEP_ECO      = $(LOCKSTEP_BASE)/$(ECO_NAME)/src
LOCKSTEP_WIDE     = $(if $(filter wide,$(GRADE)),$(RTL_DIR),$(LOCKSTEP_BASE)/wide/src/rtl)
LOCKSTEP_DIR      = $(CHECKS_DIR)/lockstep
LOCKSTEP_RUNS    ?= $(SIM_RUNS)
LOCKSTEP_PERIOD   = 1.25
LOCKSTEP_TIMEOUT  = 600
LOCKSTEP_DAMAGE  ?=
# The renamed bank sources are listed by the generator, so the shell reads
# the list when the runs start.
LOCKSTEP_SOURCES  = $$(cat $(abspath $(LOCKSTEP_DIR))/src/files.txt) \
                    $(abspath $(wildcard $(LOCKSTEP_ECO)/rtl/top/*.sv) $(CELL_MODELS) $(wildcard macros/*.v) \
                    $(addprefix $(LOCKSTEP_ECO)/,$(SIM_BENCH)))

# $(1) run name. The run's exit code and seconds go to its .status file.
lockstep_run = mkdir -p $(LOCKSTEP_DIR)/$(1); start=$$(date +%s.%N); \
               timeout $(LOCKSTEP_TIMEOUT) sh -c '$(call check_sim,$(LOCKSTEP_DIR)/$(1),$(LOCKSTEP_SOURCES),sf_tb,\
                 $(CHECK_SIM_CORES) $(plusargs_$(1)) +period_ns=$(LOCKSTEP_PERIOD))' > $(LOCKSTEP_DIR)/$(1).log 2>&1; \
               status=$$?; echo "$$status $$(echo "$$(date +%s.%N) - $$start" | bc)" > $(LOCKSTEP_DIR)/$(1).status;

LOCKSTEP_CHECK    = python3 checks/lockstep.py sources --reference $(LOCKSTEP_ECO)/rtl --wide $(LOCKSTEP_WIDE) \
                      --wrapper checks/lockstep_bank.sv $(if $(LOCKSTEP_DAMAGE),--damage $(LOCKSTEP_DAMAGE)) \
                      --output $(LOCKSTEP_DIR)/src && \
                    { $(foreach run,$(LOCKSTEP_RUNS),$(call lockstep_run,$(run))) \
                      python3 checks/lockstep.py verdict --folder $(LOCKSTEP_DIR) \
                        $(foreach run,$(LOCKSTEP_RUNS),--run $(run) '$(plusargs_$(run))'); }
unexport LOCKSTEP_SOURCES lockstep_run LOCKSTEP_CHECK

.PHONY: check-lockstep lockstep-sources

check-lockstep: lockstep-sources $(CELL_MODELS)
	@rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)
	$(call run_check,$(LOCKSTEP_CHECK),$(CHECKS_DIR)/lockstep.log,lockstep)

# Both trees are made in the base build folder, also from a grade's checks.
ifeq ($(LOCKSTEP_BASE),$(BUILD))
lockstep-sources: $(ECO_NAME)-source wide-source
else
lockstep-sources:
	+@$(MAKE) -s --no-print-directory BUILD=$(LOCKSTEP_BASE) $(ECO_NAME)-source wide-source
endif

-include signoff.mk
