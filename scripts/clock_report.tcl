# ---------------------------------------------------------------------------
# clock_report.tcl: insertion delay, skew, SRAM clock advance and slew
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/clock_report.tcl, with
#   LAYOUT_DEF     DEF of a stage after the clock tree
#   LAYOUT_SDC     the flow constraints
#   LAYOUT_SPEF    the stage's SPEF; empty for estimates from placement
#   REPORT_CORNER  SS, FF or TT, one corner a session
#   PLATFORM_DIR   the ASAP7 platform
# Arrivals are those of the rising clock edge at the clock pins, with
# propagated clocks: the late arrival at SS and the early one at FF, the
# sides on which setup and hold bind there. Every register counts, gated or
# not, and not only those on port paths; clock gates and macros are no
# registers. The SRAM advance is the registers' mean arrival less the SRAM
# clock pin's. Prints PASS or FAIL for each check and exits 1 on any
# failure, or when an input is missing. The least advance at FF is the
# design review's fix of DR-8.
# At TT the report gives each SRAM clock pin's rise slew, with the pin's
# last stage (its clock gate or tap buffer), and holds the worst to
# sign-off's clock-pin slew limit on ASAP7, 60 ps (specification, section
# 12). Insertion delay and advance are left to SS and FF, where their
# arrival side is defined. The macros' Liberty views are typical-only and
# are read at every corner.

set platform $::env(PLATFORM_DIR)
set corner   $::env(REPORT_CORNER)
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
# Targets
# ---------------------------------------------------------------------------
set sram_advance_min 50.0
set advance_corner   FF
set sram_slew_max    60.0
set slew_corner      TT

# ---------------------------------------------------------------------------
# Libraries of one corner, layout, parasitics and constraints
# ---------------------------------------------------------------------------
# The dated 2025 view of the RVT FF cells is left out, as in the flow.
if { [lsearch {SS FF TT} $corner] < 0 } {
  check corner 0 "REPORT_CORNER '$corner' is none of SS, FF and TT"
  finish
}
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

puts "Clock report of [file tail $::env(LAYOUT_DEF)] at $corner"
if { $spef ne "" } {
  puts "  parasitics: [file tail $spef]"
} else {
  puts "  parasitics: estimated from placement, no SPEF"
}
set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]
puts "  constraints: [file tail $::env(LAYOUT_SDC)] in mode $mode, tree built, clocks propagated"

proc arrival { pin } {
  if { $::corner eq "SS" } {
    return [get_property $pin arrival_max_rise]
  }
  return [get_property $pin arrival_min_rise]
}

# ---------------------------------------------------------------------------
# Tree: repeaters below each clock port
# ---------------------------------------------------------------------------
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm $name]
  set repeaters 0
  if { $port ne "NULL" && [$port getNet] ne "NULL" } {
    set nets [list [$port getNet]]
    set index 0
    while { $index < [llength $nets] } {
      set net [lindex $nets $index]
      incr index
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] } {
          continue
        }
        set through [is_repeater $inst]
        if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
          set through 1
        }
        if { !$through } {
          continue
        }
        incr repeaters [is_repeater $inst]
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  check "tree_$name" [expr {$repeaters > 0}] "$repeaters buffers and inverters below port $name"
}

# Before the tree the figures below mean nothing
if { $failures > 0 } {
  finish
}

# ---------------------------------------------------------------------------
# SRAM clock pins' rise slew, at TT alone
# ---------------------------------------------------------------------------
# The late rise slew at each macro clock pin, after the pin's own wire, and
# the cell that drives the pin's net. At TT the report ends here.
proc pin_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set inst [$other getInst]
      return [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return {none none}
}

if { $corner eq $slew_corner } {
  set slews {}
  set worst ""
  set slew_faults {}
  puts [format "  %-40s %-5s %-22s %9s  %s" macro pin "driver master" "rise slew" driver]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set found 0
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { ![regexp {clk$} $pin_name] } {
        continue
      }
      incr found
      set pin  [get_pins "[$inst getName]/$pin_name"]
      set full [get_full_name $pin]
      if { [$iterm getNet] eq "NULL" || [llength [get_property $pin clocks]] != 1 } {
        lappend slew_faults "$full on [llength [get_property $pin clocks]] clocks"
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if { ![string is double -strict $slew] } {
        lappend slew_faults "$full slew '$slew' unparsed"
        continue
      }
      lassign [pin_driver $iterm] driver master
      lappend slews $slew
      puts [format "  %-40s %-5s %-22s %9.1f  %s" [file dirname $full] $pin_name $master $slew $driver]
      if { $worst eq "" || $slew > [lindex $worst 1] } {
        set worst [list $full $slew $master]
      }
      if { $slew > $sram_slew_max } {
        lappend slew_faults [format "%s %.1f ps" $full $slew]
      }
    }
    if { $found == 0 } {
      lappend slew_faults "[$inst getName] has no clock pin"
    }
  }
  set timed [llength $slews]
  if { $timed == 0 } {
    lappend slew_faults "no SRAM clock pin timed"
    set slews {0.0}
    set worst {none 0.0 none}
  }
  check sram_slew [expr {[llength $slew_faults] == 0}] \
    [format "%d SRAM clock pins %.1f to %.1f ps rise slew at %s, at most %.1f ps; worst %s %.1f ps from %s; %d faults %s" \
       $timed [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] $corner $sram_slew_max \
       [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [llength $slew_faults] [lrange $slew_faults 0 3]]
  finish
}

