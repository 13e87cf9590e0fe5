# ---------------------------------------------------------------------------
# eco_metal_route.tcl: metal-only ECO, the route of the changed nets
# ---------------------------------------------------------------------------
# Second of the three stages of the metal-only ECO (flow/eco_metal.tcl
# names them). Runs in the flow's environment of the metal_eco variant, in
# a scratch session read from the patched layout's DEF, which the patch
# stage writes with the changed nets unrouted.
#   1. every signal net that is not changed becomes special: its wire
#      becomes special wires of the same shapes, segment by segment and via
#      by via, which the routers take as fixed. In a session read from the
#      database the detailed router stops on such nets; from the DEF it
#      routes.
#   2. the changed nets get the layers MIN_ROUTING_LAYER to
#      ECO_METAL_TOP_LAYER
#   3. global route of the changed nets alone; its overflow is read from
#      the route's congestion report, which holds one marker for each
#      overflowing gcell edge. The global router's grid counts no held wire,
#      regular or special, against its capacity (its resources are those of
#      an empty die less the power grid and macros), so this overflow is of
#      the changed nets alone; the room among the held wires is shown by the
#      detailed route, which takes every held shape as fixed
#   4. detailed route; its violations are read from its report
#   5. results: the routed DEF of this session, from which the splice stage
#      takes the changed nets' wires, and the shapes of each changed net for
#      the splice stage's check
# Nothing of this session goes into the layout but the changed nets' wires.

set stage_start [clock seconds]

namespace eval eco_route {}

proc eco_route::fail { message } {
  puts "eco_metal_route: FAIL: $message"
  exit 1
}

foreach name {ECO_METAL_TOP_LAYER MIN_ROUTING_LAYER TECH_LEF SC_LEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    eco_route::fail "$name is not set"
  }
}
set patched_def $::env(RESULTS_DIR)/5_6_eco_metal_patched.def
set changed_list $::env(RESULTS_DIR)/eco_metal_changed.txt
foreach path [list $patched_def $changed_list] {
  if { ![file readable $path] } {
    eco_route::fail "$path is missing"
  }
}

# ---------------------------------------------------------------------------
# The scratch session: technology, cells and the patched DEF
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if { [info exists ::env(ADDITIONAL_LEFS)] } {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $patched_def
set block [ord::get_db_block]

set channel [open $changed_list r]
set changed [split [string trim [read $channel]] \n]
close $channel
if { [llength $changed] == 0 } {
  eco_route::fail "no changed nets are listed"
}
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    eco_route::fail "the DEF lacks the changed net $name"
  }
  if { [$net getWire] ne "NULL" } {
    eco_route::fail "the changed net $name has wires in the DEF"
  }
  set changed_net($name) 1
}

# ---------------------------------------------------------------------------
# 1. Held nets become special
# ---------------------------------------------------------------------------
# Each shape of the wire, with extensions as the wire has them, becomes a
# special box: a segment a rectangle on its layer, a via the same via at
# the same origin.
proc eco_route::make_special { net } {
  set wire [$net getWire]
  set count 0
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        if { $via eq "NULL" } {
          eco_route::fail "a via of [$net getName] has no master"
        }
        set box [odb::dbSBox_create $swire $via $x $y NONE]
      } else {
        set box [odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE]
      }
      if { $box eq "NULL" } {
        eco_route::fail "a shape of [$net getName] cannot be made special"
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [info exists changed_net([$net getName])] } {
    continue
  }
  incr held_shapes [eco_route::make_special $net]
  incr held_nets
}
puts "eco_metal_route: $held_nets held nets made special, $held_shapes shapes"

# ---------------------------------------------------------------------------
# 2. Layers of the changed nets
# ---------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
foreach name $changed {
  set_net_routing -layers "$::env(MIN_ROUTING_LAYER)-$::env(ECO_METAL_TOP_LAYER)" [get_nets $name]
}

# ---------------------------------------------------------------------------
# 3. Global route and its overflow
# ---------------------------------------------------------------------------
set congestion $::env(REPORTS_DIR)/5_6_eco_metal_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set overflow_edges 0
if { [file exists $congestion] } {
  set channel [open $congestion r]
  foreach line [split [read $channel] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr overflow_edges
    }
  }
  close $channel
}
puts "eco_metal_route: global route overflow: $overflow_edges gcell edges"
if { $overflow_edges > 0 } {
  eco_route::fail "global route overflows on $overflow_edges gcell edges ($congestion)"
}


# ---------------------------------------------------------------------------
# 4. Detailed route
# ---------------------------------------------------------------------------
set drc $::env(REPORTS_DIR)/5_6_eco_metal_drc.rpt
proc eco_route::violations { drc } {
  set count 0
  if { [file exists $drc] } {
    set channel [open $drc r]
    foreach line [split [read $channel] \n] {
      if { [string match "violation type:*" [string trim $line]] } {
        incr count
      }
    }
    close $channel
  }
  return $count
}
# A further call goes on from the wires of the last; three calls at most
for {set call 1} {$call <= 3} {incr call} {
  file delete -force $drc
  detailed_route -output_drc $drc -verbose 1
  set violations [eco_route::violations $drc]
  puts "eco_metal_route: detailed route call $call: $violations violations"
  if { $violations == 0 } {
    break
  }
}
puts "eco_metal_route: detailed route violations: $violations"
if { $violations > 0 } {
  eco_route::fail "detailed route leaves $violations violations ($drc)"
}

# ---------------------------------------------------------------------------
# 5. Results
# ---------------------------------------------------------------------------
# The changed nets' shapes, one line a shape: net, layer or via, box
set channel [open $::env(RESULTS_DIR)/eco_metal_route_shapes.tsv w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    eco_route::fail "the changed net $name is left unrouted"
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set what [$via getName]
    } else {
      set what [[$shape getTechLayer] getName]
    }
    puts $channel [join [list $name $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
  }
}
close $channel

write_def $::env(RESULTS_DIR)/5_6_eco_metal_routed.def
puts "eco_metal_route: done in [expr {[clock seconds] - $stage_start}] s"
