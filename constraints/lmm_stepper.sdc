# ---------------------------------------------------------------------------
# lmm_stepper.sdc: clocks, port budgets and crossings by mode
# ---------------------------------------------------------------------------
# One file for every mode, switched by the Tcl variable sdc_mode (or the
# environment variable SDC_MODE): func and shift are the sign-off modes, flow
# is func with scan_en free (design review DR-9) for synthesis and layout.
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

if {![info exists sdc_mode]} {
    if {[info exists ::env(SDC_MODE)]} {
        set sdc_mode $::env(SDC_MODE)
    } else {
        set sdc_mode flow
    }
}

# Speed grade, switched by the Tcl variable sdc_grade (or the environment
# variable SDC_GRADE): 937 is the 937.5 MHz part lmm_stepper, 1067 the
# 1,066.7 MHz part lmm_stepper_1067. Only the core clock's functional period
# differs; the port budgets are the same picoseconds in both grades.
if {![info exists sdc_grade]} {
    if {[info exists ::env(SDC_GRADE)]} {
        set sdc_grade $::env(SDC_GRADE)
    } else {
        set sdc_grade 937
    }
}

# Part, switched by the Tcl variable sdc_part (or the environment variable
# SDC_PART): stepper for lmm_stepper and its grade, f60 for the long-tenor
# derivative lmm_stepper_f60. It changes the flow's mode alone.
if {![info exists sdc_part]} {
    if {[info exists ::env(SDC_PART)]} {
        set sdc_part $::env(SDC_PART)
    } else {
        set sdc_part stepper
    }
}
if {$sdc_part ni {stepper f60}} {
    error "lmm_stepper.sdc: sdc_part '$sdc_part' is neither stepper nor f60"
}

switch -- $sdc_grade {
    937 {
        set func_core_period 1066.667
    }
    1067 {
        set func_core_period 937.5
    }
    default {
        error "lmm_stepper.sdc: sdc_grade '$sdc_grade' is neither 937 nor 1067"
    }
}

# ---------------------------------------------------------------------------
# Mode figures
# ---------------------------------------------------------------------------

switch -- $sdc_mode {
    func -
    flow {
        set core_period     $func_core_period
        set apb_period      4000.0
        set normals_budget  430.0
        set stream_budget   530.0
        set apb_budget      1800.0
    }
    shift {
        set core_period     10000.0
        set apb_period      10000.0
        set normals_budget  4000.0
        set stream_budget   4000.0
        set apb_budget      4000.0
    }
    default {
        error "lmm_stepper.sdc: sdc_mode '$sdc_mode' is none of func, shift, flow"
    }
}

set core_pin_budget [expr {0.4 * $core_period}]
set apb_pin_budget  [expr {0.4 * $apb_period}]

# Input margin of the 1,066.7 MHz grade's flow, in ps. The flow's repairs
# read the constraints before the routed wires' extraction, so its port
# budgets count from another reference register than sign-off's, 2.9 ps
# earlier; and its extraction reads the clock trunks on M6 and M7 lighter,
# which clocks the registers up to 5.9 ps earlier. On the grade's routed
# trial the flow read input-port paths up to 8.3 ps better than sign-off,
# and register paths 4.3 to 13.3 ps worse (record "Flow against sign-off,
# lmm_stepper_1067"). With 6.5 ps more on every input budget of the flow's
# mode, the flow reads no path of sign-off's worst 300 more than 1.8 ps
# better. Sign-off's modes and the 937.5 MHz part's flow take no margin.
set flow_input_margin 0.0
if {$sdc_mode eq "flow" && $sdc_grade eq "1067"} {
    set flow_input_margin 6.5
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# APB clock, asynchronous to the core clock
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 120 [get_clocks apb_pclk]
set_clock_uncertainty -hold  10  [get_clocks apb_pclk]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# SRAM macros
# Their Liberty views are typical only, so they take 10% in place of 5%.
# Each part loads its own macros: lmm_stepper the 256x128 loading macro,
# lmm_stepper_f60 the 256x256 one. A derate given an empty cell list would
# apply to every cell, so a macro that is not loaded is skipped.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells] == 0} {
        continue
    }
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late  -cell_delay 1.10 $macro_cells
}

# ---------------------------------------------------------------------------
# Test mode
# ---------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
    # Functional mode holds scan_en low: no shift path and no clock-gate test enable is timed here.
    set_case_analysis 0 [get_ports scan_en]
}

