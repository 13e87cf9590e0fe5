# ---------------------------------------------------------------------------
# vt_power.tcl: leakage and power of a routed database
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and
#   LAYOUT_ODB     a routed database
#   LAYOUT_SDC     the flow constraints
#   LAYOUT_SPEF    the SPEF that the extraction writes
#   REPORT_CORNER  SS, TT or FF
#   PLATFORM_DIR   the ASAP7 platform
# The flow loads the slow and fast libraries only, so the Vt recovery stage
# runs this script in a session of its own for the figures at TT. Clocks are
# propagated and the routed wires extracted. Power takes the default
# activity of the inputs, so it is an estimate. The macros' share comes from
# their typical-only Liberty views. Prints one line a figure, in the form
# "figure NAME VALUE UNIT", and exits 1 when an input or a figure is missing.

foreach name {LAYOUT_ODB LAYOUT_SDC LAYOUT_SPEF REPORT_CORNER PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set"
    exit 1
  }
}
set platform $::env(PLATFORM_DIR)
set corner   $::env(REPORT_CORNER)

# ---------------------------------------------------------------------------
# Libraries of one corner, database, constraints, parasitics
# ---------------------------------------------------------------------------
# The dated 2025 view of the RVT FF cells is left out, as in the other
# report scripts.
set libraries 0
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*] {
      read_liberty $library
      incr libraries
    }
  }
}
if { $libraries != 15 } {
  puts "Error: $libraries cell libraries found for corner $corner, 15 expected"
  exit 1
}
# Macro masters of the part: LAYOUT_MACROS, or those of lmm_stepper
set layout_macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] } {
  set layout_macros $::env(LAYOUT_MACROS)
}
foreach macro $layout_macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_ODB)

# As in the ECO: the port budgets take the built tree's arrivals.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
read_spef $::env(LAYOUT_SPEF)

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
puts "Power at $corner of [file tail $::env(LAYOUT_ODB)], default activity"
report_power -digits 3

# Groups of the design's power, each internal, switching, leakage and total
# in W: the design, then sequential, combinational, clock, macro and pad.
set power [sta::design_power [lindex [sta::scenes] 0]]
if { [llength $power] != 24 } {
  puts "Error: the power report has [llength $power] values, 24 expected"
  exit 1
}
set leakage_all   [lindex $power 2]
set leakage_macro [lindex $power 18]
set total_all     [lindex $power 3]

puts [format "figure leakage_all    %10.2f uW" [expr {1e6 * $leakage_all}]]
puts [format "figure leakage_cells  %10.2f uW" [expr {1e6 * ($leakage_all - $leakage_macro)}]]
puts [format "figure leakage_macros %10.2f uW" [expr {1e6 * $leakage_macro}]]
puts [format "figure power_total    %10.3f mW" [expr {1e3 * $total_all}]]
