# ---------------------------------------------------------------------------
# eqcheck_layout.tcl: netlist of a layout database for eqcheck
# ---------------------------------------------------------------------------
# Run by laypnr: LAYOUT_ODB=FILE NETLIST_OUT=FILE laypnr -exit eqcheck_layout.tcl
# Cells without a signal pin (taps, and fill on a routed database) have no
# function and no Liberty view, so they are left out of the netlist. The
# script stops on an open scan input, because eqcheck is run on stitched
# chains only.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells without a signal pin
# ---------------------------------------------------------------------------
proc has_signal_pin { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 1
    }
  }
  return 0
}

set physical_masters {}
set physical_count   0
set scan_flops       0
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![has_signal_pin $master] } {
    lappend physical_masters [$master getName]
    incr physical_count
    continue
  }

  # Scan inputs
  set scan_input [$inst findITerm SI]
  if { $scan_input ne "NULL" } {
    incr scan_flops
    if { [$scan_input getNet] eq "NULL" } {
      lappend open_scan_inputs [$inst getName]
    }
  }
}
set physical_masters [lsort -unique $physical_masters]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
if { $scan_flops == 0 } {
  puts stderr "eqcheck_layout: no scan flop in $::env(LAYOUT_ODB)"
  exit 1
}
if { [llength $open_scan_inputs] > 0 } {
  puts stderr "eqcheck_layout: [llength $open_scan_inputs] scan flops with an open SI, such as [lrange $open_scan_inputs 0 4]"
  exit 1
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
write_verilog -remove_cells $physical_masters $::env(NETLIST_OUT)
puts "eqcheck_layout: $scan_flops scan flops, SI pins all connected"
puts "eqcheck_layout: $physical_count cells of $physical_masters left out"
