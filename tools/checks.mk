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

# ----------------------------------------------------------------------------
# Gate activity check
# ----------------------------------------------------------------------------

# A gate held open changes only power, which the bench cannot see. The monitor
# in tests/gate_activity/ is bound to every upt_clock_gate and counts its edges
# on the bench's workload, and the script holds each gate's open fraction to
# its row in the limits table. GATE_ACTIVITY_RTL may point at a changed copy of
# rtl/ under build/gate_activity/ to see the check fail on a bad design.
# GATE_ACTIVITY_WRITE=1 writes the limits table from the run instead.
GATE_ACTIVITY_DIR     ?= build/gate_activity
GATE_ACTIVITY_RTL     ?= rtl
GATE_ACTIVITY_LIMITS  ?= tests/gate_activity/limits.txt
GATE_ACTIVITY_WRITE   ?=
GATE_ACTIVITY_SECONDS ?= 300
GATE_ACTIVITY_THREADS ?= 4
GATE_ACTIVITY_MONITOR := tests/gate_activity/gate_monitor.sv
GATE_ACTIVITY_LOG     := $(GATE_ACTIVITY_DIR)/poppy.log
GATE_ACTIVITY_ERR     := $(GATE_ACTIVITY_DIR)/poppy.err
GATE_ACTIVITY_MODELS  := $(GATE_ACTIVITY_DIR)/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                         $(GATE_ACTIVITY_DIR)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Design and bench files, the workload's plusargs and the core_clk period,
# read from design.json as the sign-off reads them
design_json = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')

GATE_ACTIVITY_RTL_FILES = $(patsubst rtl/%,$(GATE_ACTIVITY_RTL)/%,$(call design_json," ".join(design["files"])))
GATE_ACTIVITY_BENCH     = $(call design_json," ".join(design["bench"]["files"]))
GATE_ACTIVITY_TOP       = $(call design_json,design["bench"]["top"])
GATE_ACTIVITY_PLUSARGS  = $(call design_json,next(args for args in design["bench"]["plusargs"] if args.split()[0] == "+test=workload")) \
                          +period_ns=$(call design_json,next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"))

$(GATE_ACTIVITY_DIR)/models/%.v: $(RESET_CHECK_SRAM_DIR)/%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

.PHONY: gate-activity

# The script reads the log even after a failed run, so that its table and
# findings stand beside the simulator's message.
gate-activity: $(GATE_ACTIVITY_MODELS)
	rm -f $(GATE_ACTIVITY_LOG) $(GATE_ACTIVITY_ERR)
	status=0; \
	timeout $(GATE_ACTIVITY_SECONDS) poppy sim --threads $(GATE_ACTIVITY_THREADS) --build-threads $(GATE_ACTIVITY_THREADS) \
	  $(RESET_CHECK_DEFINES) $(RESET_CHECK_CELLS) $(GATE_ACTIVITY_MODELS) $(GATE_ACTIVITY_RTL_FILES) \
	  $(GATE_ACTIVITY_BENCH) $(GATE_ACTIVITY_MONITOR) --top $(GATE_ACTIVITY_TOP) --seed 1 $(GATE_ACTIVITY_PLUSARGS) \
	  > $(GATE_ACTIVITY_LOG) 2> $(GATE_ACTIVITY_ERR) || status=$$?; \
	test $$status = 0 || tail -n 20 $(GATE_ACTIVITY_ERR); \
	python3 scripts/gate_activity.py $(GATE_ACTIVITY_LOG) --limits $(GATE_ACTIVITY_LIMITS) --rtl $(GATE_ACTIVITY_RTL) \
	  $(if $(GATE_ACTIVITY_WRITE),--write-limits --command "make gate-activity GATE_ACTIVITY_WRITE=1$(if $(filter-out rtl,$(GATE_ACTIVITY_RTL)), GATE_ACTIVITY_RTL=$(GATE_ACTIVITY_RTL))") \
	  || exit 1; \
	test $$status = 0 || { echo "gate activity: the run ended in error (status $$status) or timed out"; exit 1; }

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
