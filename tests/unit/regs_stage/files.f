// top: regs_stage_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_sync.sv
rtl/upt_sram_256x32.sv
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
rtl/upt_apb_slave.sv
rtl/upt_regs.sv
rtl/upt_report_fifo.sv
tests/unit/regs_stage/regs_stage_tb.sv
