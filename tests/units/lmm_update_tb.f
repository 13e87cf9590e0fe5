rtl/lmm_pkg.sv
rtl/lmm_update.sv
tests/units/lmm_unit_ref_pkg.sv
tests/units/lmm_update_tb.sv
