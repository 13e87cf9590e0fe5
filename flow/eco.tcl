# ---------------------------------------------------------------------------
# eco.tcl: timing fixes on the routed database
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the eco variant, on a copy of the base
# variant's routed database (5_route.odb with its fillers). Fillers come out,
# the repair works on extracted parasitics with incremental routing, fillers
# go back, and the result replaces 5_route.odb of the variant, from which
# the flow's final stages make the GDS and the final reports.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The flow's cell set: the repair takes no cell that the other stages bar
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# As in the repair hook: the port budgets take the built tree's arrivals.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Fillers out
# ---------------------------------------------------------------------------
remove_fillers

# ---------------------------------------------------------------------------
# Repair on the routed wires
# ---------------------------------------------------------------------------
# Margins in ps. Hold gets a margin above sign-off's zero, since timing at
# the chip's top reads a block's inner hold paths a few ps worse than the
# block alone does. The repair extracts the routed wires first and logs the
# slacks it starts from (RCX-0910) and those of each round it keeps.
# -hold_missed_only keeps the hold repair to the endpoints under the margin:
# without it the repair also pads those that meet it narrowly (run 24: 1,417
# scan inputs padded, 111 of them under 10 ps).
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# ---------------------------------------------------------------------------
# Slack of the result
# ---------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the write.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "ECO result"
report_worst_slack -max
report_worst_slack -min
