# ---------------------------------------------------------------------------
# spares_1067.tcl: spare-cell clusters on lmm_stepper_1067's routed database
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the g1067_spare variant, on a copy of
# the g1067 variant's routed database (5_route.odb with its fillers). It
# adds release 1.1's spare-cell clusters (flow/spare_cells.tcl) with every
# spare flop on an ungated leaf of clk, routes the changed nets
# incrementally and writes the result as the variant's 5_route.odb:
#   1. slack of the start; leaves of registers with little slack
#   2. fillers out; incremental global routing opens
#   3. clusters inserted and legalized with every other cell locked
#   4. checks: cluster contents, reach, and the clock of each spare flop
#      traced to the clk port through buffers and inverters alone
#   5. wires of the changed nets destroyed; incremental global route;
#      detailed route, which must leave no violation
#   6. fillers back, the database written; slack of the result
# The stage fails on a spare flop behind a clock gate, a route violation,
# or a register farther than the reach from every cluster.

set stage_start [clock seconds]
set stage_dir   [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $stage_dir/spare_cells.tcl

proc spares_fail { message } {
  utl::error FLW 960 "spares_1067: $message"
}

foreach name {ECO_FUNCTION_SETUP_MARGIN ECO_FUNCTION_HOLD_MARGIN FILL_CELLS RCX_RULES FASTROUTE_TCL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    spares_fail "$name is not set"
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Settings of the clusters, as release 1.1's functional ECO made them
set spare_reach_um    20.0
set spare_clock_port  clk

# Three spare flops a leaf at most. The grade's ungated registers stand on
# 84 of 1,452 leaves of clk, few of them in the east arm and the north-west
# quarter, so a flop's clock wire is long, and it delays its leaf's other
# registers. On the grade's trial layout, from a flop to its leaf's nearest
# pin and in the hold slack of those registers, worst of both corners: two
# a leaf took up to 187 um and left 3.9 ps, three 109 um and 9.2 ps, four
# 92 um and 7.6 ps.
set spare_leaf_spares 3

# ---------------------------------------------------------------------------
# 1. Slack of the start, leaves of registers with little slack
# ---------------------------------------------------------------------------
# A spare flop's clock wire comes later to its leaf's registers. As in the
# functional ECO, the leaves of registers with a setup slack at SS under the
# ECO's setup margin plus 10 ps, or a hold slack under its hold margin plus
# 5 ps, take no spare flop.
proc slack_summary { label } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "spares_1067: %s: setup %.2f ps at SS (TNS %.2f ps), hold %.2f ps (both corners)" $label $setup $tns $hold]
  return [list $setup $hold]
}

# Worst setup and hold slack of the registers on a set of leaf nets
proc leaf_slack { block leaf_names } {
  set setup 1e9
  set hold  1e9
  foreach name $leaf_names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if { [string match spare_* [$inst getName]] || ![spare_is_register [$inst getMaster]] } {
        continue
      }
      foreach pin {Q QN D} {
        set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
        if { $sta_pin ne "" } {
          set setup [expr {min($setup, [get_property $sta_pin slack_max])}]
        }
      }
      foreach pin {D SI} {
        set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
        if { $sta_pin ne "" } {
          set hold [expr {min($hold, [get_property $sta_pin slack_min])}]
        }
      }
    }
  }
  return [list $setup $hold]
}

lassign [slack_summary "start"] start_setup start_hold

set register_leaves [dict create]
foreach inst [$block getInsts] {
  if { ![spare_is_register [$inst getMaster]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if { $clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL" } {
    dict set register_leaves [[$clock_iterm getNet] getName] 1
  }
}
set critical_leaves [dict create]
set start_leaf_slack [dict create]
foreach leaf_name [dict keys $register_leaves] {
  lassign [leaf_slack $block [list $leaf_name]] setup hold
  dict set start_leaf_slack $leaf_name [list $setup $hold]
  if { $setup < $::env(ECO_FUNCTION_SETUP_MARGIN) + 10 || $hold < $::env(ECO_FUNCTION_HOLD_MARGIN) + 5 } {
    dict set critical_leaves $leaf_name 1
  }
}
puts "spares_1067: [dict size $critical_leaves] clock leaves clock registers with little slack"

# ---------------------------------------------------------------------------
# 2. Fillers out, incremental routing open
# ---------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ---------------------------------------------------------------------------
# 3. Clusters
# ---------------------------------------------------------------------------
set saved_status {}
foreach inst [$block getInsts] {
  lappend saved_status [list $inst [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set spares [spare_cells_insert -reach $spare_reach_um -clock_port $spare_clock_port \
              -avoid_leaves [dict keys $critical_leaves] -leaf_spares $spare_leaf_spares -ungated_only 1]
foreach entry $saved_status {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# ---------------------------------------------------------------------------
# 4. Checks on the database
# ---------------------------------------------------------------------------
# Clusters and their members, by name
set members_per_cluster [expr {[llength $::spare_members] / 2}]
set clusters [dict create]
set spare_area 0.0
set spare_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_c[0-9]+)_(.+)$} [$inst getName] -> prefix member] } {
    continue
  }
  dict lappend clusters $prefix $member
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { $member eq $::spare_flop_member } {
    lappend spare_flops $inst
  }
}
set spare_cell_count 0
dict for {prefix members} $clusters {
  if { [llength $members] != $members_per_cluster } {
    spares_fail "cluster $prefix has [llength $members] cells, not $members_per_cluster"
  }
  incr spare_cell_count [llength $members]
}
if { [dict size $clusters] != [dict get $spares clusters] || [llength $spare_flops] != [dict size $clusters] } {
  spares_fail "[dict size $clusters] clusters and [llength $spare_flops] spare flops in the database, [dict get $spares clusters] inserted"
}

# Reach: Manhattan distance from each register's centre to the nearest
# spare cell's centre, over square bins of the reach, so that a spare
# within the reach lies in the register's bin or a neighbouring one
set bin [expr {round($spare_reach_um * $dbu)}]
array set spare_bin {}
foreach inst [$block getInsts] {
  if { [string match spare_c* [$inst getName]] } {
    lassign [spare_centre $inst] x y
    lappend spare_bin([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y]
  }
}
set register_count 0
set worst_reach 0
set beyond {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![spare_is_register [$inst getMaster]] } {
    continue
  }
  incr register_count
  lassign [spare_centre $inst] x y
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set nearest 1e30
  for { set i [expr {$bx - 1}] } { $i <= $bx + 1 } { incr i } {
    for { set j [expr {$by - 1}] } { $j <= $by + 1 } { incr j } {
      if { ![info exists spare_bin($i,$j)] } {
        continue
      }
      foreach centre $spare_bin($i,$j) {
        set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
      }
    }
  }
  if { $nearest > $bin } {
    lappend beyond [$inst getName]
  } else {
    set worst_reach [expr {max($worst_reach, $nearest)}]
  }
}
if { [llength $beyond] > 0 } {
  spares_fail "[llength $beyond] registers lie farther than $spare_reach_um um from every spare cell, such as [lrange $beyond 0 2]"
}
set worst_reach_um [expr {double($worst_reach) / $dbu}]

# Clock of each spare flop: from its CLK pin up the drivers to the clock
# port, through buffers and inverters alone. A clock gate, any other cell,
# a net without driver or another port on the way fails the stage.
proc clock_path_of { iterm clock_port } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr {[$bterm getName] eq $clock_port ? "ungated" : "port [$bterm getName]"}]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] || [$master isSequential] } {
      return "gated by [$inst getName]"
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] } {
      return "through [$inst getName] ([$master getName])"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend inputs $input
      }
    }
    if { [llength $inputs] != 1 } {
      return "through [$inst getName] with [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "deeper than 64 cells"
}

