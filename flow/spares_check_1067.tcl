# ---------------------------------------------------------------------------
# spares_check_1067.tcl: clocks of the grade's spare flops after the tree
# ---------------------------------------------------------------------------
# Sourced by the grade's hook after the tree (flow/repair_1067.tcl). Each
# spare flop's clock is traced from its CLK pin up the drivers to the clk
# port, through buffers and inverters alone. A clock gate, any other cell,
# a net without driver or another port on the way fails the stage, so that
# every spare flop stands on an ungated leaf of clk.

source [file join [file dirname [info script]] spare_cells.tcl]

proc spares_check_fail { message } {
  utl::error FLW 961 "spares_check_1067: $message"
}

# Clock of each spare flop: from its CLK pin up the drivers to the clock
# port, through buffers and inverters alone. A clock gate, any other cell,
# a net without driver or another port on the way fails the stage.
proc clock_path_of { iterm clock_port } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr {[$bterm getName] eq $clock_port ? "ungated" : "port [$bterm getName]"}]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] || [$master isSequential] } {
      return "gated by [$inst getName]"
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      return "through [$inst getName] ([$master getName])"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return "through [$inst getName] with [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "deeper than 64 cells"
}

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_c[0-9]+_(.+)$} [$inst getName] -> member] && $member eq $::spare_flop_member } {
    lappend spare_flops $inst
  }
}
if { [llength $spare_flops] == 0 } {
  spares_check_fail "the design has no spare flop"
}
set ungated_flops 0
set flop_faults {}
set flop_leaves [dict create]
foreach inst $spare_flops {
  set clock_iterm [$inst findITerm $::spare_flop_clock]
  set path [clock_path_of $clock_iterm clk]
  if { $path eq "ungated" } {
    incr ungated_flops
    dict incr flop_leaves [[$clock_iterm getNet] getName]
  } else {
    lappend flop_faults "[$inst getName]: $path"
  }
}
if { [llength $flop_faults] > 0 } {
  spares_check_fail "[llength $flop_faults] spare flops are not on an ungated leaf of clk: [lrange $flop_faults 0 4]"
}
puts "spares_check_1067: [llength $spare_flops] spare flops, $ungated_flops on [dict size $flop_leaves] ungated leaves of clk"
