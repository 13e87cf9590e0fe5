rtl/lmm_pkg.sv
rtl/lmm_sync.sv
rtl/lmm_reset.sv
rtl/lmm_apb.sv
rtl/lmm_regs.sv
tests/units/lmm_apb_tb.sv
