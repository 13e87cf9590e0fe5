# ---------------------------------------------------------------------------
# repair.tcl: taps, propagated constraints and timing repair after the tree
# ---------------------------------------------------------------------------
# Port budgets follow the built tree: the constraints are read again with
# clock_tree_built set, so at_mean_arrival adds its reference pins.

hang_sram_clocks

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
