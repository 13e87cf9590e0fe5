# ---------------------------------------------------------------------------
# lmm_stepper.toml: sign-off configuration of the stepper block
# ---------------------------------------------------------------------------
# The specification's limits stand in the included file. This file follows
# the implementation: modes, results, macros, crossings and inserted scan.

include = "signoff/lmm_stepper.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# One constraint file serves every mode, switched by sdc_mode.

[[mode]]
name = "func"
sdc  = ["constraints/lmm_stepper.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lmm_stepper.sdc"]
vars = { sdc_mode = "shift" }

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/lmm_stepper.v"
def   = "build/flow/results/asap7/lmm_stepper/base/6_final.def"
gds   = "build/flow/results/asap7/lmm_stepper/base/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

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
from   = ["u_apb.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "request fields, held from the request toggle until the acknowledge returns; read after the request toggle's synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "acknowledge data, held from the acknowledge toggle until the next request; read after the acknowledge toggle's synchronizer"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain stitching and the clock gates' test enable are added in layout"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# Feed points at bumps, one a bump, on the M9 straps of the power grid
# (VDD at x = 16.58 um + 27 um k, VSS at x = 3.08 um + 27 um k, on the
# 272.16 x 136.08 um L outline). Each rail takes every second strap, 54 um
# apart, with rows 50 um apart; VSS stands 13.5 um west and 25 um north of VDD.
# The south-east arm's straps end at y = 67 um, below the notch.

[power]
sources.VDD = [
    ["M9",  16.58,  25.0], ["M9",  70.58,  25.0], ["M9", 124.58,  25.0], ["M9", 178.58,  25.0], ["M9", 232.58,  25.0],
    ["M9",  16.58,  75.0], ["M9",  70.58,  75.0], ["M9", 124.58,  75.0],
    ["M9",  16.58, 125.0], ["M9",  70.58, 125.0], ["M9", 124.58, 125.0],
]
sources.VSS = [
    ["M9",   3.08,  50.0], ["M9",  57.08,  50.0], ["M9", 111.08,  50.0], ["M9", 165.08,  50.0], ["M9", 219.08,  50.0],
    ["M9",   3.08, 100.0], ["M9",  57.08, 100.0], ["M9", 111.08, 100.0],
]
