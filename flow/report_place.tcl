# ---------------------------------------------------------------------------
# report_place.tcl: timing and power of the placed design
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and LAYOUT_ODB, LAYOUT_SDC,
# REPORT_CORNER (SS or TT) and PLATFORM_DIR set. Clocks are ideal before
# the tree; wires are estimated from placement. Power takes the default
# activity of the inputs, so it is an estimate. The macros' share comes from
# their typical-only Liberty views at that activity; the specification's
# 12.4 mW for them at full rate is the figure that the grid is sized for.

set platform $::env(PLATFORM_DIR)
set corner   $::env(REPORT_CORNER)

# Libraries of one corner; the dated 2025 view of the RVT FF cells is left out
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

read_db  $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source [file dirname [info script]]/parasitics.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
puts "Corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "\nTen worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\nWorst setup path of each group"
report_checks -path_delay max -group_path_count 1 -format full -fields {fanout cap slew} -digits 1

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
puts "\nPower at $corner, default activity"
report_power -digits 3
