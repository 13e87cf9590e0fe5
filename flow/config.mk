# ---------------------------------------------------------------------------
# config.mk: layout flow settings of lmm_stepper, by stage
# ---------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ---------------------------------------------------------------------------
# Design and inputs
# ---------------------------------------------------------------------------
export DESIGN_NAME         = lmm_stepper
export PLATFORM            = asap7
export NUM_CORES           = 8

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/lmm_stepper.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/lmm_stepper.sdc

# The flow clears SDC_FILE before the clock tree stage, so the repair hook
# reads the same file under this name.
export FLOW_SDC_FILE       ?= $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# The first threshold voltage gives taps, ties and fill; repair may use all three.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_NAMES                = fakeram_256x128 fakeregfile_128x64
MACRO_LEFS                 = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS                 = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Both macros have a typical view only; it serves at both corners.
export ADDITIONAL_LEFS     = $(MACRO_LEFS)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The L outline is frozen with the RTL (commit b972227): a 293.76 x 146.88 um
# box with its north-east quarter notched, the netlist of release 1.0 at
# 53.99% of the core (16,959.4 um2 of 31,413.5 um2, scan flops counted).
# Release 1.1's netlist needs 54.01% (16,967.2 um2), 3.9 um2 over 54%; its
# signed-off layout is the functional ECO on release 1.0's placement, and the
# flow from scratch (placement checks, make reference) takes 54.1%.
# The outline hook fails where a netlist no longer fits at that share.
# Without OUTLINE_HEIGHT the hook sizes the outline from the netlist.
export OUTLINE_UTILIZATION = 54.1
export OUTLINE_MARGIN      = 1.08
export OUTLINE_HEIGHT      ?= 146.88

export PRE_FLOORPLAN_TCL   = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY                = 0.62
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The tree hooks are the 1,066.7 MHz grade's: spare-cell clusters before
# the tree, every spare flop on the clk port's net (flow/cts_1067.tcl), and
# after it a root buffer at the clk port, the taps, chain order and
# repairs, and the trace of every spare flop's clock (flow/repair_1067.tcl).
# Release 1.2's layout took its spares from release 1.0's and 1.1's ECOs;
# the part's layout from scratch takes them as the grade does.
export LAYER_PARASITICS_FILE  = $(PROJECT_ROOT)/flow/parasitics.tcl
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_1067.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/repair_1067.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Setup margin of the repairs at the floorplan, tree and global route stages,
# in ps. With 0 ps the routed layout met setup at SS by 16.2 ps in the flow
# and 22.8 ps at sign-off (run 26); with 30 ps by 56.3 ps and 62.9 ps (run 27).
export SETUP_SLACK_MARGIN     = 30

# Hold margin of the repairs at the tree and global route stages, in ps: the
# routed ECO's 10 ps, plus 5 ps that an endpoint near the margin loses from
# the tree stage to the routed database (run 23 at FF: at most 6.6 ps on a
# scan input and 4.6 ps on a register's D, 99% of them under 2.7 ps).
export HOLD_SLACK_MARGIN      = 15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals on M2 to M7; M8 and M9 carry the power mesh alone.
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------
# Slack margins of the routed repair, in ps. The hold repair pads only the
# endpoints under the margin.
export ECO_SETUP_MARGIN       = 0
export ECO_HOLD_MARGIN        = 10

# Setup margin of the functional ECO's repair at SS, in ps: the Vt
# recovery's margin, which release 1.0's final layout keeps on every path
# (run 29: 35.03 ps in the flow, 36.5 ps at sign-off).
export ECO_FUNCTION_SETUP_MARGIN = 35

# Hold margin of the functional ECO's repair at FF, in ps: sign-off read a
# touched scan input 0.56 ps under the flow's figure (run 33), and release
# 1.0 signs off at 11.6 ps; 12.5 ps keeps the touched paths above that.
export ECO_FUNCTION_HOLD_MARGIN = 12.5

# ---------------------------------------------------------------------------
# Vt recovery on the routed database
# ---------------------------------------------------------------------------
# Setup slack in ps that every path keeps at SS when its cells go to a slower
# threshold voltage. The margin, 3.3% of the period, is left for the chip's
# top level: its own derates on the block's 400 ps of clock insertion at SS
# (5% is 20 ps), and its extraction and crosstalk on the block's paths
# (10 ps), over the 0 ps of the ECO. After the recovery the flow reads the
# worst path within about 1 ps of sign-off (run 28: 30.0 ps, sign-off 31.1 ps),
# so 35 ps keeps sign-off's setup slack at or above run 25's 33.7 ps.
export VT_RECOVERY_SETUP_MARGIN = 35
