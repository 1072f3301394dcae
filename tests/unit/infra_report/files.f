// top: infra_report_tb
rtl/upt_clock_gate.sv
rtl/upt_report_fifo.sv
tests/unit/infra_report/infra_report_tb.sv