set ungated_flops 0
set flop_faults {}
set flop_leaves [dict create]
foreach inst $spare_flops {
  set clock_iterm [$inst findITerm $::spare_flop_clock]
  set path [clock_path_of $clock_iterm $spare_clock_port]
  if { $path eq "ungated" } {
    incr ungated_flops
    dict incr flop_leaves [[$clock_iterm getNet] getName]
  } else {
    lappend flop_faults "[$inst getName]: $path"
  }
}
if { [llength $flop_faults] > 0 } {
  spares_fail "[llength $flop_faults] spare flops are not on an ungated leaf of $spare_clock_port: [lrange $flop_faults 0 4]"
}

# ---------------------------------------------------------------------------
# 5. Routing of the changed nets
# ---------------------------------------------------------------------------
# The tie nets have no wire yet; each leaf that took a spare flop has a pin
# more than its wire reaches.
set rerouted 0
foreach net_name [concat [dict get $spares tie_nets] [dict get $spares clock_nets]] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "spares_1067: $rerouted nets to route"
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_4_spares_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# The router writes the report, empty where no violation is left
if { ![file exists $drc_report] } {
  spares_fail "the detailed route wrote no report $drc_report"
}
set violations 0
set channel [open $drc_report r]
foreach line [split [read $channel] \n] {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $channel
puts "spares_1067: detailed route violations: $violations"
if { $violations > 0 } {
  spares_fail "the detailed route leaves $violations violations ($drc_report)"
}

# ---------------------------------------------------------------------------
# 6. Fillers and result
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Slack of the result, after the write: extraction drops the router's patches
lassign [slack_summary "result"] end_setup end_hold
# The registers of each leaf that took spare flops, before and after
set leaf_start_setup 1e9
set leaf_start_hold  1e9
set leaf_end_setup   1e9
set leaf_end_hold    1e9
foreach leaf_name [lsort -dictionary [dict keys $flop_leaves]] {
  lassign [dict get $start_leaf_slack $leaf_name] setup_before hold_before
  lassign [leaf_slack $block [list $leaf_name]] setup_after hold_after
  puts [format "spares_1067: leaf %s: %d spare flops, its registers' setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
    $leaf_name [dict get $flop_leaves $leaf_name] $setup_before $setup_after $hold_before $hold_after]
  set leaf_start_setup [expr {min($leaf_start_setup, $setup_before)}]
  set leaf_start_hold  [expr {min($leaf_start_hold, $hold_before)}]
  set leaf_end_setup   [expr {min($leaf_end_setup, $setup_after)}]
  set leaf_end_hold    [expr {min($leaf_end_hold, $hold_after)}]
}
puts [format "spares_1067: registers on the %d leaves with spare flops: setup %.2f to %.2f ps at SS, hold %.2f to %.2f ps" \
  [dict size $flop_leaves] $leaf_start_setup $leaf_end_setup $leaf_start_hold $leaf_end_hold]

puts [format "spares_1067: %d clusters, %d cells, %.2f um2, every register within %.2f um of one (%d registers), %d spare flops, %d on ungated leaves of %s (%d leaves); setup %.2f to %.2f ps at SS; %d s" \
  [dict size $clusters] $spare_cell_count $spare_area $worst_reach_um $register_count \
  [llength $spare_flops] $ungated_flops $spare_clock_port [dict size $flop_leaves] \
  $start_setup $end_setup [expr {[clock seconds] - $stage_start}]]
