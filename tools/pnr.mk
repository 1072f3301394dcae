# ============================================================================
# pnr.mk : laypnr layout stages, floorplan to final database
# ============================================================================

PNR_FLOW    := flow/springsnail_upt
# The run-time SRAM views (antenna areas, no 0.04 ns pin limit) come from
# the macro-views recipe in synth.mk.
PNR_VIEWS   := $(BUILD)/views
PNR_NETLIST ?= $(BUILD)/1_synth.v
PNR_THREADS ?= 8

# Empty until RTL freeze; then the frozen outline width in um
PNR_OUTLINE_WIDTH ?= 3165
PNR         := laypnr -threads $(PNR_THREADS) -no_splash -exit
SRAM_NAMES  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
PNR_VIEW_FILES := $(foreach m,$(SRAM_NAMES),$(PNR_VIEWS)/$(m).lef $(PNR_VIEWS)/$(m)_TT_1p8V_25C.lib)
PNR_SDC     := $(wildcard constraints/$(TOP)_func.sdc)
PNR_SCRIPTS := $(PNR_FLOW)/setup.tcl $(PNR_FLOW)/scan.tcl
# From the clock tree on, both modes are timed.
PNR_MODE_SDC := $(wildcard constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_env.sdc)
PNR_LATE_SCRIPTS := $(PNR_FLOW)/setup.tcl $(PNR_FLOW)/scenes.tcl

.PHONY: routed-figure clock-figure check-floorplan-final floorplan place cts route eco xtalk finish clock-report clock-paths hold-table check-floorplan placed-figure pnr-force

floorplan: $(BUILD)/2_floorplan.def
	python3 scripts/utilization.py --def $(BUILD)/2_floorplan.def $(if $(PNR_OUTLINE_WIDTH),,--target 45 --tolerance 0.5)

place: $(BUILD)/3_place.def check-floorplan

cts: $(BUILD)/4_cts.def

route: $(BUILD)/5_route.def

eco: $(BUILD)/5_eco.def

xtalk: $(BUILD)/5_xtalk.def

finish: $(BUILD)/6_final.def

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes: its .sum file is
# rewritten only when the checksums differ, and dates alone change nothing.
# File names are left out, so that a build folder given another way changes
# nothing.
define pnr_sum
	@mkdir -p $(BUILD)
	@{ for file in $(1); do sha256sum < $$file; done; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/2_floorplan.sum: pnr-force $(PNR_NETLIST) $(PNR_VIEW_FILES)
	$(call pnr_sum,$(PNR_NETLIST) $(PNR_VIEW_FILES) $(PNR_SDC) $(PNR_SCRIPTS) $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pdn.tcl,OUTLINE_WIDTH=$(PNR_OUTLINE_WIDTH) $(shell laypnr --version))

$(BUILD)/2_floorplan.def: $(BUILD)/2_floorplan.sum
	NETLIST=$(PNR_NETLIST) OUTLINE_WIDTH=$(PNR_OUTLINE_WIDTH) THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/2_floorplan.log $(PNR_FLOW)/floorplan.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/2_floorplan.log; exit 1; }

$(BUILD)/3_place.sum: pnr-force $(BUILD)/2_floorplan.def
	$(call pnr_sum,$(BUILD)/2_floorplan.odb $(PNR_SDC) $(PNR_SCRIPTS) $(PNR_FLOW)/place.tcl $(PNR_FLOW)/spares.tcl $(PNR_FLOW)/gates.tcl $(PNR_FLOW)/crossings.tcl,$(shell laypnr --version))

$(BUILD)/3_place.def: $(BUILD)/3_place.sum
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/3_place.log $(PNR_FLOW)/place.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/3_place.log; exit 1; }

$(BUILD)/4_cts.sum: pnr-force $(BUILD)/3_place.def
	$(call pnr_sum,$(BUILD)/3_place.odb $(PNR_MODE_SDC) $(PNR_LATE_SCRIPTS) $(PNR_FLOW)/gates.tcl $(PNR_FLOW)/scan.tcl $(PNR_FLOW)/crossings.tcl $(PNR_FLOW)/clock.tcl,$(shell laypnr --version))

$(BUILD)/4_cts.def: $(BUILD)/4_cts.sum
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/4_cts.log $(PNR_FLOW)/clock.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/4_cts.log; exit 1; }

