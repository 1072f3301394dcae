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
VIEWS_WORK  = $(FINAL_DIR)/handoff_work

.PHONY: gds views views-force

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
HANDOFF_ABSTRACT := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_HOLD     := $(if $(wildcard scripts/hold_table.py),$(HANDOFF_DIR)/$(TOP)_hold_table.txt)

views: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_TIMING) $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/$(TOP)_inner_pins.txt $(HANDOFF_HOLD)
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

$(VIEWS_WORK)/views.sum: views-force $(FINAL_ODB) $(MODEL_SDC) $(SRAM_LIBS)
	$(call content_sum,$(FINAL_ODB) $(MODEL_SDC) $(VIEWS_SDC) $(SRAM_LIBS) $(VIEWS_SCRIPT),$(shell laypnr --version))

VIEWS_RUN = HANDOFF_DIR=$(HANDOFF_DIR) ODB=$(FINAL_ODB) SRAM_VIEWS=$(VIEWS_DIR) THREADS=$(VIEWS_THREADS) \
            laypnr -threads $(VIEWS_THREADS) -no_splash -exit

# One session a corner
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(VIEWS_WORK)/views.sum
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$(TOP)_$*.lib $(HANDOFF_DIR)/$(TOP)_$*.spef
	VIEWS=timing CORNER=$* MODEL_SDC=$(VIEWS_WORK)/sdc/$(TOP)_func.sdc $(VIEWS_RUN) -log $(VIEWS_WORK)/timing_$*.log \
	  $(VIEWS_SCRIPT) > /dev/null || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }

$(HANDOFF_ABSTRACT) &: $(VIEWS_WORK)/views.sum $(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef
	rm -f $(HANDOFF_ABSTRACT)
	VIEWS=abstract CORNER=ss_100C_1v60 SLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_ss_100C_1v60.spef CONSTRAINTS=constraints \
	  $(VIEWS_RUN) -log $(VIEWS_WORK)/abstract.log $(VIEWS_SCRIPT) > /dev/null \
	  || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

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
