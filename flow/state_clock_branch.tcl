# ---------------------------------------------------------------------------
# state_clock_branch.tcl: a buffered clock branch for the derivative's state row
# ---------------------------------------------------------------------------
# Sourced by flow/repair_f60.tcl after the tree and the clk root buffer,
# before the SRAM taps are hung (flow/repair.tcl, hang_sram_clocks).
#
# Each SRAM clock pin takes a tap buffer on the tree node that brings it
# nearest the registers' mean arrival less the advance (flow/cts.tcl). The
# eight state macros stand in one row at the east end of the die's south
# arm, and no tree node near them is early enough: on run 104's final
# layout the earliest repeater outputs in the row's 40 um squares came
# 149 to 174 ps at FF against a registers' mean of 221 ps, where a tap
# needs its input by about 136 ps. Nine of the sixteen state taps
# therefore hung on the level-1 node clkbuf_1_0_0_clk at (74, 29) um and
# two on the level-2 node clkbuf_2_0_0_clk at (132, 30) um, over unbuffered
# wires of 93 to 263 um, and five hung on another tap's output net, which
# added that tap's delay: those five pins came 34.2 to 35.7 ps ahead at FF,
# under the 50 ps floor (scripts/clock_paths.tcl, run 150).
#
# The branch gives the row a node of its own: a chain of clock buffers from
# an upper node of the tree along the arm to a hub just above the row, and
# every state tap hangs on the hub. The upper node is chosen as the taps
# are: the nodes are ranked by a foreseen arrival at the hub (the node's
# arrival and a stage delay for each buffer of the chain), the best few are
# built and measured at FF with placement estimates, and the one whose hub
# comes nearest the target stays: the registers' mean less the advance and
# the tap's delay. Every buffer of the branch stands on the clk tree, so
# the clock reports and the spare flops' trace count it as they count the
# tree's own. With the branch the level-1 node no longer drives the long
# tap wires, and the registers' mean at FF comes earlier too.

set ::state_branch_master  BUFx12f_ASAP7_75t_SL
# The hub drives the 16 state clock gates' clock inputs along the row
set ::state_branch_hub_master BUFx12f_ASAP7_75t_SL
# Length of wire one buffer of the chain drives, at most, in um
set ::state_branch_spacing 90.0
# Foreseen delay of one chain stage at FF, in ps, for the ranking only
set ::state_branch_stage   15.0
set ::state_branch_trials  4
# Hub's place above the row's top edge, in um
set ::state_branch_hub_gap 2.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# The state row: its macros' clock pins among those held off the tree
# ---------------------------------------------------------------------------
set state_pins {}
set row_top    0
set x_total    0.0
set root_name  ""
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  set box [[$inst findITerm $pin_name] getBBox]
  lappend state_pins $entry
  set x_total [expr {$x_total + ([$box xMin] + [$box xMax]) / 2.0}]
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  set root_name $net_name
}
if { [llength $state_pins] == 0 } {
  utl::error FLW 963 "state_clock_branch: no state macro clock pin among the SRAM clock pins"
}
set hub_x [expr {$x_total / [llength $state_pins] / $dbu}]
set hub_y [expr {double($row_top) / $dbu + $::state_branch_hub_gap}]
puts [format "state_clock_branch: %d state clock pins, hub at (%.1f, %.1f) um" [llength $state_pins] $hub_x $hub_y]

set root_net [$block findNet $root_name]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean   [register_mean_arrival [clock_subtree $root_net 1] fast]
set target [expr {$mean - $::sram_clock_advance - $::sram_tap_delay}]
puts [format "state_clock_branch: registers' mean %.1f ps at FF, hub target %.1f ps" $mean $target]

# ---------------------------------------------------------------------------
# Chain from a node to the hub: buffers at equal steps along an L path,
# along the node's row first and then up or down to the hub
# ---------------------------------------------------------------------------
proc branch_places { x0 y0 x1 y1 } {
  set horizontal [expr {abs($x1 - $x0)}]
  set vertical   [expr {abs($y1 - $y0)}]
  set length     [expr {$horizontal + $vertical}]
  set stages     [expr {max(1, int(ceil($length / $::state_branch_spacing)))}]
  set places {}
  for { set k 0 } { $k <= $stages } { incr k } {
    set d [expr {$length * $k / $stages}]
    if { $d <= $horizontal } {
      set x [expr {$x0 + ($x1 > $x0 ? $d : -$d)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $horizontal)}]
    }
    lappend places [list $x $y]
  }
  return $places
}

proc build_branch { node places } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set input_net $node
  set cells {}
  set nets {}
  set index 0
  foreach place $places {
    lassign $place x y
    set master [[ord::get_db] findMaster $::state_branch_master]
    if { $index == [llength $places] - 1 } {
      set master [[ord::get_db] findMaster $::state_branch_hub_master]
    }
    set cell [odb::dbInst_create $block $master "state_clock_branch_$index"]
    set net  [odb::dbNet_create $block "state_clock_branch_net_$index"]
    $cell setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input_net
    [$cell findITerm Y] connect $net
    $net setSigType CLOCK
    lappend cells $cell
    lappend nets $net
    set input_net $net
    incr index
  }
  return [list $cells $nets]
}

