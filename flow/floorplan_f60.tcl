# ---------------------------------------------------------------------------
# floorplan_f60.tcl: macro and pin placement of lmm_stepper_f60
# ---------------------------------------------------------------------------
# Runs after the outline and rows exist. Every object is found by query:
# macros by master name, ports by name pattern. Coordinates are in microns
# from the die origin; W and H come from the die's bounding box. The pins
# keep lmm_stepper's edges and order (flow/floorplan.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set margin     $::env(OUTLINE_MARGIN)
set half_width  [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap { value pitch } {
  return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}

# Snapped up, so abutted macros never overlap
proc snap_up { value pitch } {
  return [format %.3f [expr {ceil($value / $pitch - 1e-9) * $pitch}]]
}

# Snapped down, so a macro keeps at least its gap to the edge above it
proc snap_down { value pitch } {
  return [format %.3f [expr {floor($value / $pitch + 1e-9) * $pitch}]]
}

# A macro's x on the site grid whose pin face has no M5 track over its
# 0.024 um pin stubs, so the router reaches the pins along M4 from the
# channel (floorplan document, section 2.3). R0 has its pins on the west
# face, MY on the east.
proc clear_of_tracks { x width orient } {
  set stub   0.024
  set offset 0.012
  set pitch  0.048
  while { 1 } {
    set face [expr {$orient eq "R0" ? $x : $x + $width - $stub}]
    set next [expr {$offset + ceil(($face - $offset) / $pitch - 1e-9) * $pitch}]
    if { $next > $face + $stub + 1e-9 } {
      return [format %.3f $x]
    }
    set x [expr {$x + 0.054}]
  }
}

# Both macros' pins are M4 stubs on a 0.048 um pitch from their origin: a y
# on a multiple of 2.16 um puts them on the M4 tracks and the macro's edges
# on row boundaries.
set macro_y_pitch 2.16

# ---------------------------------------------------------------------------
# Loading macros: two mirrored pairs along the north edge of the west arm
# ---------------------------------------------------------------------------
# A(MY) | channel | B(R0) C(MY) | channel | D(R0), tops 2 um below the
# core's north edge. Each pin face meets its partner's across a channel that
# holds the row-select registers and the macro inputs' hold buffers; B and
# C stand back to back, and A's and D's backs face the west edge and the
# notch's west edge. The four macros, 84 um tall, fill the north-west
# quarter's height, and the front end stands below them.

set loading_master  fakeram7_256x256
set loading_macros  [instances_of $loading_master]
set loading_channel 14.0
# The C-D channel carries, besides its two faces' nets, the row select and
# the written row's drivers below its mouth, and the vertical runs to the
# nets that cross B and C above their read pins (flow/grt_f60.tcl); it takes
# the plan's 15 um less a site step, so that the snapped channel stays
# within it.
set loading_channel_cd 14.9
set macro_gap       2.0
set back_gap        0.54
lassign [master_size $loading_master] loading_width loading_height

if { [llength $loading_macros] != 4 } {
  utl::error FLW 901 "Expected 4 $loading_master macros, found [llength $loading_macros]."
}

set loading_y [snap_down [expr {$die_height - $margin - $macro_gap - $loading_height}] $macro_y_pitch]
set x_a [clear_of_tracks [snap [expr {$margin + $macro_gap}] 0.054] $loading_width MY]
set x_b [clear_of_tracks [snap_up [expr {$x_a + $loading_width + $loading_channel}] 0.054] $loading_width R0]
set x_c [clear_of_tracks [snap_up [expr {$x_b + $loading_width + $back_gap}] 0.054] $loading_width MY]
set x_d [clear_of_tracks [snap_up [expr {$x_c + $loading_width + $loading_channel_cd}] 0.054] $loading_width R0]

# D must keep its gap to the core's edge at the notch.
set loading_east [expr {$x_d + $loading_width}]
if { $loading_east > $half_width - $margin - $macro_gap } {
  utl::error FLW 904 [format "The loading macros end at x = %.2f um, past the notch's west edge less %.2f um (%.2f um)." \
    $loading_east [expr {$margin + $macro_gap}] $half_width]
}

foreach name $loading_macros x [list $x_a $x_b $x_c $x_d] orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $loading_y] -orientation $orient -exact
}

# Channel mouths
# Each channel's 1,050 pin nets leave through its south mouth. A soft
# blockage keeps global placement out of the mouth, as on lmm_stepper
# (floorplan document, section 2.4); repair and legalization may still put
# the macro inputs' hold buffers there.
set mouth_below 6.0
set mouth_above 14.0
foreach left [list [expr {$x_a + $loading_width}] [expr {$x_c + $loading_width}]] right [list $x_b $x_d] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round(($loading_y - $mouth_below) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($loading_y + $mouth_above) * $dbu)}]]
  $mouth setSoft
}

# ---------------------------------------------------------------------------
# State macros: one row in the south-east arm, next to the inner corner
# ---------------------------------------------------------------------------
# S0(R0) S1(MY) | channel | S2(R0) S3(MY) | channel | S4(R0) S5(MY) |
# channel | S6(R0) S7(MY). S0's pins face the front end at the corner, S7's
# the corrector east of the row; the other faces share three channels. The
# row stands below the notch's south edge, clear of the normals pins, and
# leaves the arm's south half to the data flow from the west arm.

set state_master  fakeregfile_128x64
set state_macros  [instances_of $state_master]
set state_channel 12.0
set corner_offset 6.0
set notch_gap     4.0
set state_orients {R0 MY R0 MY R0 MY R0 MY}
lassign [master_size $state_master] state_width state_height

if { [llength $state_macros] != 8 } {
  utl::error FLW 902 "Expected 8 $state_master macros, found [llength $state_macros]."
}

