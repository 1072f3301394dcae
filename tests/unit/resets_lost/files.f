// top: resets_lost_tb
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
+incdir+tests/unit/common
-f tests/unit/common/block.f
tests/unit/resets_lost/resets_lost_tb.sv
