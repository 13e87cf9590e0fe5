# ---------------------------------------------------------------------------
# scan_reorder.tcl: scan chains ordered along the clock tree's leaves
# ---------------------------------------------------------------------------
# Sourced by the repair hook after the clock tree, before timing repair.
# The stitch after the first global placement orders each chain by location
# alone, so about half of the neighbours on a chain hang on different leaf
# nets of the tree. Between two leaves, the clock paths part above the
# leaf buffers: the skew between the two and the early and late derates on
# the parted paths come off the short QN-to-SI path's hold slack, and the
# hold repair then pads most of these links (run 23: 1,075 of the 1,118
# padded scan inputs at the tree stage were links between two leaves).
#
# Each chain keeps its flops, its first and its last flop, so the chain
# ends stay by the scan ports and no chain ends on a synchronizer's first
# stage. The flops between are grouped by the net at their clock pin (the
# leaf), the groups are walked as a serpentine over their centres, and
# within a group the flops are walked nearest first. A chain then changes
# leaf once a group. The new order is written to scan_chains_tree.tsv
# beside the stitch's scan_chains.tsv, in the same columns.

set ::scan_group_row_height 12.0

# ---------------------------------------------------------------------------
# Chains of the stitch
# ---------------------------------------------------------------------------
proc read_scan_chains { path } {
  set block [ord::get_db_block]
  set channel [open $path r]
  gets $channel header
  array set order {}
  array set domain {}
  while { [gets $channel line] >= 0 } {
    lassign [split $line "\t"] chain position flop_domain name
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 931 "Scan flop $name of chain $chain is not in the design."
    }
    lappend order($chain) $inst
    set domain($chain) $flop_domain
  }
  close $channel
  set chains {}
  foreach chain [lsort -integer [array names order]] {
    lappend chains [list $chain $domain($chain) $order($chain)]
  }
  return $chains
}

proc flop_center { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_net_name { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  return [$net getName]
}

# Links between two leaves, and wire between flop centres, of an order
proc chain_measures { flops } {
  set leaf_links 0
  set wire 0.0
  set previous ""
  foreach inst $flops {
    if { $previous ne "" } {
      if { [leaf_net_name $inst] ne [leaf_net_name $previous] } {
        incr leaf_links
      }
      set wire [expr {$wire + [manhattan [flop_center $inst] [flop_center $previous]]}]
    }
    set previous $inst
  }
  return [list $leaf_links $wire]
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------
# Groups of one leaf, as {centre_x centre_y flops}
proc leaf_groups { flops } {
  array set members {}
  foreach inst $flops {
    lappend members([leaf_net_name $inst]) $inst
  }
  set groups {}
  foreach leaf [lsort [array names members]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($leaf) {
      lassign [flop_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members($leaf)]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members($leaf)]
  }
  return $groups
}

# Serpentine over group centres: an even number of rows, north to south,
# even rows walked east and odd rows west, so the walk ends in the west.
proc serpentine_groups { groups } {
  if { [llength $groups] == 0 } {
    return {}
  }
  set groups [lsort -real -decreasing -index 1 $groups]
  set top    [lindex $groups 0 1]
  set bottom [lindex $groups end 1]
  set rows   [expr {max(2, 2 * int(ceil(($top - $bottom) / $::scan_group_row_height / 2.0)))}]
  set per_row [expr {int(ceil([llength $groups] / double($rows)))}]
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set members [lrange $groups [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    if { $row % 2 == 0 } {
      set members [lsort -real -increasing -index 0 $members]
    } else {
      set members [lsort -real -decreasing -index 0 $members]
    }
    set order [concat $order $members]
  }
  return $order
}

# Flops of a group, nearest first from a point
proc nearest_walk { flops start } {
  set left {}
  foreach inst $flops {
    lappend left [list $inst [flop_center $inst]]
  }
  set here $start
  set order {}
  while { [llength $left] > 0 } {
    set best 0
    set best_distance 1e30
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set distance [manhattan [lindex $left $index 1] $here]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $index
      }
    }
    lappend order [lindex $left $best 0]
    set here [lindex $left $best 1]
    set left [lreplace $left $best $best]
  }
  return $order
}

proc leaf_order { flops } {
  if { [llength $flops] < 4 } {
    return $flops
  }
  set head   [lindex $flops 0]
  set tail   [lindex $flops end]
  set middle [lrange $flops 1 end-1]
  set order  [list $head]
  set here   [flop_center $head]
  foreach group [serpentine_groups [leaf_groups $middle]] {
    set walk [nearest_walk [lindex $group 2] $here]
    set order [concat $order $walk]
    set here [flop_center [lindex $walk end]]
  }
  lappend order $tail
  return $order
}

# ---------------------------------------------------------------------------
# Stitching again
# ---------------------------------------------------------------------------
# A repeater left with no load after the SI pins move goes, and so on up.
proc remove_unloaded_repeaters { net } {
  set block [ord::get_db_block]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc restitch_chain { flops } {
  set emptied {}
  for { set index 1 } { $index < [llength $flops] } { incr index } {
    set inst     [lindex $flops $index]
    set previous [lindex $flops [expr {$index - 1}]]
    set si       [$inst findITerm SI]
    set source   [[$previous findITerm QN] getNet]
    set old      [$si getNet]
    if { $old eq $source } {
      continue
    }
    if { $old ne "NULL" } {
      $si disconnect
      lappend emptied $old
    }
    $si connect $source
  }
  foreach net $emptied {
    remove_unloaded_repeaters $net
  }
}

# ---------------------------------------------------------------------------
# All chains
# ---------------------------------------------------------------------------
proc reorder_scan_chains { } {
  set chains [read_scan_chains $::env(RESULTS_DIR)/scan_chains.tsv]
  set record [open $::env(RESULTS_DIR)/scan_chains_tree.tsv w]
  puts $record "chain\tposition\tdomain\tinstance\tx_um\ty_um"
  set links_before 0
  set links_after  0
  foreach entry $chains {
    lassign $entry chain domain flops
    lassign [chain_measures $flops] leaf_links wire
    set order [leaf_order $flops]
    restitch_chain $order
    lassign [chain_measures $order] new_links new_wire
    incr links_before $leaf_links
    incr links_after  $new_links
    set position 0
    foreach inst $order {
      lassign [flop_center $inst] x y
      puts $record [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $position $domain [$inst getName] $x $y]
      incr position
    }
    puts [format "Chain %d: %5d flops, links between leaves %5d before, %5d after; wire %7.0f um before, %7.0f um after" \
      $chain [llength $order] $leaf_links $new_links $wire $new_wire]
  }
  close $record
  puts "Scan links between leaves: $links_before before the order by leaf, $links_after after"
}
