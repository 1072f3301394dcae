// top: bank_tb
+incdir+tests/unit/common
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/upt_clock_gate.sv
rtl/upt_sram_256x32.sv
rtl/upt_history.sv
rtl/upt_corr_sched.sv
rtl/upt_corr_lane.sv
rtl/upt_corr_bank.sv
tests/unit/bank/bank_tb.sv
