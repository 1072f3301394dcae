# ============================================================================
# views.mk : GDS stream and laypnr hand-off views
# ============================================================================

# The routed layout: FINAL_DIR/FINAL_STAGE.{def,odb}, streamed beside them
FINAL_DIR     ?= $(BUILD)
FINAL_STAGE   ?= 6_final
HANDOFF_DIR   ?= build/handoff
VIEWS_THREADS ?= 4

FINAL_DEF   = $(FINAL_DIR)/$(FINAL_STAGE).def
FINAL_ODB   = $(FINAL_DIR)/$(FINAL_STAGE).odb
FINAL_GDS   = $(FINAL_DIR)/$(FINAL_STAGE).gds
VIEWS_WORK ?= $(HANDOFF_DIR)_work

.PHONY: gds handoff-views views-force handoff-views-check

gds: $(FINAL_GDS)

views-force:

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

STREAM_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
STREAM_TECH     := $(STREAM_PLATFORM)/sky130hd.lyt
STREAM_LEFS     := $(STREAM_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(STREAM_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
                   $(foreach kind,$(SRAM_KINDS),$(VIEWS_DIR)/$(kind).lef)
STREAM_CELLS    := $(STREAM_PLATFORM)/gds/sky130_fd_sc_hd.gds \
                   $(foreach kind,$(SRAM_KINDS),$(SRAM_KIT)/gds/$(kind).gds)

$(FINAL_DIR)/$(FINAL_STAGE)_gds.sum: views-force $(FINAL_DEF) $(STREAM_LEFS)
	$(call content_sum,$(FINAL_DEF) $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_CELLS) scripts/stream_gds.py,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

$(FINAL_GDS): $(FINAL_DIR)/$(FINAL_STAGE)_gds.sum
	rm -f $@
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL_DEF) --tech $(STREAM_TECH) \
	  $(foreach lef,$(STREAM_LEFS),--lef $(lef)) $(foreach gds,$(STREAM_CELLS),--gds $(gds)) --out $@.part \
	  > $(FINAL_DIR)/$(FINAL_STAGE)_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/$(FINAL_STAGE)_gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/$(FINAL_STAGE)_gds.log
	mv $@.part $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_SCRIPT  := flow/springsnail_upt/views.tcl
VIEWS_SDC     := constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc constraints/$(TOP)_env.sdc /opt/signoff/sdc.tcl
MODEL_SDC     := $(VIEWS_WORK)/sdc/$(TOP)_func.sdc $(VIEWS_WORK)/sdc/$(TOP)_env.sdc

HANDOFF_TIMING   := $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_pg.v \
                    $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_HOLD     := $(if $(wildcard scripts/hold_table.py),$(HANDOFF_DIR)/$(TOP)_hold_table.txt)

handoff-views: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_TIMING) $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/$(TOP)_inner_pins.txt $(HANDOFF_HOLD)
	@$(if $(HANDOFF_HOLD),,echo "views: scripts/hold_table.py does not exist, so the hold table was not made")
	@ls $(HANDOFF_DIR)

# The timing views are written from constraints without set_driving_cell,
# which the model would count into every arc of a port.
$(VIEWS_WORK)/sdc/$(TOP)_env.sdc: constraints/$(TOP)_env.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "$<: no set_driving_cell to remove"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@.part
	mv $@.part $@

$(VIEWS_WORK)/sdc/$(TOP)_func.sdc: constraints/$(TOP)_func.sdc
	@mkdir -p $(@D)
	if grep -q 'set_driving_cell' $<; then echo "$<: set_driving_cell outside the env constraints"; exit 1; fi
	cp $< $@

$(VIEWS_WORK)/views.sum: views-force $(FINAL_ODB) $(FINAL_DEF) $(MODEL_SDC) $(SRAM_LIBS) $(STREAM_LEFS)
	$(call content_sum,$(FINAL_ODB) $(FINAL_DEF) $(MODEL_SDC) $(VIEWS_SDC) $(SRAM_LIBS) $(STREAM_LEFS) $(VIEWS_SCRIPT) \
	  $(STREAM_PLATFORM)/setRC.tcl scripts/handoff_obstruct.py,$(shell laypnr --version) $(shell openroad -version))

VIEWS_RUN = HANDOFF_DIR=$(HANDOFF_DIR) ODB=$(FINAL_ODB) SRAM_VIEWS=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
            laypnr -threads $(VIEWS_THREADS) -no_splash -exit

