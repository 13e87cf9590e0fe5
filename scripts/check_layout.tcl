# ---------------------------------------------------------------------------
# check_layout.tcl: layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/check_layout.tcl, with
#   LAYOUT_DEF           DEF of the floorplan, the placed or the final design
#   LAYOUT_STAGE         floorplan, place or final (chains from placement on)
#   LAYOUT_BARRED_CELLS  patterns of the masters that no stage may place
#   FLOW_CONFIG          the flow's config.mk, for its routing layers
#   PLATFORM_DIR         the ASAP7 platform
# Prints PASS or FAIL for each check and exits 1 on any failure, or when an
# input is missing. The targets are those of the specification's floorplan
# and design-for-test sections, with a supply grid joined to its mesh.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# Macro masters of the part, loading macro first: LAYOUT_MACROS, or those of
# lmm_stepper; LAYOUT_MACRO_COUNTS gives how many of each
set layout_macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] } {
  set layout_macros $::env(LAYOUT_MACROS)
}
set layout_macro_counts {4 5}
if { [info exists ::env(LAYOUT_MACRO_COUNTS)] } {
  set layout_macro_counts $::env(LAYOUT_MACRO_COUNTS)
}
foreach macro $layout_macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set stage $::env(LAYOUT_STAGE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
if { [lsearch -exact {floorplan place final} $stage] < 0 } {
  puts "Error: LAYOUT_STAGE is '$stage', none of floorplan, place, final"
  exit 1
}
if { ![info exists ::env(LAYOUT_BARRED_CELLS)] || [llength $::env(LAYOUT_BARRED_CELLS)] == 0 } {
  puts "Error: LAYOUT_BARRED_CELLS is not set"
  exit 1
}

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set utilization_floorplan {53.0 54.5}
set utilization_place_max 70.0
set macro_halo            1.9
set loading_channel       {12.0 15.0}
set state_channel_min     12.0
set corner_reach          15.0
set chain_count           8
set chain_end_share       0.34
set scan_en_fanout_max    64
set signal_layers         {M1 M2 M3 M4 M5 M6 M7}

# ---------------------------------------------------------------------------
# Outline: an L in a 2:1 box, north-east quarter removed
# ---------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set half_width  [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for { set index 0 } { $index < [$vertices size] } { incr index } {
  set point [$vertices get $index]
  lappend points [list [um [$point getX]] [um [$point getY]]]
}
if { [llength $points] > 1 && [lindex $points 0] eq [lindex $points end] } {
  set points [lrange $points 0 end-1]
}
set expected [list [list 0.0 0.0] [list 0.0 $height] [list $half_width $height] \
  [list $half_width $half_height] [list $width $half_height] [list $width 0.0]]
set outline_ok [expr {[llength $points] == 6 && abs($width - 2 * $height) < 0.002}]
foreach corner $expected {
  set found 0
  foreach point $points {
    if { abs([lindex $point 0] - [lindex $corner 0]) < 0.002 && abs([lindex $point 1] - [lindex $corner 1]) < 0.002 } {
      set found 1
    }
  }
  set outline_ok [expr {$outline_ok && $found}]
}
check outline $outline_ok [format "die %.2f x %.2f um, %d vertices" $width $height [llength $points]]

