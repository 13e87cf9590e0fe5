# ---------------------------------------------------------------------------
# eco_function.tcl: functional ECO on the released layout
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the func_eco variant, on a copy of the
# start layout's final database (ECO_START_RESULTS: 6_final.odb, its SDC and
# its scan chain report), with the new synthesized netlist ECO_NETLIST. It
# changes only what the new function needs, and keeps every other cell
# where it stands:
#   1. fillers out; incremental global routing opens
#   2. the logic patch (flow/eco_patch.tcl): new registers, the changed
#      registers' fan-in cones taken from the new netlist where the layout
#      lacks their function, dead gates swept
#   3. a check by simulation on a second set of random patterns: every
#      endpoint of the new netlist has its function in the patched layout
#   4. first places for the new cells; new registers on the clock leaf and
#      scan enable of a near register of the same clock (one a leaf), and
#      in the scan chain link that they lengthen least
#   5. the new cells legalized with every other cell LOCKED; the stage
#      fails if any other cell moved
#   6. spare-cell clusters (flow/spare_cells.tcl), legalized alone
#   7. wires of the nets whose pins changed destroyed; incremental global
#      route; detailed route
#   8. setup and hold repair on the touched paths alone, all other cells
#      and nets dont-touch; start cells on start paths that new loads
#      slowed go one flavour faster in place
#   9. fillers back, the database written as the variant's 5_route.odb
# The flow's final stages make the GDS and the final reports from it, and
# flow/vt_recovery.tcl runs on the new cells in the variant that follows.
#
# Outputs beside the database: eco_cells.tsv (new, removed and swapped cells)
# and scan_chains.tsv (the chains with the new registers).

set stage_start [clock seconds]
set stage_dir   [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $stage_dir/eco_patch.tcl

foreach name {ECO_NETLIST ECO_START_RESULTS ECO_PATCH_BITS ECO_FUNCTION_HOLD_MARGIN ECO_FUNCTION_SETUP_MARGIN} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    eco::fail "$name is not set"
  }
}
foreach path [list $::env(ECO_NETLIST) $::env(ECO_START_RESULTS)/scan_chains.tsv] {
  if { ![file readable $path] } {
    eco::fail "$path is missing"
  }
}

# The flow's cell set: the repair takes no cell that the other stages bar
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# 1. Fillers out, incremental routing open
# ---------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Leaves of registers with little slack
# ---------------------------------------------------------------------------
# A new clock pin on a leaf comes later to the leaf's other registers. The
# leaves of registers with little slack take none: those with a setup
# slack at SS under the repair's margin plus 10 ps, as the start or the end
# of a path, or a hold slack at FF under the hold margin plus 5 ps, on the
# start layout's routed wires.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set critical_leaves [dict create]
set start_setup [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
    continue
  }
  set name [$inst getName]
  set setup_slack 1e9
  set hold_slack 1e9
  foreach pin {QN D} {
    set sta_pin [get_pins -quiet "$name/$pin"]
    if { $sta_pin ne "" } {
      set pin_slack [get_property $sta_pin slack_max]
      set setup_slack [expr {min($setup_slack, $pin_slack)}]
      if { $pin eq "D" } {
        dict set start_setup [eco::plain "$name/D"] $pin_slack
      }
    }
  }
  foreach pin {D SI} {
    set sta_pin [get_pins -quiet "$name/$pin"]
    if { $sta_pin ne "" } {
      set hold_slack [expr {min($hold_slack, [get_property $sta_pin slack_min])}]
    }
  }
  if { $setup_slack < $::env(ECO_FUNCTION_SETUP_MARGIN) + 10 || $hold_slack < $::env(ECO_FUNCTION_HOLD_MARGIN) + 5 } {
    dict set critical_leaves [[$clock_iterm getNet] getName] 1
  }
}
puts "eco_function: [dict size $critical_leaves] clock leaves clock registers with little slack"

# ---------------------------------------------------------------------------
# 2. Logic patch
# ---------------------------------------------------------------------------
set patch [eco::patch_logic $block $::env(ECO_NETLIST) $::env(ECO_PATCH_BITS) 1]
set new_registers [dict get $patch new_registers]
puts "eco_function: [llength $new_registers] new registers, [llength [dict get $patch changed]] changed registers"
puts "eco_function: [llength $eco::new_insts] new cells, [dict get $patch matched] nets taken from the layout,\
  [dict get $patch inverted] through a new inverter, [llength [dict get $patch removed]] cells swept"

# ---------------------------------------------------------------------------
# 3. Check by simulation on a second pattern set
# ---------------------------------------------------------------------------
# The patched layout and the new netlist, on patterns of another seed, must
# agree at every endpoint of the new netlist (eco::check_patch).
lassign [eco::check_patch $block $::env(ECO_NETLIST) $::env(ECO_PATCH_BITS) 2] compared differ
puts "eco_function: check by simulation: $compared endpoints compared, [llength $differ] differ"
if { [llength $differ] > 0 } {
  eco::fail "the patched layout differs from the new netlist at [lrange $differ 0 9]"
}

