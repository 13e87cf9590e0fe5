-f rtl/files.f
sim/fakeram_256x128.sv
sim/fakeregfile_128x64.sv
tb/lmm_tb_pkg.sv
tb/lmm_tb_apb.sv
tb/lmm_tb_source.sv
tb/lmm_tb_sink.sv
tb/lmm_tb.sv
