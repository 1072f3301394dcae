rtl/upt_sync.sv
rtl/upt_reset_sync.sv
rtl/upt_clock_gate.sv
rtl/upt_sram_256x32.sv
rtl/upt_sram_512x32.sv
rtl/upt_tdm_rx.sv
rtl/upt_sample_fifo.sv
rtl/upt_history.sv
rtl/upt_corr_sched.sv
rtl/upt_corr_lane.sv
rtl/upt_corr_bank.sv
rtl/upt_detector.sv
rtl/upt_picker.sv
rtl/upt_solver_sqrt.sv
rtl/upt_solver_div.sv
rtl/upt_solver_mul.sv
rtl/upt_solver.sv
rtl/upt_report_fifo.sv
rtl/upt_regs.sv
rtl/upt_apb_slave.sv
rtl/springsnail_upt.sv