# ---------------------------------------------------------------------------
# Insertion delay and skew at the registers, by clock
# ---------------------------------------------------------------------------
# Figures of report_clock_skew by clock. Its -clocks key fails in this
# version, so every clock is reported at once and the figures are parsed.
proc skew_figures { side } {
  with_output_to_variable text [list report_clock_skew -$side -digits 2]
  set figures {}
  set clock ""
  foreach line [split $text "\n"] {
    if { [regexp {^Clock (\S+)} $line -> clock] } {
      continue
    }
    if { $clock ne "" && [regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> figure] } {
      dict set figures $clock $figure
      set clock ""
    }
  }
  return $figures
}

set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set setup_skews [skew_figures setup]
set hold_skews  [skew_figures hold]

puts [format "  %-10s %9s %9s %9s %9s %9s %12s %12s" clock registers min mean max skew "setup skew" "hold skew"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set master [[[$pin instance] cell] name]
    if { [lsearch $macro_masters $master] >= 0 || [string match ICG* $master] } {
      continue
    }
    lappend times [arrival $pin]
  }
  set count [llength $times]
  if { $count == 0 } {
    check "insertion_$name" 0 "no register clock pin on $name"
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($name) [expr {[tcl::mathop::+ {*}$times] / $count}]
  set setup_skew [expr {[dict exists $setup_skews $name] ? [dict get $setup_skews $name] : ""}]
  set hold_skew  [expr {[dict exists $hold_skews $name] ? [dict get $hold_skews $name] : ""}]
  puts [format "  %-10s %9d %9.1f %9.1f %9.1f %9.1f %12s %12s" $name $count $low $mean($name) $high \
    [expr {$high - $low}] $setup_skew $hold_skew]
  check "insertion_$name" [expr {$setup_skew ne "" && $hold_skew ne ""}] \
    [format "%d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps; report_clock_skew %s ps setup, %s ps hold" \
       $count $low $high $mean($name) [expr {$high - $low}] \
       [expr {$setup_skew eq "" ? "unparsed" : $setup_skew}] [expr {$hold_skew eq "" ? "unparsed" : $hold_skew}]]
}
puts "  report_clock_skew counts uncertainty, CRPR, and the macro and gate clock pins as sinks."

# ---------------------------------------------------------------------------
# SRAM clock pins against the registers' mean
# ---------------------------------------------------------------------------
set advances {}
set sram_faults {}
puts [format "  %-40s %-5s %-8s %9s %9s" macro pin clock arrival advance]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![regexp {clk$} $pin_name] } {
      continue
    }
    incr found
    set pin  [get_pins "[$inst getName]/$pin_name"]
    set full [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if { [$iterm getNet] eq "NULL" || [llength $clocks] != 1 } {
      lappend sram_faults "$full on [llength $clocks] clocks"
      continue
    }
    set name [get_name $clocks]
    if { ![info exists mean($name)] } {
      lappend sram_faults "$full on $name, which has no registers"
      continue
    }
    set time    [arrival $pin]
    set advance [expr {$mean($name) - $time}]
    lappend advances $advance
    puts [format "  %-40s %-5s %-8s %9.1f %9.1f" [file dirname $full] $pin_name $name $time $advance]
    if { $corner eq $advance_corner && $advance < $sram_advance_min } {
      lappend sram_faults [format "%s %.1f ps ahead" $full $advance]
    }
  }
  if { $found == 0 } {
    lappend sram_faults "[$inst getName] has no clock pin"
  }
}
if { [llength $advances] == 0 } {
  lappend sram_faults "no SRAM clock pin timed"
  set advances {0.0}
}
set range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
if { $corner eq $advance_corner } {
  check sram_advance [expr {[llength $sram_faults] == 0}] \
    "[llength $advances] SRAM clock pins $range ahead of the registers' mean, at least $sram_advance_min ps; [llength $sram_faults] faults [lrange $sram_faults 0 3]"
} else {
  check sram_advance [expr {[llength $sram_faults] == 0}] \
    "[llength $advances] SRAM clock pins $range ahead of the registers' mean, no limit at $corner; [llength $sram_faults] faults [lrange $sram_faults 0 3]"
}

finish
