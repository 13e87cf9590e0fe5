# ---------------------------------------------------------------------------
# lmm_stepper_f60.toml: sign-off configuration of the long-tenor derivative
# ---------------------------------------------------------------------------
# The derivative's limits stand in the included file. This file follows the
# implementation: modes, results, macros, crossings and inserted scan, as
# for the 937.5 MHz part, with the derivative's top, netlist and layout.
# The top lmm_stepper_f60 holds the stepper as instance u_stepper.

include = "signoff/lmm_stepper_f60.limits.toml"
design  = "designs/lmm_stepper_f60.json"

# The flow variant whose final layout is signed off
[vars]
layout = "f60_vt"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# The 937.5 MHz part's constraint file, switched by sdc_mode and sdc_grade.

[[mode]]
name = "func"
sdc  = ["constraints/lmm_stepper.sdc"]
vars = { sdc_mode = "func", sdc_grade = "937" }

[[mode]]
name = "shift"
sdc  = ["constraints/lmm_stepper.sdc"]
vars = { sdc_mode = "shift", sdc_grade = "937" }

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

[files]
synth = "build/synth_f60/lmm_stepper_f60.v"
def   = "build/flow_f60/results/asap7/lmm_stepper_f60/$layout/6_final.def"
gds   = "build/flow_f60/results/asap7/lmm_stepper_f60/$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# lmm_stepper_f60 takes v1.2-f60's place in the array: v1.2-f60's outline,
# pins and pin order, against the released final DEF, which make
# release-f60 rebuilds from its commit (f306e22) and checks by digest. The
# RTL differs from v1.2-f60's (the SRAM clock gates, the kept loading
# modules, the register file's write-accept term), so no netlist,
# placement or wiring is held: cells, wires and the grid are laid out anew.

[frozen]
start  = "build/release_f60/start/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "lmm_stepper_f60 keeps v1.2-f60's outline, pins and pin order; its RTL adds the SRAM clock gates, keeps the loading-mouth modules and qualifies the register file's write-accept term by the handshake reset, so no netlist or placement is held"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins; each passes a two-flop synchronizer in its own domain and in the other"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stepper.u_apb.req_toggle", "u_stepper.u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_stepper.u_apb.req_addr", "u_stepper.u_apb.req_write", "u_stepper.u_apb.req_wdata"]
reason = "request fields, held from the request toggle until the acknowledge returns; read after the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_stepper.u_regs.ack_rdata", "u_stepper.u_regs.ack_error"]
reason = "acknowledge data, held from the acknowledge toggle until the next request; read after the acknowledge toggle's synchronizer"

# ---------------------------------------------------------------------------
# Allowed structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses; the two low address bits select no register"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain stitching and the clock gates' test enable are added in layout"

# ---------------------------------------------------------------------------
# Committed hand-off views
# ---------------------------------------------------------------------------
# make views-f60 copies the abstract views of make handoff-f60 into
# views/lmm_stepper_f60; each committed file must equal the one just built
# in build/handoff_f60.

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60.lef"
built     = "build/handoff_f60/lmm_stepper_f60.lef"

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60_SS.lib"
built     = "build/handoff_f60/lmm_stepper_f60_SS.lib"

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60_TT.lib"
built     = "build/handoff_f60/lmm_stepper_f60_TT.lib"

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60_FF.lib"
built     = "build/handoff_f60/lmm_stepper_f60_FF.lib"

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60_func.sdc"
built     = "build/handoff_f60/lmm_stepper_f60_func.sdc"

[[rebuilt]]
committed = "views/lmm_stepper_f60/lmm_stepper_f60_shift.sdc"
built     = "build/handoff_f60/lmm_stepper_f60_shift.sdc"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The sources below are written by scripts/power_sources.tcl from the final
# DEF (make power-sources-f60); the grid's straps decide their x.

[power]
# Power is judged over the workload's steady window, the bench's figures
# steady_from_ns to steady_to_ns: the stepper at one update a cycle, after
# the rows' load over APB (specification, power revision).
from_ns = "steady_from_ns"
to_ns   = "steady_to_ns"

