// top: infra_report_tb
+incdir+tests/unit/common
rtl/upt_clock_gate.sv
rtl/upt_report_fifo.sv
tests/unit/infra_report/infra_report_tb.sv