# The layout tool's own extraction of the database read 149 ps less setup
# slack at ss than sign-off, so OpenROAD extracts the routed DEF instead.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/views.sum
	@mkdir -p $(HANDOFF_DIR)
	rm -f $@
	VIEWS=parasitics CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) DEF=$(FINAL_DEF) LEFS="$(STREAM_LEFS)" \
	  PLATFORM_RC=$(STREAM_PLATFORM)/setRC.tcl THREADS=$(VIEWS_THREADS) \
	  openroad -threads $(VIEWS_THREADS) -no_splash -exit -log $(VIEWS_WORK)/parasitics_$*.log $(VIEWS_SCRIPT) > /dev/null \
	  || { tail -20 $(VIEWS_WORK)/parasitics_$*.log; exit 1; }

# One session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef
	rm -f $@
	VIEWS=timing CORNER=$* MODEL_SDC=$(VIEWS_WORK)/sdc/$(TOP)_func.sdc $(VIEWS_RUN) -log $(VIEWS_WORK)/timing_$*.log \
	  $(VIEWS_SCRIPT) > /dev/null || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }

$(HANDOFF_ABSTRACT) &: $(VIEWS_WORK)/views.sum $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef
	rm -f $(HANDOFF_ABSTRACT)
	VIEWS=abstract CORNER=ss_100C_1v60 SLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef CONSTRAINTS=constraints \
	  $(VIEWS_RUN) -log $(VIEWS_WORK)/abstract.log $(VIEWS_SCRIPT) > /dev/null \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) scripts/handoff_obstruct.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(FINAL_DEF) \
	  --tech-lef $(STREAM_PLATFORM)/lef/sky130_fd_sc_hd.tlef || { rm -f $(HANDOFF_DIR)/$(TOP).lef; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_inner_pins.txt: $(FINAL_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(FINAL_DEF) --out $@

# SIGNOFF_SPEF, when given, names the sign-off run's parasitics folder
$(HANDOFF_DIR)/$(TOP)_hold_table.txt: scripts/hold_table.py $(FINAL_DEF)
	@mkdir -p $(@D)
	python3 scripts/hold_table.py --def $(FINAL_DEF) --report $@ $(if $(SIGNOFF_SPEF),--spef-dir $(SIGNOFF_SPEF))

# ----------------------------------------------------------------------------
# Read-back checks of the views
# ----------------------------------------------------------------------------

# Each check reads the views as the hub would and ends in a PASS or FAIL line.
# SIGNOFF_REPORT and SIGNOFF_SPEF name the sign-off run of the same layout.
VIEWS_CHECK_DIR ?= $(HANDOFF_DIR)_check
SIGNOFF_REPORT  ?= $(wildcard build/signoff/full/report.json)
VIEWS_MODES     := func shift
CELL_LIB_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_MACROS     = $(foreach lib,$(SRAM_LIBS),--macro-lib $(lib))

# Worst slack of the hand-off SPEF may differ from sign-off's own extraction
# by this much; with sign-off's SPEF the SDC must give sign-off's figures.
SDC_TOLERANCE_NS    ?= 0.020
SIGNOFF_TOLERANCE_NS = 0.002

SDC_SCENES  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)-$(corner)))
SDC_CHECKS  := $(foreach scene,$(SDC_SCENES),views-check-sdc-$(scene) views-check-signoff-$(scene))
LIB_CHECKS  := $(foreach corner,$(VIEWS_CORNERS),views-check-lib-$(corner))

.PHONY: views-check-lef views-check-netlist views-check-equiv $(SDC_CHECKS) $(LIB_CHECKS)