$(BUILD)/5_route.sum: pnr-force $(BUILD)/4_cts.def
	$(call pnr_sum,$(BUILD)/4_cts.odb $(PNR_MODE_SDC) $(PNR_LATE_SCRIPTS) $(PNR_FLOW)/route.tcl,$(shell laypnr --version))

$(BUILD)/5_route.def: $(BUILD)/5_route.sum
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/5_route.log $(PNR_FLOW)/route.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/5_route.log; exit 1; }

$(BUILD)/5_eco.sum: pnr-force $(BUILD)/5_route.def
	$(call pnr_sum,$(BUILD)/5_route.odb $(PNR_MODE_SDC) $(PNR_LATE_SCRIPTS) $(PNR_FLOW)/eco.tcl,$(shell laypnr --version))

$(BUILD)/5_eco.def: $(BUILD)/5_eco.sum
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/5_eco.log $(PNR_FLOW)/eco.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/5_eco.log; exit 1; }

# Hold repair under the crosstalk bound: OpenROAD extracts the ECO stage's
# DEF as the sign-off does and times it under the bound, and laypnr puts a
# delay cell in front of each endpoint that misses (specification 12.6).
XTALK_DIR := $(BUILD)/xtalk_hold
XTALK_SCRIPTS := scripts/xtalk_hold.py scripts/signal_integrity.py scripts/signal_integrity.tcl scripts/extract_fine.tcl

$(BUILD)/5_xtalk.sum: pnr-force $(BUILD)/5_eco.def
	$(call pnr_sum,$(BUILD)/5_eco.odb $(BUILD)/5_eco.def $(PNR_MODE_SDC) $(PNR_SCRIPTS) $(XTALK_SCRIPTS) $(PNR_FLOW)/xtalk_hold.tcl,$(shell laypnr --version) $(shell openroad -version))

$(BUILD)/5_xtalk.def: $(BUILD)/5_xtalk.sum
	rm -f $@
	mkdir -p $(XTALK_DIR)
	python3 scripts/xtalk_hold.py --def $(BUILD)/5_eco.def --views $(BUILD)/views --out $(XTALK_DIR) \
	  --repairs $(BUILD)/5_xtalk_repairs.tsv --jobs $(PNR_THREADS) > $(XTALK_DIR).log 2>&1 || { tail -20 $(XTALK_DIR).log; exit 1; }
	HOLD_REPAIRS=$(BUILD)/5_xtalk_repairs.tsv THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/5_xtalk.log $(PNR_FLOW)/xtalk_hold.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/5_xtalk.log; exit 1; }

# laypnr's antenna check passes nets that OpenROAD's, which the sign-off
# runs, fails, so OpenROAD lists the pins over a limit on the routed DEF,
# laypnr puts a diode beside each and routes them, and OpenROAD checks again.
ANTENNA_CHECK = VIEWS=$(BUILD)/views openroad -no_splash -exit $(PNR_FLOW)/antenna_check.tcl

$(BUILD)/5_antenna.sum: pnr-force $(BUILD)/5_xtalk.def
	$(call pnr_sum,$(BUILD)/5_xtalk.odb $(PNR_SCRIPTS) $(PNR_FLOW)/antenna_check.tcl $(PNR_FLOW)/antenna.tcl,$(shell laypnr --version) $(shell openroad -version))

$(BUILD)/5_antenna.def: $(BUILD)/5_antenna.sum
	rm -f $@
	DEF=$(BUILD)/5_xtalk.def REPORT=$(BUILD)/5_eco_antenna_openroad.rpt PINS=$(BUILD)/5_eco_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(BUILD)/5_eco_antenna_check.log 2>&1 || { tail -20 $(BUILD)/5_eco_antenna_check.log; exit 1; }
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/5_antenna.log $(PNR_FLOW)/antenna.tcl \
	  > /dev/null || { tail -30 $(BUILD)/5_antenna.log; exit 1; }
	DEF=$(BUILD)/5_antenna.def REPORT=$(BUILD)/5_antenna_openroad.rpt PINS=$(BUILD)/5_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(BUILD)/5_antenna_check.log 2>&1 || { rm -f $@; tail -20 $(BUILD)/5_antenna_check.log; exit 1; }
	@test ! -s $(BUILD)/5_antenna_pins.txt || { rm -f $@; echo "antenna: pins still over a limit:"; cat $(BUILD)/5_antenna_pins.txt; exit 1; }

