# ---------------------------------------------------------------------------
# slack_compare.tcl: the flow's setup or hold slack, per endpoint
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and
#   LAYOUT_ODB      routed database of the flow (6_final.odb)
#   PLATFORM_DIR    the ASAP7 platform
#   SLACK_TSV       output file
#   SLACK_SPEF      parasitics to read (the flow's 6_final.spef); empty or
#                   unset extracts the routed wires with the platform's rules,
#                   as the routed repair does
#   SLACK_COUNT     worst endpoints written (400)
#   SLACK_SDC       constraints file (constraints/lmm_stepper.sdc)
#   SLACK_SDC_MODE  constraints mode, func (default), flow or shift
#   SLACK_ORDER     sdc_first (the routed repair's order, default) or
#                   parasitics_first
#   SLACK_SCRIPT    optional Tcl file sourced after the constraints and the
#                   parasitics, for a trial setting (a derate, a margin)
#   SLACK_CHECK     setup (default): setup slack at SS; hold: hold slack at
#                   FF
#   SLACK_SDC_GRADE constraints grade, 1067 (default) or 937
#   SLACK_MACROS    macro libraries read (fakeram_256x128 fakeregfile_128x64)
#   SLACK_TERMS     optional second output: the terms of each written
#                   endpoint's slack, in ps: the launch register's clock
#                   arrival (rise, early for hold, late for setup; empty
#                   for a port), the data arrival, the capture clock
#                   arrival, the clock reconvergence credit and the
#                   library's check time
# The timing is the flow's own view of the sign-off mode: the SS libraries
# (FF for hold) as the flow reads them, the constraints in the functional
# mode of the 1,066.7 MHz grade with the built tree, propagated clocks.
# Output columns: endpoint pin, slack in ps, check, start point. Exits 1 on
# a missing input, on a macro without its library, on a loaded driver
# without parasitics and on an empty path list.

proc stop { message } {
  puts "Error: slack_compare: $message"
  exit 1
}

foreach name {LAYOUT_ODB PLATFORM_DIR SLACK_TSV} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
if { ![file exists $::env(LAYOUT_ODB)] } {
  stop "no database $::env(LAYOUT_ODB)"
}

set platform $::env(PLATFORM_DIR)
set count    400
if { [info exists ::env(SLACK_COUNT)] && $::env(SLACK_COUNT) ne "" } {
  set count $::env(SLACK_COUNT)
}
if { ![string is integer -strict $count] || $count < 1 } {
  stop "SLACK_COUNT is no positive integer: $count"
}

# ---------------------------------------------------------------------------
# Check and corner
# ---------------------------------------------------------------------------
# Setup is read at SS, as the repairs' slow corner; hold at FF, their fast
# corner.
set slack_check setup
if { [info exists ::env(SLACK_CHECK)] && $::env(SLACK_CHECK) ne "" } {
  set slack_check $::env(SLACK_CHECK)
}
switch -- $slack_check {
  setup {
    set corner     SS
    set path_delay max
  }
  hold {
    set corner     FF
    set path_delay min
  }
  default {
    stop "SLACK_CHECK is neither setup nor hold: $slack_check"
  }
}

# ---------------------------------------------------------------------------
# Libraries at SS or FF
# ---------------------------------------------------------------------------
# The flow's selection: the dated 2025 view of the RVT cells is left out.
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*]
    if { [llength $found] != 1 } {
      stop "expected one $group $flavor $corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
set macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(SLACK_MACROS)] && $::env(SLACK_MACROS) ne "" } {
  set macros $::env(SLACK_MACROS)
}
foreach macro $macros {
  if { ![file exists $platform/lib/NLDM/$macro.lib] } {
    stop "no library of macro $macro"
  }
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_ODB)

# Every macro of the layout must have its timing view, or its pins would
# stand untimed: the derivative's macros are others than the grade's.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [get_lib_cells -quiet [$master getName]] eq "" } {
    stop "macro [$inst getName] ([$master getName]) has no library; set SLACK_MACROS"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
source [file dirname [file normalize [info script]]]/../flow/parasitics.tcl

