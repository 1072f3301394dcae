# ============================================================================
# checks.mk : four-state reset and scan shift checks with Poppy
# ============================================================================

# RESET_CHECK_RTL may point at a changed copy of rtl/ under build/reset_check/,
# with RESET_CHECK_DIR beside it, to see the check fail on a bad design.
RESET_CHECK_DIR     ?= build/reset_check
RESET_CHECK_RTL     ?= rtl
RESET_CHECK_SECONDS ?= 300
RESET_CHECK_THREADS ?= 2
RESET_CHECK_LIST    := tests/reset_check/files.f
RESET_CHECK_TOP      = $(shell sed -n '1s@^// *top: *@@p' $(RESET_CHECK_LIST))
RESET_CHECK_LOG     := $(RESET_CHECK_DIR)/poppy.log
RESET_CHECK_ERR     := $(RESET_CHECK_DIR)/poppy.err

RESET_CHECK_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
RESET_CHECK_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                       $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Quiet copies of the kit's SRAM models, which otherwise print every access
RESET_CHECK_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
RESET_CHECK_MODELS   := $(RESET_CHECK_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                        $(RESET_CHECK_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(RESET_CHECK_DIR)/models/%.v: $(RESET_CHECK_SRAM_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(RESET_CHECK_DIR)/files.f: $(RESET_CHECK_LIST) $(RESET_CHECK_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's@^\$$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog@$(RESET_CHECK_DIR)/models@' \
	    -e 's@^rtl/@$(RESET_CHECK_RTL)/@' $< > $@

.PHONY: reset-check $(RESET_CHECK_DIR)/files.f

# poppy writes the bench's lines to stdout and its own warnings to stderr,
# which keeps the bench's PASS the last line of the log. A run that ends in
# error or times out, or a log without that line, fails.
reset-check: $(RESET_CHECK_DIR)/files.f
	rm -f $(RESET_CHECK_LOG) $(RESET_CHECK_ERR)
	timeout $(RESET_CHECK_SECONDS) poppy sim --threads $(RESET_CHECK_THREADS) --build-threads $(RESET_CHECK_THREADS) \
	  $(RESET_CHECK_DEFINES) $(RESET_CHECK_CELLS) -f $(RESET_CHECK_DIR)/files.f --top $(RESET_CHECK_TOP) --seed 1 \
	  > $(RESET_CHECK_LOG) 2> $(RESET_CHECK_ERR) \
	  || { tail -n 20 $(RESET_CHECK_ERR) $(RESET_CHECK_LOG); echo "reset check: the run ended in error or timed out"; exit 1; }
	@test "$$(tail -n 1 $(RESET_CHECK_LOG))" = PASS && ! grep -q 'FAIL' $(RESET_CHECK_LOG) \
	  || { tail -n 20 $(RESET_CHECK_LOG); echo "reset check: no final PASS line"; exit 1; }
	@echo "reset check: PASS"

# ----------------------------------------------------------------------------
# Scan shift check
# ----------------------------------------------------------------------------

# SCAN_CHECK_STAGE names the layout (3_place, later 6_final). SCAN_CHECK_NETLIST
# may point at a changed netlist copy under build/scan_check/ to see the check
# fail on a bad chain.
SCAN_CHECK_STAGE   ?= 3_place
SCAN_CHECK_DIR     ?= build/scan_check
SCAN_CHECK_NETLIST ?= $(SCAN_CHECK_DIR)/netlist/$(SCAN_CHECK_STAGE).v
SCAN_CHECK_CHAINS  ?= $(BUILD)/scan_chains.txt
SCAN_CHECK_SECONDS ?= 300
SCAN_CHECK_THREADS ?= 4
SCAN_CHECK_BENCH   := tests/scan_check/scan_check_tb.sv
SCAN_CHECK_LOG     := $(SCAN_CHECK_DIR)/poppy.log
SCAN_CHECK_ERR     := $(SCAN_CHECK_DIR)/poppy.err

SCAN_CHECK_LEFS    := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                      $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                      $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                      $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SCAN_CHECK_MODELS  := $(SCAN_CHECK_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                      $(SCAN_CHECK_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(SCAN_CHECK_DIR)/models/%.v: $(RESET_CHECK_SRAM_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# Tap, fill and decap cells carry no logic and are left out of the netlist
$(SCAN_CHECK_DIR)/netlist/%.v: $(BUILD)/%.def $(SCAN_CHECK_LEFS)
	@mkdir -p $(dir $@)
	rm -f $@
	{ $(foreach lef,$(SCAN_CHECK_LEFS),echo "read_lef $(lef)";) \
	  echo "read_def $<"; \
	  echo "write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $@"; \
	} > $(dir $@)$*.tcl
	openroad -no_splash -exit -threads $(SCAN_CHECK_THREADS) $(dir $@)$*.tcl > $(dir $@)$*.log 2>&1 && test -s $@ \
	  || { rm -f $@; tail -n 20 $(dir $@)$*.log; echo "scan check: no netlist from $<"; exit 1; }

.PHONY: scan-check

# The chain list gives each chain's flop count, which is its length in shift
# cycles because every lockup latch is a dlxtn on its launching clock. The
# reader checks that clocking and the listed order in the netlist. The bench
# runs even where the reader fails, so that both report a bad chain.
SCAN_CHECK_TRACE := $(SCAN_CHECK_DIR)/chains.failed

scan-check: $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_MODELS)
	rm -f $(SCAN_CHECK_DIR)/chains.svh $(SCAN_CHECK_TRACE) $(SCAN_CHECK_LOG) $(SCAN_CHECK_ERR)
	python3 scripts/scan_chains.py --list $(SCAN_CHECK_CHAINS) --netlist $(SCAN_CHECK_NETLIST) \
	  --output $(SCAN_CHECK_DIR)/chains.svh > $(SCAN_CHECK_DIR)/chains.log 2>&1 \
	  || { cat $(SCAN_CHECK_DIR)/chains.log; touch $(SCAN_CHECK_TRACE); }
	@test -s $(SCAN_CHECK_DIR)/chains.svh || { echo "scan check: no chain lengths from $(SCAN_CHECK_CHAINS)"; exit 1; }
	timeout $(SCAN_CHECK_SECONDS) poppy sim --threads $(SCAN_CHECK_THREADS) --build-threads $(SCAN_CHECK_THREADS) -nospecify \
	  $(RESET_CHECK_DEFINES) $(RESET_CHECK_CELLS) $(SCAN_CHECK_MODELS) $(SCAN_CHECK_NETLIST) $(SCAN_CHECK_BENCH) \
	  +incdir+$(SCAN_CHECK_DIR) --top scan_check_tb --seed 1 \
	  > $(SCAN_CHECK_LOG) 2> $(SCAN_CHECK_ERR) \
	  || { tail -n 5 $(SCAN_CHECK_ERR); grep '^chain\|FAIL' $(SCAN_CHECK_LOG) | tail -n 40; \
	       echo "scan check: the bench failed, ended in error or timed out"; exit 1; }
	@test "$$(tail -n 1 $(SCAN_CHECK_LOG))" = PASS && ! grep -q 'FAIL' $(SCAN_CHECK_LOG) \
	  && test "$$(grep -c '^chain [0-7]: .* 0 wrong$$' $(SCAN_CHECK_LOG))" = 8 \
	  || { grep '^chain\|FAIL' $(SCAN_CHECK_LOG) | tail -n 40; echo "scan check: no final PASS line"; exit 1; }
	@grep '^chain' $(SCAN_CHECK_LOG)
	@test ! -e $(SCAN_CHECK_TRACE) || { echo "scan check: the bench passes, the chain list check above fails"; exit 1; }
	@echo "scan check: PASS"

# ============================================================================
# Placement checks: supplies, macros, constraint names, endpoints
# ============================================================================

PLACE_CHECK_DIR := build/check_place

.PHONY: check-place

check-place: build/springsnail_upt/3_place.def
	@mkdir -p $(PLACE_CHECK_DIR)
	laypnr -threads 4 -exit flow/springsnail_upt/place_checks.tcl > $(PLACE_CHECK_DIR)/place_checks.log 2>&1 \
	  || { grep 'place_checks' $(PLACE_CHECK_DIR)/place_checks.log; tail -5 $(PLACE_CHECK_DIR)/place_checks.log; exit 1; }
	@grep 'place_checks' $(PLACE_CHECK_DIR)/place_checks.log
	@! grep -E '\[(WARNING|ERROR) STA-(0363|0364|0365|0366|0367|0473)\]' $(PLACE_CHECK_DIR)/place_checks.log \
	  || { echo "check-place: a constraint matches nothing"; exit 1; }
	@grep -qx 'place_checks: PASS' $(PLACE_CHECK_DIR)/place_checks.log \
	  || { echo "check-place: no PASS line"; exit 1; }
