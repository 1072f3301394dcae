// top: infra_stream_tb
+incdir+tests/unit/common
rtl/upt_sync.sv
rtl/upt_reset_sync.sv
rtl/upt_tdm_rx.sv
rtl/upt_sample_fifo.sv
tests/unit/infra_stream/infra_stream_tb.sv
