# ---------------------------------------------------------------------------
# eco_metal.tcl: metal-only ECO on release 1.1's final layout, the patch
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the metal_eco variant, on a copy of
# release 1.1's final database (ECO_START_RESULTS: 6_final.odb, its SDC and
# its scan chain report), with the new synthesized netlist ECO_NETLIST.
# Release 1.2's logic is wired from release 1.1's spare cells alone: no cell
# is added, removed, moved, resized or given another flavour, and the
# fillers stay. The ECO has three stages, one file each:
#   eco_metal.tcl         this file: the patch and its check, on the database
#   eco_metal_route.tcl   the route of the changed nets, in a scratch session
#                         from the DEF in which every other net is special
#   eco_metal_splice.tcl  the new wires into the patched database, checked
#                         shape by shape, and the stage's reports
# This stage:
#   1. the patch (flow/eco_metal_patch.tcl): each gate takes a free spare of
#      its kind in its cluster, and its pins leave the cluster's tie net for
#      the patch's nets; listed pins of existing cells move to new nets
#   2. a check by simulation on random patterns: every endpoint of the new
#      netlist has its function in the patched layout; the new register is
#      the spare flop, under the new netlist's name in a copy of it
#   3. the nets whose pins changed lose their wires; every other net keeps
#      its wires untouched in this database
#   4. results: the patched database and its DEF for the route stage, the
#      list of changed nets, the map without wire lengths, the nets' pin
#      counts, every cell's master and place, and the scan chains with the
#      new flop
# The wires are routed in the scratch session alone. The detailed router
# moves wires of nets that are only dont_touch or FIXED; shapes of special
# nets it leaves as they are, so there every held net is special.

set stage_start [clock seconds]
set stage_dir   [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $stage_dir/eco_patch.tcl

namespace eval eco_metal {}
source $stage_dir/eco_metal_patch.tcl

proc eco_metal::fail { message } {
  puts "eco_metal: FAIL: $message"
  exit 1
}

foreach name {ECO_NETLIST ECO_START_RESULTS ECO_PATCH_BITS ECO_METAL_TOP_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    eco_metal::fail "$name is not set"
  }
}
foreach path [list $::env(ECO_NETLIST) $::env(ECO_START_RESULTS)/scan_chains.tsv] {
  if { ![file readable $path] } {
    eco_metal::fail "$path is missing"
  }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Before: every signal net's pins and every cell's master and place
# ---------------------------------------------------------------------------
proc eco_metal::net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc eco_metal::cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set pins_before  [eco_metal::net_pins $block]
set cells_before [eco_metal::cells $block]

# ---------------------------------------------------------------------------
# 1. The patch
# ---------------------------------------------------------------------------
proc eco_metal::net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    if { $net eq "NULL" } {
      eco_metal::fail "net $name cannot be made"
    }
  }
  return $net
}

# Spares, their tie cells and tie nets are dont_touch, so that repairs
# leave them; the mark comes off for the change and goes back after it.
proc eco_metal::connect { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco_metal::fail "[$inst getName] has no pin $pin"
  }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [eco_metal::net $net_name]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $inst_held
}

# The spares of a cluster by kind, from their names spare_cNNN_KIND[_K]
set free [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_c(\d+)_(.+?)(_\d+)?$} [$inst getName] -> cluster kind] && $kind ni {tie tielo} } {
    dict lappend free "[scan $cluster %d] $kind" $inst
  }
}

set map {}
set patch_gates 0
set patch_pins 0
set new_register ""
foreach {record} [split [string trim $::eco_metal::patch] \n] {
  set record [string trim $record]
  if { $record eq "" || [string index $record 0] eq "#" } {
    continue
  }
  set words $record
  switch [lindex $words 0] {
    gate {
      lassign $words - gate cluster kind connections
      # KIND names a kind (nand2), whose first free spare serves, or one
      # member of the cluster (nand2_2), which then serves
      set member [$block findInst [format "spare_c%03d_%s" [scan $cluster %d] $kind]]
      if { $member ne "NULL" && [regexp {^(.+)_\d+$} $kind -> member_kind] } {
        set key "[scan $cluster %d] $member_kind"
        set index [lsearch -exact [dict get $free $key] $member]
        if { $index < 0 } {
          eco_metal::fail "spare [$member getName] for $gate is taken"
        }
        set spare $member
        dict set free $key [lreplace [dict get $free $key] $index $index]
      } else {
        set key "[scan $cluster %d] $kind"
        if { ![dict exists $free $key] || [llength [dict get $free $key]] == 0 } {
          eco_metal::fail "cluster $cluster has no free $kind for $gate"
        }
        set spare [lindex [dict get $free $key] 0]
        dict set free $key [lrange [dict get $free $key] 1 end]
      }
      foreach {pin net_name} $connections {
        eco_metal::connect $spare $pin $net_name
      }
      if { $kind eq "sdff" } {
        set new_register [$spare getName]
      }
      lappend map [list $gate [$spare getName] [[$spare getMaster] getName] $cluster [lindex $connections end]]
      incr patch_gates
    }
    pin {
      lassign $words - inst_name pin net_name
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } {
        eco_metal::fail "no instance $inst_name"
      }
      eco_metal::connect $inst $pin $net_name
      incr patch_pins
    }
    default {
      eco_metal::fail "patch record not understood: $record"
    }
  }
}
if { $new_register eq "" } {
  eco_metal::fail "the patch takes no spare flop for the new register"
}
puts "eco_metal: $patch_gates spares take the patch's gates, $patch_pins pins of existing cells move"