# Notch interior, in database units
set notch_x [expr {[$die xMin] + [$die dx] / 2}]
set notch_y [expr {[$die yMin] + [$die dy] / 2}]
proc in_notch { box } {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

# ---------------------------------------------------------------------------
# Notch free of cells, rows, pins and wires
# ---------------------------------------------------------------------------
set intruders {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [in_notch [$inst getBBox]] } {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if { [in_notch [$row getBBox]] } {
    lappend intruders [$row getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [in_notch $box] } {
        lappend intruders [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [in_notch $box] } {
        lappend intruders "[$net getName] wire"
      }
    }
  }
}
check notch [expr {[llength $intruders] == 0}] "[llength $intruders] objects in the notch [lrange [lsort -unique $intruders] 0 4]"

# ---------------------------------------------------------------------------
# Barred masters
# ---------------------------------------------------------------------------
# No stage places a master of the flow's barred list. The fill and decap
# cells of the platform's filler list are xp cells too; the filler step lays
# them by that list, so they are left out, and counted.
proc is_fill { master_name } {
  return [regexp {^(FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name]
}
set barred [dict create]
set fill_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [is_fill $master_name] } {
    incr fill_count
    continue
  }
  foreach pattern $::env(LAYOUT_BARRED_CELLS) {
    if { [string match $pattern $master_name] } {
      dict incr barred $master_name
      break
    }
  }
}
set barred_total 0
set barred_list {}
foreach master_name [lsort [dict keys $barred]] {
  set barred_total [expr {$barred_total + [dict get $barred $master_name]}]
  lappend barred_list "$master_name [dict get $barred $master_name]"
}
check barred_masters [expr {$barred_total == 0}] \
  "$barred_total instances of barred masters, $fill_count fill and decap cells left out [lrange $barred_list 0 3]"

# ---------------------------------------------------------------------------
# Utilization over the L core
# ---------------------------------------------------------------------------
# At the floorplan it holds the netlist's cells and macros, taps left out,
# each flip-flop at the area of the scan flip-flop that replaces it before
# placement, as the outline hook counts them, against the starting
# utilization; after placement everything counts, and on the final design
# everything but fill and decap.
set margin 1e30
foreach row [$block getRows] {
  set margin [expr {min($margin, [um [[$row getBBox] yMin]])}]
}
set core_area [expr {($width - 2 * $margin) * ($half_height - 2 * $margin) + ($half_width - 2 * $margin) * $half_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $stage eq "floorplan" && [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { $stage eq "final" && [is_fill [$master getName]] } {
    continue
  }
  if { $stage eq "floorplan" && [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor] } {
    set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if { $stage eq "floorplan" } {
  lassign $utilization_floorplan low high
  check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.2f %% over the L core, target %.1f to %.2f %%" $utilization $low $high]
} else {
  check utilization [expr {$utilization <= $utilization_place_max}] \
    [format "%.2f %% over the L core, at most %.0f %%" $utilization $utilization_place_max]
}

# ---------------------------------------------------------------------------
# Macros: count, placement, grid, orientation, channels
# ---------------------------------------------------------------------------
set loading {}
set state   {}
lassign $layout_macros loading_master state_master
lassign $layout_macro_counts loading_count state_count
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name eq $loading_master } {
    lappend loading $inst
  } elseif { $master_name eq $state_master } {
    lappend state $inst
  }
}
check macro_count [expr {[llength $loading] == $loading_count && [llength $state] == $state_count}] \
  "[llength $loading] loading and [llength $state] state macros"

set macro_faults {}
set macros [concat $loading $state]
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    lappend macro_faults "[$inst getName] not fixed"
  }
  if { [$box xMin] % 54 != 0 || [$box yMin] % 270 != 0 } {
    lappend macro_faults "[$inst getName] off the site grid"
  }
  if { [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    lappend macro_faults "[$inst getName] in [$inst getOrient]"
  }
  foreach other $macros {
    set ob [$other getBBox]
    if { $other ne $inst && [$ob xMin] < [$box xMax] && [$box xMin] < [$ob xMax] \
           && [$ob yMin] < [$box yMax] && [$box yMin] < [$ob yMax] } {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
# Every macro pin on a track of its layer, or the router cannot reach it
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set on_track [dict create]
foreach y [$track_grid getGridY] {
  dict set on_track $y 1
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    if { ![dict exists $on_track [expr {([$box yMin] + [$box yMax]) / 2}]] } {
      incr off_track
    }
  }
}
if { $off_track > 0 } {
  lappend macro_faults "$off_track macro pins off the M4 tracks"
}
check macro_placement [expr {[llength $macro_faults] == 0}] "[llength $macro_faults] faults [lrange $macro_faults 0 3]"

# Pin face: west at R0, east at MY
proc pin_face { inst } {
  return [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
}

# Nearest macro beyond a macro's pin face, among those sharing its height
proc facing_macro { inst macros } {
  set box [$inst getBBox]
  set best ""
  set best_gap 1e30
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set ob [$other getBBox]
    if { [$ob yMax] <= [$box yMin] || [$ob yMin] >= [$box yMax] } {
      continue
    }
    if { [pin_face $inst] eq "west" } {
      set gap [um [expr {[$box xMin] - [$ob xMax]}]]
    } else {
      set gap [um [expr {[$ob xMin] - [$box xMax]}]]
    }
    if { $gap >= 0 && $gap < $best_gap } {
      set best_gap $gap
      set best $other
    }
  }
  return [list $best $best_gap]
}

set face_faults {}
lassign $loading_channel channel_low channel_high
foreach inst $loading {
  lassign [facing_macro $inst $loading] partner gap
  if { $partner eq "" || [lindex [facing_macro $partner $loading] 0] ne $inst \
         || $gap < $channel_low || $gap > $channel_high } {
    if { $partner eq "" } {
      lappend face_faults "[$inst getName] faces no macro"
    } else {
      lappend face_faults [format "%s faces %s at %.2f um" [$inst getName] [$partner getName] $gap]
    }
  }
  if { [um [[$inst getBBox] xMax]] > $half_width || [um [[$inst getBBox] yMax]] < $height - 6.0 } {
    lappend face_faults "[$inst getName] outside the north-west"
  }
}
set west_most 1e30
foreach inst $state {
  lassign [facing_macro $inst $macros] partner gap
  if { $partner ne "" && $gap < $state_channel_min - 0.001 } {
    lappend face_faults [format "%s pin face %.2f um from %s" [$inst getName] $gap [$partner getName]]
  }
  set box [$inst getBBox]
  if { [um [$box xMin]] < $half_width || [um [$box yMax]] > $half_height } {
    lappend face_faults "[$inst getName] outside the south-east arm"
  }
  set west_most [expr {min($west_most, [um [$box xMin]])}]
}
if { $west_most - $half_width > $corner_reach } {
  lappend face_faults [format "state macros start %.1f um from the inner corner" [expr {$west_most - $half_width}]]
}
check macro_orientation [expr {[llength $face_faults] == 0}] "[llength $face_faults] faults [lrange $face_faults 0 3]"

# ---------------------------------------------------------------------------
# Keep-outs around the macros
# ---------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set crowding {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mb [$macro getBBox]
    if { [$box xMax] > [$mb xMin] - $halo && [$box xMin] < [$mb xMax] + $halo \
           && [$box yMax] > [$mb yMin] - $halo && [$box yMin] < [$mb yMax] + $halo } {
      lappend crowding [$inst getName]
    }
  }
}
check keep_outs [expr {[llength $crowding] == 0}] \
  "[llength $crowding] cells within $macro_halo um of a macro [lrange $crowding 0 3]"

# ---------------------------------------------------------------------------
# Pins: sides and layers
# ---------------------------------------------------------------------------
proc pin_side { bterm } {
  global half_width half_height width height
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x_min [um [$box xMin]]
  set x_max [um [$box xMax]]
  set y_min [um [$box yMin]]
  set y_max [um [$box yMax]]
  if { $x_min < 0.001 } { return west }
  if { $y_min < 0.001 } { return south }
  # Pins on the notch edges may stand back from them by up to 0.5 um
  if { $x_max <= $half_width && $half_width - $x_max < 0.5 && $y_min >= $half_height } { return notch }
  if { $y_max <= $half_height && $half_height - $y_max < 0.5 && $x_min >= $half_width } { return notch }
  return other
}

set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend pin_faults "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  if { [string match s_axis_nrm_* $name] } {
    set wanted notch
  } elseif { [string match m_axis_fwd_* $name] } {
    set wanted south
  } else {
    set wanted west
  }
  if { $side ne $wanted } {
    lappend pin_faults "$name on $side, not $wanted"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [lsearch $signal_layers $layer] < 0 } {
    lappend pin_faults "$name on $layer"
  }
}
check pin_sides [expr {[llength $pin_faults] == 0}] "[llength $pin_faults] faults [lrange $pin_faults 0 3]"

