# ---------------------------------------------------------------------------
# sram_gate_timing.tcl: the SRAM clock gates' enables, setup and hold
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/sram_gate_timing.tcl, with
#   LAYOUT_DEF     DEF of a stage after the clock tree
#   LAYOUT_SDC     the constraints; SDC_MODE names the mode (func for the
#                  functional sign-off mode)
#   LAYOUT_SPEF    the stage's SPEF; empty for estimates from placement
#   REPORT_CORNER  SS (setup) or FF (hold), one corner a session
#   PLATFORM_DIR   the ASAP7 platform
#   LAYOUT_MACROS  the part's macro masters
# lmm_stepper_f60 drives each SRAM clock pin from a clock gate whose clock
# input hangs early on the tree (specification, sections 12.4 and 12.5).
# The gate's enable is checked at that early clock: this report gives, for
# each gate that clocks a macro through its tap buffer, the worst setup
# slack at its enable pin at SS or the worst hold slack at FF, and the
# same for the macro's own enable pin beside it. It fails when a gate's
# enable slack is negative, when no gate is found, or when an input is
# missing; it prints "0 failed" at its end when it passes.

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

if { [lsearch {SS FF} $corner] < 0 } {
  check corner 0 "REPORT_CORNER '$corner' is neither SS nor FF"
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


# ---------------------------------------------------------------------------
# Gates that clock a macro, directly or through repeaters
# ---------------------------------------------------------------------------
proc macro_pin_of_gate { inst } {
  set nets [list [[$inst findITerm GCLK] getNet]]
  for { set index 0 } { $index < [llength $nets] && $index < 16 } { incr index } {
    set net [lindex $nets $index]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [$load isBlock] } {
        return $iterm
      }
      if { [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

# The macro's enable pin of the port that a clock pin serves
proc macro_enable_pin { clock_pin } {
  switch $clock_pin {
    clk  { return ce_in }
    rclk { return ren_in }
    wclk { return wen_in }
  }
  return ""
}

proc pin_slack { name } {
  set pin [get_pins $name]
  if { $::corner eq "SS" } {
    return [get_property $pin slack_max]
  }
  return [get_property $pin slack_min]
}

set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
puts [format "  %-72s %-6s %12s %12s" "clock gate" pin "gate ENA" "macro enable"]
set gates 0
set worst 1e30
set worst_gate ""
set negative {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set macro_iterm [macro_pin_of_gate $inst]
  if { $macro_iterm eq "" } {
    continue
  }
  incr gates
  set macro_name [[$macro_iterm getInst] getName]
  set clock_pin  [[$macro_iterm getMTerm] getName]
  set gate_slack [pin_slack "[$inst getName]/ENA"]
  set macro_slack [pin_slack "$macro_name/[macro_enable_pin $clock_pin]"]
  puts [format "  %-72s %-6s %12.1f %12.1f" [$inst getName] $clock_pin $gate_slack $macro_slack]
  if { $gate_slack < $worst } {
    set worst $gate_slack
    set worst_gate [$inst getName]
  }
  if { $gate_slack < 0 } {
    lappend negative [$inst getName]
  }
}
check gates_found [expr {$gates > 0}] "$gates clock gates that clock a macro"
if { $gates > 0 } {
  check gate_enable_$kind [expr {[llength $negative] == 0}] \
    [format "worst %s slack at a gate's enable %.1f ps at %s (%s); %d negative" $kind $worst $corner $worst_gate [llength $negative]]
}
finish
