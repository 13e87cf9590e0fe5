# lmm_stepper_1067: the forward-rate path stepper at its 1,066.7 MHz speed grade, one level
# hardened flat on ASAP7. The function, outline, pins, budgets and layer use are those of the
# 937.5 MHz part; the core clock is the DFI clock of LPDDR5X-8533 channels.
# The specification's limits, as sign-off reads them.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells (planned size, not a target)

# Corners: setup is met at SS (0.63 V, 100 C, max RC); hold at FF (0.77 V, 0 C, min RC) as well.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3                # static IR drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 carry power only

[power]
# Macro power at full rate, added to each instance: the 937.5 MHz part's 1.6 mW and 1.2 mW
# scaled with the access rate to 1,066.7 MHz (x 1.1378), rounded up.
macro_mw = { fakeram_256x128 = 1.83, fakeregfile_128x64 = 1.37 }

# Clocks. Functional mode: core clock 1,066.7 MHz (937.5 ps), APB clock 250 MHz, asynchronous.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan shift mode: both clocks at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Port budgets, counted from the mean clock arrival at the registers. The neighbours' shares
# are the 937.5 MHz part's, in picoseconds: their clock-to-output, wire and setup do not
# shorten with the clock, so the block's own share of each cycle is what shrinks.
# Normals stream from the generator in the notch.
[[timing.port]]
name = ["s_axis_nrm_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# Updated log-forwards to the payoff engine.
[[timing.port]]
name = ["m_axis_fwd_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# APB, on apb_pclk.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Core reset and scan pins in functional mode: not budgeted by the specification; 40% of their clock's period.
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift: every port, 40% of the 100 MHz shift period.
[[timing.port]]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Driver and load of every port, in every mode.
[[timing.port]]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one forward update per cycle, sustained. The bench's workload run prints
# 'FIGURE cycles_per_update X' over its steady-state window.
[[goal]]
figure = "bench_cycles_per_update"
max = 1.0

# Outline: the 937.5 MHz part's L, so that the faster part takes its place in the array: a
# 293.76 x 146.88 um box with its north-east quarter notched. The figure counts the bounding
# box: 43,147.5 um2.
[[goal]]
figure = "die_area_um2"
min = 43140.0
max = 43150.0
