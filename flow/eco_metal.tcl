# ---------------------------------------------------------------------------
# eco_metal.tcl: metal-only ECO on release 1.1's final layout
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the metal_eco variant, on a copy of
# release 1.1's final database (ECO_START_RESULTS: 6_final.odb, its SDC and
# its scan chain report), with the new synthesized netlist ECO_NETLIST.
# Release 1.2's logic is wired from release 1.1's spare cells alone: no cell
# is added, removed, moved, resized or given another flavour, and the
# fillers stay.
#   1. the patch (flow/eco_metal_patch.tcl): each gate takes a free spare of
#      its kind in its cluster, and its pins leave the cluster's tie net for
#      the patch's nets; listed pins of existing cells move to new nets
#   2. a check by simulation on random patterns: every endpoint of the new
#      netlist has its function in the patched layout; the new register is
#      the spare flop, under the new netlist's name in a copy of it
#   3. the nets whose pins changed lose their wires; every other signal net
#      is held (dont_touch) and keeps its wires
#   4. incremental global route of the changed nets, its overflow read and
#      written; detailed route
#   5. reports: the map (gate, spare, cluster, output net and its length),
#      the changed nets, the scan chains with the new flop, the cells of the
#      stage (none added), and the held nets whose wires changed
# The flow's final stages make the GDS and the final reports from the
# database that the stage writes as the variant's 5_route.odb.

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
      set key "[scan $cluster %d] $kind"
      if { ![dict exists $free $key] || [llength [dict get $free $key]] == 0 } {
        eco_metal::fail "cluster $cluster has no free $kind for $gate"
      }
      set spare [lindex [dict get $free $key] 0]
      dict set free $key [lrange [dict get $free $key] 1 end]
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
# 3. Changed nets and held nets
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

set held {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getName] in $changed } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    set_net_routing -layers "$::env(MIN_ROUTING_LAYER)-$::env(ECO_METAL_TOP_LAYER)" [get_nets [$net getName]]
  } elseif { ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# ---------------------------------------------------------------------------
# 4. Routing of the changed nets
# ---------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_6_eco_metal_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_metal_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# 5. Reports and result
# ---------------------------------------------------------------------------
if { [eco_metal::cells $block] ne $cells_before } {
  eco_metal::fail "a cell was added, removed, moved or resized"
}

proc eco_metal::wire_um { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  return [expr {double([$wire getLength]) / [[[ord::get_db_block] getTech] getDbUnitsPerMicron]}]
}

set channel [open $::env(RESULTS_DIR)/eco_metal_map.tsv w]
puts $channel "gate\tspare\tmaster\tcluster\tnet\twire_um"
foreach entry $map {
  lassign $entry gate spare master cluster net_name
  puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.2f" $gate $spare $master $cluster $net_name [eco_metal::wire_um [$block findNet $net_name]]]
}
close $channel

set channel [open $::env(RESULTS_DIR)/eco_metal_nets.tsv w]
puts $channel "net\tpins_before\tpins_after\twire_um"
foreach name $changed {
  set before 0
  if { [dict exists $pins_before $name] } {
    set before [llength [dict get $pins_before $name]]
  }
  puts $channel [format "%s\t%d\t%d\t%.2f" $name $before [llength [dict get $pins_after $name]] [eco_metal::wire_um [$block findNet $name]]]
}
close $channel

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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco_metal: done in [expr {[clock seconds] - $stage_start}] s"
