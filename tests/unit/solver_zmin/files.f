// top: solver_zmin_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_solver_mul.sv
rtl/upt_solver_div.sv
rtl/upt_solver_sqrt.sv
rtl/upt_solver.sv
tests/unit/solver_zmin/solver_zmin_tb.sv