# ---------------------------------------------------------------------------
# Routing layers: the flow's settings and the power mesh
# ---------------------------------------------------------------------------
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
regexp -line {^export\s+MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> lowest
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> highest
set mesh_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [lsearch {M8 M9} $layer] >= 0 } {
        lappend mesh_layers "[$net getSigType]:$layer"
      }
    }
  }
}
set mesh_layers [lsort -unique $mesh_layers]
check routing_layers [expr {[info exists lowest] && [info exists highest] && $lowest eq "M2" && $highest eq "M7" \
  && [lsort $mesh_layers] eq [lsort {GROUND:M8 GROUND:M9 POWER:M8 POWER:M9}]}] \
  "signals [expr {[info exists lowest] ? $lowest : "?"}] to [expr {[info exists highest] ? $highest : "?"}], M8/M9 shapes $mesh_layers"

# ---------------------------------------------------------------------------
# Supply grid: every shape and cell joined to the mesh
# ---------------------------------------------------------------------------
foreach net {VDD VSS} {
  if { [catch {check_power_grid -net $net} connected] } {
    set connected 0
  }
  check "grid_$net" [expr {$connected == 1}] "check_power_grid gives $connected"
}

# ---------------------------------------------------------------------------
# Scan chains, from placement on
# ---------------------------------------------------------------------------
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

