# ---------------------------------------------------------------------------
# cts.tcl: SRAM clock pins held off the tree, hung on taps after
# ---------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from the registers. Their clock pins are therefore disconnected before
# the tree is built. After it, each gets a tap buffer hung on the register
# tree at the node whose arrival is nearest the registers' mean arrival less
# the advance. The advance is set at the fast corner, where the SRAM inputs'
# hold binds: 60 ps there (about twice that at the slow corner) leaves 50 ps
# after the legalizer moves the taps, so few delay cells are needed.

set ::sram_clock_advance  60.0
set ::sram_tap_delay      20.0
set ::sram_distance_cost  0.2
set ::sram_tap_tolerance  8.0
set ::sram_tap_rounds     4
set ::sram_tap_master     BUFx6f_ASAP7_75t_L
set ::sram_clock_pins     {}

# ---------------------------------------------------------------------------
# SRAM clock pins off the clock nets
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [regexp {clk$} $pin] && $net ne "NULL" } {
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"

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

# Tree node whose driver arrives nearest a time, ties broken by distance
proc nearest_node { nodes arrival_target pin_box } {
  set best ""
  set best_cost 1e30
  foreach node $nodes {
    lassign $node net arrival box
    set cost [expr {abs($arrival - $arrival_target) + $::sram_distance_cost * [distance_um $box $pin_box]}]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

proc hang_sram_clocks { } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Taps on the node that the estimate of the tap's delay points to
  set taps {}
  set index 0
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm   [[$block findInst $inst_name] findITerm $pin_name]
    set root    [$block findNet $net_name]
    set mean    [register_mean_arrival [clock_subtree $root 1] fast]
    set target  [expr {$mean - $::sram_clock_advance}]
    set pin_box [$iterm getBBox]

    set nodes {}
    foreach net [clock_subtree $root 0] {
      set driver [clock_driver_pin $net]
      if { $driver ne "" } {
        set driver_box [[lindex [$net getITerms] 0] getBBox]
        lappend nodes [list $net [pin_arrival $driver fast] $driver_box]
      }
    }
    set node [nearest_node $nodes [expr {$target - $::sram_tap_delay}] $pin_box]

    set tap     [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_tap_master] "sram_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "sram_clock_$index"]
    $tap setLocation [$pin_box xMin] [$pin_box yMin]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $node
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    $tap_net setSigType CLOCK
    lappend taps [list $tap $nodes $target $pin_box [get_pins "$inst_name/$pin_name"]]
    incr index
  }
  global_connect

  # Rounds of correction by the measured error; each tap keeps its best node
  set best_node  [dict create]
  set best_error [dict create]
  for { set round 0 } { $round < $::sram_tap_rounds } { incr round } {
    estimate_parasitics -placement
    set moved 0
    foreach tap_entry $taps {
      lassign $tap_entry tap nodes target pin_box pin
      set node  [[$tap findITerm A] getNet]
      set error [expr {[pin_arrival $pin fast] - $target}]
      if { ![dict exists $best_error $tap] || abs($error) < abs([dict get $best_error $tap]) } {
        dict set best_error $tap $error
        dict set best_node  $tap $node
      }
      if { abs($error) > $::sram_tap_tolerance } {
        set node_arrival [pin_arrival [clock_driver_pin $node] fast]
        set better [nearest_node $nodes [expr {$node_arrival - $error}] $pin_box]
        if { $better ne $node } {
          set input [$tap findITerm A]
          $input disconnect
          $input connect $better
          incr moved
        }
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  foreach tap_entry $taps {
    set tap   [lindex $tap_entry 0]
    set input [$tap findITerm A]
    if { [$input getNet] ne [dict get $best_node $tap] } {
      $input disconnect
      $input connect [dict get $best_node $tap]
    }
  }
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
