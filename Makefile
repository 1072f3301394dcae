# ============================================================================
# Makefile : Springsnail-UPT build, checks and sign-off
# ============================================================================

TOP        := springsnail_upt
BUILD      := build/$(TOP)
CONFIG     := signoff/$(TOP).toml
SIGNOFF_JOBS ?= 8

.PHONY: all test ci unit bench early signoff clean-signoff final views views-check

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
# Known-risk analyses of the routed layout
# ----------------------------------------------------------------------------

# Parasitics of the full sign-off run, one SPEF a corner; without them the
# reports say that they rest on a placement estimate.
ANALYSES_DIR  ?= $(BUILD)/analyses
ANALYSES_SPEF ?= $(wildcard build/signoff/full/parasitics)

.PHONY: analyses analyses-doc supply-current

analyses: $(BUILD)/6_final.def
	python3 scripts/analyses.py --def $< --views $(BUILD)/views --chains $(BUILD)/scan_chains.txt \
	  --out $(ANALYSES_DIR) $(if $(ANALYSES_SPEF),--spef-dir $(ANALYSES_SPEF))

# Synchronizer MTBF: first-stage cells extracted from the kit's layout and
# simulated, resolution time from the routed layout and the full sign-off
# run's parasitics, held to the specification's bounds at 98.304 MHz
SYNC_MTBF_DIR  ?= $(BUILD)/sync_mtbf
SYNC_MTBF_JOBS ?= 8

.PHONY: sync-mtbf

sync-mtbf: $(BUILD)/6_final.def
	python3 scripts/sync_mtbf.py --def $< --views $(BUILD)/views --spef-dir build/signoff/full/parasitics \
	  --out $(SYNC_MTBF_DIR) --jobs $(SYNC_MTBF_JOBS) --min-years 1e6 --max-rate 1e-5

# Signal integrity of the routed layout: timing under the crosstalk bound in
# both modes at every corner, and the glitch estimate of every
# glitch-critical net against its receivers' margins, with the worst nets
# simulated. Timing reads the full sign-off run's parasitics.
SI_DIR  ?= $(BUILD)/signal_integrity
SI_SPEF ?= build/signoff/full/parasitics
SI_JOBS ?= 8

.PHONY: signal-integrity noise-margin fine-parasitics

noise-margin:
	python3 scripts/noise_margin.py --out $(SI_DIR)/margins --jobs $(SI_JOBS)

# The glitch check reads its own extraction of the final DEF, which keeps
# couplings down to FINE_THRESHOLD fF where the sign-off's stops at 0.1 fF.
# A note of the DEF that it read stands beside each SPEF. The check takes
# 0.01 fF at most, and 0.001 fF is used because the estimates still rose by
# up to 14% from 0.01 to 0.001 fF on the release 1.6 layout, and by 0.1%
# from 0.001 to 0.0001 fF.
FINE_DIR       ?= $(SI_DIR)/fine
FINE_THRESHOLD ?= 0.001
FINE_CORNERS   := ss_100C_1v60 ff_n40C_1v95

fine-parasitics: $(foreach corner,$(FINE_CORNERS),$(FINE_DIR)/$(corner).spef)

# Rewritten only when the threshold changes, so that a new one extracts again
$(FINE_DIR)/threshold: fine-force
	@mkdir -p $(@D)
	@echo "$(FINE_THRESHOLD)" | cmp -s - $@ || echo "$(FINE_THRESHOLD)" > $@

fine-force:

$(FINE_DIR)/%.spef: $(BUILD)/6_final.def scripts/extract_fine.tcl $(FINE_DIR)/threshold
	@mkdir -p $(@D)
	rm -f $@ $(@D)/$*.source
	DEF=$< VIEWS=$(BUILD)/views CORNER=$* THRESHOLD=$(FINE_THRESHOLD) SPEF=$@ \
	  openroad -threads 1 -no_splash -exit -log $(@D)/$*.log scripts/extract_fine.tcl > /dev/null \
	  || { rm -f $@ $(@D)/$*.source; tail -20 $(@D)/$*.log; exit 1; }
	@grep -q "SCRIPT FINISHED" $(@D)/$*.log || { rm -f $@ $(@D)/$*.source; tail -20 $(@D)/$*.log; exit 1; }

signal-integrity: $(BUILD)/6_final.def noise-margin fine-parasitics
	python3 scripts/signal_integrity.py --def $< --views $(BUILD)/views --spef-dir $(SI_SPEF) \
	  --glitch-spef-dir $(FINE_DIR) --margins $(SI_DIR)/margins/noise_margin.json --out $(SI_DIR) \
	  --jobs $(SI_JOBS)

# Wires of the wide spacing rule on the routed layout, against the closer
# run allowed per net by the Floorplan and Clocking document
SPACING_DIR ?= $(BUILD)/spacing

.PHONY: spacing-check

# Run make signal-integrity on the same DEF first: its glitch estimates decide
# which nets over the limit are excused
spacing-check: $(BUILD)/6_final.def
	python3 scripts/check_wide_spacing.py --def $< --out $(SPACING_DIR) \
	  --glitch-estimates $(SI_DIR)/glitch_estimates.tsv --glitch-report $(SI_DIR)/signal_integrity.json

# Supply via and wire current of the full sign-off run against the LEF limits
SUPPLY_CURRENTS ?= build/signoff/full/ir

supply-current: $(BUILD)/6_final.def
	python3 scripts/supply_current.py --def $< $(foreach lef,$(wildcard $(BUILD)/views/sky130_sram_*.lef),--lef $(lef)) \
	  --currents $(SUPPLY_CURRENTS) --report $(BUILD)/supply_current.rpt

# Reset trees of the routed layout against the core reset release budget,
# with the sign-off run's parasitics when SIGNOFF_SPEF has them
.PHONY: reset-report

reset-report: $(BUILD)/6_final.def
	python3 scripts/reset_tree_report.py --def $< --views $(BUILD)/views --report $(BUILD)/reset_tree.rpt \
	  $(if $(SIGNOFF_SPEF),--spef-dir $(SIGNOFF_SPEF))

# Frame of release 1.2 for the frozen check: give RELEASE_DEF, the final DEF
# of a build of commit 917a4d6 (build/springsnail_upt_eco/7_eco.def there)
RELEASE_DEF ?=

.PHONY: release-frame

release-frame:
	@test -n "$(RELEASE_DEF)" || { echo "release-frame: give RELEASE_DEF, release 1.2's final DEF"; exit 1; }
	python3 scripts/frozen_frame.py --def $(RELEASE_DEF) --release 1.2 --out signoff/release_1.2_frame.def

# Power of a sign-off run by class, unit and clock cell; POWER_GROUPS_AFTER
# adds a second run's columns beside the first
POWER_GROUPS_BEFORE ?= build/signoff/full
POWER_GROUPS_AFTER  ?=

.PHONY: power-groups

power-groups:
	python3 scripts/power_groups.py $(POWER_GROUPS_BEFORE) $(POWER_GROUPS_AFTER)

# Rewrites the tables of doc/analyses.rst from the last analyses run
analyses-doc:
	@test -n "$(ANALYSES_RUN)" || { echo "analyses-doc: give ANALYSES_RUN, the run name for the tables"; exit 1; }
	python3 scripts/analyses.py --reuse --out $(ANALYSES_DIR) --doc doc/analyses.rst --run $(ANALYSES_RUN)

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

# The routed layout and its GDS
final: gds

views: final
	$(MAKE) --no-print-directory handoff-views

views-check:
	$(MAKE) --no-print-directory handoff-views-check

signoff: final
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff.sh
