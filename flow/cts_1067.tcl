# ---------------------------------------------------------------------------
# cts_1067.tcl: the grade's hook before the clock tree
# ---------------------------------------------------------------------------
# lmm_stepper_1067 takes its spare-cell clusters on the placed database, so
# that the tree builder balances the spare flops with the registers
# (flow/spares_1067.tcl); then the SRAM clock pins come off the clock nets
# as for the 937.5 MHz part (flow/cts.tcl).

source [file join [file dirname [info script]] spares_1067.tcl]
source [file join [file dirname [info script]] cts.tcl]
