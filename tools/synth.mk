# ============================================================================
# synth.mk : gatesyn synthesis and eqcheck equivalence
# ============================================================================

# Empty keeps the top's own LANES default
LANES       ?=
SYNTH_DIR   ?= build/springsnail_upt
VIEWS_DIR   ?= build/springsnail_upt/views
EQUIV_DIR    = $(SYNTH_DIR)/equiv

PLACED_NETLIST   ?= build/springsnail_upt/3_place.v
PLACED_EQUIV_DIR  = $(SYNTH_DIR)/equiv_placed

SYNTH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC   := constraints/springsnail_upt_func.sdc constraints/springsnail_upt_env.sdc /opt/signoff/sdc.tcl

CELL_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_KINDS  := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS   := $(foreach kind,$(SRAM_KINDS),$(VIEWS_DIR)/$(kind)_TT_1p8V_25C.lib)
SRAM_LEFS   := $(foreach kind,$(SRAM_KINDS),$(VIEWS_DIR)/$(kind).lef)

.PHONY: synth eqcheck eqcheck-placed equiv equiv-placed macro-views content-sum

synth: $(SYNTH_DIR)/1_synth.v

eqcheck: $(EQUIV_DIR)/pass

eqcheck-placed: $(PLACED_EQUIV_DIR)/pass

# Tool-neutral names for the CI and the README
equiv: eqcheck

equiv-placed: eqcheck-placed

macro-views: $(SRAM_LIBS) $(SRAM_LEFS)

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

# The kit's Liberty puts a 0.04 ns slew limit on the address and mask pins,
# which no cell meets and which stops timing repair. The copy drops it, and
# the constraints' design-wide limit stands in for it.
$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -q 'max_transition *: *0\.04 *;' $< || { echo "$<: no 0.04 ns pin limit to remove"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@.part
	mv $@.part $@

# The kit's LEF has no antenna values, so each input pin gets the gate area
# that lets the router repair antennas on nets into the macro.
$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.part
	test $$(grep -c 'DIRECTION INPUT ;' $@.part) -gt 0
	test $$(grep -c 'DIRECTION INPUT ;' $@.part) -eq $$(grep -c 'ANTENNAGATEAREA' $@.part)
	mv $@.part $@

# ----------------------------------------------------------------------------
# Content sums
# ----------------------------------------------------------------------------

# A sum file is rewritten only when the content of its inputs changes, so
# the stages behind it redo on content and not on dates. File names are left
# out, so that a folder given another way changes nothing.
define content_sum
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum < $$file; done; echo "$(2)"; } > $@.part
	@if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi
endef

content-sum:

$(SYNTH_DIR)/synth.sum: content-sum $(SRAM_LIBS) $(SRAM_LEFS)
	$(call content_sum,$(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS),LANES=$(LANES) $(shell gatesyn --version))

$(EQUIV_DIR)/equiv.sum: content-sum $(SYNTH_DIR)/1_synth.v
	$(call content_sum,$(SYNTH_RTL) $(SYNTH_DIR)/1_synth.v tools/eqcheck/springsnail_upt.yaml,LANES=$(LANES) $(shell eqcheck --version))

$(PLACED_EQUIV_DIR)/equiv.sum: content-sum $(PLACED_NETLIST)
	$(call content_sum,$(SYNTH_RTL) $(PLACED_NETLIST) tools/eqcheck/springsnail_upt.yaml,LANES=$(LANES) $(shell eqcheck --version))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)/logs
	rm -rf $@ $(EQUIV_DIR)/in/stages
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(VIEWS_DIR) "$(LANES)" $(SYNTH_RTL) > $(SYNTH_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/logs/1_synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/logs/1_synth.log || true

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# Reference, job and proof in folder $(1), with the candidate already in
# $(1)/in/net.v and extra reference flags $(2). eqcheck refuses paths through
# a symbolic link, and build/ is one, so the job runs in the real folder with
# its inputs one folder below.
define prove_equal
	gatesyn ref --top springsnail_upt $(if $(LANES),-G LANES=$(LANES)) --lib $(CELL_LIB) \
	  $(foreach kind,$(SRAM_KINDS),--lib $(SRAM_KIT)/lib/$(kind)_TT_1p8V_25C.lib) $(2) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_KIT@|$(SRAM_KIT)|g' tools/eqcheck/springsnail_upt.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: the netlist is not proved equal to the RTL"; exit 1; fi
endef

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/equiv.sum
	rm -f $@ $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	@mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/1_synth.v $(EQUIV_DIR)/in/net.v
	$(call prove_equal,$(EQUIV_DIR))
	touch $@

# The placed netlist has its scan chains stitched, so the scan outputs come
# off the reference and off a copy of the netlist. The synthesis stages still
# guide the search, since the registers keep their names.
$(PLACED_EQUIV_DIR)/pass: $(PLACED_EQUIV_DIR)/equiv.sum $(SYNTH_DIR)/1_synth.v
	rm -rf $@ $(PLACED_EQUIV_DIR)/in
	@mkdir -p $(PLACED_EQUIV_DIR)/in
	cp -r $(EQUIV_DIR)/in/stages $(PLACED_EQUIV_DIR)/in/stages
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[7:0\] scan_out;$$/d' -e '/^ *assign scan_out\[[0-7]\] = /d' \
	  $(PLACED_NETLIST) > $(PLACED_EQUIV_DIR)/in/net.v
	if grep -q 'scan_out' $(PLACED_EQUIV_DIR)/in/net.v; then echo "$(PLACED_NETLIST): scan_out left in the copy"; exit 1; fi
	$(call prove_equal,$(PLACED_EQUIV_DIR),--remove-port scan_out)
	touch $@
