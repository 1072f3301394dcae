# ============================================================================
# Makefile : Springsnail-UPT build, checks and sign-off
# ============================================================================

TOP        := springsnail_upt
BUILD      := build/$(TOP)
CONFIG     := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all test ci unit bench early signoff clean-signoff

all: final views

# Tool recipes: synthesis, simulation, place and route, equivalence
include $(sort $(wildcard tools/*.mk))

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

early: $(BUILD)/3_place.def
	signoff run $(CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

final: gds

views: final

signoff: final
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh
