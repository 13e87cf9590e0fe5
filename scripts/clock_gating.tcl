# ---------------------------------------------------------------------------
# clock_gating.tcl: registers behind a clock gate, by clock domain
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/clock_gating.tcl, with
#   LAYOUT_DEF    DEF of any stage from placement on
#   PLATFORM_DIR  the ASAP7 platform
# Each register's clock pin is traced back through the tree's buffers and
# inverters and through clock gates (ICG, CLK to GCLK) to a clock port. A
# register is gated when one gate or more lies on that path. Macros are no
# registers and are left out. Prints PASS or FAIL for each check and exits 1
# on any failure, or when an input is missing. The target is that of the
# specification's design-for-test and clock gating section. The gates' test
# enables are held to scan_en by the layout check.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# Macro masters of the part: LAYOUT_MACROS, or those of lmm_stepper
set layout_macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] } {
  set layout_macros $::env(LAYOUT_MACROS)
}
foreach macro $layout_macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set failures 0

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set clock_ports  {clk apb_pclk}
set gated_target 90.0

# ---------------------------------------------------------------------------
# Clock path of a net, back to its port
# ---------------------------------------------------------------------------
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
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

# {port gates} of a clock net, or {"" fault} where the trace stops. Results
# are kept by net, so every tree node is walked once.
array set traced {}
proc clock_source { net } {
  if { $net eq "NULL" } {
    return [list "" "unconnected clock pin"]
  }
  set name [$net getName]
  if { [info exists ::traced($name)] } {
    return $::traced($name)
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    set result [list "" "net $name has no driver"]
  } elseif { [string match "*dbBTerm*" $driver] } {
    set result [list [$driver getName] 0]
  } else {
    set inst [$driver getInst]
    if { [is_gate $inst] && [[$driver getMTerm] getName] eq "GCLK" } {
      lassign [clock_source [[$inst findITerm CLK] getNet]] port gates
      set result [list $port [expr {$port eq "" ? $gates : $gates + 1}]]
    } elseif { [is_repeater $inst] } {
      set result [clock_source [[$inst findITerm A] getNet]]
    } else {
      set result [list "" "[$inst getName] ([[$inst getMaster] getName]) drives the clock"]
    }
  }
  set ::traced($name) $result
  return $result
}

# ---------------------------------------------------------------------------
# Registers and gates by domain
# ---------------------------------------------------------------------------
foreach port $clock_ports {
  set registers($port) 0
  set gated($port)     0
  set gates($port)     0
  set depth($port)     0
}
# Faults by cause, with the count of cells behind each
set faults [dict create]
proc fault { cause } {
  dict incr ::faults $cause
}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { ![$master isSequential] && ![is_gate $inst] } {
    continue
  }
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" } {
    fault "[$master getName] has no CLK pin"
    continue
  }
  lassign [clock_source [$pin getNet]] port count
  if { $port eq "" } {
    fault $count
    continue
  }
  if { [lsearch $clock_ports $port] < 0 } {
    fault "clocked from port $port"
    continue
  }
  if { [is_gate $inst] } {
    incr gates($port)
    continue
  }
  incr registers($port)
  if { $count > 0 } {
    incr gated($port)
  }
  set depth($port) [expr {max($depth($port), $count)}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "Clock gating of [file tail $::env(LAYOUT_DEF)], $macros macros left out"
puts [format "  %-10s %9s %9s %8s %7s %10s" domain registers gated share gates "in series"]
set total_registers 0
set total_gated     0
set total_gates     0
foreach port $clock_ports {
  set share [expr {$registers($port) > 0 ? 100.0 * $gated($port) / $registers($port) : 0.0}]
  puts [format "  %-10s %9d %9d %7.1f%% %7d %10d" $port $registers($port) $gated($port) $share $gates($port) $depth($port)]
  incr total_registers $registers($port)
  incr total_gated     $gated($port)
  incr total_gates     $gates($port)
}
set total_share [expr {$total_registers > 0 ? 100.0 * $total_gated / $total_registers : 0.0}]
puts [format "  %-10s %9d %9d %7.1f%% %7d" all $total_registers $total_gated $total_share $total_gates]

set causes {}
set untraced 0
dict for {cause count} $faults {
  lappend causes "$count where $cause"
  incr untraced $count
}
check clock_trace [expr {$untraced == 0 && $total_registers > 0}] \
  "$total_registers registers and $total_gates gates traced to [join $clock_ports { or }], $untraced cells untraced [lrange $causes 0 3]"
foreach port $clock_ports {
  check "registers_$port" [expr {$registers($port) > 0}] "$registers($port) registers on $port"
}
check gated_share [expr {$total_share >= $gated_target}] \
  [format "%.1f %% of %d registers behind a clock gate (%d gates), at least %.0f %%" \
     $total_share $total_registers $total_gates $gated_target]

puts "$failures failed"
if { $failures > 0 } {
  exit 1
}
