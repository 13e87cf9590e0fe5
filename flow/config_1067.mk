# ---------------------------------------------------------------------------
# config_1067.mk: layout flow settings of lmm_stepper_1067, by stage
# ---------------------------------------------------------------------------
# The 1,066.7 MHz grade of lmm_stepper: release 1.2's RTL on the 937.5 MHz
# part's outline, pins and pin order, closed at a core period of 937.5 ps.
# Every setting of the 937.5 MHz part stands unless this file sets it again;
# each setting here gives its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The constraints file's speed grade: core period 937.5 ps
export SDC_GRADE           = 1067

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is the 937.5 MHz part's (OUTLINE_HEIGHT in config.mk). The
# grade's netlist takes more area than release 1.0's at the faster clock,
# so the hook's fit check stands at the grade's own starting utilization.
export OUTLINE_UTILIZATION = 55.0

# The grade's grid: wider M5 and M8 straps for the higher current over the
# state macros (record "Speed grade lmm_stepper_1067", grid section).
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn_1067.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Release 1.1's spare-cell clusters enter before the tree, every spare flop
# on the clk port's net, so that the tree balances them with the registers
# and no clock gate precedes them; after the tree each spare flop's clock
# is traced to the port.
export PRE_CTS_TCL         = $(PROJECT_ROOT)/flow/cts_1067.tcl
export POST_CTS_TCL        = $(PROJECT_ROOT)/flow/repair_1067.tcl
