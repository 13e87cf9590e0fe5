# ---------------------------------------------------------------------------
# handoff_abstract.tcl: abstract, netlist and outline of the final layout
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and HANDOFF_ODB and
# HANDOFF_WORK set. Writes into HANDOFF_WORK the abstract as the tool makes
# it, the netlist without physical-only cells, the die outline and the
# ports, which the checks of the views read.

set work $::env(HANDOFF_WORK)
set design lmm_stepper

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Die outline, in um
# ---------------------------------------------------------------------------
set channel [open $work/outline.txt w]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  puts $channel "[expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
close $channel

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Name, direction, use and the count of cell pins on the port's net
set channel [open $work/ports.tsv w]
foreach port [$block getBTerms] {
  set net [$port getNet]
  set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  puts $channel "[$port getName]\t[$port getIoType]\t[$port getSigType]\t$pins"
}
close $channel

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Every layer that the block uses is blocked over the die, as in the flow's
# own abstract step. The notch is cut out afterwards (handoff_lef.tcl).
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# Taps, fill and decap have no signal pin and no function.
proc has_signal_pin { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

set physical_masters {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [has_signal_pin $master] } {
    incr kept
  } else {
    lappend physical_masters [$master getName]
  }
}
set physical_masters [lsort -unique $physical_masters]

write_verilog -remove_cells $physical_masters $work/$design.v

set channel [open $work/netlist.txt w]
puts $channel "instances $kept"
puts $channel "left_out $physical_masters"
close $channel
puts "handoff_abstract: $kept instances in the netlist, left out: $physical_masters"
