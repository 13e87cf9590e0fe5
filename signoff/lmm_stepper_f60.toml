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
