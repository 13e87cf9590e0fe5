# ---------------------------------------------------------------------------
# spares_1067.tcl: spare-cell clusters of lmm_stepper_1067, before the tree
# ---------------------------------------------------------------------------
# Sourced by the grade's hook before the clock tree (flow/cts_1067.tcl), on
# the placed database. It adds release 1.1's spare-cell clusters
# (flow/spare_cells.tcl) and hangs every spare flop's clock pin on the net
# of the clk port itself, so that the tree builder takes the spare flops as
# ungated sinks and gives them leaves of their own or of their neighbours,
# balanced with the registers. Inserted after the route instead, on the
# grade's few ungated leaves (84 of 1,452), the spare flops took clock
# wires of up to 109 um, came 94 ps after the registers' mean clock
# arrival at SS, and delayed their leaves' registers by up to 48 ps (run
# 71; record "Speed grade lmm_stepper_1067", section 5).
#   1. every placed instance locked; clusters inserted and legalized alone
#   2. checks: cluster contents, reach, and each spare flop's clock pin on
#      the net that the clk port drives
# The tree hook after the tree (flow/repair_1067.tcl) traces each spare
# flop's clock to the port through buffers and inverters alone. The stage
# fails on a spare flop off the port's net, a cluster short of a member,
# or a register farther than the reach from every cluster.

set ::spares_start [clock seconds]
source [file join [file dirname [info script]] spare_cells.tcl]

proc spares_fail { message } {
  utl::error FLW 960 "spares_1067: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Settings of the clusters, as release 1.1's functional ECO made them
set spare_reach_um    20.0
set spare_clock_port  clk

# The net of the clk port. Before the tree it is the one leaf of clk that
# no clock gate precedes; every spare flop takes it (leaf limit above the
# cluster count).
set port_net [[$block findBTerm $spare_clock_port] getNet]
if { $port_net eq "NULL" } {
  spares_fail "the $spare_clock_port port has no net"
}

# ---------------------------------------------------------------------------
# 1. Clusters
# ---------------------------------------------------------------------------
set saved_status {}
foreach inst [$block getInsts] {
  lappend saved_status [list $inst [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
set spares [spare_cells_insert -reach $spare_reach_um -clock_port $spare_clock_port \
              -leaf_spares 100000 -ungated_only 1]
foreach entry $saved_status {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# ---------------------------------------------------------------------------
# 2. Checks on the database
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


# Clock of each spare flop: the clk port's own net
set flop_faults {}
foreach inst $spare_flops {
  set net [[$inst findITerm $::spare_flop_clock] getNet]
  if { $net eq "NULL" || [$net getName] ne [$port_net getName] } {
    lappend flop_faults "[$inst getName]: [expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
}
if { [llength $flop_faults] > 0 } {
  spares_fail "[llength $flop_faults] spare flops are not on the net of port $spare_clock_port: [lrange $flop_faults 0 4]"
}

puts [format "spares_1067: %d clusters, %d cells, %.2f um2, every register within %.2f um of one (%d registers), %d spare flops on the net of port %s; %d s" \
  [dict size $clusters] $spare_cell_count $spare_area $worst_reach_um $register_count \
  [llength $spare_flops] $spare_clock_port [expr {[clock seconds] - $::spares_start}]]
