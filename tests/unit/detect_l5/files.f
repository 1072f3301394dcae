// top: detect_l5_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_sram_512x32.sv
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/upt_detector.sv
rtl/upt_picker.sv
tests/unit/detect/detect_tb.sv
tests/unit/detect_l5/detect_l5_tb.sv
