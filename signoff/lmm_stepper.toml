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
# Feed points at bumps, 50 um apart on each rail, the two rails offset by
# 25 um, over the L outline of the plan (272 x 136 um, north-east quarter
# removed). They move onto the M9 straps once the power grid is fixed.

[power]
sources.VDD = [
    ["M9",  25.0,  25.0], ["M9",  75.0,  25.0], ["M9", 125.0,  25.0], ["M9", 175.0,  25.0], ["M9", 225.0,  25.0],
    ["M9",  25.0,  75.0], ["M9",  75.0,  75.0], ["M9", 125.0,  75.0],
    ["M9",  25.0, 125.0], ["M9",  75.0, 125.0], ["M9", 125.0, 125.0],
]
sources.VSS = [
    ["M9",  50.0,  50.0], ["M9", 100.0,  50.0], ["M9", 150.0,  50.0], ["M9", 200.0,  50.0], ["M9", 250.0,  50.0],
    ["M9",  50.0, 100.0], ["M9", 100.0, 100.0],
]
