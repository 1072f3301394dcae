// top: req_held_reset_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_sync.sv
rtl/upt_regs.sv
tests/unit/req_held_reset/req_held_reset_tb.sv
