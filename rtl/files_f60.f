# ---------------------------------------------------------------------------
# files_f60.f: RTL of lmm_stepper_f60 in compile order
# ---------------------------------------------------------------------------
rtl/lmm_pkg.sv
rtl/lmm_sync.sv
rtl/lmm_reset.sv
rtl/lmm_apb.sv
rtl/lmm_regs.sv
rtl/lmm_dwu_table.sv
rtl/lmm_dwu.sv
rtl/lmm_drift.sv
rtl/lmm_update.sv
rtl/lmm_carry.sv
rtl/lmm_ram_loading.sv
rtl/lmm_ram_loading_wide.sv
rtl/lmm_ram_state.sv
rtl/lmm_ldmem_pair.sv
rtl/lmm_ldmem.sv
rtl/lmm_state.sv
rtl/lmm_x0.sv
rtl/lmm_nrm_in.sv
rtl/lmm_sched.sv
rtl/lmm_fwd_out.sv
rtl/lmm_stepper.sv
rtl/lmm_stepper_f60.sv
