# ---------------------------------------------------------------------------
# place_classes.tcl: setup slack of a placed design by path class
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and
#   LAYOUT_ODB      a placed database
#   LAYOUT_SDC      the flow constraints
#   LAYOUT_MACROS   the part's macro masters
#   REPORT_CORNER   SS (default) or TT
#   CLASS_PATHS     endpoints read, worst first (default 60000)
#   PLATFORM_DIR    the ASAP7 platform
# Clocks are ideal and wires estimated from placement, as in the flow before
# the tree. Each endpoint's worst path falls in one class: from or to a
# loading or state macro, a port, or the units at its two ends (the first
# level below the top's u_stepper). A path between two units is a travel
# path; paths into SI pins are scan links. The table gives each class's endpoints read, worst slack and
# failing endpoints, worst first, then the worst path of each class that
# fails by more than 5% of the core period. Exits 1 on a missing input.

foreach name {LAYOUT_ODB LAYOUT_SDC LAYOUT_MACROS PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set corner   SS
if { [info exists ::env(REPORT_CORNER)] } {
  set corner $::env(REPORT_CORNER)
}
set path_count 60000
if { [info exists ::env(CLASS_PATHS)] } {
  set path_count $::env(CLASS_PATHS)
}

# ---------------------------------------------------------------------------
# Libraries of one corner, database, constraints, parasitics
# ---------------------------------------------------------------------------
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro $::env(LAYOUT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db  $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source [file dirname [info script]]/../flow/parasitics.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# The loading macro is the part's first master, the state macro its second.
set loading_master [lindex $::env(LAYOUT_MACROS) 0]
set state_master   [lindex $::env(LAYOUT_MACROS) 1]

# Unit of a pin or port: a macro, or the instance path's level below
# u_stepper
proc pin_unit { name } {
  if { [string first / $name] < 0 } {
    return port
  }
  set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if { $master eq $::loading_master } {
    return "loading macro"
  }
  if { $master eq $::state_master } {
    return "state macro"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set parts [split $inst .]
  if { [lindex $parts 0] eq "u_stepper" && [llength $parts] > 2 } {
    return [lindex $parts 1]
  }
  return top
}

proc path_class { start end } {
  set from [pin_unit $start]
  set to   [pin_unit $end]
  foreach side [list $from $to] label {from to} {
    if { [string match "* macro" $side] } {
      return "$label $side"
    }
  }
  if { [string match */SI $end] } {
    return "scan links"
  }
  if { $start eq "scan_en" } {
    return "port: scan_en to the scan and test enables"
  }
  if { $from eq "port" || $to eq "port" } {
    return "port: $from to $to"
  }
  if { $from eq $to } {
    return "in $from"
  }
  return "travel: $from to $to"
}

set period [get_property [get_clocks clk] period]
set fail_limit [expr {-0.05 * $period}]

set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
array set class_count {}
array set class_worst {}
array set class_fail {}
array set class_path {}
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set class [path_class $start $end]
  if { ![info exists class_count($class)] } {
    set class_count($class) 0
    set class_fail($class) 0
    set class_worst($class) $slack
    set class_path($class) [list $start $end]
  }
  incr class_count($class)
  if { $slack < 0 } {
    incr class_fail($class)
  }
  if { $slack < $class_worst($class) } {
    set class_worst($class) $slack
    set class_path($class) [list $start $end]
  }
}

set rows {}
foreach class [array names class_count] {
  lappend rows [list $class $class_worst($class) $class_count($class) $class_fail($class)]
}
set rows [lsort -real -index 1 $rows]

puts [format "Setup at %s, clk period %.1f ps, %d endpoints read, worst first" $corner $period [llength $ends]]
puts [format "%-52s %10s %9s %9s" class "worst_ps" endpoints failing]
foreach row $rows {
  lassign $row class worst count failing
  puts [format "%-52s %10.1f %9d %9d" $class $worst $count $failing]
}

# Paths from each macro kind's outputs and into its inputs, whichever
# endpoint class they fall in
puts "\nWorst setup slack through the macros' pins"
foreach kind {loading state} master [list $loading_master $state_master] {
  set macro_cells [get_cells -hierarchical -quiet -filter "ref_name == $master" *]
  if { [llength $macro_cells] == 0 } {
    continue
  }
  set outputs [get_pins -quiet -of_objects $macro_cells -filter "direction == output"]
  set inputs  [get_pins -quiet -of_objects $macro_cells -filter "direction == input"]
  foreach side {from to} pins [list $outputs $inputs] {
    set paths [find_timing_paths -path_delay max -$side $pins -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $paths {
      puts [format "%-52s %10.1f" "$side $kind macro pins" [get_property $path_end slack]]
    }
  }
}

# Worst path of each class beyond 5% of the period
proc pin_or_port { name } {
  if { [string first / $name] < 0 } {
    return [get_ports $name]
  }
  return [get_pins $name]
}

puts [format "\nClasses failing by more than 5%% of the period (%.1f ps)" $fail_limit]
foreach row $rows {
  lassign $row class worst count failing
  if { $worst >= $fail_limit } {
    continue
  }
  lassign $class_path($class) start end
  puts "\nClass $class"
  report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
    -format full -fields {fanout cap slew} -digits 1
}
