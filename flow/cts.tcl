# ---------------------------------------------------------------------------
# cts.tcl: SRAM clock pins held off the tree, hung on taps after
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers. Their clock pins are therefore disconnected before
# the tree is built. After it, each gets a tap buffer hung on the register
# tree at the node that brings its clock nearest the registers' mean
# arrival less the advance. The advance is set at the fast corner, where the
# SRAM inputs' hold binds: 65 ps there is about twice that at the slow
# corner, so the SRAM inputs need few delay cells. Where the RTL gates an
# SRAM clock pin (lmm_stepper_f60), the gate stands ahead of the pin's tap
# buffer, and the gate's clock input hangs on the tree.

set ::sram_clock_advance  65.0
set ::sram_tap_delay      20.0
set ::sram_distance_cost  0.2
set ::sram_tap_trials     8
set ::sram_tap_master     BUFx6f_ASAP7_75t_L
set ::sram_clock_pins     {}

# ---------------------------------------------------------------------------
# SRAM clock pins off the clock nets
# ---------------------------------------------------------------------------
# Each entry is the macro, its clock pin, the clock net it came from and its
# clock gate. A pin that a clock gate of the RTL drives (lmm_stepper_f60's
# power revision) keeps its gate: the gate's clock input comes off the clock
# net instead, and after the tree the gate stands ahead of the pin's tap
# buffer (specification, section 12.4). An ungated pin has no gate ("").

# The clock gate that drives a net, or ""
proc sram_clock_gate { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set gated_pins 0
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {clk$} $pin] || $net eq "NULL" } {
      continue
    }
    set gate [sram_clock_gate $net]
    if { $gate ne "" } {
      set clock_input [$gate findITerm CLK]
      set clock_net   [$clock_input getNet]
      if { $clock_net eq "NULL" } {
        utl::error FLW 964 "cts: the clock gate [$gate getName] of [$inst getName]/$pin has no clock"
      }
      lappend ::sram_clock_pins [list [$inst getName] $pin [$clock_net getName] [$gate getName]]
      $clock_input disconnect
      incr gated_pins
    } else {
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName] ""]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins], $gated_pins of them behind a clock gate"

# The part's configuration states how many SRAM clock pins its RTL gates
# (SRAM_CLOCK_GATES: 20 for lmm_stepper_f60, 0 elsewhere). A cell between
# a gate and its pin would leave the pin ungated here, with a tap of its
# own and an unbalanced gate.
set gates_expected 0
if { [info exists ::env(SRAM_CLOCK_GATES)] } {
  set gates_expected $::env(SRAM_CLOCK_GATES)
}
if { $gated_pins != $gates_expected } {
  utl::error FLW 965 "cts: $gated_pins SRAM clock pins behind a clock gate, $gates_expected expected (SRAM_CLOCK_GATES)"
}

# ---------------------------------------------------------------------------
# Helpers for the taps, used by the repair hook after the tree
# ---------------------------------------------------------------------------
proc clock_driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_ports [$bterm getName]]
  }
  return ""
}

# Nets of the tree below a net: through buffers and inverters only, or
# through clock gates too
proc clock_subtree { net through_gates } {
  set found [list $net]
  set index 0
  while { $index < [llength $found] } {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      set passes [regexp {^(BUF|INV|CKINV|HB)} $master_name]
      if { $through_gates && [string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK" } {
        set passes 1
      }
      if { $passes } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Arrival at a pin. With both corners loaded, the latest arrival is the slow
# corner's (late derate) and the earliest the fast corner's (early derate).
proc pin_arrival { pin corner } {
  if { $corner eq "slow" } {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# Mean arrival at the register clock pins of a tree
proc register_mean_arrival { nets corner } {
  set total 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![$inst isBlock] \
             && ![string match ICG* [[$inst getMaster] getName]] } {
        set total [expr {$total + [pin_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $corner]}]
        incr count
      }
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr {$total / $count}]
}

proc distance_um { box_a box_b } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])) / double($dbu)}]
}

# Tree nodes by their foreseen error: the driver's arrival, the tap's delay
# and the wire to the pin, against the target
proc ranked_nodes { nodes target pin_box } {
  set ranked {}
  foreach node $nodes {
    lassign $node net arrival box
    set foreseen [expr {$arrival + $::sram_tap_delay + $::sram_distance_cost * [distance_um $box $pin_box]}]
    lappend ranked [list $net [expr {abs($foreseen - $target)}]]
  }
  return [lsort -real -index 1 $ranked]
}

# Each tap tries the best foreseen nodes in turn and keeps the one whose
# measured arrival at the SRAM pin is nearest the target.
proc hang_sram_clocks { } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set index 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name gate_name
    set iterm   [[$block findInst $inst_name] findITerm $pin_name]
    set root    [$block findNet $net_name]
    set pin     [get_pins "$inst_name/$pin_name"]
    set mean    [register_mean_arrival [clock_subtree $root 1] fast]
    set target  [expr {$mean - $::sram_clock_advance}]
    set pin_box [$iterm getBBox]

    set nodes {}
    foreach net [clock_subtree $root 0] {
      set driver [clock_driver_pin $net]
      if { $driver ne "" } {
        lappend nodes [list $net [pin_arrival $driver fast] [[lindex [$net getITerms] 0] getBBox]]
      }
    }

    # The tap buffer drives the pin. Behind a clock gate it takes the
    # gate's output and the gate stands beside it, its clock input the one
    # hung on the tree; without a gate the tap's own input is.
    set tap     [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_tap_master] "sram_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "sram_clock_$index"]
    $tap setLocation [$pin_box xMin] [$pin_box yMin]
    $tap setPlacementStatus PLACED
    [$tap findITerm Y] connect $tap_net
    if { $gate_name ne "" } {
      set gate     [$block findInst $gate_name]
      set gate_net [[$gate findITerm GCLK] getNet]
      $iterm disconnect
      [$tap findITerm A] connect $gate_net
      $gate_net setSigType CLOCK
      $gate setLocation [$pin_box xMin] [$pin_box yMin]
      $gate setPlacementStatus PLACED
      set input [$gate findITerm CLK]
    } else {
      set input [$tap findITerm A]
    }
    $iterm connect $tap_net
    $tap_net setSigType CLOCK

    set best ""
    set best_error 1e30
    foreach candidate [lrange [ranked_nodes $nodes $target $pin_box] 0 [expr {$::sram_tap_trials - 1}]] {
      set node [lindex $candidate 0]
      if { [$input getNet] ne "NULL" } {
        $input disconnect
      }
      $input connect $node
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $pin fast] - $target)}]
      if { $error < $best_error } {
        set best_error $error
        set best $node
      }
    }
    $input disconnect
    $input connect $best
    incr index
  }
  global_connect
  estimate_parasitics -placement
}

# Arrival of each SRAM clock pin against its registers' mean, by corner
proc report_sram_clocks { } {
  set block [ord::get_db_block]
  puts "SRAM clock advance over the registers' mean arrival (ps):"
  puts [format "  %-28s %-6s %8s %8s" instance pin slow fast]
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set tree [clock_subtree [$block findNet $net_name] 1]
    set pin  [get_pins "$inst_name/$pin_name"]
    set row  {}
    foreach corner {slow fast} {
      lappend row [expr {[register_mean_arrival $tree $corner] - [pin_arrival $pin $corner]}]
    }
    puts [format "  %-28s %-6s %8.1f %8.1f" $inst_name $pin_name {*}$row]
  }
}