$(BUILD)/6_final.sum: pnr-force $(BUILD)/5_antenna.def
	$(call pnr_sum,$(BUILD)/5_antenna.odb $(PNR_MODE_SDC) $(PNR_LATE_SCRIPTS) $(PNR_FLOW)/finish.tcl scripts/set_pin_vias.py,$(shell laypnr --version))

$(BUILD)/6_final.def: $(BUILD)/6_final.sum
	THREADS=$(PNR_THREADS) $(PNR) -log $(BUILD)/6_final.log $(PNR_FLOW)/finish.tcl \
	  > /dev/null || { rm -f $@; tail -30 $(BUILD)/6_final.log; exit 1; }

pnr-force:

# ----------------------------------------------------------------------------
# Clock trees and hold buffers of the final layout
# ----------------------------------------------------------------------------

# These scripts time the final DEF with OpenROAD. SIGNOFF_SPEF names the
# folder of the sign-off run's parasitics, by default that of the full run,
# which make signoff runs first; without one they use a placement estimate,
# which the reports say.
SIGNOFF_SPEF ?= $(wildcard build/signoff/full/parasitics)

clock-report: $(BUILD)/6_final.def
	python3 scripts/clock_tree_report.py --def $< $(if $(SIGNOFF_SPEF),--spef $(SIGNOFF_SPEF)/ss_100C_1v60.spef)

clock-paths: $(BUILD)/6_final.def
	python3 scripts/clock_tree_paths.py --def $< $(if $(SIGNOFF_SPEF),--spef $(SIGNOFF_SPEF)/ss_100C_1v60.spef)

hold-table: $(BUILD)/6_final.def
	python3 scripts/hold_table.py --def $< $(if $(SIGNOFF_SPEF),--spef-dir $(SIGNOFF_SPEF))

# ----------------------------------------------------------------------------
# Floorplan rules and picture
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --chains $(BUILD)/scan_chains.txt
	python3 scripts/utilization.py --def $(BUILD)/3_place.def

# The same rules on the routed layout, where the wires in the keep-out exist
check-floorplan-final: $(BUILD)/6_final.def
	python3 scripts/check_floorplan.py --def $(BUILD)/6_final.def --chains $(BUILD)/scan_chains.txt

# The committed pictures are drawn by OpenROAD and scaled down. Its display
# controls, highlights and labels work only with -gui, which runs offscreen
# here. FIGURE_LAYOUT may name another layout folder (stage DEFs and views/),
# and FIGURE_WORK then takes the full-size images and their logs.
FIGURE_LAYOUT ?= $(BUILD)
FIGURE_WORK   ?= $(BUILD)
FIGURE_VIEWER := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit

$(FIGURE_WORK)/3_place.png $(FIGURE_WORK)/6_final.png: $(FIGURE_WORK)/%.png: $(FIGURE_LAYOUT)/%.def $(PNR_FLOW)/image.tcl
	@mkdir -p $(@D)
	STAGE=$* LAYOUT_DIR=$(abspath $(FIGURE_LAYOUT)) IMAGE_FILE=$(abspath $@) $(FIGURE_VIEWER) $(PNR_FLOW)/image.tcl > $(@D)/$*_image.log 2>&1 \
	  || { tail -20 $(@D)/$*_image.log; exit 1; }

placed-figure: $(FIGURE_WORK)/3_place.png
	@mkdir -p doc/figures
	magick $< -resize 1000x -colors 64 -define png:exclude-chunk=date,time doc/figures/placed.png

routed-figure: $(FIGURE_WORK)/6_final.png
	@mkdir -p doc/figures
	magick $< -resize 1000x -colors 64 -define png:exclude-chunk=date,time doc/figures/routed.png

# The core_clk tree is drawn from the final DEF at the scale of routed.png
CLOCK_FIGURE ?= doc/figures/core_clk_tree.png

clock-figure: $(BUILD)/6_final.def
	@mkdir -p $(dir $(CLOCK_FIGURE))
	python3 scripts/clock_tree_figure.py --def $< --out $(CLOCK_FIGURE)