set state_y [snap_down [expr {$half_height - $margin - $notch_gap - $state_height}] $macro_y_pitch]
set x_state [snap [expr {$half_width + $corner_offset}] 0.054]
set state_x {}
foreach orient $state_orients {
  set x_state [clear_of_tracks $x_state $state_width $orient]
  lappend state_x $x_state
  if { $orient eq "MY" } {
    set x_state [snap_up [expr {$x_state + $state_width + $state_channel}] 0.054]
  } else {
    set x_state [snap_up [expr {$x_state + $state_width + $back_gap}] 0.054]
  }
}

foreach name $state_macros x $state_x orient $state_orients {
  place_macro -macro_name $name -location [list $x $state_y] -orientation $orient -exact
}

# Placed macros stay where they are
foreach name [concat $loading_macros $state_macros] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each edge takes a list of ports, spread evenly over a span, alternating
# between two routing layers of the edge's direction. Each pin sits on a
# track of its layer. Edges, spans and order are lmm_stepper's.

proc layer_track { layer } {
  set tracks {
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032}
    M7 {0.016 0.064 0.032}
  }
  return [dict get $tracks $layer]
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# axis x: the edge is vertical at x = edge; y otherwise. inward: +1 or -1.
# inset: distance of the pins' outer ends from the edge.
proc place_edge_pins { names axis edge inward from to layers { inset 0.0 } } {
  set pin_length 0.384
  set step  [expr {($to - $from) / double(max([llength $names], 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [layer_track $layer] offset pitch width
    set along  [expr {$from + ($index + 0.5) * $step}]
    set along  [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set across [expr {$edge + $inward * ($inset + $pin_length / 2.0)}]
    if { $axis eq "x" } {
      set location [list $across $along]
      set size     [list $pin_length $width]
    } else {
      set location [list $along $across]
      set size     [list $width $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# West edge, below the loading macros: clocks, resets, scan, APB
set west_ports [concat \
  [port_names scan_out*] [port_names scan_in*] [port_names scan_en] \
  [port_names clk] [port_names rst_n] \
  [port_names apb_pclk] [port_names apb_presetn] \
  [port_names apb_psel] [port_names apb_penable] [port_names apb_pwrite] \
  [port_names apb_paddr*] [port_names apb_pwdata*] \
  [port_names apb_prdata*] [port_names apb_pready] [port_names apb_pslverr]]
place_edge_pins $west_ports x 0.0 1 \
  [expr {$margin + 2.0}] [expr {$loading_y - 3.0}] {M4 M6}

# Notch edges, from the inner corner: half the normals lanes on each, next
# to the front end below the loading macros
set normal_ports   [port_names s_axis_nrm_tdata*]
set notch_west     [concat [port_names s_axis_nrm_tvalid] [port_names s_axis_nrm_tready] [lrange $normal_ports 0 31]]
set notch_south    [lrange $normal_ports 32 end]
set notch_span     28.0
set notch_inset    0.2
place_edge_pins $notch_west x $half_width -1 \
  [expr {$half_height + 2.0}] [expr {$half_height + 2.0 + $notch_span}] {M4 M6} $notch_inset
place_edge_pins $notch_south y $half_height -1 \
  [expr {$half_width + 2.0}] [expr {$half_width + 2.0 + $notch_span}] {M5 M7} $notch_inset

# The notch pins stand 0.2 um back from their edge, and the hand-off LEF
# opens the strip between each pin and its edge, widened by 0.072 um on
# each side, as the pin's clear approach (flow/handoff_lef.tcl). A routing
# obstruction on the pin's layer covers that strip from 0.072 um in front
# of the pin's end to the edge. The router keeps the kit's spacing to a
# wide shape, 0.072 um, from an obstruction, so the pin keeps its rules,
# and a wire beside the pin or in front of it ends at or behind the pin's
# end: no wire of the block lies in the open strip.
set approach_spacing 0.072
proc approach_obstruction { block name axis edge spacing } {
  set dbu [$block getDbUnitsPerMicron]
  set pad [expr {round($spacing * $dbu)}]
  set edge_dbu [expr {round($edge * $dbu)}]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if { $axis eq "x" } {
        # Pin along x, its end at xMax facing the edge at x = edge
        odb::dbObstruction_create $block $layer [expr {[$box xMax] + $pad}] [expr {[$box yMin] - $pad}] \
          $edge_dbu [expr {[$box yMax] + $pad}]
      } else {
        # Pin along y, its end at yMax facing the edge at y = edge
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pad}] [expr {[$box yMax] + $pad}] \
          [expr {[$box xMax] + $pad}] $edge_dbu
      }
    }
  }
}
foreach name $notch_west {
  approach_obstruction $block $name x $half_width $approach_spacing
}
foreach name $notch_south {
  approach_obstruction $block $name y $half_height $approach_spacing
}
puts [format "floorplan_f60: %d notch pin approaches kept clear of routing" \
  [expr {[llength $notch_west] + [llength $notch_south]}]]

# South edge, below the east end of the south-east arm: output stream
set output_ports [concat [port_names m_axis_fwd_tvalid] [port_names m_axis_fwd_tlast] \
  [port_names m_axis_fwd_tready] [port_names m_axis_fwd_tdata*]]
set output_center [expr {$half_width + 0.65 * $half_width}]
set output_span   40.0
place_edge_pins $output_ports y 0.0 1 \
  [expr {$output_center - $output_span / 2.0}] [expr {$output_center + $output_span / 2.0}] {M5 M7}

# Every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 903 "Ports without a place: $unplaced"
}

puts [format "floorplan_f60: loading macros at x = %s, y = %.3f um; state macros at x = %s, y = %.3f um" \
  [join [list $x_a $x_b $x_c $x_d] " "] $loading_y [join $state_x " "] $state_y]
