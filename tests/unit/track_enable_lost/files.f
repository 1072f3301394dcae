// top: track_enable_lost_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_sync.sv
rtl/upt_regs.sv
rtl/upt_solver_mul.sv
rtl/upt_solver_div.sv
rtl/upt_solver_sqrt.sv
rtl/upt_solver.sv
tests/unit/track_enable_lost/track_enable_lost_tb.sv
