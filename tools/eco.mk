# ============================================================================
# eco.mk : release 1.2 metal-only ECO on the spare cells of release 1.1
# ============================================================================

# The frozen sources stay as they are. The ECO's RTL and testbench are copies
# under ECO_DIR with the patches of eco/ applied, and its layout starts from
# release 1.1's routed database.
ECO_DIR      := build/$(TOP)_eco
ECO_SRC      := $(ECO_DIR)/src
ECO_WORK     := $(ECO_DIR)/patch
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RUNS     := eco/bench_runs.txt
ECO_RTL_SRC  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(ECO_RTL_SRC))
ECO_CONFIG   := signoff/$(TOP)_eco.toml
ECO_THREADS  ?= 8
ECO_REACH_UM ?= 200
ECO_FLOW     := $(addprefix flow/springsnail_upt/,setup.tcl scenes.tcl eco_edit.tcl eco_route.tcl eco_final.tcl)
ECO_SCRIPTS  := $(addprefix scripts/,eco_patch.py eco_place.py eco_splice.py liberty_subset.py)
ECO_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The spare types of spares.tcl. gatesyn wants a buffer in its library, and
# the recipe fails if the mapped patch uses one.
ECO_SPARE_TYPES := inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2
ECO_MAP_TYPES   := $(ECO_SPARE_TYPES) buf_2

ECO_LAYPNR = THREADS=$(ECO_THREADS) laypnr -threads $(ECO_THREADS) -no_splash -exit

# Hand-off views, sign-off figures and own checks of the ECO layout
ECO_VIEW_VARS = FINAL_DIR=$(ECO_DIR) FINAL_STAGE=7_eco SYNTH_DIR=$(ECO_DIR) SYNTH_RTL="$(ECO_RTL)" \
                SIGNOFF_SPEF=$(wildcard build/signoff/eco/parasitics) \
                SIGNOFF_REPORT=$(wildcard build/signoff/eco/report.json)

.PHONY: eco-sources eco-synth metal-eco eco-gds eco-bench eco-mutants eco-coverage \
        eco-clock-report eco-hold-table eco-scan-check eco-reset-check eco-check-floorplan eco-supply-current

eco-sources: $(ECO_DIR)/design.json

