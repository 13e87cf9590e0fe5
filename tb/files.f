-f rtl/files.f
tb/lmm_tb_pkg.sv
tb/lmm_tb_apb.sv
tb/lmm_tb_source.sv
tb/lmm_tb_sink.sv
tb/lmm_tb.sv