# ---------------------------------------------------------------------------
# 4. Places, clocks and scan of the new cells
# ---------------------------------------------------------------------------
eco::place_new
set clocks [eco::connect_clocks $new_registers [dict get $patch gate_pairs] [dict keys $critical_leaves]]
foreach entry $clocks {
  lassign $entry inst source neighbour
  puts "eco_function: clock of $inst from $source, leaf and scan enable of $neighbour"
}

# The clock domain of each new register: the port at the root of its clock
set scan_entries {}
foreach entry $clocks {
  lassign $entry inst source
  if { ![string match port:* $source] } {
    eco::fail "new register $inst is behind a clock gate; its scan domain is not traced"
  }
  lappend scan_entries [list $inst [string range $source 5 end]]
}
set chains [eco::read_chains $::env(ECO_START_RESULTS)/scan_chains.tsv]
lassign [eco::insert_scan $chains $scan_entries] chains scan_links
foreach entry $scan_links {
  lassign $entry inst chain index after
  puts "eco_function: scan: $inst in chain $chain at position $index, before $after"
}

# ---------------------------------------------------------------------------
# 5. Legalization of the new cells alone
# ---------------------------------------------------------------------------
eco::legalize

# ---------------------------------------------------------------------------
# 6. Spare cells
# ---------------------------------------------------------------------------
# The procedure wants every instance locked, the patch's too, and legalizes
# its own cells alone. Its tie nets and the clock leaves of its flops are
# routed with the patch's nets. The spare flops' leaves clock their other
# sinks a little later, like the new registers' leaves.
source $stage_dir/spare_cells.tcl
set saved_status {}
foreach inst [$block getInsts] {
  lappend saved_status [list $inst [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
# Two spare flops a leaf at most, away from the leaves of registers with
# little slack; an ungated leaf is preferred only within 5 um, since each
# um of clock wire loads the leaf too.
set spares [spare_cells_insert -avoid_leaves [dict keys $critical_leaves] -leaf_spares 2 -leaf_reach 5]
foreach entry $saved_status {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set spare_cells [dict get $spares cells]
foreach net_name [concat [dict get $spares tie_nets] [dict get $spares clock_nets]] {
  dict set eco::touched [eco::plain $net_name] 1
}
eco::index_block $block
puts "eco_function: [dict get $spares clusters] spare clusters, [llength $spare_cells] spare cells,\
  [format %.2f [dict get $spares area_um2]] um2, every register within [format %.2f [dict get $spares reach_um]] um of one"
global_connect
eco::write_chains $chains $::env(RESULTS_DIR)/scan_chains.tsv

# ---------------------------------------------------------------------------
# 7. Routing of the changed nets
# ---------------------------------------------------------------------------
set rerouted 0
dict for {name flag} $eco::touched {
  if { ![info exists eco::db_nets($name)] } {
    continue
  }
  set wire [$eco::db_nets($name) getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_function: $rerouted nets to route"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_function_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# 8. Repair of the touched paths
# ---------------------------------------------------------------------------
# Every cell and net of the start stays as it is: dont-touch on each start
# cell, and on each net but those whose pins the patch changed. The repair
# can then only resize the new cells and buffer the touched nets, which
# takes new loads off a start path that they slowed. Its new cells are
# legalized like the patch's, and the nets whose pins it changed are routed
# again.
proc net_pins { block } {
  set result [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}

proc report_slack { label } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts "eco_function: $label: setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS,\
    hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

report_slack "routed patch"

set held_insts {}
foreach inst [$block getInsts] {
  if { ![eco::is_new [eco::plain [$inst getName]]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
# A leaf that took a new register or a spare flop clocks its other sinks a
# little later, so the data inputs of those sinks are touched paths too.
set repairable $eco::touched
set changed_leaves {}
foreach entry $clocks {
  lappend changed_leaves [[$eco::db_insts([lindex $entry 0]) findITerm CLK] getNet]
}
foreach net_name [dict get $spares clock_nets] {
  lappend changed_leaves [$block findNet $net_name]
}
set changed_leaf_names [dict create]
foreach leaf $changed_leaves {
  dict set changed_leaf_names [$leaf getName] 1
  foreach iterm [$leaf getITerms] {
    foreach pin {D SI} {
      set data [[$iterm getInst] findITerm $pin]
      if { $data ne "NULL" && [$data getNet] ne "NULL" } {
        dict set repairable [eco::plain [[$data getNet] getName]] 1
      }
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && ![dict exists $repairable [eco::plain [$net getName]]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set pins_before [net_pins $block]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_FUNCTION_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_FUNCTION_HOLD_MARGIN)

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_insts {}
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] } {
    lappend repair_insts [$inst getName]
    set eco::db_insts([eco::plain [$inst getName]]) $inst
    lappend eco::new_insts [eco::plain [$inst getName]]
    set eco::new_set([eco::plain [$inst getName]]) 1
  }
}
puts "eco_function: repair added [llength $repair_insts] cells"
eco::legalize
global_connect

set pins_after [net_pins $block]
set repair_rerouted 0
dict for {name pins} $pins_after {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins } {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set eco::touched [eco::plain $name] 1
  incr repair_rerouted
}
puts "eco_function: $repair_rerouted nets to route after the repair"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_function_repair_drc.rpt -verbose 1
report_slack "routed repair"

# ---------------------------------------------------------------------------
# 8b. Faster flavours on the start paths that the new loads slowed
# ---------------------------------------------------------------------------
# A new load on a start net slows the start path through it, and the start
# cells may not move or grow. Their _R, _L and _SL views share footprint,
# pins and routing obstructions (flow/vt_recovery.tcl checks each pair it
# swaps), so a start cell on such a path may go to a faster flavour in its
# place, with no change to placement or wires. Each round swaps every start
# logic cell one flavour faster on the worst path of each endpoint below the
# margin that the ECO touched: a path through a net with a new load, from or
# to a register on a leaf that took one, or to an endpoint whose slack fell
# since the start (coupling to the new wires). A round that gains nothing
# is taken back, and the step ends.
proc flavour_faster { master_name } {
  if { [regexp {^(.*)_ASAP7_75t_R$} $master_name -> base] } {
    return ${base}_ASAP7_75t_L
  }
  if { [regexp {^(.*)_ASAP7_75t_L$} $master_name -> base] } {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

proc path_touches_new_load { path } {
  # An endpoint that the start layout timed better: the new wires couple
  # to the path's, or its clock changed
  set end_name [eco::plain [get_full_name [get_property $path endpoint]]]
  if { [dict exists $::start_setup $end_name] && [get_property $path slack] < [dict get $::start_setup $end_name] - 0.05 } {
    return 1
  }
  # A register of the path on a leaf that took a new load
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set end_inst [get_property $end instance]
    if { $end_inst eq "" } {
      continue
    }
    set clock_pin [get_pins -quiet "[get_full_name $end_inst]/CLK"]
    foreach net [get_nets -quiet -of_objects $clock_pin] {
      if { [dict exists $::changed_leaf_names [get_full_name $net]] } {
        return 1
      }
    }
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net] {
        if { [eco::is_new [eco::plain [get_full_name [get_property $load instance]]]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# The rounds aim 1 ps above the repair's margin, since the final report's
# own extraction read 0.25 ps less than the stage's (run 37). Each round
# extracts again.
set faster_swaps {}
set margin_ps [expr {$::env(ECO_FUNCTION_SETUP_MARGIN) + 1.0}]
for {set round 1} {$round <= 6} {incr round} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set round_swaps {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 200 -endpoint_path_count 1] {
    if { ![path_touches_new_load $path] } {
      continue
    }
    foreach point [get_property $path points] {
      set sta_inst [get_property [get_property $point pin] instance]
      if { $sta_inst eq "" } {
        continue
      }
      set name [get_full_name $sta_inst]
      set inst [$block findInst $name]
      if { $inst eq "NULL" || [eco::is_new [eco::plain $name]] || [[$inst getMaster] isSequential] } {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set target [flavour_faster $master_name]
      if { $target eq "" || [[ord::get_db] findMaster $target] eq "NULL" || [dict exists $round_swaps $name] } {
        continue
      }
      dict set round_swaps $name [list $master_name $target]
    }
  }
  if { [dict size $round_swaps] == 0 } {
    break
  }
  dict for {name swap} $round_swaps {
    replace_cell [get_cells $name] [lindex $swap 1]
  }
  set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "eco_function: faster flavours, round $round: [dict size $round_swaps] start cells, setup [format %.2f $worst_before] to [format %.2f $worst_after] ps"
  if { $worst_after <= $worst_before } {
    dict for {name swap} $round_swaps {
      replace_cell [get_cells $name] [lindex $swap 0]
    }
    puts "eco_function: round $round taken back"
    break
  }
  dict for {name swap} $round_swaps {
    lappend faster_swaps [list $name {*}$swap]
  }
}
report_slack "faster flavours"

# ---------------------------------------------------------------------------
# 9. Fillers and result
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# New and removed cells
set channel [open $::env(RESULTS_DIR)/eco_cells.tsv w]
puts $channel "change\tinstance\tmaster"
foreach name $eco::new_insts {
  puts $channel "added\t[$eco::db_insts($name) getName]\t[[$eco::db_insts($name) getMaster] getName]"
}
foreach name $spare_cells {
  set spare_inst [$block findInst $name]
  puts $channel "added\t$name\t[[$spare_inst getMaster] getName]"
}
foreach name [dict get $patch removed] {
  puts $channel "removed\t$name\t"
}
foreach swap $faster_swaps {
  lassign $swap name from to
  puts $channel "flavour\t$name\t$to"
}
close $channel

puts "eco_function: done in [expr {[clock seconds] - $stage_start}] s"