handoff-views-check: views-check-lef views-check-netlist views-check-equiv $(SDC_CHECKS) $(LIB_CHECKS)
	@grep -h ' check.*: \(PASS\|FAIL\)' $(VIEWS_CHECK_DIR)/*.log

# Runs a check with its output kept in $(VIEWS_CHECK_DIR)/$(1).log
define view_check
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(2) > $(VIEWS_CHECK_DIR)/$(1).log 2>&1; status=$$?; cat $(VIEWS_CHECK_DIR)/$(1).log; exit $$status
endef

views-check-lef:
	$(call view_check,lef,$(PYTHON_EXE) scripts/handoff_lef_check.py --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --def $(FINAL_DEF) --gds $(HANDOFF_DIR)/$(TOP).gds)

views-check-netlist:
	$(call view_check,netlist,python3 scripts/handoff_netlist_check.py --physical $(HANDOFF_DIR)/$(TOP)_pg.v \
	  --logic $(HANDOFF_DIR)/$(TOP).v --def $(FINAL_DEF) $(foreach lef,$(filter-out %.tlef,$(STREAM_LEFS)),--lef $(lef)))

# The SDC of scene $(1) (MODE-CORNER) timed on the hand-off netlist
sdc_check = python3 scripts/handoff_sdc_check.py --mode $(word 1,$(subst -, ,$(1))) --corner $(word 2,$(subst -, ,$(1))) \
            --sdc $(HANDOFF_DIR)/$(TOP)_$(word 1,$(subst -, ,$(1))).sdc --netlist $(HANDOFF_DIR)/$(TOP).v \
            --cell-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(word 2,$(subst -, ,$(1))).lib $(CHECK_MACROS) \
            --signoff-report "$(SIGNOFF_REPORT)" --work $(VIEWS_CHECK_DIR)/sdc

$(filter views-check-sdc-%,$(SDC_CHECKS)): views-check-sdc-%:
	$(call view_check,sdc_$*,$(call sdc_check,$*) --spef $(HANDOFF_DIR)/$(TOP)_$(word 2,$(subst -, ,$*)).spef \
	  --tolerance-ns $(SDC_TOLERANCE_NS))

$(filter views-check-signoff-%,$(SDC_CHECKS)): views-check-signoff-%:
	$(call view_check,sdc_signoff_$*,$(call sdc_check,$*) --spef "$(SIGNOFF_SPEF)/$(word 2,$(subst -, ,$*)).spef" \
	  --label signoff --tolerance-ns $(SIGNOFF_TOLERANCE_NS))

$(LIB_CHECKS): views-check-lib-%:
	$(call view_check,lib_$*,python3 scripts/handoff_lib_check.py --lib $(HANDOFF_DIR)/$(TOP)_$*.lib --corner $* \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --spef $(HANDOFF_DIR)/$(TOP)_$*.spef --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc \
	  --cell-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(CHECK_MACROS) --work $(VIEWS_CHECK_DIR)/lib)

# The hand-off netlist is proved like the placed one: scan outputs off the
# reference and off a copy of the netlist, the synthesis stages as hints, and
# its output buffers for the scan outputs left open. The synthesis stages
# hold no name for the tree stage's copies of the register clock gates, so
# scripts/handoff_gate_copies.py first checks that each copy takes its
# gate's clock, enable and test enable through buffers and inverters alone,
# and gives the copy's loads to the gate; the job proves that netlist. The
# job runs on VIEWS_THREADS threads.
HANDOFF_EQUIV_DIR = $(VIEWS_CHECK_DIR)/equiv

views-check-equiv:
	rm -rf $(HANDOFF_EQUIV_DIR)
	@mkdir -p $(HANDOFF_EQUIV_DIR)/in
	cp -r $(EQUIV_DIR)/in/stages $(HANDOFF_EQUIV_DIR)/in/stages
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[7:0\] scan_out;$$/d' -e 's/(scan_out\[[0-7]\])/()/' \
	  $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_EQUIV_DIR)/handoff.v
	if grep -q 'scan_out' $(HANDOFF_EQUIV_DIR)/handoff.v; then echo "$(HANDOFF_DIR)/$(TOP).v: scan_out left in the copy"; exit 1; fi
	python3 scripts/handoff_gate_copies.py $(HANDOFF_EQUIV_DIR)/handoff.v --out $(HANDOFF_EQUIV_DIR)/in/net.v \
	  > $(VIEWS_CHECK_DIR)/gate_copies.log 2>&1 || { cat $(VIEWS_CHECK_DIR)/gate_copies.log; exit 1; }
	@cat $(VIEWS_CHECK_DIR)/gate_copies.log
	gatesyn ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) --lib $(CELL_LIB) \
	  $(foreach kind,$(SRAM_KINDS),--lib $(SRAM_KIT)/lib/$(kind)_TT_1p8V_25C.lib) --remove-port scan_out \
	  --findings $(HANDOFF_EQUIV_DIR)/in/ref.findings -o $(HANDOFF_EQUIV_DIR)/in/ref.v $(SYNTH_RTL) \
	  > $(HANDOFF_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(HANDOFF_EQUIV_DIR)/ref.log; exit 1; }
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_KIT@|$(SRAM_KIT)|g' -e 's/^threads: .*/threads: $(VIEWS_THREADS)/' \
	  tools/eqcheck/springsnail_upt.yaml > $(HANDOFF_EQUIV_DIR)/job.yaml
	cd $$(realpath $(HANDOFF_EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log | tee $(abspath $(VIEWS_CHECK_DIR))/equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equiv check: FAIL, the checker ended with exit $$status" | tee -a $(abspath $(VIEWS_CHECK_DIR))/equiv.log; exit 1; fi
	@echo "equiv check: PASS, $(HANDOFF_DIR)/$(TOP).v with its gate copies merged proved equal to the RTL" | tee -a $(VIEWS_CHECK_DIR)/equiv.log
