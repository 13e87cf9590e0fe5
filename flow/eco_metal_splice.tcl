# ---------------------------------------------------------------------------
# eco_metal_splice.tcl: metal-only ECO, the new wires into the layout
# ---------------------------------------------------------------------------
# Third of the three stages of the metal-only ECO (flow/eco_metal.tcl names
# them). Runs in the flow's environment of the metal_eco variant, on the
# patched database of the patch stage, whose changed nets have no wires and
# whose every other net has its release 1.1 wires.
#   1. each changed net's wire is read from the route stage's DEF and
#      written into the database by the wire encoder, path by path, point
#      by point and via by via, as the DEF gives it
#   2. check: the shapes of each changed net equal, box by box, those that
#      the route stage read from its own database after routing
#   3. check: every cell has the master, place and orientation that it had
#      before the patch
#   4. results: the map (gate, spare, master, cluster, output net and its
#      length), the changed nets with pin counts and lengths, and the
#      variant's 5_route.odb, from which the flow's final stages make the
#      GDS and the final reports

set stage_start [clock seconds]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_metal_patched.odb 5_6_eco_metal_patched.sdc

namespace eval eco_splice {}

proc eco_splice::fail { message } {
  puts "eco_metal_splice: FAIL: $message"
  exit 1
}

set results $::env(RESULTS_DIR)
foreach path [list $results/5_6_eco_metal_routed.def $results/eco_metal_changed.txt \
                $results/eco_metal_route_shapes.tsv $results/eco_metal_cells.tsv \
                $results/eco_metal_gates.tsv $results/eco_metal_pins.tsv] {
  if { ![file readable $path] } {
    eco_splice::fail "$path is missing"
  }
}

set block [ord::get_db_block]
set tech  [$block getTech]
set units [$tech getDbUnitsPerMicron]

set channel [open $results/eco_metal_changed.txt r]
set changed [split [string trim [read $channel]] \n]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    eco_splice::fail "the database lacks the changed net $name"
  }
  if { [$net getWire] ne "NULL" } {
    eco_splice::fail "the changed net $name has wires before the splice"
  }
  set changed_net($name) 1
}

# ---------------------------------------------------------------------------
# 1. Wires from the DEF
# ---------------------------------------------------------------------------
# The NETS section of the route stage's DEF, one statement per net; only
# the changed nets' statements are kept.
proc eco_splice::read_statements { path wanted_name } {
  upvar $wanted_name wanted
  set statements [dict create]
  set channel [open $path r]
  set in_nets 0
  set current ""
  set text ""
  while { [gets $channel line] >= 0 } {
    if { !$in_nets } {
      if { [regexp {^NETS \d+ ;} $line] } {
        set in_nets 1
      }
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set current ""
      set name [string map {\\ ""} $name]
      if { [info exists wanted($name)] } {
        set current $name
        set text ""
      }
    }
    if { $current ne "" } {
      append text " " $line
      if { [string match "*;" [string trim $line]] } {
        dict set statements $current $text
        set current ""
      }
    }
  }
  close $channel
  return $statements
}