# ---------------------------------------------------------------------------
# 2. Check by simulation
# ---------------------------------------------------------------------------
# The new netlist's register sat_pause is the spare flop here: a copy of the
# netlist names it so, and the check pairs registers by name.
set channel [open $::env(ECO_NETLIST) r]
set netlist_text [read $channel]
close $channel
set register_pattern {\u_regs.sat_pause$_SDFFE_PP0P_ }
if { [string first $register_pattern $netlist_text] < 0 } {
  eco_metal::fail "the new netlist has no register u_regs.sat_pause"
}
set netlist_copy $::env(RESULTS_DIR)/eco_metal_netlist.v
set channel [open $netlist_copy w]
puts -nonewline $channel [string map [list $register_pattern "$new_register "] $netlist_text]
close $channel
lassign [eco::check_patch $block $netlist_copy $::env(ECO_PATCH_BITS) 2] compared differ
puts "eco_metal: check by simulation: $compared endpoints compared, [llength $differ] differ"
if { [llength $differ] > 0 } {
  eco_metal::fail "the patched layout differs from the new netlist at [lrange $differ 0 9]"
}

# ---------------------------------------------------------------------------
# 3. Changed nets
# ---------------------------------------------------------------------------
set pins_after [eco_metal::net_pins $block]
set changed {}
dict for {name pins} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    lappend changed $name
  }
}
dict for {name pins} $pins_before {
  if { ![dict exists $pins_after $name] } {
    eco_metal::fail "net $name went away"
  }
}
puts "eco_metal: [llength $changed] nets change their pins"

foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# ---------------------------------------------------------------------------
# 4. Results
# ---------------------------------------------------------------------------
set channel [open $::env(RESULTS_DIR)/eco_metal_changed.txt w]
puts $channel [join $changed \n]
close $channel

set channel [open $::env(RESULTS_DIR)/eco_metal_gates.tsv w]
puts $channel "gate\tspare\tmaster\tcluster\tnet"
foreach entry $map {
  puts $channel [join $entry \t]
}
close $channel

set channel [open $::env(RESULTS_DIR)/eco_metal_pins.tsv w]
puts $channel "net\tpins_before\tpins_after"
foreach name $changed {
  set before 0
  if { [dict exists $pins_before $name] } {
    set before [llength [dict get $pins_before $name]]
  }
  puts $channel [format "%s\t%d\t%d" $name $before [llength [dict get $pins_after $name]]]
}
close $channel

# Every cell's master, place and orientation before the patch; the splice
# stage compares the final database with it
set channel [open $::env(RESULTS_DIR)/eco_metal_cells.tsv w]
dict for {name record} $cells_before {
  puts $channel [join [concat [list $name] $record] \t]
}
close $channel
if { [eco_metal::cells $block] ne $cells_before } {
  eco_metal::fail "a cell was added, removed, moved or resized"
}

# Scan chains: the new flop before the instance whose SI it now drives
set chains [eco::read_chains $::env(ECO_START_RESULTS)/scan_chains.tsv]
set placed 0
dict for {chain record} $chains {
  set list [dict get $record instances]
  for {set index 1} {$index < [llength $list]} {incr index} {
    set after [$block findInst [lindex $list $index]]
    if { $after eq "NULL" } {
      eco_metal::fail "chain $chain names [lindex $list $index], which the layout lacks"
    }
    if { [[$after findITerm SI] getNet] eq [[[$block findInst $new_register] findITerm QN] getNet] } {
      dict set chains $chain instances [linsert $list $index [eco::plain $new_register]]
      incr placed
      break
    }
  }
}
if { $placed != 1 } {
  eco_metal::fail "the new flop drives the SI of $placed chain links, not one"
}
foreach inst [$block getInsts] {
  set eco::db_insts([eco::plain [$inst getName]]) $inst
}
eco::write_chains $chains $::env(RESULTS_DIR)/scan_chains.tsv

set channel [open $::env(RESULTS_DIR)/eco_cells.tsv w]
puts $channel "change\tinstance\tmaster"
close $channel

write_db $::env(RESULTS_DIR)/5_6_eco_metal_patched.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_eco_metal_patched.sdc
write_def $::env(RESULTS_DIR)/5_6_eco_metal_patched.def
puts "eco_metal: patch done in [expr {[clock seconds] - $stage_start}] s"
