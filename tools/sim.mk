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

.PHONY: unit unit-poppy unit-verilator $(addprefix unit-poppy-,$(UNIT_NAMES)) $(addprefix unit-verilator-,$(UNIT_NAMES))

unit: unit-poppy unit-verilator

unit-poppy: $(addprefix unit-poppy-,$(UNIT_NAMES))

unit-verilator: $(addprefix unit-verilator-,$(UNIT_NAMES))

unit-poppy-%:
	@mkdir -p build/unit/$*
	poppy sim $(UNIT_DEFINES) $(UNIT_CELLS) -f tests/unit/$*/files.f --top $(call unit_top,$*) --seed 1 > build/unit/$*/poppy.log 2>&1 || { tail -20 build/unit/$*/poppy.log; exit 1; }
	@tail -1 build/unit/$*/poppy.log | grep -qx 'PASS' || { tail -20 build/unit/$*/poppy.log; echo "unit $*: no PASS line (poppy)"; exit 1; }
	@echo "unit $*: poppy PASS"

unit-verilator-%:
	@mkdir -p build/unit/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(UNIT_DEFINES) --top-module $(call unit_top,$*) \
	  -Mdir build/unit/$*/obj -o sim $(UNIT_CELLS) -f tests/unit/$*/files.f > build/unit/$*/verilator_build.log 2>&1 || { tail -20 build/unit/$*/verilator_build.log; exit 1; }
	build/unit/$*/obj/sim > build/unit/$*/verilator.log 2>&1 || { tail -20 build/unit/$*/verilator.log; exit 1; }
	@grep -v '^- ' build/unit/$*/verilator.log | tail -1 | grep -qx 'PASS' || { tail -20 build/unit/$*/verilator.log; echo "unit $*: no PASS line (verilator)"; exit 1; }
	@echo "unit $*: verilator PASS"