# Tokens of a net's routing: from the first ROUTED to the closing ';'
proc eco_splice::encode { net statement } {
  set tech [[ord::get_db_block] getTech]
  set start [string first "+ ROUTED" $statement]
  if { $start < 0 } {
    eco_splice::fail "[$net getName] has no ROUTED wire in the DEF"
  }
  set body [string range $statement [expr {$start + 8}] end]
  set body [string trimright [string trim $body] ";"]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $body]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set path_open 0
  set last_x ""
  set last_y ""
  while { $index < $count } {
    set token [lindex $tokens $index]
    if { $token eq "NEW" } {
      incr index
      continue
    }
    if { !$path_open || [lindex $tokens [expr {$index - 1}]] eq "NEW" || $index == 0 } {
      # A path begins with its layer
      set layer [$tech findLayer $token]
      if { $layer eq "NULL" } {
        eco_splice::fail "[$net getName]: unknown layer $token"
      }
      $encoder newPath $layer ROUTED
      set path_open 1
      set last_x ""
      set last_y ""
      incr index
      continue
    }
    switch -- $token {
      ( {
        set close [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if { [llength $values] < 2 || [llength $values] > 3 } {
          eco_splice::fail "[$net getName]: point ( $values ) not understood"
        }
        lassign $values x y extension
        if { $x eq "*" } {
          set x $last_x
        }
        if { $y eq "*" } {
          set y $last_y
        }
        if { ![string is integer -strict $x] || ![string is integer -strict $y] } {
          eco_splice::fail "[$net getName]: point ( $values ) not understood"
        }
        if { $extension eq "" } {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
        set last_x $x
        set last_y $y
        set index [expr {$close + 1}]
      }
      RECT {
        if { [lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")" } {
          eco_splice::fail "[$net getName]: RECT not understood"
        }
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      }
      default {
        set tech_via [$tech findVia $token]
        if { $tech_via ne "NULL" } {
          $encoder addTechVia $tech_via
        } else {
          set via [[ord::get_db_block] findVia $token]
          if { $via eq "NULL" } {
            eco_splice::fail "[$net getName]: token $token is neither a via nor understood"
          }
          $encoder addVia $via
        }
        incr index
      }
    }
  }
  $encoder end
}

set statements [eco_splice::read_statements $results/5_6_eco_metal_routed.def changed_net]
foreach name $changed {
  if { ![dict exists $statements $name] } {
    eco_splice::fail "the route stage's DEF lacks the changed net $name"
  }
  eco_splice::encode [$block findNet $name] [dict get $statements $name]
}
puts "eco_metal_splice: [llength $changed] wires written from the route stage's DEF"

# ---------------------------------------------------------------------------
# 2. Check: the shapes equal the route stage's
# ---------------------------------------------------------------------------
proc eco_splice::shapes { net } {
  set list {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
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
    lappend list [join [list [$net getName] $what [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
  }
  return $list
}

set routed_shapes {}
set channel [open $results/eco_metal_route_shapes.tsv r]
while { [gets $channel line] >= 0 } {
  if { $line ne "" } {
    lappend routed_shapes $line
  }
}
close $channel
set spliced_shapes {}
foreach name $changed {
  lappend spliced_shapes {*}[eco_splice::shapes [$block findNet $name]]
}
set routed_shapes  [lsort $routed_shapes]
set spliced_shapes [lsort $spliced_shapes]
if { $routed_shapes ne $spliced_shapes } {
  set first ""
  foreach a $routed_shapes b $spliced_shapes {
    if { $a ne $b } {
      set first "route stage {$a}, database {$b}"
      break
    }
  }
  eco_splice::fail "the spliced wires differ from the routed ones: $first"
}
puts "eco_metal_splice: [llength $spliced_shapes] shapes equal the route stage's"

# ---------------------------------------------------------------------------
# 3. Check: every cell as before the patch
# ---------------------------------------------------------------------------
set cells_before [dict create]
set channel [open $results/eco_metal_cells.tsv r]
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] name master location orient
  dict set cells_before $name [list $master $location $orient]
}
close $channel
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record } {
    incr moved
  }
}
if { $moved > 0 || [dict size $cells_before] != [llength [$block getInsts]] } {
  eco_splice::fail "$moved cells were added, moved or resized, or cells were removed"
}

# ---------------------------------------------------------------------------
# 4. Results
# ---------------------------------------------------------------------------
proc eco_splice::wire_um { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  return [expr {double([$wire getLength]) / [[[ord::get_db_block] getTech] getDbUnitsPerMicron]}]
}

set input  [open $results/eco_metal_gates.tsv r]
set output [open $results/eco_metal_map.tsv w]
gets $input header
puts $output "$header\twire_um"
while { [gets $input line] >= 0 } {
  set net_name [lindex [split $line \t] end]
  puts $output [format "%s\t%.2f" $line [eco_splice::wire_um [$block findNet $net_name]]]
}
close $input
close $output

set input  [open $results/eco_metal_pins.tsv r]
set output [open $results/eco_metal_nets.tsv w]
gets $input header
puts $output "$header\twire_um"
while { [gets $input line] >= 0 } {
  set net_name [lindex [split $line \t] 0]
  puts $output [format "%s\t%.2f" $line [eco_splice::wire_um [$block findNet $net_name]]]
}
close $input
close $output

write_db $results/5_route.odb
write_sdc -no_timestamp $results/5_route.sdc
puts "eco_metal_splice: done in [expr {[clock seconds] - $stage_start}] s"
