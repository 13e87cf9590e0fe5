# ---------------------------------------------------------------------------
# hold_cells.tcl: hold cells by load, and SRAM input hold slack
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/hold_cells.tcl, with
#   LAYOUT_DEF    DEF of a stage after the clock tree
#   LAYOUT_SDC    the flow constraints
#   LAYOUT_SPEF   the stage's SPEF; empty for estimates from placement
#   PLATFORM_DIR  the ASAP7 platform
# Hold cells are the instances that the timing repair names hold<N>. Each
# must be a buffer, inverter or delay cell on a data net, off the clock tree.
# The scan_en tree is data too: its port has a budget, and hold repair at the
# SE pins may delay a branch of it, so such cells are counted apart. A cell counts against a load when it lies on the
# repeater chain that drives the load's pin: SRAM inputs by macro, D pins of
# pass-through registers (driven through repeaters alone from another
# register's output), scan inputs, and the rest. Hold slack is timed at FF,
# where hold binds. Prints PASS or FAIL for each check and exits 1 on any
# failure, or when an input is missing.

set platform $::env(PLATFORM_DIR)
set corner   FF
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

# ---------------------------------------------------------------------------
# Names and targets
# ---------------------------------------------------------------------------
set hold_name     {^hold[0-9]+$}
set sram_hold_min 0.0

# ---------------------------------------------------------------------------
# Libraries of the fast corner, layout, parasitics and constraints
# ---------------------------------------------------------------------------
# The dated 2025 view of the RVT FF cells is left out, as in the flow.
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
set block [ord::get_db_block]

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
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
load_parasitics $spef

puts "Hold cells of [file tail $::env(LAYOUT_DEF)], timed at $corner"
if { $spef ne "" } {
  puts "  parasitics: [file tail $spef]"
} else {
  puts "  parasitics: estimated from placement, no SPEF"
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]
puts "  constraints: [file tail $::env(LAYOUT_SDC)] in mode $mode, tree built, clocks propagated"

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Repeaters driving a pin, nearest first, what drives the chain (register,
# macro, port, logic or none) and the driving instance
proc driver_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return [list $chain none ""]
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [list $chain port ""]
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      return [list $chain register $inst]
    }
    if { [[$inst getMaster] isBlock] } {
      return [list $chain macro $inst]
    }
    if { ![is_repeater $inst] } {
      return [list $chain logic $inst]
    }
    lappend chain $inst
    set input [repeater_input $inst]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return [list $chain none ""]
}

# Nets below a port through repeaters, and through clock gates if asked
proc port_tree { port_name through_gates } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    return {}
  }
  set nets [list [$port getNet]]
  set index 0
  while { $index < [llength $nets] } {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set through [is_repeater $inst]
      if { $through_gates && [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set through 1
      }
      if { !$through } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Clock and scan_en trees
# ---------------------------------------------------------------------------
array set clock_net {}
set tree_repeaters 0
foreach clock [all_clocks] {
  foreach net [port_tree [get_name $clock] 1] {
    set clock_net([$net getName]) 1
    set driver [driver_of $net]
    if { ![string match "*dbBTerm*" $driver] && $driver ne "NULL" && [is_repeater [$driver getInst]] } {
      incr tree_repeaters
    }
  }
}
array set scan_enable_net {}
foreach net [port_tree scan_en 0] {
  set scan_enable_net([$net getName]) 1
}
check clock_tree [expr {$tree_repeaters > 0}] "$tree_repeaters buffers and inverters in the clock trees"

# Hold repair follows the tree, so a layout without one has no hold cells yet
if { $failures > 0 } {
  finish
}

# ---------------------------------------------------------------------------
# Hold cells
# ---------------------------------------------------------------------------
array set is_hold {}
array set masters {}
set hold_faults {}
set scan_enable_holds 0
foreach inst [$block getInsts] {
  if { ![regexp $hold_name [$inst getName]] } {
    continue
  }
  set is_hold([$inst getName]) 1
  set master [[$inst getMaster] getName]
  incr masters($master)
  if { ![is_repeater $inst] } {
    lappend hold_faults "[$inst getName] is $master"
    continue
  }
  set input [repeater_input $inst]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    lappend hold_faults "[$inst getName] has no input net"
    continue
  }
  set net_name [[$input getNet] getName]
  if { [info exists clock_net($net_name)] || [[$input getNet] getSigType] eq "CLOCK" } {
    lappend hold_faults "[$inst getName] on clock net $net_name"
  }
  if { [info exists scan_enable_net($net_name)] } {
    incr scan_enable_holds
  }
}
set hold_total [array size is_hold]
set mix {}
foreach master [lsort [array names masters]] {
  lappend mix "$masters($master) $master"
}
check hold_identity [expr {[llength $hold_faults] == 0}] \
  "$hold_total hold cells ([join $mix {, }]), $scan_enable_holds on the scan_en tree, [llength $hold_faults] not buffers on data nets [lrange $hold_faults 0 3]"

# Hold cells on the chain driving a pin
proc hold_cells_on { iterm } {
  set found {}
  foreach inst [lindex [driver_chain $iterm] 0] {
    if { [info exists ::is_hold([$inst getName])] } {
      lappend found [$inst getName]
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Hold cells at SRAM inputs, with their hold slack
# ---------------------------------------------------------------------------
array set counted {}
set sram_union {}
set sram_rows {}
set worst_slack 1e30
set worst_pin ""
set timed_pins 0
set input_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set cells {}
  set macro_worst 1e30
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] || [regexp {clk$} $pin_name] || [$iterm getNet] eq "NULL" } {
      continue
    }
    incr input_pins
    set cells [concat $cells [hold_cells_on $iterm]]
    set pin   [get_pins "[$inst getName]/$pin_name"]
    set slack [get_property $pin slack_min]
    if { $slack eq "" || $slack > 1e20 } {
      continue
    }
    incr timed_pins
    set macro_worst [expr {min($macro_worst, $slack)}]
    if { $slack < $worst_slack } {
      set worst_slack $slack
      set worst_pin   [get_full_name $pin]
    }
  }
  set cells [lsort -unique $cells]
  set sram_union [concat $sram_union $cells]
  lappend sram_rows [list [get_full_name [get_cells [$inst getName]]] [llength $cells] $macro_worst]
}
set sram_union [lsort -unique $sram_union]
foreach name $sram_union {
  set counted($name) 1
}

