# ---------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of lmm_stepper on ASAP7 at SS
# ---------------------------------------------------------------------------
# Run from the repository root:
#   gatesyn tools/synth.tcl FILE_LIST OUT_DIR [full|trial]
# FILE_LIST holds the RTL in compile order, one path a line. A full run writes
# the netlist, the flow's SDC, the equivalence stages and hints; a trial run
# writes the reports alone. The environment may name another part:
# SYNTH_TOP its top module (lmm_stepper by default), SYNTH_MACROS its macro
# masters (fakeram_256x128 fakeregfile_128x64), and SYNTH_UNIT_LEVEL the
# level of the instance path that names a unit in the reports (0).

lassign $argv file_list out_dir run_kind
if {$run_kind eq ""} {
    set run_kind full
}
set top        lmm_stepper
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}
set macros     {fakeram_256x128 fakeregfile_128x64}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
set unit_level 0
if {[info exists ::env(SYNTH_UNIT_LEVEL)]} {
    set unit_level $::env(SYNTH_UNIT_LEVEL)
}
set sdc_file   constraints/lmm_stepper.sdc
set report_dir $out_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# SS corner (0.63 V, 100 C), where setup is signed off. RVT is read first: it
# sets the units, and it alone gives the flip-flops and the clock gates.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Macros, typical view only
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Wires, as the flow estimates them
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Cells that the platform bars for pin access
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Scan flops: the scan step swaps each DFFHQN for its SDFH twin after the floorplan
set_dont_use {SDF*}

# Flip-flops without a scan twin: DFFHQx4, falling edge, asynchronous set and reset, latches
set_dont_use {DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Flip-flops and clock gates of the other thresholds
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}

# Ties of the first threshold
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $list_channel

read_rtl -top $top {*}$sources
set_reset_inputs {rst_n apb_presetn}

# Registers pair by name with the RTL, and none is dropped as constant or equal,
# because sign-off's RTL check follows registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart as modules, so the reports count cells and flops by unit;
# logic is still optimised across their borders.
set_keep_hierarchy -all -across

set_thread_count 4

# Layout loses time that the estimate does not see, so paths between registers
# are built with 10% more late derate than the constraints give. At 5% the
# first placement missed the clock by 10 ps on the drift-weight unit's adders.
set_layout_estimate -figures {derate 0.10}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Register enables become ICG cells. Synthesis ties their SE pin low; the scan
# step connects it to scan_en.

set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set sdc_mode flow
read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

if {$run_kind eq "full"} {
    synthesize -stages $out_dir/hints
} else {
    synthesize
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                 > $report_dir/results.txt
report_estimate -path_count 4  > $report_dir/estimate.txt
report_checks -path_count 20   > $report_dir/paths.txt
report_checks -path_count 200 -format end > $report_dir/endpoints.txt
report_cell_usage              > $report_dir/cell_usage.txt
report_self_check              > $report_dir/self_check.txt

# Cells, flops, clock gates, macros and area by unit: the first level of the
# instance path below the wrapper's levels
set units {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    if {[llength $path] > $unit_level + 1} {
        set unit [lindex $path $unit_level]
    } else {
        set unit $top
    }
    if {$unit ni $units} {
        lappend units $unit
        foreach field {cells flops gates macros area} {
            set count($unit,$field) 0
        }
    }
    set kind [get_property $cell ref_name]
    incr count($unit,cells)
    if {[string match DFF* $kind]} {
        incr count($unit,flops)
    }
    if {[string match ICG* $kind]} {
        incr count($unit,gates)
    }
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
    }
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}

set unit_channel [open $report_dir/units.tsv w]
puts $unit_channel [join {unit cells flops clock_gates macros area_um2} \t]
foreach unit [lsort $units] {
    set row [list $unit $count($unit,cells) $count($unit,flops) $count($unit,gates) $count($unit,macros)]
    lappend row [format %.1f $count($unit,area)]
    puts $unit_channel [join $row \t]
}
close $unit_channel

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

if {$run_kind eq "full"} {
    write_netlist -flat -paths $out_dir/$top.v
    write_hints $out_dir/hints

    # Constraints for the flow, with indexes below 0 spelled as in the netlist
    set sdc_channel [open $sdc_file r]
    set sdc_text [netlist_names [read $sdc_channel]]
    close $sdc_channel
    set flow_channel [open $out_dir/$top.sdc w]
    puts $flow_channel "# Written by synthesis from $sdc_file; sdc_mode defaults to flow."
    puts -nonewline $flow_channel $sdc_text
    close $flow_channel
}