# Generated by scripts/power_sources.tcl from the final DEF: bumps on a
# 50 um grid per rail with 16 um pads, VDD 22 bumps, VSS 20.
sources.VDD = [
    ["M9", 16.58, 3.3], ["M9", 16.58, 4.9], ["M9", 16.58, 6.5], ["M9", 16.58, 8.1],
    ["M9", 16.58, 9.7], ["M9", 16.58, 11.3], ["M9", 16.58, 12.9], ["M9", 16.58, 14.5],
    ["M9", 16.58, 16.1], ["M9", 16.58, 17.7], ["M9", 7.58, 3.3], ["M9", 7.58, 4.9],
    ["M9", 7.58, 6.5], ["M9", 7.58, 8.1], ["M9", 7.58, 9.7], ["M9", 7.58, 11.3],
    ["M9", 7.58, 12.9], ["M9", 7.58, 14.5], ["M9", 7.58, 16.1], ["M9", 7.58, 17.7],
    ["M9", 61.58, 3.3], ["M9", 61.58, 4.9], ["M9", 61.58, 6.5], ["M9", 61.58, 8.1],
    ["M9", 61.58, 9.7], ["M9", 61.58, 11.3], ["M9", 61.58, 12.9], ["M9", 61.58, 14.5],
    ["M9", 61.58, 16.1], ["M9", 61.58, 17.7], ["M9", 115.58, 3.3], ["M9", 115.58, 4.9],
    ["M9", 115.58, 6.5], ["M9", 115.58, 8.1], ["M9", 115.58, 9.7], ["M9", 115.58, 11.3],
    ["M9", 115.58, 12.9], ["M9", 115.58, 14.5], ["M9", 115.58, 16.1], ["M9", 115.58, 17.7],
    ["M9", 106.58, 3.3], ["M9", 106.58, 4.9], ["M9", 106.58, 6.5], ["M9", 106.58, 8.1],
    ["M9", 106.58, 9.7], ["M9", 106.58, 11.3], ["M9", 106.58, 12.9], ["M9", 106.58, 14.5],
    ["M9", 106.58, 16.1], ["M9", 106.58, 17.7], ["M9", 169.58, 3.3], ["M9", 169.58, 4.9],
    ["M9", 169.58, 6.5], ["M9", 169.58, 8.1], ["M9", 169.58, 9.7], ["M9", 169.58, 11.3],
    ["M9", 169.58, 12.9], ["M9", 169.58, 14.5], ["M9", 169.58, 16.1], ["M9", 169.58, 17.7],
    ["M9", 160.58, 3.3], ["M9", 160.58, 4.9], ["M9", 160.58, 6.5], ["M9", 160.58, 8.1],
    ["M9", 160.58, 9.7], ["M9", 160.58, 11.3], ["M9", 160.58, 12.9], ["M9", 160.58, 14.5],
    ["M9", 160.58, 16.1], ["M9", 160.58, 17.7], ["M9", 214.58, 3.3], ["M9", 214.58, 4.9],
    ["M9", 214.58, 6.5], ["M9", 214.58, 8.1], ["M9", 214.58, 9.7], ["M9", 214.58, 11.3],
    ["M9", 214.58, 12.9], ["M9", 214.58, 14.5], ["M9", 214.58, 16.1], ["M9", 214.58, 17.7],
    ["M9", 205.58, 3.3], ["M9", 205.58, 4.9], ["M9", 205.58, 6.5], ["M9", 205.58, 8.1],
    ["M9", 205.58, 9.7], ["M9", 205.58, 11.3], ["M9", 205.58, 12.9], ["M9", 205.58, 14.5],
    ["M9", 205.58, 16.1], ["M9", 205.58, 17.7], ["M9", 268.58, 3.3], ["M9", 268.58, 4.9],
    ["M9", 268.58, 6.5], ["M9", 268.58, 8.1], ["M9", 268.58, 9.7], ["M9", 268.58, 11.3],
    ["M9", 268.58, 12.9], ["M9", 268.58, 14.5], ["M9", 268.58, 16.1], ["M9", 268.58, 17.7],
    ["M9", 259.58, 3.3], ["M9", 259.58, 4.9], ["M9", 259.58, 6.5], ["M9", 259.58, 8.1],
    ["M9", 259.58, 9.7], ["M9", 259.58, 11.3], ["M9", 259.58, 12.9], ["M9", 259.58, 14.5],
    ["M9", 259.58, 16.1], ["M9", 259.58, 17.7], ["M9", 313.58, 3.3], ["M9", 313.58, 4.9],
    ["M9", 313.58, 6.5], ["M9", 313.58, 8.1], ["M9", 313.58, 9.7], ["M9", 313.58, 11.3],
    ["M9", 313.58, 12.9], ["M9", 313.58, 14.5], ["M9", 313.58, 16.1], ["M9", 313.58, 17.7],
    ["M9", 16.58, 53.3], ["M9", 16.58, 54.9], ["M9", 16.58, 56.5], ["M9", 16.58, 58.1],
    ["M9", 16.58, 59.7], ["M9", 16.58, 61.3], ["M9", 16.58, 62.9], ["M9", 16.58, 64.5],
    ["M9", 16.58, 66.1], ["M9", 16.58, 67.7], ["M9", 7.58, 53.3], ["M9", 7.58, 54.9],
    ["M9", 7.58, 56.5], ["M9", 7.58, 58.1], ["M9", 7.58, 59.7], ["M9", 7.58, 61.3],
    ["M9", 7.58, 62.9], ["M9", 7.58, 64.5], ["M9", 7.58, 66.1], ["M9", 7.58, 67.7],
    ["M9", 61.58, 53.3], ["M9", 61.58, 54.9], ["M9", 61.58, 56.5], ["M9", 61.58, 58.1],
    ["M9", 61.58, 59.7], ["M9", 61.58, 61.3], ["M9", 61.58, 62.9], ["M9", 61.58, 64.5],
    ["M9", 61.58, 66.1], ["M9", 61.58, 67.7], ["M9", 115.58, 53.3], ["M9", 115.58, 54.9],
    ["M9", 115.58, 56.5], ["M9", 115.58, 58.1], ["M9", 115.58, 59.7], ["M9", 115.58, 61.3],
    ["M9", 115.58, 62.9], ["M9", 115.58, 64.5], ["M9", 115.58, 66.1], ["M9", 115.58, 67.7],
    ["M9", 106.58, 53.3], ["M9", 106.58, 54.9], ["M9", 106.58, 56.5], ["M9", 106.58, 58.1],
    ["M9", 106.58, 59.7], ["M9", 106.58, 61.3], ["M9", 106.58, 62.9], ["M9", 106.58, 64.5],
    ["M9", 106.58, 66.1], ["M9", 106.58, 67.7], ["M9", 169.58, 53.3], ["M9", 169.58, 54.9],
    ["M9", 169.58, 56.5], ["M9", 169.58, 58.1], ["M9", 169.58, 59.7], ["M9", 169.58, 61.3],
    ["M9", 169.58, 62.9], ["M9", 169.58, 64.5], ["M9", 169.58, 66.1], ["M9", 169.58, 67.7],
    ["M9", 160.58, 53.3], ["M9", 160.58, 54.9], ["M9", 160.58, 56.5], ["M9", 160.58, 58.1],
    ["M9", 160.58, 59.7], ["M9", 160.58, 61.3], ["M9", 160.58, 62.9], ["M9", 160.58, 64.5],
    ["M9", 160.58, 66.1], ["M9", 160.58, 67.7], ["M9", 214.58, 53.3], ["M9", 214.58, 54.9],
    ["M9", 214.58, 56.5], ["M9", 214.58, 58.1], ["M9", 214.58, 59.7], ["M9", 214.58, 61.3],
    ["M9", 214.58, 62.9], ["M9", 214.58, 64.5], ["M9", 214.58, 66.1], ["M9", 214.58, 67.7],
    ["M9", 205.58, 53.3], ["M9", 205.58, 54.9], ["M9", 205.58, 56.5], ["M9", 205.58, 58.1],
    ["M9", 205.58, 59.7], ["M9", 205.58, 61.3], ["M9", 205.58, 62.9], ["M9", 205.58, 64.5],
    ["M9", 205.58, 66.1], ["M9", 205.58, 67.7], ["M9", 268.58, 53.3], ["M9", 268.58, 54.9],
    ["M9", 268.58, 56.5], ["M9", 268.58, 58.1], ["M9", 268.58, 59.7], ["M9", 268.58, 61.3],
    ["M9", 268.58, 62.9], ["M9", 268.58, 64.5], ["M9", 268.58, 66.1], ["M9", 268.58, 67.7],
    ["M9", 259.58, 53.3], ["M9", 259.58, 54.9], ["M9", 259.58, 56.5], ["M9", 259.58, 58.1],
    ["M9", 259.58, 59.7], ["M9", 259.58, 61.3], ["M9", 259.58, 62.9], ["M9", 259.58, 64.5],
    ["M9", 259.58, 66.1], ["M9", 259.58, 67.7], ["M9", 313.58, 53.3], ["M9", 313.58, 54.9],
    ["M9", 313.58, 56.5], ["M9", 313.58, 58.1], ["M9", 313.58, 59.7], ["M9", 313.58, 61.3],
    ["M9", 313.58, 62.9], ["M9", 313.58, 64.5], ["M9", 313.58, 66.1], ["M9", 313.58, 67.7],
    ["M9", 16.58, 103.3], ["M9", 16.58, 104.9], ["M9", 16.58, 106.5], ["M9", 16.58, 108.1],
    ["M9", 16.58, 109.7], ["M9", 16.58, 111.3], ["M9", 16.58, 112.9], ["M9", 16.58, 114.5],
    ["M9", 16.58, 116.1], ["M9", 16.58, 117.7], ["M9", 7.58, 103.3], ["M9", 7.58, 104.9],
    ["M9", 7.58, 106.5], ["M9", 7.58, 108.1], ["M9", 7.58, 109.7], ["M9", 7.58, 111.3],
    ["M9", 7.58, 112.9], ["M9", 7.58, 114.5], ["M9", 7.58, 116.1], ["M9", 7.58, 117.7],
    ["M9", 61.58, 103.3], ["M9", 61.58, 104.9], ["M9", 61.58, 106.5], ["M9", 61.58, 108.1],
    ["M9", 61.58, 109.7], ["M9", 61.58, 111.3], ["M9", 61.58, 112.9], ["M9", 61.58, 114.5],
    ["M9", 61.58, 116.1], ["M9", 61.58, 117.7], ["M9", 115.58, 103.3], ["M9", 115.58, 104.9],
    ["M9", 115.58, 106.5], ["M9", 115.58, 108.1], ["M9", 115.58, 109.7], ["M9", 115.58, 111.3],
    ["M9", 115.58, 112.9], ["M9", 115.58, 114.5], ["M9", 115.58, 116.1], ["M9", 115.58, 117.7],
    ["M9", 106.58, 103.3], ["M9", 106.58, 104.9], ["M9", 106.58, 106.5], ["M9", 106.58, 108.1],
    ["M9", 106.58, 109.7], ["M9", 106.58, 111.3], ["M9", 106.58, 112.9], ["M9", 106.58, 114.5],
    ["M9", 106.58, 116.1], ["M9", 106.58, 117.7], ["M9", 169.58, 103.3], ["M9", 169.58, 104.9],
    ["M9", 169.58, 106.5], ["M9", 169.58, 108.1], ["M9", 169.58, 109.7], ["M9", 169.58, 111.3],
    ["M9", 169.58, 112.9], ["M9", 169.58, 114.5], ["M9", 169.58, 116.1], ["M9", 169.58, 117.7],
    ["M9", 160.58, 103.3], ["M9", 160.58, 104.9], ["M9", 160.58, 106.5], ["M9", 160.58, 108.1],
    ["M9", 160.58, 109.7], ["M9", 160.58, 111.3], ["M9", 160.58, 112.9], ["M9", 160.58, 114.5],
    ["M9", 160.58, 116.1], ["M9", 160.58, 117.7], ["M9", 16.58, 153.3], ["M9", 16.58, 154.9],
    ["M9", 16.58, 156.5], ["M9", 16.58, 158.1], ["M9", 16.58, 159.7], ["M9", 16.58, 161.3],
    ["M9", 16.58, 162.9], ["M9", 16.58, 164.5], ["M9", 16.58, 166.1], ["M9", 16.58, 167.7],
    ["M9", 7.58, 153.3], ["M9", 7.58, 154.9], ["M9", 7.58, 156.5], ["M9", 7.58, 158.1],
    ["M9", 7.58, 159.7], ["M9", 7.58, 161.3], ["M9", 7.58, 162.9], ["M9", 7.58, 164.5],
    ["M9", 7.58, 166.1], ["M9", 7.58, 167.7], ["M9", 61.58, 153.3], ["M9", 61.58, 154.9],
    ["M9", 61.58, 156.5], ["M9", 61.58, 158.1], ["M9", 61.58, 159.7], ["M9", 61.58, 161.3],
    ["M9", 61.58, 162.9], ["M9", 61.58, 164.5], ["M9", 61.58, 166.1], ["M9", 61.58, 167.7],
    ["M9", 115.58, 153.3], ["M9", 115.58, 154.9], ["M9", 115.58, 156.5], ["M9", 115.58, 158.1],
    ["M9", 115.58, 159.7], ["M9", 115.58, 161.3], ["M9", 115.58, 162.9], ["M9", 115.58, 164.5],
    ["M9", 115.58, 166.1], ["M9", 115.58, 167.7], ["M9", 106.58, 153.3], ["M9", 106.58, 154.9],
    ["M9", 106.58, 156.5], ["M9", 106.58, 158.1], ["M9", 106.58, 159.7], ["M9", 106.58, 161.3],
    ["M9", 106.58, 162.9], ["M9", 106.58, 164.5], ["M9", 106.58, 166.1], ["M9", 106.58, 167.7],
    ["M9", 169.58, 153.3], ["M9", 169.58, 154.9], ["M9", 169.58, 156.5], ["M9", 169.58, 158.1],
    ["M9", 169.58, 159.7], ["M9", 169.58, 161.3], ["M9", 169.58, 162.9], ["M9", 169.58, 164.5],
    ["M9", 169.58, 166.1], ["M9", 169.58, 167.7], ["M9", 160.58, 153.3], ["M9", 160.58, 154.9],
    ["M9", 160.58, 156.5], ["M9", 160.58, 158.1], ["M9", 160.58, 159.7], ["M9", 160.58, 161.3],
    ["M9", 160.58, 162.9], ["M9", 160.58, 164.5], ["M9", 160.58, 166.1], ["M9", 160.58, 167.7],
]
sources.VSS = [
    ["M9", 39.08, 3.3], ["M9", 39.08, 4.9], ["M9", 39.08, 6.5], ["M9", 39.08, 8.1],
    ["M9", 39.08, 9.7], ["M9", 39.08, 11.3], ["M9", 39.08, 12.9], ["M9", 39.08, 14.5],
    ["M9", 39.08, 16.1], ["M9", 39.08, 17.7], ["M9", 93.08, 3.3], ["M9", 93.08, 4.9],
    ["M9", 93.08, 6.5], ["M9", 93.08, 8.1], ["M9", 93.08, 9.7], ["M9", 93.08, 11.3],
    ["M9", 93.08, 12.9], ["M9", 93.08, 14.5], ["M9", 93.08, 16.1], ["M9", 93.08, 17.7],
    ["M9", 84.08, 3.3], ["M9", 84.08, 4.9], ["M9", 84.08, 6.5], ["M9", 84.08, 8.1],
    ["M9", 84.08, 9.7], ["M9", 84.08, 11.3], ["M9", 84.08, 12.9], ["M9", 84.08, 14.5],
    ["M9", 84.08, 16.1], ["M9", 84.08, 17.7], ["M9", 138.08, 3.3], ["M9", 138.08, 4.9],
    ["M9", 138.08, 6.5], ["M9", 138.08, 8.1], ["M9", 138.08, 9.7], ["M9", 138.08, 11.3],
    ["M9", 138.08, 12.9], ["M9", 138.08, 14.5], ["M9", 138.08, 16.1], ["M9", 138.08, 17.7],
    ["M9", 192.08, 3.3], ["M9", 192.08, 4.9], ["M9", 192.08, 6.5], ["M9", 192.08, 8.1],
    ["M9", 192.08, 9.7], ["M9", 192.08, 11.3], ["M9", 192.08, 12.9], ["M9", 192.08, 14.5],
    ["M9", 192.08, 16.1], ["M9", 192.08, 17.7], ["M9", 183.08, 3.3], ["M9", 183.08, 4.9],
    ["M9", 183.08, 6.5], ["M9", 183.08, 8.1], ["M9", 183.08, 9.7], ["M9", 183.08, 11.3],
    ["M9", 183.08, 12.9], ["M9", 183.08, 14.5], ["M9", 183.08, 16.1], ["M9", 183.08, 17.7],
    ["M9", 237.08, 3.3], ["M9", 237.08, 4.9], ["M9", 237.08, 6.5], ["M9", 237.08, 8.1],
    ["M9", 237.08, 9.7], ["M9", 237.08, 11.3], ["M9", 237.08, 12.9], ["M9", 237.08, 14.5],
    ["M9", 237.08, 16.1], ["M9", 237.08, 17.7], ["M9", 291.08, 3.3], ["M9", 291.08, 4.9],
    ["M9", 291.08, 6.5], ["M9", 291.08, 8.1], ["M9", 291.08, 9.7], ["M9", 291.08, 11.3],
    ["M9", 291.08, 12.9], ["M9", 291.08, 14.5], ["M9", 291.08, 16.1], ["M9", 291.08, 17.7],
    ["M9", 282.08, 3.3], ["M9", 282.08, 4.9], ["M9", 282.08, 6.5], ["M9", 282.08, 8.1],
    ["M9", 282.08, 9.7], ["M9", 282.08, 11.3], ["M9", 282.08, 12.9], ["M9", 282.08, 14.5],
    ["M9", 282.08, 16.1], ["M9", 282.08, 17.7], ["M9", 336.08, 3.3], ["M9", 336.08, 4.9],
    ["M9", 336.08, 6.5], ["M9", 336.08, 8.1], ["M9", 336.08, 9.7], ["M9", 336.08, 11.3],
    ["M9", 336.08, 12.9], ["M9", 336.08, 14.5], ["M9", 336.08, 16.1], ["M9", 336.08, 17.7],
    ["M9", 39.08, 53.3], ["M9", 39.08, 54.9], ["M9", 39.08, 56.5], ["M9", 39.08, 58.1],
    ["M9", 39.08, 59.7], ["M9", 39.08, 61.3], ["M9", 39.08, 62.9], ["M9", 39.08, 64.5],
    ["M9", 39.08, 66.1], ["M9", 39.08, 67.7], ["M9", 93.08, 53.3], ["M9", 93.08, 54.9],
    ["M9", 93.08, 56.5], ["M9", 93.08, 58.1], ["M9", 93.08, 59.7], ["M9", 93.08, 61.3],
    ["M9", 93.08, 62.9], ["M9", 93.08, 64.5], ["M9", 93.08, 66.1], ["M9", 93.08, 67.7],
    ["M9", 84.08, 53.3], ["M9", 84.08, 54.9], ["M9", 84.08, 56.5], ["M9", 84.08, 58.1],
    ["M9", 84.08, 59.7], ["M9", 84.08, 61.3], ["M9", 84.08, 62.9], ["M9", 84.08, 64.5],
    ["M9", 84.08, 66.1], ["M9", 84.08, 67.7], ["M9", 138.08, 53.3], ["M9", 138.08, 54.9],
    ["M9", 138.08, 56.5], ["M9", 138.08, 58.1], ["M9", 138.08, 59.7], ["M9", 138.08, 61.3],
    ["M9", 138.08, 62.9], ["M9", 138.08, 64.5], ["M9", 138.08, 66.1], ["M9", 138.08, 67.7],
    ["M9", 192.08, 53.3], ["M9", 192.08, 54.9], ["M9", 192.08, 56.5], ["M9", 192.08, 58.1],
    ["M9", 192.08, 59.7], ["M9", 192.08, 61.3], ["M9", 192.08, 62.9], ["M9", 192.08, 64.5],
    ["M9", 192.08, 66.1], ["M9", 192.08, 67.7], ["M9", 183.08, 53.3], ["M9", 183.08, 54.9],
    ["M9", 183.08, 56.5], ["M9", 183.08, 58.1], ["M9", 183.08, 59.7], ["M9", 183.08, 61.3],
    ["M9", 183.08, 62.9], ["M9", 183.08, 64.5], ["M9", 183.08, 66.1], ["M9", 183.08, 67.7],
    ["M9", 237.08, 53.3], ["M9", 237.08, 54.9], ["M9", 237.08, 56.5], ["M9", 237.08, 58.1],
    ["M9", 237.08, 59.7], ["M9", 237.08, 61.3], ["M9", 237.08, 62.9], ["M9", 237.08, 64.5],
    ["M9", 237.08, 66.1], ["M9", 237.08, 67.7], ["M9", 291.08, 53.3], ["M9", 291.08, 54.9],
    ["M9", 291.08, 56.5], ["M9", 291.08, 58.1], ["M9", 291.08, 59.7], ["M9", 291.08, 61.3],
    ["M9", 291.08, 62.9], ["M9", 291.08, 64.5], ["M9", 291.08, 66.1], ["M9", 291.08, 67.7],
    ["M9", 282.08, 53.3], ["M9", 282.08, 54.9], ["M9", 282.08, 56.5], ["M9", 282.08, 58.1],
    ["M9", 282.08, 59.7], ["M9", 282.08, 61.3], ["M9", 282.08, 62.9], ["M9", 282.08, 64.5],
    ["M9", 282.08, 66.1], ["M9", 282.08, 67.7], ["M9", 336.08, 53.3], ["M9", 336.08, 54.9],
    ["M9", 336.08, 56.5], ["M9", 336.08, 58.1], ["M9", 336.08, 59.7], ["M9", 336.08, 61.3],
    ["M9", 336.08, 62.9], ["M9", 336.08, 64.5], ["M9", 336.08, 66.1], ["M9", 336.08, 67.7],
    ["M9", 39.08, 103.3], ["M9", 39.08, 104.9], ["M9", 39.08, 106.5], ["M9", 39.08, 108.1],
    ["M9", 39.08, 109.7], ["M9", 39.08, 111.3], ["M9", 39.08, 112.9], ["M9", 39.08, 114.5],
    ["M9", 39.08, 116.1], ["M9", 39.08, 117.7], ["M9", 93.08, 103.3], ["M9", 93.08, 104.9],
    ["M9", 93.08, 106.5], ["M9", 93.08, 108.1], ["M9", 93.08, 109.7], ["M9", 93.08, 111.3],
    ["M9", 93.08, 112.9], ["M9", 93.08, 114.5], ["M9", 93.08, 116.1], ["M9", 93.08, 117.7],
    ["M9", 84.08, 103.3], ["M9", 84.08, 104.9], ["M9", 84.08, 106.5], ["M9", 84.08, 108.1],
    ["M9", 84.08, 109.7], ["M9", 84.08, 111.3], ["M9", 84.08, 112.9], ["M9", 84.08, 114.5],
    ["M9", 84.08, 116.1], ["M9", 84.08, 117.7], ["M9", 138.08, 103.3], ["M9", 138.08, 104.9],
    ["M9", 138.08, 106.5], ["M9", 138.08, 108.1], ["M9", 138.08, 109.7], ["M9", 138.08, 111.3],
    ["M9", 138.08, 112.9], ["M9", 138.08, 114.5], ["M9", 138.08, 116.1], ["M9", 138.08, 117.7],
    ["M9", 39.08, 153.3], ["M9", 39.08, 154.9], ["M9", 39.08, 156.5], ["M9", 39.08, 158.1],
    ["M9", 39.08, 159.7], ["M9", 39.08, 161.3], ["M9", 39.08, 162.9], ["M9", 39.08, 164.5],
    ["M9", 39.08, 166.1], ["M9", 39.08, 167.7], ["M9", 93.08, 153.3], ["M9", 93.08, 154.9],
    ["M9", 93.08, 156.5], ["M9", 93.08, 158.1], ["M9", 93.08, 159.7], ["M9", 93.08, 161.3],
    ["M9", 93.08, 162.9], ["M9", 93.08, 164.5], ["M9", 93.08, 166.1], ["M9", 93.08, 167.7],
    ["M9", 84.08, 153.3], ["M9", 84.08, 154.9], ["M9", 84.08, 156.5], ["M9", 84.08, 158.1],
    ["M9", 84.08, 159.7], ["M9", 84.08, 161.3], ["M9", 84.08, 162.9], ["M9", 84.08, 164.5],
    ["M9", 84.08, 166.1], ["M9", 84.08, 167.7], ["M9", 138.08, 153.3], ["M9", 138.08, 154.9],
    ["M9", 138.08, 156.5], ["M9", 138.08, 158.1], ["M9", 138.08, 159.7], ["M9", 138.08, 161.3],
    ["M9", 138.08, 162.9], ["M9", 138.08, 164.5], ["M9", 138.08, 166.1], ["M9", 138.08, 167.7],
]

# ---------------------------------------------------------------------------
# Goals of the power revision
# ---------------------------------------------------------------------------
# The macros' power in the steady window: 22.4 mW added for the twelve
# macros, 1.55 mW of their leakage and three SRAM clock pins of 2.522 mW
# at one update a cycle make 31.5 mW; the goal leaves 2.5 mW for the
# window's pauses and the window accesses' edges.
[[goal]]
figure = "macro_power_mw"
max    = 34.0
