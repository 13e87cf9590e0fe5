# ---------------------------------------------------------------------------
# lmm_stepper.toml: sign-off configuration of the stepper block
# ---------------------------------------------------------------------------
# The specification's limits stand in the included file. This file follows
# the implementation: modes, results, macros, crossings and inserted scan.

include = "signoff/lmm_stepper.limits.toml"
design  = "design.json"

# The flow variant whose final layout is signed off
[vars]
layout = "func_vt"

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
def   = "build/flow/results/asap7/lmm_stepper/$layout/6_final.def"
gds   = "build/flow/results/asap7/lmm_stepper/$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# Release 1.1 is a functional ECO on release 1.0's final layout, which
# make release-1.0 rebuilds from its commit and checks by digest.

[frozen]
start  = "build/release_1.0/start/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
# The start cells that the ECO removes, as scripts/frozen_except.tcl prints
# them from the ECO's cell report; make frozen-except holds this list to the
# report. New cells are no change of the placement.
except = [
  "u_regs._1120_",
  "u_regs._1357_",
  "u_regs._1385_",
  "u_regs._1404_",
  "u_regs._1423_",
  "u_regs._1424_",
  "u_regs._1436_",
  "u_regs._1437_",
  "u_regs._1438_",
  "u_regs._1439_",
  "u_regs._1442_",
  "u_regs._1443_",
  "u_regs._1444_",
  "u_regs._1446_",
  "u_regs._1447_",
  "u_regs._1448_",
  "u_regs._1449_",
  "u_regs._1450_",
  "u_regs._1455_",
  "u_regs._1456_",
  "u_regs._1457_",
  "u_regs._1463_",
  "u_regs._1465_",
  "u_regs._1466_",
  "u_regs._1468_",
  "u_regs._1469_",
  "u_regs._1470_",
  "u_regs._1471_",
  "u_regs._1473_",
  "u_regs._1497_",
  "u_regs._1498_",
  "u_regs._1499_",
  "u_regs._1500_",
  "u_regs._1502_",
  "u_regs._1503_",
  "u_regs._1504_",
  "u_regs._1512_",
  "u_regs._1516_",
  "u_regs._1517_",
  "u_regs._1518_",
  "u_regs._1522_",
  "u_regs._1523_",
  "u_regs._1524_",
  "u_regs._1525_",
  "u_regs._1526_",
  "u_regs._1527_",
  "u_regs._1528_",
  "u_regs._1529_",
  "u_regs._1530_",
  "u_regs._1531_",
  "u_regs._1532_",
  "u_regs._1533_",
  "u_regs._1534_",
  "u_regs._1553_",
  "u_regs._1554_",
  "u_regs._1562_",
  "u_regs._1572_",
  "u_regs._1573_",
  "u_regs._1574_",
  "u_regs._1575_",
  "u_regs._1576_",
  "u_regs._1577_",
  "u_regs._1578_",
  "u_regs._1579_",
]
reason = "release 1.1 adds the saturation status by a functional ECO: new registers and the gates of their fan-in cones come, and the gates that the changed registers no longer read go"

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
# Power
# ---------------------------------------------------------------------------
# Feed points at the package bumps, one a bump, on the M9 straps of the grid.
# The sources below are written by scripts/power_sources.tcl from the final
# DEF (make power-sources); the grid's straps decide their x.