metal-eco: eco-gds

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(ECO_DIR)/sources.sum: content-sum
	$(call content_sum,$(ECO_RTL_SRC) $(sort $(wildcard tb/*.sv)) design.json $(ECO_PATCHES) $(ECO_RUNS) scripts/eco_design.py,)

# A patch that no longer applies exactly, without fuzz, stops the build.
$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sum
	rm -rf $(ECO_SRC) $@
	@mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp rtl/*.sv $(ECO_SRC)/rtl/
	cp tb/*.sv $(ECO_SRC)/tb/
	for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SRC) && patch -p1 -s --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; \
	done
	python3 scripts/eco_design.py --design design.json --dir $(ECO_SRC) --runs $(ECO_RUNS) --out $@

# The same synthesis script as release 1.1, on the patched copy
eco-synth: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR) SYNTH_RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Patch, spares and routing on release 1.1's routed database
# ----------------------------------------------------------------------------

$(ECO_DIR)/layout.sum: content-sum eco-synth $(BUILD)/6_final.def
	$(call content_sum,$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(ECO_DIR)/1_synth.v \
	  $(ECO_LIB) $(ECO_SCRIPTS) $(ECO_FLOW) constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc,\
	  REACH=$(ECO_REACH_UM) $(shell laypnr --version) $(shell gatesyn --version))

$(ECO_DIR)/7_eco.def: $(ECO_DIR)/layout.sum
	rm -f $@ $(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.v
	@mkdir -p $(ECO_WORK)
	python3 scripts/liberty_subset.py --lib $(ECO_LIB) $(foreach type,$(ECO_MAP_TYPES),--cell sky130_fd_sc_hd__$(type)) \
	  --out $(ECO_WORK)/spares_ss.lib
	python3 scripts/eco_patch.py --old $(BUILD)/6_final.v --new $(ECO_DIR)/1_synth.v --lib $(ECO_LIB) \
	  --hold scan_en=0 --hold test_mode=0 --ignore 'scan_out*' \
	  --json $(ECO_WORK)/patch.json --verilog $(ECO_WORK)/patch.v > $(ECO_WORK)/patch.log 2>&1 \
	  || { cat $(ECO_WORK)/patch.log; exit 1; }
	@cat $(ECO_WORK)/patch.log
	gatesyn --top eco_patch --lib $(ECO_WORK)/spares_ss.lib -o $(ECO_WORK)/mapped.v $(ECO_WORK)/patch.v \
	  > $(ECO_WORK)/map.log 2>&1 || { tail -20 $(ECO_WORK)/map.log; exit 1; }
	@! grep -q 'sky130_fd_sc_hd__buf_' $(ECO_WORK)/mapped.v || { echo "metal-eco: the mapped patch needs a buffer, which no spare group has"; exit 1; }
	python3 scripts/eco_place.py --patch $(ECO_WORK)/patch.json --mapped $(ECO_WORK)/mapped.v \
	  --old $(BUILD)/6_final.v --def $(BUILD)/6_final.def --lib $(ECO_LIB) --reach $(ECO_REACH_UM) \
	  --tcl $(ECO_WORK)/edits.tcl --nets $(ECO_WORK)/nets_changed.txt --report $(ECO_WORK)/place.json \
	  | tee $(ECO_WORK)/place.log
	$(ECO_LAYPNR) -log $(ECO_DIR)/7_1_edit.log flow/springsnail_upt/eco_edit.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/7_1_edit.log; exit 1; }
	$(ECO_LAYPNR) -log $(ECO_DIR)/7_2_route.log flow/springsnail_upt/eco_route.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/7_2_route.log; exit 1; }
	python3 scripts/eco_splice.py --edited $(ECO_DIR)/7_1_edit.def --routed $(ECO_DIR)/7_2_route.def \
	  --nets $(ECO_WORK)/nets_changed.txt --out $(ECO_DIR)/7_3_splice.def
	$(ECO_LAYPNR) -log $(ECO_DIR)/7_eco.log flow/springsnail_upt/eco_final.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(ECO_DIR)/7_eco.log; exit 1; }
	@grep 'eco:' $(ECO_DIR)/7_1_edit.log $(ECO_DIR)/7_2_route.log $(ECO_DIR)/7_eco.log

eco-gds: $(ECO_DIR)/7_eco.def
	$(MAKE) --no-print-directory gds FINAL_DIR=$(ECO_DIR) FINAL_STAGE=7_eco

# ----------------------------------------------------------------------------
# Function of the patched sources
# ----------------------------------------------------------------------------

eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-mutants: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/eco-mutants

eco-coverage: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

ECO_SPEF := $(wildcard build/signoff/eco/parasitics)

eco-clock-report: $(ECO_DIR)/7_eco.def
	python3 scripts/clock_tree_report.py --def $< $(if $(ECO_SPEF),--spef $(ECO_SPEF)/ss_100C_1v60.spef)

eco-hold-table: $(ECO_DIR)/7_eco.def
	python3 scripts/hold_table.py --def $< $(if $(ECO_SPEF),--spef-dir $(ECO_SPEF))

eco-check-floorplan: $(ECO_DIR)/7_eco.def
	python3 scripts/check_floorplan.py --def $< --chains $(BUILD)/scan_chains.txt
	python3 scripts/utilization.py --def $<

eco-supply-current: $(ECO_DIR)/7_eco.def
	python3 scripts/supply_current.py --def $< $(foreach lef,$(wildcard $(BUILD)/views/sky130_sram_*.lef),--lef $(lef)) \
	  --currents build/signoff/eco/ir --report $(ECO_DIR)/supply_current.rpt

eco-reset-check: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory reset-check RESET_CHECK_RTL=$(ECO_SRC)/rtl RESET_CHECK_DIR=build/reset_check_eco

# The scan check reads a netlist written from the DEF, as for release 1.1
ECO_SCAN_DIR := build/scan_check_eco

$(ECO_SCAN_DIR)/netlist/7_eco.v: $(ECO_DIR)/7_eco.def
	@mkdir -p $(@D)
	rm -f $@
	{ $(foreach lef,$(SCAN_CHECK_LEFS),echo "read_lef $(lef)";) \
	  echo "read_def $<"; \
	  echo "write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $@"; \
	} > $(@D)/7_eco.tcl
	openroad -no_splash -exit -threads $(SCAN_CHECK_THREADS) $(@D)/7_eco.tcl > $(@D)/7_eco.log 2>&1 && test -s $@ \
	  || { rm -f $@; tail -n 20 $(@D)/7_eco.log; echo "scan check: no netlist from $<"; exit 1; }

eco-scan-check: $(ECO_SCAN_DIR)/netlist/7_eco.v
	$(MAKE) --no-print-directory scan-check SCAN_CHECK_DIR=$(ECO_SCAN_DIR) SCAN_CHECK_NETLIST=$<

# ----------------------------------------------------------------------------
# Pictures and changed masks of the ECO layout
# ----------------------------------------------------------------------------

.PHONY: eco-figure eco-gds-layers

$(ECO_DIR)/7_eco.png $(ECO_DIR)/7_eco_zoom.png &: $(ECO_DIR)/7_eco.def flow/springsnail_upt/eco_image.tcl
	$(FIGURE_VIEWER) flow/springsnail_upt/eco_image.tcl > $(ECO_DIR)/7_eco_image.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/7_eco_image.log; exit 1; }

eco-figure: $(ECO_DIR)/7_eco.png $(ECO_DIR)/7_eco_zoom.png
	@mkdir -p doc/figures
	magick $(ECO_DIR)/7_eco.png -resize 1000x -colors 64 -define png:exclude-chunk=date,time doc/figures/eco.png
	magick $(ECO_DIR)/7_eco_zoom.png -resize 1000x -colors 64 -define png:exclude-chunk=date,time doc/figures/eco_zoom.png

# Layer by layer XOR of release 1.1 and the ECO
eco-gds-layers: eco-gds
	$(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/6_final.gds $(ECO_DIR)/7_eco.gds --tech $(STREAM_TECH) --threads 4 \
	  > $(ECO_DIR)/7_eco_layers.rpt || { cat $(ECO_DIR)/7_eco_layers.rpt; exit 1; }
	@cat $(ECO_DIR)/7_eco_layers.rpt

# ----------------------------------------------------------------------------
# Unit bench of the patched register unit, in both simulators
# ----------------------------------------------------------------------------

# The top-level bench cannot place a LOST event in the cycle of a clear, so
# this bench drives upt_regs alone, cycle by cycle. Its list exists only
# after eco-sources, so the top name is read when the recipe runs.
.PHONY: eco-unit eco-unit-poppy eco-unit-verilator

ECO_UNIT_LIST ?= $(ECO_SRC)/tests/unit/regs_lost/files.f
ECO_UNIT_DIR  ?= build/unit_eco/regs_lost

eco_unit_top = $$(sed -n '1s@^// *top: *@@p' $(ECO_UNIT_LIST))

eco-unit: eco-unit-poppy eco-unit-verilator

eco-unit-poppy: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_UNIT_DIR)
	poppy sim $(UNIT_DEFINES) -f $(ECO_UNIT_LIST) --top $(eco_unit_top) --seed 1 > $(ECO_UNIT_DIR)/poppy.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/poppy.log; exit 1; }
	@grep -qx 'PASS' $(ECO_UNIT_DIR)/poppy.log && ! grep -q '^FAIL' $(ECO_UNIT_DIR)/poppy.log || { tail -20 $(ECO_UNIT_DIR)/poppy.log; echo "eco unit: no PASS line (poppy)"; exit 1; }
	@echo "eco unit regs_lost: poppy PASS"

eco-unit-verilator: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_UNIT_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(UNIT_DEFINES) --top-module $(eco_unit_top) \
	  -Mdir $(ECO_UNIT_DIR)/obj -o sim -f $(ECO_UNIT_LIST) > $(ECO_UNIT_DIR)/verilator_build.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/verilator_build.log; exit 1; }
	$(ECO_UNIT_DIR)/obj/sim > $(ECO_UNIT_DIR)/verilator.log 2>&1 || { tail -20 $(ECO_UNIT_DIR)/verilator.log; exit 1; }
	@grep -qx 'PASS' $(ECO_UNIT_DIR)/verilator.log && ! grep -q '^FAIL' $(ECO_UNIT_DIR)/verilator.log || { tail -20 $(ECO_UNIT_DIR)/verilator.log; echo "eco unit: no PASS line (verilator)"; exit 1; }
	@echo "eco unit regs_lost: verilator PASS"

# Slack of the paths into and out of the patch, on the sign-off run's
# parasitics when they exist
.PHONY: eco-timing

eco-timing: $(ECO_DIR)/7_eco.def
	SPEF_DIR=$(abspath $(ECO_SPEF)) $(ECO_LAYPNR) -log $(ECO_DIR)/7_eco_timing.log flow/springsnail_upt/eco_timing.tcl > /dev/null \
	  || { tail -20 $(ECO_DIR)/7_eco_timing.log; exit 1; }
	@cat $(ECO_DIR)/7_eco_timing.rpt
