# ---------------------------------------------------------------------------
# repair.tcl: taps, chain order, propagated constraints and timing repair
# ---------------------------------------------------------------------------
# Runs after the tree. The SRAM clock pins are hung on taps, the scan chains
# are ordered along the tree's leaves, and setup and hold are repaired.
# Port budgets follow the built tree: the constraints are read again with
# clock_tree_built set, so at_mean_arrival adds its reference pins.
# The hold repair aims at HOLD_SLACK_MARGIN (config.mk): the routed ECO's
# 10 ps plus what an endpoint loses from here to the routed database.

hang_sram_clocks

source [file join [file dirname $::env(POST_CTS_TCL)] scan_reorder.tcl]
reorder_scan_chains

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_sram_clocks

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_sram_clocks
