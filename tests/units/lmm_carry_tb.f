rtl/lmm_carry.sv
tests/units/lmm_carry_tb.sv
