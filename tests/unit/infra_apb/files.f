// top: infra_apb_tb
rtl/upt_sync.sv
rtl/upt_reset_sync.sv
rtl/upt_apb_slave.sv
rtl/upt_regs.sv
rtl/upt_report_fifo.sv
tests/unit/infra_apb/infra_apb_tb.sv