# ---------------------------------------------------------------------------
# Pass-through registers and scan inputs
# ---------------------------------------------------------------------------
set pass_registers 0
set pass_repaired  0
set pass_union {}
set scan_union {}
foreach inst [$block getInsts] {
  if { ![is_register $inst] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data eq "NULL" || [$data getNet] eq "NULL" } {
    set source {{} none ""}
  } else {
    set source [driver_chain $data]
  }
  # A register fed back from its own output is no pipeline stage
  if { [lindex $source 1] eq "register" && [lindex $source 2] ne $inst } {
    incr pass_registers
    set cells [hold_cells_on $data]
    if { [llength $cells] > 0 } {
      incr pass_repaired
      set pass_union [concat $pass_union $cells]
    }
  }
  set scan [$inst findITerm SI]
  if { $scan ne "NULL" && [$scan getNet] ne "NULL" } {
    set scan_union [concat $scan_union [hold_cells_on $scan]]
  }
}
set pass_union [lsort -unique $pass_union]
set scan_union [lsort -unique $scan_union]
foreach name [concat $pass_union $scan_union] {
  set counted($name) 1
}
set elsewhere [expr {$hold_total - [array size counted]}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "  %-44s %6s %12s" "load" cells "hold (ps)"]
foreach row $sram_rows {
  lassign $row name count slack
  puts [format "  %-44s %6d %12s" $name $count [expr {$slack > 1e20 ? "untimed" : [format %.1f $slack]}]]
}
puts [format "  %-44s %6d" "SRAM inputs, all macros" [llength $sram_union]]
puts [format "  %-44s %6d" "pass-through registers ($pass_repaired of $pass_registers)" [llength $pass_union]]
puts [format "  %-44s %6d" "scan inputs (SI)" [llength $scan_union]]
puts [format "  %-44s %6d" "other loads" $elsewhere]
puts [format "  %-44s %6d" "total" $hold_total]
puts "  A cell on chains to loads of two kinds counts in each; other loads holds the rest."

# No cell of that name after the tree means the repair names them otherwise
check hold_count [expr {$hold_total > 0 && $elsewhere >= 0}] \
  "$hold_total hold cells: [llength $sram_union] on SRAM inputs, [llength $pass_union] on $pass_repaired of $pass_registers pass-through registers, [llength $scan_union] on scan inputs, $elsewhere elsewhere"
check sram_hold [expr {$timed_pins > 0 && $worst_slack >= $sram_hold_min}] \
  [format "worst hold slack at %d timed of %d SRAM input pins %.1f ps at %s (%s), at least %.1f ps" \
     $timed_pins $input_pins [expr {$timed_pins > 0 ? $worst_slack : 0.0}] $corner $worst_pin $sram_hold_min]

finish
