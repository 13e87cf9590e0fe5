# ---------------------------------------------------------------------------
# layout_figures.tcl: size figures of a final database
# ---------------------------------------------------------------------------
# Run by the layout tool on LAYOUT_ODB. Prints one line each:
#   cells      standard cells that are not fill, decap or tap cells
#   spares     instances named spare*
#   area_um2   area of those cells
#   wire_um    routed signal and clock wire, the sum of each net's wire
# The functional ECO and the from-scratch reference of the same RTL are
# compared by these figures. The script fails on a database without
# routed wires.

if { ![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)] } {
  puts "layout_figures: FAIL: LAYOUT_ODB is not set or not readable"
  exit 1
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set cells 0
set spares 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP|TAP)} [$master getName]] || [$master isBlock] } {
    continue
  }
  incr cells
  if { [string match spare* [$inst getName]] } {
    incr spares
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set wire 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set net_wire [$net getWire]
  if { $net_wire eq "NULL" } {
    continue
  }
  incr wire [$net_wire getLength]
}
if { $wire == 0 } {
  puts "layout_figures: FAIL: $::env(LAYOUT_ODB) has no routed wire"
  exit 1
}
puts [format "cells %d" $cells]
puts [format "spares %d" $spares]
puts [format "area_um2 %.1f" $area]
puts [format "wire_um %.0f" [expr {double($wire) / $units}]]
