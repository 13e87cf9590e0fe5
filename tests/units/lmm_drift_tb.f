rtl/lmm_pkg.sv
rtl/lmm_drift.sv
tests/units/lmm_unit_ref_pkg.sv
tests/units/lmm_drift_tb.sv