proc remove_branch { cells nets } {
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Candidate nodes: repeater outputs of the tree, no tap's net, and the port's net
# ---------------------------------------------------------------------------
set ranked {}
foreach net [clock_subtree $root_net 0] {
  set driver [clock_driver_pin $net]
  if { $driver eq "" } {
    continue
  }
  set cell [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set box  [$cell getBBox]
  set x0   [expr {double([$box xMin]) / $dbu}]
  set y0   [expr {double([$box yMin]) / $dbu}]
  set stages [llength [branch_places $x0 $y0 $hub_x $hub_y]]
  set foreseen [expr {[pin_arrival $driver fast] + $stages * $::state_branch_stage}]
  lappend ranked [list [$net getName] [expr {abs($foreseen - $target)}] $x0 $y0]
}

# The clk port's own net, whose only load is the clk root buffer
# (flow/clock_port_buffer.tcl), is a candidate too: the branch's first
# buffer then stands beside the root buffer as the port's second load, and
# the branch skips the root buffer's delay and the loads on its net. On the
# power revision's first gated layout this brought the state clock pins
# 20 ps earlier against the registers' mean at FF, from 41.6 to 49.9 ps to
# 61.6 to 70.0 ps at the tree stage (record "lmm_stepper_f60 power revision",
# clock section). The taps still take no port's net.
foreach bterm [$root_net getBTerms] {
  set box [$bterm getBBox]
  set x0  [expr {double([$box xMin]) / $dbu}]
  set y0  [expr {double([$box yMin]) / $dbu}]
  set stages [llength [branch_places $x0 $y0 $hub_x $hub_y]]
  set foreseen [expr {$stages * $::state_branch_stage}]
  lappend ranked [list [$root_net getName] [expr {abs($foreseen - $target)}] $x0 $y0]
}
set ranked [lsort -real -index 1 $ranked]

set best ""
set best_error 1e30
foreach candidate [lrange $ranked 0 [expr {$::state_branch_trials - 1}]] {
  lassign $candidate node_name foreseen_error x0 y0
  set places [branch_places $x0 $y0 $hub_x $hub_y]
  lassign [build_branch [$block findNet $node_name] $places] cells nets
  estimate_parasitics -placement
  set hub_pin [get_pins "[[lindex $cells end] getName]/Y"]
  set hub_arrival [pin_arrival $hub_pin fast]
  set error [expr {abs($hub_arrival - $target)}]
  puts [format "state_clock_branch: from %s at (%.1f, %.1f), %d buffers: hub %.1f ps at FF" \
    $node_name $x0 $y0 [llength $cells] $hub_arrival]
  remove_branch $cells $nets
  if { $error < $best_error } {
    set best_error $error
    set best [list $node_name $places]
  }
}
if { $best eq "" } {
  utl::error FLW 963 "state_clock_branch: no tree node to start the branch from"
}
lassign $best node_name places
lassign [build_branch [$block findNet $node_name] $places] cells nets
estimate_parasitics -placement
puts [format "state_clock_branch: kept the branch from %s, %d buffers, hub %.1f ps at FF against %.1f" \
  $node_name [llength $cells] [pin_arrival [get_pins "[[lindex $cells end] getName]/Y"] fast] $target]

# ---------------------------------------------------------------------------
# The state row's taps hang on the hub
# ---------------------------------------------------------------------------
# The tap search (flow/cts.tcl, hang_sram_clocks) ranks the nodes for each
# SRAM clock pin. For a pin of the state row the ranking keeps the hub's net
# alone, so that every state tap stands on the branch. The other pins rank
# the tree's nodes as before, the branch's nets left out: a loading tap that
# hung on the branch near the west edge would load it with a long wire and
# delay the hub (run 155: the state pins then came 25.7 to 32.8 ps ahead at
# FF at the tree stage).
set ::state_branch_hub_net [[lindex $nets end] getName]
set ::state_row_box [list 1e30 1e30 -1e30 -1e30]
foreach entry $state_pins {
  lassign $entry inst_name pin_name net_name
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  lassign $::state_row_box x0 y0 x1 y1
  set ::state_row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

rename ranked_nodes ranked_tree_nodes
proc ranked_nodes { nodes target pin_box } {
  lassign $::state_row_box x0 y0 x1 y1
  if { [$pin_box xMin] >= $x0 && [$pin_box xMax] <= $x1 && [$pin_box yMin] >= $y0 && [$pin_box yMax] <= $y1 } {
    foreach node $nodes {
      if { [[lindex $node 0] getName] eq $::state_branch_hub_net } {
        return [list [list [lindex $node 0] 0.0]]
      }
    }
    utl::error FLW 963 "state_clock_branch: the hub's net $::state_branch_hub_net is not a tree node"
  }
  set tree_nodes {}
  foreach node $nodes {
    if { ![string match state_clock_branch_net_* [[lindex $node 0] getName]] } {
      lappend tree_nodes $node
    }
  }
  return [ranked_tree_nodes $tree_nodes $target $pin_box]
}
