# ---------------------------------------------------------------------------
# config_f60.mk: layout flow settings of lmm_stepper_f60, by stage
# ---------------------------------------------------------------------------
# The long-tenor derivative: the stepper with 60 forwards as instance
# u_stepper of the top lmm_stepper_f60, four fakeram7_256x256 loading macros
# and eight fakeregfile_128x64 state macros, at the 937.5 MHz part's clock
# and budgets. Every setting of the 937.5 MHz part stands unless this file
# sets it again; each setting here gives its reason.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME         = lmm_stepper_f60

# The constraints' speed grade: the 937.5 MHz part's core period
export SDC_GRADE           = 937
export SDC_PART            = f60

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The macro lists of config.mk follow MACRO_NAMES. The project's report
# scripts read the same masters from LAYOUT_MACROS.
MACRO_NAMES                = fakeram7_256x256 fakeregfile_128x64
export LAYOUT_MACROS       = $(MACRO_NAMES)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline is sized by the floorplan document's rule (section 1.2): the
# least height, in steps of 0.54 um, at which the netlist with its scan
# flops fills at most 54% of the L core. The trial netlist (55,965 cells,
# 16,470 registers, commit 807a7c8) gave a 346.68 x 173.34 um L, 321 steps,
# at 53.96% of its 43,951.6 um2 core (23,716.7 um2 with the scan flops and
# the twelve macros, run 91); the outline is frozen there. The hook fails
# where a netlist no longer fits it at the share below. The power revision
# keeps the outline (specification, section 12.1). Its netlists take 54.08%
# and 54.18% of the core in two syntheses (23,767.1 and 23,811.6 um2, with
# ICGx8DC and ICGx2 gates), against v1.2-f60's 23,710.0 um2 (53.94%): the
# kept mouth modules add about 104 um2 of selects, and the datapath units
# come out up to 1.5% larger (record "lmm_stepper_f60 power revision",
# section 3).
export OUTLINE_UTILIZATION = 54.3
export OUTLINE_HEIGHT      = 173.34

export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan_f60.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn_f60.tcl

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# The grade's hooks: release 1.1's spare-cell clusters before the tree,
# every spare flop on the clk port's net (flow/cts_1067.tcl); after the tree
# a root buffer at the clk port, the SRAM taps, the chain order and the
# repairs, then the trace of every spare flop's clock to the port
# (flow/repair_f60.tcl, which keeps the taps off the port's own net).
export PRE_CTS_TCL         = $(PROJECT_ROOT)/flow/cts_1067.tcl

# The power revision's RTL drives each of the 20 SRAM clock pins from a
# clock gate (specification, section 12.2); flow/cts.tcl fails on any other
# count of gated pins.
export SRAM_CLOCK_GATES    = 20
export POST_CTS_TCL        = $(PROJECT_ROOT)/flow/repair_f60.tcl

# Hold margins at FF, in ps. On the grade's final layout the flow read hold
# at most 2.7 ps better than sign-off over sign-off's 3,000 worst endpoints
# and at most 7.1 ps over all of them, all of it in the extraction of the
# data paths (record "Hold, flow against sign-off, lmm_stepper_1067"). The routed
# repair and the Vt recovery keep 13 ps, so that sign-off reads at least
# 10 ps near the margin; the tree and global route repairs keep 5 ps more,
# what an endpoint near the margin loses from the tree to the routed
# database (config.mk).
export HOLD_SLACK_MARGIN   = 18
export ECO_HOLD_MARGIN     = 13

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Signals on M2 to M7, as config.mk sets them; stated here too, since the
# layout check reads the layers from the configuration it is given.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Before global route, an M6 routing blockage over loading macros B and C
# along their read pins moves the nets that cross between the two loading
# channels onto the upper half of the pin faces (record "lmm_stepper_f60
# loading channel congestion").
# The blockage steers the global route alone and goes after it.
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/grt_f60.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_f60_end.tcl