proc load_parasitics {} {
  if { [info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne "" } {
    if { ![file exists $::env(SLACK_SPEF)] } {
      stop "no parasitics $::env(SLACK_SPEF)"
    }
    read_spef $::env(SLACK_SPEF)
    puts "parasitics: $::env(SLACK_SPEF)"
  } else {
    set spef [file rootname $::env(SLACK_TSV)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted, $spef"
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose on the parasitics loaded when they are read.
# The routed repair reads them before its extraction (sdc_first);
# parasitics_first reads them on the extracted tree.
set order sdc_first
if { [info exists ::env(SLACK_ORDER)] && $::env(SLACK_ORDER) ne "" } {
  set order $::env(SLACK_ORDER)
}
if { $order ni {sdc_first parasitics_first} } {
  stop "SLACK_ORDER is neither sdc_first nor parasitics_first: $order"
}
puts "order: $order"

if { $order eq "parasitics_first" } {
  load_parasitics
}

# ---------------------------------------------------------------------------
# Constraints: functional mode of the grade, after the tree
# ---------------------------------------------------------------------------
# The routed repair reads the flow mode (scan_en free); SLACK_SDC_MODE=flow
# gives its view.
set sdc_mode func
if { [info exists ::env(SLACK_SDC_MODE)] && $::env(SLACK_SDC_MODE) ne "" } {
  set sdc_mode $::env(SLACK_SDC_MODE)
}
set sdc_grade 1067
if { [info exists ::env(SLACK_SDC_GRADE)] && $::env(SLACK_SDC_GRADE) ne "" } {
  set sdc_grade $::env(SLACK_SDC_GRADE)
}
puts "mode: $sdc_mode"
set ::clock_tree_built 1
set constraints [file dirname [file normalize [info script]]]/../constraints/lmm_stepper.sdc
if { [info exists ::env(SLACK_SDC)] && $::env(SLACK_SDC) ne "" } {
  set constraints $::env(SLACK_SDC)
}
if { ![file exists $constraints] } {
  stop "no constraints $constraints"
}
source $constraints
set_propagated_clock [all_clocks]

if { $order eq "sdc_first" } {
  load_parasitics
}

# Every driver with a load must carry parasitics, or its wires would time
# as ideal. Drivers without a load (unused adder outputs) carry none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  stop "cannot read the parasitic annotation report"
}
set loaded_bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    stop "unannotated driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    puts "unannotated driver with a load: $name"
    incr loaded_bare
  }
}
puts "drivers without parasitics: $unannotated, partly: $partial, with a load: $loaded_bare"
if { $loaded_bare + $partial > 0 } {
  stop "$loaded_bare drivers with a load and $partial partly without parasitics"
}

# ---------------------------------------------------------------------------
# Trial setting
# ---------------------------------------------------------------------------
if { [info exists ::env(SLACK_SCRIPT)] && $::env(SLACK_SCRIPT) ne "" } {
  if { ![file exists $::env(SLACK_SCRIPT)] } {
    stop "no trial script $::env(SLACK_SCRIPT)"
  }
  source $::env(SLACK_SCRIPT)
  puts "trial setting: $::env(SLACK_SCRIPT)"
}

# ---------------------------------------------------------------------------
# Worst setup or hold endpoints
# ---------------------------------------------------------------------------
# One path per endpoint and up to count in each path group; the list is then
# sorted over the groups and cut to count.
set ends [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if { [llength $ends] == 0 } {
  stop "no $slack_check path"
}

# Clock arrival at the register that launches from a start pin, in ps, or
# empty for a port. Pin properties are in the libraries' unit, ps.
proc launch_clock { start } {
  if { [$start is_top_level_port] } {
    return ""
  }
  set side [expr {$::path_delay eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if { [get_property $pin is_register_clock] } {
      return [format %.3f [get_property $pin $side]]
    }
  }
  return ""
}

# Path ends give times in s
proc ps { seconds } {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set rows {}
foreach end $ends {
  set pin   [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [get_property $end startpoint]]
  set terms {}
  if { [info exists ::env(SLACK_TERMS)] && $::env(SLACK_TERMS) ne "" } {
    set terms [list [launch_clock [get_property $end startpoint]] [ps [$end data_arrival_time]] \
                 [ps [$end target_clk_arrival]] [ps [$end check_crpr]] [ps [$end margin]]]
  }
  lappend rows [list $pin $slack [$end check_role] $start $terms]
}
set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]

set out [open $::env(SLACK_TSV) w]
puts $out "endpoint\tslack_ps\tcheck\tstartpoint"
foreach row $rows {
  lassign $row pin slack check start
  puts $out [format "%s\t%.3f\t%s\t%s" $pin $slack $check $start]
}
close $out

if { [info exists ::env(SLACK_TERMS)] && $::env(SLACK_TERMS) ne "" } {
  set out [open $::env(SLACK_TERMS) w]
  puts $out "endpoint\tslack_ps\tlaunch_clock_ps\tdata_arrival_ps\tcapture_clock_ps\tcrpr_ps\tcheck_time_ps"
  foreach row $rows {
    lassign $row pin slack check start terms
    puts $out [join [concat [list $pin [format %.3f $slack]] $terms] "\t"]
  }
  close $out
  puts "slack terms written to $::env(SLACK_TERMS)"
}

puts "worst $slack_check slack: [format %.3f [lindex $rows 0 1]] ps at [lindex $rows 0 0]"
puts "endpoints written: [llength $rows] to $::env(SLACK_TSV)"
