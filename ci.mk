# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_LEVELS     = sf_bank sf_top
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-eco1 ci-1ghz ci-wide ci-top-synth ci-floorplan ci-early

ci: ci-function ci-eco1 ci-1ghz ci-wide ci-flow ci-eqcheck ci-floorplan ci-top-synth ci-early

# ----------------------------------------------------------------------------
# Sign-off: lock, design, bench and mutants at both levels
# ----------------------------------------------------------------------------
ci-function:
	set -e; for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci_$$level; \
	done

# ----------------------------------------------------------------------------
# ECO 1: lock, design and bench on the patched copy
# ----------------------------------------------------------------------------
CI_ECO_FUNCTION ?= lock,design,bench

ci-eco1: eco1-source
	set -e; for level in $(CI_LEVELS); do \
	  signoff run signoff/$${level}_eco1.toml --only $(CI_ECO_FUNCTION) --out $(BUILD)/signoff/ci_$${level}_eco1; \
	done

# ----------------------------------------------------------------------------
# 1 GHz grade: lock and design on the grade's patched copy
# ----------------------------------------------------------------------------
CI_GRADE_FUNCTION ?= lock,design

ci-1ghz: 1ghz-source
	set -e; for level in $(CI_LEVELS); do \
	  signoff run signoff/$${level}_1ghz.toml --only $(CI_GRADE_FUNCTION) --out $(BUILD)/signoff/ci_$${level}_1ghz; \
	done

# ----------------------------------------------------------------------------
# Wide derivative: lock, design and bench on the derivative's patched copy
# ----------------------------------------------------------------------------
# The derivative's directory RTL is its own, so its bench runs as ECO 1's
# does. The 1 GHz grade has ECO 1's RTL unchanged.
CI_WIDE_FUNCTION ?= lock,design,bench

ci-wide: wide-source
	set -e; for level in $(CI_LEVELS); do \
	  signoff run signoff/$${level}_wide.toml --only $(CI_WIDE_FUNCTION) --out $(BUILD)/signoff/ci_$${level}_wide; \
	done

# ----------------------------------------------------------------------------
# Placed bank held to the floorplan and scan targets
# ----------------------------------------------------------------------------
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory LEVEL=sf_bank WORK=$(BUILD)/ci FLOORPLAN_STAGE=5_global check-floorplan-level

# ----------------------------------------------------------------------------
# Constraints of both levels before routing
# ----------------------------------------------------------------------------
ci-top-synth:
	$(MAKE) LEVEL=sf_top WORK=$(BUILD)/ci_top synth

ci-early: ci-flow ci-top-synth
	signoff run signoff/sf_bank.toml --early $(BUILD)/ci/5_global.def
	signoff run signoff/sf_top.toml --early $(BUILD)/ci_top/1_synth.v
