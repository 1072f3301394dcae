# ============================================================================
# sim.mk : unit benches with Poppy and Verilator
# ============================================================================

# Each tests/unit/NAME/files.f names its bench top in a first line
# "// top: NAME_tb". Poppy runs four-state; Verilator runs two-state as the
# sign-off bench does.

UNIT_LISTS   := $(sort $(wildcard tests/unit/*/files.f))
UNIT_NAMES   := $(patsubst tests/unit/%/files.f,%,$(UNIT_LISTS))
UNIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
UNIT_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

unit_top = $(shell sed -n '1s@^// *top: *@@p' tests/unit/$(1)/files.f)

# The kit's SRAM models print every access: the benches use quiet copies
SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
QUIET_MODELS   := build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

build/models/%.v: $(SRAM_MODEL_DIR)/%.v
	@mkdir -p build/models
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

build/unit/%/files.f: tests/unit/%/files.f $(QUIET_MODELS)
	@mkdir -p $(dir $@)
	sed -e 's@^\$$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog@build/models@' \
	    -e 's@^$(SRAM_MODEL_DIR)@build/models@' $< > $@

.PHONY: unit unit-poppy unit-verilator
.SECONDARY:

unit: unit-poppy unit-verilator

unit-poppy: $(addprefix unit-poppy-,$(UNIT_NAMES))

unit-verilator: $(addprefix unit-verilator-,$(UNIT_NAMES))

unit-poppy-%: build/unit/%/files.f
	poppy sim $(UNIT_DEFINES) $(UNIT_CELLS) -f build/unit/$*/files.f --top $(call unit_top,$*) --seed 1 > build/unit/$*/poppy.log 2>&1 || { tail -20 build/unit/$*/poppy.log; exit 1; }
	@grep -qx 'PASS' build/unit/$*/poppy.log && ! grep -q '^FAIL' build/unit/$*/poppy.log || { tail -20 build/unit/$*/poppy.log; echo "unit $*: no PASS line (poppy)"; exit 1; }
	@echo "unit $*: poppy PASS"

unit-verilator-%: build/unit/%/files.f
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(UNIT_DEFINES) --top-module $(call unit_top,$*) \
	  -Mdir build/unit/$*/obj -o sim $(UNIT_CELLS) -f build/unit/$*/files.f > build/unit/$*/verilator_build.log 2>&1 || { tail -20 build/unit/$*/verilator_build.log; exit 1; }
	build/unit/$*/obj/sim > build/unit/$*/verilator.log 2>&1 || { tail -20 build/unit/$*/verilator.log; exit 1; }
	@grep -qx 'PASS' build/unit/$*/verilator.log && ! grep -q '^FAIL' build/unit/$*/verilator.log || { tail -20 build/unit/$*/verilator.log; echo "unit $*: no PASS line (verilator)"; exit 1; }
	@echo "unit $*: verilator PASS"