# A clock gate whose output reaches a macro's pin, directly or through
# repeaters (the pin's tap buffer)
proc clocks_macro { inst } {
  set nets [list [[$inst findITerm GCLK] getNet]]
  for { set index 0 } { $index < [llength $nets] && $index < 64 } { incr index } {
    set net [lindex $nets $index]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [$load isBlock] } {
        return 1
      }
      if { [is_repeater $load] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return 0
}

# A net driven by a tie-low cell
proc tied_low { net } {
  if { $net eq "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver eq "NULL" || [string match "*dbBTerm*" $driver] } {
    return 0
  }
  return [string match TIELO* [[[$driver getInst] getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Port behind a net, through repeaters and clock gates
proc source_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and output ports reached from a net through repeaters
proc scan_loads { net } {
  set inputs {}
  set ports  {}
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set current  [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend inputs $inst
      } elseif { [is_repeater $inst] } {
        set output [repeater_output $inst]
        if { $output ne "NULL" } {
          lappend frontier $output
        }
      }
    }
  }
  return [list $inputs $ports]
}

proc is_first_stage { inst domain } {
  set frontier [list [[$inst findITerm D] getNet]]
  for { set level 0 } { $level < 3 } { incr level } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" } {
        continue
      }
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        continue
      }
      if { [string match "*dbBTerm*" $driver] } {
        if { [lsearch {rst_n apb_presetn} [$driver getName]] >= 0 } {
          return 1
        }
        continue
      }
      set source [$driver getInst]
      if { [string match SDFH* [[$source getMaster] getName]] } {
        if { [source_port [[$source findITerm CLK] getNet]] ne $domain } {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

if { $stage ne "floorplan" } {
  # Every register is a scan flop; every clock gate's test enable is scan_en.
  # Spare flops (spare*) whose D is on their cluster's tie net hold no state
  # of the design and stand on no chain: they are counted apart, and one on
  # a chain is a fault. A spare flop that a metal-only change put in use (D
  # off the tie net) is a register of the design like any other.
  set scan_flops 0
  set spare_flops {}
  set plain {}
  set gates_off {}
  set macro_gates 0
  set macro_gates_off {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] && [string match spare* [$inst getName]]
         && [string match spare_c*_tie [[[$inst findITerm D] getNet] getName]] } {
      lappend spare_flops $inst
    } elseif { [string match SDFH* $master_name] } {
      incr scan_flops
    } elseif { [string match ICG* $master_name] && [clocks_macro $inst] } {
      # An SRAM clock gate keeps its test enable low (specification,
      # section 12.3): driven by a tie-low cell
      incr macro_gates
      if { ![tied_low [[$inst findITerm SE] getNet]] } {
        lappend macro_gates_off [$inst getName]
      }
    } elseif { [string match ICG* $master_name] } {
      if { [source_port [[$inst findITerm SE] getNet]] ne "scan_en" } {
        lappend gates_off [$inst getName]
      }
    } elseif { ![$inst isBlock] && [[$inst getMaster] isSequential] } {
      lappend plain [$inst getName]
    }
  }
  check scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] registers without scan [lrange $plain 0 3]"
  check gate_test_enable [expr {[llength $gates_off] == 0}] \
    "[llength $gates_off] clock gates whose SE is not scan_en [lrange $gates_off 0 3]"
  # The part's count of SRAM clock gates, SRAM_CLOCK_GATES of its
  # configuration (20 for lmm_stepper_f60), 0 where the configuration has none
  set macro_gates_expected 0
  regexp -line {^export\s+SRAM_CLOCK_GATES\s*=\s*(\d+)} $settings -> macro_gates_expected
  check macro_gate_test_enable [expr {[llength $macro_gates_off] == 0 && $macro_gates == $macro_gates_expected}] \
    "$macro_gates SRAM clock gates of $macro_gates_expected expected, [llength $macro_gates_off] whose SE is not tied low [lrange $macro_gates_off 0 3]"

  # Chains from scan_in[k] to scan_out[k]
  array set visits {}
  set chain_faults {}
  set chained 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set domain [expr {$chain == 0 ? "apb_pclk" : "clk"}]
    set port   [$block findBTerm "scan_in\[$chain\]"]
    set net    [$port getNet]
    set length 0
    set first  ""
    set last   ""
    while { $net ne "NULL" } {
      lassign [scan_loads $net] inputs ports
      if { [llength $inputs] == 0 } {
        if { $ports ne [list "scan_out\[$chain\]"] } {
          lappend chain_faults "chain $chain ends at '$ports'"
        }
        break
      }
      if { [llength $inputs] > 1 } {
        lappend chain_faults "chain $chain forks after $length flops"
        break
      }
      set flop [lindex $inputs 0]
      if { [info exists visits([$flop getName])] } {
        lappend chain_faults "chain $chain loops at [$flop getName]"
        break
      }
      set visits([$flop getName]) $chain
      if { [source_port [[$flop findITerm CLK] getNet]] ne $domain } {
        lappend chain_faults "chain $chain holds [$flop getName] of another domain"
      }
      if { $first eq "" } {
        set first $flop
      }
      set last $flop
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    incr chained $length
    if { $last eq "" } {
      lappend chain_faults "chain $chain is empty"
      continue
    }
    if { [is_first_stage $last $domain] } {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    foreach end [list $first $last] {
      if { [um [[$end getBBox] xMin]] > $chain_end_share * $width } {
        lappend chain_faults [format "chain %d ends at x %.1f um" $chain [um [[$end getBBox] xMin]]]
      }
    }
    puts [format "  chain %d: %5d flops, %s, from x %.1f to x %.1f um" $chain $length $domain \
      [um [[$first getBBox] xMin]] [um [[$last getBBox] xMin]]]
  }
  if { $chained != $scan_flops } {
    lappend chain_faults "[expr {$scan_flops - $chained}] scan flops on no chain"
  }
  foreach inst $spare_flops {
    if { [info exists visits([$inst getName])] } {
      lappend chain_faults "spare flop [$inst getName] is on chain $visits([$inst getName])"
    }
  }
  check chains [expr {[llength $chain_faults] == 0}] "$chained flops on $chain_count chains, [llength $spare_flops] spare flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

  # scan_en reaches its loads through a buffer tree
  set tree    [list [[$block findBTerm scan_en] getNet]]
  set widest  0
  set reached 0
  set index   0
  while { $index < [llength $tree] } {
    set net [lindex $tree $index]
    incr index
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [is_repeater $inst] } {
        lappend tree [repeater_output $inst]
      } else {
        incr reached
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  check scan_enable_tree [expr {$widest <= $scan_en_fanout_max && [llength $tree] > 1}] \
    "$reached pins through [expr {[llength $tree] - 1}] repeaters, widest net $widest loads (at most $scan_en_fanout_max)"
}

puts "$failures failed"
if { $failures > 0 } {
  exit 1
}
