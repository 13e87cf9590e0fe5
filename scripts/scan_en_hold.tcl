# ---------------------------------------------------------------------------
# scan_en_hold.tcl: hold from scan_en into the apb_pclk registers
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/scan_en_hold.tcl, with
#   LAYOUT_DEF     DEF of a stage after the clock tree
#   LAYOUT_SDC     the constraints; SDC_MODE names the mode (shift or flow,
#                  the modes in which scan_en is free)
#   LAYOUT_SPEF    the stage's SPEF; empty for estimates from placement
#   REPORT_CORNER  the corner, FF unless named
#   PLATFORM_DIR   the ASAP7 platform
#   LAYOUT_MACROS  the part's macro masters
# scan_en drives the scan-enable pins of chain 0's apb_pclk registers and
# the test enables of the apb_pclk clock gates. The constraints time the
# hold of those paths from an apb_pclk launch at the port (the hold false
# paths between the clocks cover the crossings alone). This report counts
# the apb_pclk endpoints that a hold path from scan_en reaches and gives
# their worst hold slack. It fails when no such endpoint is timed, when a
# slack is negative, or when an input is missing; it prints "0 failed" at
# its end when it passes.

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "FF"}]
set failures 0

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish { } {
  puts "$::failures failed"
  if { $::failures > 0 } {
    exit 1
  }
  exit 0
}

if { [lsearch {SS TT FF} $corner] < 0 } {
  check corner 0 "REPORT_CORNER '$corner' is none of SS, TT, FF"
  finish
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]
if { [lsearch {shift flow} $mode] < 0 } {
  check mode 0 "SDC_MODE '$mode' is neither shift nor flow: scan_en is held in func"
  finish
}

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics of one corner
# ---------------------------------------------------------------------------
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*] {
      read_liberty $library
    }
  }
}
# Macro masters of the part: LAYOUT_MACROS, or those of lmm_stepper
set layout_macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] } {
  set layout_macros $::env(LAYOUT_MACROS)
}
foreach macro $layout_macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $layout_macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# The SDC's set_load is timed rightly only with parasitics read after it,
# so they are read or estimated again once the constraints stand.
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
if { $spef ne "" && ![file readable $spef] } {
  check parasitics 0 "LAYOUT_SPEF $spef is not there"
  finish
}
proc load_parasitics { spef } {
  if { $spef ne "" } {
    read_spef $spef
  } else {
    source [file dirname [info script]]/../flow/parasitics.tcl
    estimate_parasitics -placement
  }
}
load_parasitics $spef
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
load_parasitics $spef

puts "scan_en hold into apb_pclk of [file tail $::env(LAYOUT_DEF)] at $corner"
if { $spef ne "" } {
  puts "  parasitics: [file tail $spef]"
} else {
  puts "  parasitics: estimated from placement, no SPEF"
}
puts "  constraints: [file tail $::env(LAYOUT_SDC)] in mode $mode, tree built, clocks propagated"

# ---------------------------------------------------------------------------
# Hold paths from scan_en captured by apb_pclk, one for each endpoint
# ---------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -to [get_clocks apb_pclk] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoints 0
set worst 1e30
set worst_pin ""
set negative 0
set kinds [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if { ![string is double -strict $slack] } {
    check slack_read 0 "a path's slack '$slack' is no number"
    finish
  }
  set end_pin [get_property $path endpoint]
  set pin [get_full_name $end_pin]
  incr endpoints
  # Endpoints by cell kind and pin: scan flops (SDF*) and clock gates (ICG*)
  set master [get_property [get_cells -of_objects $end_pin] ref_name]
  set kind "[string range $master 0 2]*/[get_property $end_pin lib_pin_name]"
  dict incr kinds $kind
  if { $slack < $worst } {
    set worst $slack
    set worst_pin $pin
  }
  if { $slack < 0 } {
    incr negative
  }
}
check endpoints_timed [expr {$endpoints > 0}] "$endpoints apb_pclk endpoints timed for hold from scan_en in mode $mode"
if { $endpoints > 0 } {
  puts [format "  endpoints by pin: %s" [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]]
  check scan_en_hold [expr {$negative == 0}] \
    [format "worst hold slack %.1f ps at %s (%s), %d negative" $worst $corner $worst_pin $negative]
  report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks apb_pclk] -format full_clock_expanded
}
finish
