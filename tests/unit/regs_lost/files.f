// top: regs_lost_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_sync.sv
rtl/upt_regs.sv
tests/unit/regs_lost/regs_lost_tb.sv
