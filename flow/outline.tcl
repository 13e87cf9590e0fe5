# ---------------------------------------------------------------------------
# outline.tcl: the flow's cell set and the L-shaped die and core
# ---------------------------------------------------------------------------
# Runs before the floorplan step's own work. The die is a W x H box (W = 2H)
# with its north-east quarter removed. The core is the L inset by the margin
# on every edge, notch edges included. H steps by 0.54 um, so both arms hold
# whole rows of 0.27 um and both widths whole sites of 0.054 um. With the
# RTL frozen the outline is fixed (OUTLINE_HEIGHT), and this hook only
# checks that the netlist still fits at the starting utilization or less;
# without OUTLINE_HEIGHT it sizes the outline from the netlist.

# The floorplan step's setup repair resizes cells. The stock step calls no
# set_dont_use, unlike placement, tree and routing, so without this line its
# repair takes the cells that every other stage bars (run 19: 10,371 xp
# cells in its floorplan DEF).
set_dont_use $::env(DONT_USE_CELLS)

set margin      $::env(OUTLINE_MARGIN)
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set height_step 0.54

proc l_polygon { width height inset } {
  set east  [expr {$width - $inset}]
  set north [expr {$height - $inset}]
  set notch_x [expr {$width / 2.0 - $inset}]
  set notch_y [expr {$height / 2.0 - $inset}]
  set points {}
  foreach value [list $inset $inset  $east $inset  $east $notch_y  $notch_x $notch_y  $notch_x $north  $inset $north] {
    lappend points [format %.3f $value]
  }
  return $points
}

proc l_core_area { width height inset } {
  set south_arm [expr {($width - 2 * $inset) * ($height / 2.0 - 2 * $inset)}]
  set west_arm  [expr {($width / 2.0 - 2 * $inset) * ($height / 2.0)}]
  return [expr {$south_arm + $west_arm}]
}

# Cell and macro area of the netlist, each flip-flop at the area of the
# scan flip-flop that replaces it after the floorplan
set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor] } {
    set plain_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $area - $plain_area}]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Height: fixed, or the least step that meets the utilization
if { [env_var_exists_and_non_empty OUTLINE_HEIGHT] } {
  set height $::env(OUTLINE_HEIGHT)
} else {
  set steps 8
  while { [l_core_area [expr {2 * $steps * $height_step}] [expr {$steps * $height_step}] $margin] \
            * $utilization < $cell_area } {
    incr steps
  }
  set height [format %.3f [expr {$steps * $height_step}]]
}
set width [format %.3f [expr {2 * $height}]]
set core_area [l_core_area $width $height $margin]

# Polygons for the floorplan step
set ::env(DIE_AREA)  [l_polygon $width $height 0]
set ::env(CORE_AREA) [l_polygon $width $height $margin]

set starting_utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "Outline: die %.2f x %.2f um (L), core %.1f um2, cells %.1f um2 (scan flip-flops %.1f um2 over the plain ones), utilization %.1f%%" \
  $width $height $core_area $cell_area $scan_area $starting_utilization]

# A fixed outline must still hold the netlist at the starting utilization.
if { $starting_utilization > $::env(OUTLINE_UTILIZATION) } {
  utl::error FLW 911 [format "The netlist needs %.1f %% of the fixed outline's core, over the %s %% limit." \
    $starting_utilization $::env(OUTLINE_UTILIZATION)]
}
