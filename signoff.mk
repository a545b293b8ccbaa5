# ============================================================================
# signoff.mk : whole rebuild of both levels and their sign-off
# ============================================================================

.PHONY: signoff signoff-bank signoff-top bank-final top-final signoff-eco1-bank signoff-eco1-top \
        signoff-1ghz-bank signoff-1ghz-top signoff-wide-bank signoff-wide-top

# Every level is built from the checkout to GDS, ECO included, then judged
# by the sign-off command, the bank first, because the top's sign-off reads
# the bank's report. Two chains run side by side, each one step at a time:
# the base of both levels, ECO 1 on it and their checks, and the 1 GHz grade
# and the wide derivative with theirs. The patched copies of the RTL are
# written first, since the derivative's lockstep check reads ECO 1's. A
# failing step does not stop the later ones, and the target fails if any of
# them failed. Each chain's output goes to its log in SIGNOFF_LOGS, which is
# printed at the end.
#
# Two top sign-offs side by side ran the machine out of memory in the
# release 1.5 run (47 GB), which killed one of them at 8.2 GB.
# The tops' sign-offs therefore take a lock and run one at a time, while
# the banks' and the flows go on beside them.
SIGNOFF_TOP_LOCK = flock $(SIGNOFF_LOGS)/top.lock

# Make hands every variable to the recipe's shell, worked out when the
# recipe starts, before sign-off has written its parasitics. The variables
# that choose between the flow's and sign-off's parasitics are taken out of
# the environment of the checks, so that they are worked out again there.
SIGNOFF_CHOSEN_VARS = FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST \
                      FLAT_BANK_SPEF_SLOW FLAT_BANK_SPEF_FAST CLOCK_TABLE_EXTRACTION
unexport SIGNOFF_CHOSEN_VARS
SIGNOFF_LOGS ?= $(BUILD)/signoff_logs

# SIGNOFF_FLAGS=--record writes each run's main figures into
# runs/signoff.csv, after a change that moves them.
SIGNOFF_FLAGS ?=

.PHONY: signoff-chain-base signoff-chain-grades

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j1 eco1-source 1ghz-source wide-source
	@$(MAKE) -j1 signoff-chain-base > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) -j1 signoff-chain-grades > $(SIGNOFF_LOGS)/grades.log 2>&1 & grades=$$!; \
	status=0; wait $$base || status=1; wait $$grades || status=1; \
	cat $(SIGNOFF_LOGS)/base.log $(SIGNOFF_LOGS)/grades.log; \
	grep -h -E '^(SIGNOFF|PASS  checks|FAIL  checks)' $(SIGNOFF_LOGS)/base.log $(SIGNOFF_LOGS)/grades.log; \
	exit $$status

signoff-chain-base:
	@status=0; \
	$(MAKE) signoff-bank || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-eco1-bank || status=1; \
	$(MAKE) signoff-eco1-top || status=1; \
	env $(addprefix -u ,$(SIGNOFF_CHOSEN_VARS)) $(MAKE) checks || status=1; \
	env $(addprefix -u ,$(SIGNOFF_CHOSEN_VARS)) $(MAKE) checks-eco1 || status=1; \
	exit $$status

signoff-chain-grades:
	@status=0; \
	$(MAKE) signoff-1ghz-bank || status=1; \
	$(MAKE) signoff-1ghz-top || status=1; \
	$(MAKE) signoff-wide-bank || status=1; \
	$(MAKE) signoff-wide-top || status=1; \
	env $(addprefix -u ,$(SIGNOFF_CHOSEN_VARS)) $(MAKE) checks-1ghz || status=1; \
	env $(addprefix -u ,$(SIGNOFF_CHOSEN_VARS)) $(MAKE) checks-wide || status=1; \
	exit $$status

# Builds only, and does nothing when the layouts are up to date
bank-final:
	$(MAKE) LEVEL=sf_bank WORK=$(BUILD)/sf_bank final abstract route-picture

top-final: bank-final
	$(MAKE) LEVEL=sf_top WORK=$(BUILD)/sf_top final route-picture

signoff-bank: bank-final
	signoff run signoff/sf_bank.toml $(SIGNOFF_FLAGS)

signoff-top: top-final
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF_TOP_LOCK) signoff run signoff/sf_top.toml $(SIGNOFF_FLAGS)

signoff-eco1-bank: eco1-bank
	signoff run signoff/sf_bank_eco1.toml $(SIGNOFF_FLAGS)

signoff-eco1-top: eco1-top
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF_TOP_LOCK) signoff run signoff/sf_top_eco1.toml $(SIGNOFF_FLAGS)

signoff-1ghz-bank: 1ghz-bank
	signoff run signoff/sf_bank_1ghz.toml $(SIGNOFF_FLAGS)

signoff-1ghz-top: 1ghz-top
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF_TOP_LOCK) signoff run signoff/sf_top_1ghz.toml $(SIGNOFF_FLAGS)

signoff-wide-bank: wide-bank
	signoff run signoff/sf_bank_wide.toml $(SIGNOFF_FLAGS)

signoff-wide-top: wide-top
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF_TOP_LOCK) signoff run signoff/sf_top_wide.toml $(SIGNOFF_FLAGS)
