# ---------------------------------------------------------------------------
# hold_endpoints.tcl: hold slack at FF of every register and SRAM input
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and
#   LAYOUT_ODB        a database after the clock tree
#   LAYOUT_SDC        the flow constraints
#   LAYOUT_WIRES      "placement" (wires estimated) or "routed" (extracted)
#   HOLD_TABLE        the table written
#   PLATFORM_DIR      the ASAP7 platform
# Writes one row an endpoint: pin, class, hold slack (ps), clock arrival at
# the owner's clock pin (ps), the owner's clock net (its leaf), and for a
# scan input the launching register, its arrival, its clock net and the
# repeaters between the two. Classes:
# scan (SI), scan_en (SE), sram (any macro data input), functional (D). The
# loss of an endpoint from one stage to the next is the difference of its
# slacks in the two tables. Exits 1 when an input is missing or no endpoint
# was timed.

set platform $::env(PLATFORM_DIR)
set corner   FF

foreach name {LAYOUT_ODB LAYOUT_SDC LAYOUT_WIRES HOLD_TABLE} {
  if { ![info exists ::env($name)] } {
    puts "Error: $name is not set"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Fast corner libraries, database, constraints, parasitics
# ---------------------------------------------------------------------------
# The dated 2025 view of the RVT FF cells is left out, as in the flow.
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*] {
      read_liberty $library
    }
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl

switch -- $::env(LAYOUT_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  routed {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    puts "Error: LAYOUT_WIRES is $::env(LAYOUT_WIRES), neither placement nor routed"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# The register that launches into a pin through repeaters alone, or "";
# ::repeaters counts the repeaters passed
proc launching_register { iterm } {
  set ::repeaters 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return ""
    }
    incr ::repeaters
    set net "NULL"
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        set net [$input getNet]
      }
    }
  }
  return ""
}

proc clock_pin_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK" } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_arrival { inst } {
  set iterm [clock_pin_of $inst]
  if { $iterm eq "NULL" } {
    return [list "" ""]
  }
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  return [list [format %.1f [get_property $pin arrival_min_rise]] $net_name]
}

proc slack_text { pin } {
  set slack [get_property $pin slack_min]
  if { $slack eq "" || abs($slack) > 1e20 } {
    return ""
  }
  return [format %.1f $slack]
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set table [open $::env(HOLD_TABLE) w]
puts $table "pin\tclass\tslack\tarrival\tclock_net\tlaunch\tlaunch_arrival\tlaunch_clock_net\trepeaters"
set timed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  lassign [clock_arrival $inst] arrival clock_net
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if { [$iterm isClocked] || [regexp {clk$|^CLK$} $pin_name] } {
      continue
    }
    if { [$master isBlock] } {
      set class sram
    } elseif { $pin_name eq "SI" } {
      set class scan
    } elseif { $pin_name eq "SE" } {
      set class scan_en
    } else {
      set class functional
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set slack [slack_text $pin]
    if { $slack eq "" } {
      continue
    }
    set launch ""
    set launch_arrival ""
    set launch_net ""
    set ::repeaters ""
    if { $class eq "scan" } {
      set source [launching_register $iterm]
      if { $source ne "" } {
        set launch [$source getName]
        lassign [clock_arrival $source] launch_arrival launch_net
      }
    }
    puts $table [join [list "[$inst getName]/$pin_name" $class $slack $arrival $clock_net $launch $launch_arrival $launch_net $::repeaters] "\t"]
    incr timed
  }
}
close $table
puts "Hold endpoints timed at $corner with $::env(LAYOUT_WIRES) wires: $timed"
if { $timed == 0 } {
  exit 1
}