# The flow's mode leaves scan_en free, so that the repairs see the hold of
# the shift paths. A setup path from scan_en at the core period belongs to
# neither sign-off mode: the functional mode holds scan_en at 0, and the
# shift mode times it at 100 MHz. In the 1,066.7 MHz grade the port's 375 ps
# budget against the scan-enable and test-enable pins of 15,931 flops and
# 1,325 clock gates missed by up to 81 ps in the flow, and the repairs, which
# go by the worst end, took it first. The grade's flow therefore leaves
# setup from scan_en to the shift mode. The derivative's flow does the
# same: its deeper clock tree (about 510 ps at SS) counts into the port's
# budget against the apb_pclk registers' scan enables, whose crossing bound
# takes no clock latency, and the first trial missed it by up to 123 ps.
# The 937.5 MHz part's flow keeps these paths, as its released layouts were
# made with them.
if {$sdc_mode eq "flow" && ($sdc_grade eq "1067" || $sdc_part eq "f60")} {
    set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers: at_mean_arrival
# adds the reference pin once the clock tree is built.

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]

# Normals stream, from the generator in the notch
set normals_in  [get_ports {s_axis_nrm_tdata[*] s_axis_nrm_tvalid}]
set normals_out [get_ports s_axis_nrm_tready]
set_input_delay  {*}$core_clock -max [expr {$normals_budget + $flow_input_margin}] $normals_in
set_input_delay  {*}$core_clock -min 0               $normals_in
set_output_delay {*}$core_clock -max $normals_budget $normals_out
set_output_delay {*}$core_clock -min 0               $normals_out

# Updated log-forwards, to the payoff engine
set stream_in  [get_ports m_axis_fwd_tready]
set stream_out [get_ports {m_axis_fwd_tdata[*] m_axis_fwd_tvalid m_axis_fwd_tlast}]
set_input_delay  {*}$core_clock -max [expr {$stream_budget + $flow_input_margin}] $stream_in
set_input_delay  {*}$core_clock -min 0              $stream_in
set_output_delay {*}$core_clock -max $stream_budget $stream_out
set_output_delay {*}$core_clock -min 0              $stream_out

# APB, on apb_pclk
set apb_in  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max [expr {$apb_budget + $flow_input_margin}] $apb_in
set_input_delay  {*}$apb_clock -min 0           $apb_in
set_output_delay {*}$apb_clock -max $apb_budget $apb_out
set_output_delay {*}$apb_clock -min 0           $apb_out

# Core reset and scan, on clk
set core_pins_in  [get_ports {rst_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_pins_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max [expr {$core_pin_budget + $flow_input_margin}] $core_pins_in
set_input_delay  {*}$core_clock -min 0                $core_pins_in
set_output_delay {*}$core_clock -max $core_pin_budget $core_pins_out
set_output_delay {*}$core_clock -min 0                $core_pins_out

# Scan enable, on apb_pclk as well
# scan_en drives the scan-enable pins of chain 0's apb_pclk registers, so a
# path from it to them is an apb_pclk path, which the hold false path
# between the clocks does not cover. Where scan_en is free, in the flow's
# mode and the shift mode, a minimum delay of 0 ps on apb_pclk, added to
# its delays on clk, times their hold, and the flow's hold repair sees it.
# Its setup to those pins stays timed from clk under the crossing bound
# below; setup from an apb_pclk launch is not constrained.
if {$sdc_mode ne "func"} {
    set_input_delay {*}$apb_clock -add_delay -min 0 [get_ports scan_en]
}

# Scan chain 0, on apb_pclk
# Chain 0 holds the apb_pclk registers, so its ends are timed on that clock.
set apb_pins_in  [get_ports {scan_in[0]}]
set apb_pins_out [get_ports {scan_out[0]}]
set_input_delay  {*}$apb_clock -max [expr {$apb_pin_budget + $flow_input_margin}] $apb_pins_in
set_input_delay  {*}$apb_clock -min 0               $apb_pins_in
set_output_delay {*}$apb_clock -max $apb_pin_budget $apb_pins_out
set_output_delay {*}$apb_clock -min 0               $apb_pins_out

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Every path between clk and apb_pclk ends on a two-flop synchronizer (the
# handshake toggles and the resets) or carries data that is held stable while
# a toggle crosses. Each is bounded to one core period without clock latency,
# so data reaches its register before the toggle leaves the synchronizer.

set crossing_bound $core_period

# Core to APB: acknowledge toggle, read data, error flag, core reset
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $crossing_bound
# Core to APB: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# APB to core: request toggle, address, write data, APB reset
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $crossing_bound
# APB to core: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# APB reset pin into the core's synchronizer: its 1.8 ns pin budget comes on top of the core period
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] -to [get_clocks clk] [expr {$apb_budget + $crossing_bound}]