[power]
# Generated by scripts/power_sources.tcl from the final DEF: bumps on a
# 50 um grid per rail with 16 um pads, VDD 15 bumps, VSS 13.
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
    ["M9", 259.58, 16.1], ["M9", 259.58, 17.7], ["M9", 16.58, 53.3], ["M9", 16.58, 54.9],
    ["M9", 16.58, 56.5], ["M9", 16.58, 58.1], ["M9", 16.58, 59.7], ["M9", 16.58, 61.3],
    ["M9", 16.58, 62.9], ["M9", 16.58, 64.5], ["M9", 16.58, 66.1], ["M9", 16.58, 67.7],
    ["M9", 7.58, 53.3], ["M9", 7.58, 54.9], ["M9", 7.58, 56.5], ["M9", 7.58, 58.1],
    ["M9", 7.58, 59.7], ["M9", 7.58, 61.3], ["M9", 7.58, 62.9], ["M9", 7.58, 64.5],
    ["M9", 7.58, 66.1], ["M9", 7.58, 67.7], ["M9", 61.58, 53.3], ["M9", 61.58, 54.9],
    ["M9", 61.58, 56.5], ["M9", 61.58, 58.1], ["M9", 61.58, 59.7], ["M9", 61.58, 61.3],
    ["M9", 61.58, 62.9], ["M9", 61.58, 64.5], ["M9", 61.58, 66.1], ["M9", 61.58, 67.7],
    ["M9", 115.58, 53.3], ["M9", 115.58, 54.9], ["M9", 115.58, 56.5], ["M9", 115.58, 58.1],
    ["M9", 115.58, 59.7], ["M9", 115.58, 61.3], ["M9", 115.58, 62.9], ["M9", 115.58, 64.5],
    ["M9", 115.58, 66.1], ["M9", 115.58, 67.7], ["M9", 106.58, 53.3], ["M9", 106.58, 54.9],
    ["M9", 106.58, 56.5], ["M9", 106.58, 58.1], ["M9", 106.58, 59.7], ["M9", 106.58, 61.3],
    ["M9", 106.58, 62.9], ["M9", 106.58, 64.5], ["M9", 106.58, 66.1], ["M9", 106.58, 67.7],
    ["M9", 169.58, 53.3], ["M9", 169.58, 54.9], ["M9", 169.58, 56.5], ["M9", 169.58, 58.1],
    ["M9", 169.58, 59.7], ["M9", 169.58, 61.3], ["M9", 169.58, 62.9], ["M9", 169.58, 64.5],
    ["M9", 169.58, 66.1], ["M9", 169.58, 67.7], ["M9", 160.58, 53.3], ["M9", 160.58, 54.9],
    ["M9", 160.58, 56.5], ["M9", 160.58, 58.1], ["M9", 160.58, 59.7], ["M9", 160.58, 61.3],
    ["M9", 160.58, 62.9], ["M9", 160.58, 64.5], ["M9", 160.58, 66.1], ["M9", 160.58, 67.7],
    ["M9", 214.58, 53.3], ["M9", 214.58, 54.9], ["M9", 214.58, 56.5], ["M9", 214.58, 58.1],
    ["M9", 214.58, 59.7], ["M9", 214.58, 61.3], ["M9", 214.58, 62.9], ["M9", 214.58, 64.5],
    ["M9", 214.58, 66.1], ["M9", 214.58, 67.7], ["M9", 205.58, 53.3], ["M9", 205.58, 54.9],
    ["M9", 205.58, 56.5], ["M9", 205.58, 58.1], ["M9", 205.58, 59.7], ["M9", 205.58, 61.3],
    ["M9", 205.58, 62.9], ["M9", 205.58, 64.5], ["M9", 205.58, 66.1], ["M9", 205.58, 67.7],
    ["M9", 268.58, 53.3], ["M9", 268.58, 54.9], ["M9", 268.58, 56.5], ["M9", 268.58, 58.1],
    ["M9", 268.58, 59.7], ["M9", 268.58, 61.3], ["M9", 268.58, 62.9], ["M9", 268.58, 64.5],
    ["M9", 268.58, 66.1], ["M9", 268.58, 67.7], ["M9", 259.58, 53.3], ["M9", 259.58, 54.9],
    ["M9", 259.58, 56.5], ["M9", 259.58, 58.1], ["M9", 259.58, 59.7], ["M9", 259.58, 61.3],
    ["M9", 259.58, 62.9], ["M9", 259.58, 64.5], ["M9", 259.58, 66.1], ["M9", 259.58, 67.7],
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
    ["M9", 106.58, 116.1], ["M9", 106.58, 117.7],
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
    ["M9", 237.08, 16.1], ["M9", 237.08, 17.7], ["M9", 39.08, 53.3], ["M9", 39.08, 54.9],
    ["M9", 39.08, 56.5], ["M9", 39.08, 58.1], ["M9", 39.08, 59.7], ["M9", 39.08, 61.3],
    ["M9", 39.08, 62.9], ["M9", 39.08, 64.5], ["M9", 39.08, 66.1], ["M9", 39.08, 67.7],
    ["M9", 93.08, 53.3], ["M9", 93.08, 54.9], ["M9", 93.08, 56.5], ["M9", 93.08, 58.1],
    ["M9", 93.08, 59.7], ["M9", 93.08, 61.3], ["M9", 93.08, 62.9], ["M9", 93.08, 64.5],
    ["M9", 93.08, 66.1], ["M9", 93.08, 67.7], ["M9", 84.08, 53.3], ["M9", 84.08, 54.9],
    ["M9", 84.08, 56.5], ["M9", 84.08, 58.1], ["M9", 84.08, 59.7], ["M9", 84.08, 61.3],
    ["M9", 84.08, 62.9], ["M9", 84.08, 64.5], ["M9", 84.08, 66.1], ["M9", 84.08, 67.7],
    ["M9", 138.08, 53.3], ["M9", 138.08, 54.9], ["M9", 138.08, 56.5], ["M9", 138.08, 58.1],
    ["M9", 138.08, 59.7], ["M9", 138.08, 61.3], ["M9", 138.08, 62.9], ["M9", 138.08, 64.5],
    ["M9", 138.08, 66.1], ["M9", 138.08, 67.7], ["M9", 192.08, 53.3], ["M9", 192.08, 54.9],
    ["M9", 192.08, 56.5], ["M9", 192.08, 58.1], ["M9", 192.08, 59.7], ["M9", 192.08, 61.3],
    ["M9", 192.08, 62.9], ["M9", 192.08, 64.5], ["M9", 192.08, 66.1], ["M9", 192.08, 67.7],
    ["M9", 183.08, 53.3], ["M9", 183.08, 54.9], ["M9", 183.08, 56.5], ["M9", 183.08, 58.1],
    ["M9", 183.08, 59.7], ["M9", 183.08, 61.3], ["M9", 183.08, 62.9], ["M9", 183.08, 64.5],
    ["M9", 183.08, 66.1], ["M9", 183.08, 67.7], ["M9", 237.08, 53.3], ["M9", 237.08, 54.9],
    ["M9", 237.08, 56.5], ["M9", 237.08, 58.1], ["M9", 237.08, 59.7], ["M9", 237.08, 61.3],
    ["M9", 237.08, 62.9], ["M9", 237.08, 64.5], ["M9", 237.08, 66.1], ["M9", 237.08, 67.7],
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
]
