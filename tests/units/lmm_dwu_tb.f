rtl/lmm_pkg.sv
rtl/lmm_dwu_table.sv
rtl/lmm_dwu.sv
tests/units/lmm_unit_ref_pkg.sv
tests/units/lmm_dwu_tb.sv
