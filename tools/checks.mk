# ============================================================================
# checks.mk : four-state reset check with Poppy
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
