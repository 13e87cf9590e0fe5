# ---------------------------------------------------------------------------
# spare_cells.tcl: spare-cell clusters for metal-only changes
# ---------------------------------------------------------------------------
# Sourced by a stage on the routed database. It defines spare_cells_insert,
# which adds clusters of spare gates over the standard-cell area, so that a
# later logic change can be made in the metal layers alone.
#
#   spare_cells_insert ?-pitch UM? ?-reach UM? ?-clock_port NAME?
#                      ?-leaf_spares N? ?-leaf_reach UM? ?-macro_halo UM?
#                      ?-avoid_leaves NETS? ?-ungated_only BOOL?
#
#   -pitch        lattice spacing of the cluster points, 13.0 um
#   -reach        largest distance from a register to a cluster, 20.0 um
#   -clock_port   clock of the spare flops, clk
#   -leaf_spares  spare flops on one leaf net at most, 2
#   -leaf_reach   distance to an ungated leaf's pin that is taken, 20.0 um
#   -macro_halo   keep-out around a macro, 2.0 um
#   -avoid_leaves clock leaf nets that take no spare flop, none by default
#   -ungated_only every spare flop on an ungated leaf, at any distance, 0
#
# Before the call: the routed database is loaded, its fillers are removed
# (remove_fillers), and every instance is LOCKED (or FIRM or FIXED). Where
# the stage routes incrementally, global_route -start_incremental comes
# before the call too. The procedure fails on any other start.
#
# After the call: the stage sets the instances that it locked back to
# PLACED, checks the placement, places the fillers again (filler_placement
# with the platform's FILL_CELLS) and runs global_connect. The new tie nets
# have no wire, and each clock leaf net in the result's clock_nets has one
# more pin than its wire reaches: destroy those wires (odb::dbWire_destroy),
# then route. The result is a dict: clusters, cells, tie_nets, clock_nets,
# area_um2, reach_um.
#
# Cluster points
#   The points lie on a checkerboard lattice of spacing -pitch: (i, j) * pitch
#   with i + j even. Its Manhattan covering radius is the pitch itself, at
#   half the points of a square grid of the same radius. A point that falls
#   on a macro, its halo, a placement blockage or the notch moves to the
#   nearest free site within half a pitch, or is dropped. Registers still
#   farther than -reach less 2 um from every cluster then get a cluster of
#   their own, farthest first.
#
# Distance
#   Manhattan, from a register's cell centre to the centre of the nearest
#   spare cell of any kind. A register is a sequential standard cell other
#   than a clock gate. Routing runs in x and y, so Manhattan distance is the
#   least wire a change needs between the two.
#
# Cluster contents
#   One TIELO, two NAND2x1, two NOR2x1, two INVx1, two BUFx2, AOI21x1,
#   OAI21x1, XOR2x1, a MUX2 and one SDFHx1, all RVT: 15 cells, 1.57 um2.
#   The kit has no MUX2 cell. AO22x1 with an INVx1 on the select serves:
#   Y = S & D1 | !S & D0, with S on A1 and on the inverter, D1 on A2, the
#   inverter's output on B1 and D0 on B2. The select inverter is a cell of
#   the mux of its own, so the cluster's two inverters stay free. No master
#   is an xp or x1p cell or DFFHQx4, which the flow bars.
#
# Inputs and outputs
#   Every gate input, and D, SI and SE of the flop, is tied to the cluster's
#   TIELO. One tie cell drives the 28 pins of a cluster: the tie output has
#   no capacitance limit in the library, the constraints set none, and a
#   constant net has no slew to meet. Outputs stay open. Names start with spare_cNNN_ (spare_c007_nand2_1, net spare_c007_tie).
#   The gates, the tie cell and the tie net are dont_touch, so that repairs
#   neither size nor remove them.
#
# Spare flop
#   CLK is connected to a leaf net of the clock tree of -clock_port that
#   clocks registers, with at most -leaf_spares spare flops a leaf: to the
#   nearest leaf that no clock gate precedes, where its nearest register
#   clock pin lies within -leaf_reach of the flop, else to the nearest leaf,
#   gated or not. Either way the flop sits on the balanced tree at its
#   neighbours' arrival, and a change that uses it routes no clock wire. On
#   release 1.0's final layout at SS the clock reaches the ungated registers
#   at 398.6 ps and the gated ones at 404.8 ps on average, and the clock
#   gates' own clock pins at 340.0 ps, so a leaf of clock gates is no place
#   for the flop. The ungated registers are few there, 337 of 15,918 on 51
#   of 1,396 leaves: the nearest ungated leaf alone put up to 12 spare flops
#   on one leaf with up to 63 um of wire, and up to 236 um of wire at two a
#   leaf. A gated spare flop takes its clock only while that gate is open; a
#   change that needs a free-running flop there moves CLK to an ungated
#   leaf, which is a metal-only change too. A flop with its clock tied would
#   be an unclocked register to timing and to the clock trace.
#   With -ungated_only 1 the flop goes to the nearest ungated leaf with room
#   at any distance, -leaf_reach aside, and the call fails where no ungated
#   leaf has room. A change then finds a free-running flop in every cluster.
#   The flop is in no scan chain, so the chains and their order stay as
#   they are; D, SI and SE are tied low. It is not dont_touch: a dont_touch
#   flop stops the clock tree builder (ODB-0370).
#
# Placement
#   Each cell goes to the free site nearest its cluster point, largest cell
#   first, on the row's orientation. detailed_placement then legalizes the
#   new cells alone, the others being locked. Every other instance's place,
#   orientation and status is compared before and after, and any difference
#   stops the stage.

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------
# Member name and master; the kind is the name up to the first underscore.
set ::spare_members {
  sdff      SDFHx1_ASAP7_75t_R
  xor2      XOR2x1_ASAP7_75t_R
  mux2_ao22 AO22x1_ASAP7_75t_R
  aoi21     AOI21x1_ASAP7_75t_R
  oai21     OAI21x1_ASAP7_75t_R
  nand2_1   NAND2x1_ASAP7_75t_R
  nand2_2   NAND2x1_ASAP7_75t_R
  nor2_1    NOR2x1_ASAP7_75t_R
  nor2_2    NOR2x1_ASAP7_75t_R
  buf_1     BUFx2_ASAP7_75t_R
  buf_2     BUFx2_ASAP7_75t_R
  inv_1     INVx1_ASAP7_75t_R
  inv_2     INVx1_ASAP7_75t_R
  mux2_inv  INVx1_ASAP7_75t_R
  tielo     TIELOx1_ASAP7_75t_R
}
set ::spare_tie_member  tielo
set ::spare_tie_pin     L
set ::spare_flop_member sdff
set ::spare_flop_clock  CLK

# Distance under the reach at which the lattice's gaps get a cluster, in um
set ::spare_gap_margin 2.0

proc spare_fail { id message } {
  utl::error FLW $id "spare_cells: $message"
}

# ---------------------------------------------------------------------------
# Geometry helpers, in database units
# ---------------------------------------------------------------------------
proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_register { master } {
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc spare_is_standard_cell { master } {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# ::spare_rows: row y -> list of {x_min x_max orient} segments
# ::spare_taken: row y -> list of {x_min x_max} occupied intervals
# ::spare_gaps: row y -> sorted free intervals, made on first use
proc spare_free_space_init { macro_halo } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array unset ::spare_rows
  array unset ::spare_taken
  array unset ::spare_gaps
  set ::spare_site_width 0
  set ::spare_row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::spare_site_width [[$row getSite] getWidth]
    set ::spare_row_height [[$row getSite] getHeight]
  }

  # Keep-outs: placement blockages, soft ones too, and the macros with halo
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach y [array names ::spare_rows] {
    set ::spare_taken($y) {}
  }
  foreach box $keep_outs {
    lassign $box x_min y_min x_max y_max
    foreach y [array names ::spare_rows] {
      if { $y + $::spare_row_height > $y_min && $y < $y_max } {
        lappend ::spare_taken($y) [list $x_min $x_max]
      }
    }
  }

  # Cells
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $::spare_row_height } {
      if { [info exists ::spare_taken($y)] } {
        lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Free intervals of a row level: its segments less the occupied intervals
proc spare_gaps_of { y } {
  if { [info exists ::spare_gaps($y)] } {
    return $::spare_gaps($y)
  }
  set taken [lsort -integer -index 0 $::spare_taken($y)]
  set gaps {}
  foreach segment [lsort -integer -index 0 $::spare_rows($y)] {
    lassign $segment start end orient
    set cursor $start
    foreach interval $taken {
      lassign $interval x_min x_max
      if { $x_max <= $cursor || $x_min >= $end } {
        continue
      }
      if { $x_min > $cursor } {
        lappend gaps [list $cursor $x_min $start $orient]
      }
      set cursor [expr {max($cursor, $x_max)}]
    }
    if { $cursor < $end } {
      lappend gaps [list $cursor $end $start $orient]
    }
  }
  # Gap ends on the site grid of their row
  set snapped {}
  foreach gap $gaps {
    lassign $gap x_min x_max origin orient
    set x_min [expr {$origin + (($x_min - $origin + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
    set x_max [expr {$origin + (($x_max - $origin) / $::spare_site_width) * $::spare_site_width}]
    if { $x_max > $x_min } {
      lappend snapped [list $x_min $x_max $origin $orient]
    }
  }
  set ::spare_gaps($y) $snapped
  return $snapped
}

# Nearest legal place of a cell of a width to a point, within a window:
# {cost x y orient} or an empty list
proc spare_nearest_site { px py width window } {
  set best {}
  set best_cost 1e30
  set half [expr {$width / 2}]
  foreach y [array names ::spare_rows] {
    set dy [expr {abs($y + $::spare_row_height / 2 - $py)}]
    if { $dy > $window || $dy >= $best_cost } {
      continue
    }
    foreach gap [spare_gaps_of $y] {
      lassign $gap x_min x_max origin orient
      if { $x_max - $x_min < $width } {
        continue
      }
      set x [expr {$px - $half}]
      set x [expr {$origin + round(double($x - $origin) / $::spare_site_width) * $::spare_site_width}]
      set x [expr {max($x_min, min($x, $x_max - $width))}]
      set cost [expr {abs($x + $half - $px) + $dy}]
      if { $cost < $best_cost && $cost <= $window } {
        set best_cost $cost
        set best [list $cost $x $y $orient]
      }
    }
  }
  return $best
}

# Takes a placed span out of its row's free intervals
proc spare_take_site { x y width } {
  set gaps {}
  foreach gap [spare_gaps_of $y] {
    lassign $gap x_min x_max origin orient
    if { $x >= $x_min && $x + $width <= $x_max } {
      if { $x > $x_min } {
        lappend gaps [list $x_min $x $origin $orient]
      }
      if { $x + $width < $x_max } {
        lappend gaps [list [expr {$x + $width}] $x_max $origin $orient]
      }
    } else {
      lappend gaps $gap
    }
  }
  set ::spare_gaps($y) $gaps
}

# ---------------------------------------------------------------------------
# Nearest spare cell
# ---------------------------------------------------------------------------
# Spare cell centres in square bins; a query walks rings of bins outwards,
# as far as the die reaches.
set ::spare_bin_size   10000
set ::spare_ring_limit 64

proc spare_bins_add { x y } {
  set key "[expr {$x / $::spare_bin_size}],[expr {$y / $::spare_bin_size}]"
  lappend ::spare_bins($key) [list $x $y]
}

# Manhattan distance from a point to the nearest binned centre, in dbu
proc spare_nearest_distance { x y } {
  set bx [expr {$x / $::spare_bin_size}]
  set by [expr {$y / $::spare_bin_size}]
  set best 1e30
  for { set ring 0 } { $ring < $::spare_ring_limit } { incr ring } {
    for { set i [expr {$bx - $ring}] } { $i <= $bx + $ring } { incr i } {
      for { set j [expr {$by - $ring}] } { $j <= $by + $ring } { incr j } {
        if { abs($i - $bx) != $ring && abs($j - $by) != $ring } {
          continue
        }
        if { ![info exists ::spare_bins($i,$j)] } {
          continue
        }
        foreach centre $::spare_bins($i,$j) {
          set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
          if { $distance < $best } {
            set best $distance
          }
        }
      }
    }
    # Centres beyond this ring lie at least ring bins away in x or in y
    if { $best <= $ring * $::spare_bin_size } {
      break
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# One cluster
# ---------------------------------------------------------------------------
# Places the members at free sites nearest the point and returns their
# instances; fails where a member finds no site within 10 um.
proc spare_place_cluster { index px py } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set prefix [format "spare_c%03d" $index]

  # Largest member first, so the flop sits nearest the point
  set members {}
  foreach {member master_name} $::spare_members {
    set master [$db findMaster $master_name]
    lappend members [list $member $master [$master getWidth]]
  }
  set members [lsort -integer -decreasing -index 2 $members]

  set placed {}
  foreach member $members {
    lassign $member name master width
    set site {}
    foreach window {2000 5000 10000} {
      set site [spare_nearest_site $px $py $width $window]
      if { [llength $site] > 0 } {
        break
      }
    }
    if { [llength $site] == 0 } {
      spare_fail 944 "no free site within 10 um of cluster point [expr {$px / 1000.0}] [expr {$py / 1000.0}] um for ${prefix}_$name"
    }
    lassign $site cost x y orient
    spare_take_site $x $y $width
    set inst [odb::dbInst_create $block $master "${prefix}_$name"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed $inst
  }
  foreach inst $placed {
    spare_bins_add {*}[spare_centre $inst]
  }
  return $placed
}

# ---------------------------------------------------------------------------
# Clock leaves
# ---------------------------------------------------------------------------
proc spare_driver { net } {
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

# Root of a clock net through repeaters and clock gates: {port gated}, or
# an empty port where any other cell or no driver stands on the way
proc spare_clock_root { net } {
  set gated 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [spare_driver $net]
    if { $driver eq "NULL" } {
      return [list "" $gated]
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [list [$driver getName] $gated]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
    if { $net eq "NULL" } {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# Leaf nets of the clock with register clock pins: list of
# {net gated {pin points}}
proc spare_clock_leaves { clock_port } {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set points {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match spare_* [$inst getName]] || ![spare_is_register [$inst getMaster]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend points [list $x $y]
      }
    }
    if { [llength $points] == 0 } {
      continue
    }
    lassign [spare_clock_root $net] port gated
    if { $port eq $clock_port } {
      lappend leaves [list $net $gated $points]
    }
  }
  return $leaves
}

# Nearest leaf pin to a point among leaves with room: {distance net gated}
proc spare_nearest_leaf { leaves x y ungated_only limit } {
  set best ""
  set best_gated 0
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net gated pins
    if { $ungated_only && $gated } {
      continue
    }
    if { [info exists ::spare_leaf_load([$net getName])] && $::spare_leaf_load([$net getName]) >= $limit } {
      continue
    }
    foreach pin $pins {
      set distance [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $net
        set best_gated $gated
      }
    }
  }
  return [list $best_distance $best $best_gated]
}

# ---------------------------------------------------------------------------
# Places and digests
# ---------------------------------------------------------------------------
proc spare_place_digests { } {
  set digests [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set digests [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $digests
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
proc spare_cells_insert { args } {
  set start [clock milliseconds]

  # Options
  set pitch       13.0
  set reach       20.0
  set clock_port  clk
  set leaf_spares 2
  set leaf_reach  20.0
  set macro_halo  2.0
  set avoid_leaves {}
  set ungated_only 0
  foreach {key value} $args {
    switch -- $key {
      -avoid_leaves { set avoid_leaves $value }
      -ungated_only { set ungated_only $value }
      -pitch       { set pitch $value }
      -reach       { set reach $value }
      -clock_port  { set clock_port $value }
      -leaf_spares { set leaf_spares $value }
      -leaf_reach  { set leaf_reach $value }
      -macro_halo  { set macro_halo $value }
      default      { spare_fail 940 "unknown option $key" }
    }
  }
  foreach value [list $pitch $reach $leaf_reach $macro_halo] {
    if { ![string is double -strict $value] || $value <= 0 } {
      spare_fail 940 "length $value is no positive number"
    }
  }
  if { ![string is integer -strict $leaf_spares] || $leaf_spares < 1 } {
    spare_fail 940 "-leaf_spares $leaf_spares is no positive integer"
  }
  if { ![string is boolean -strict $ungated_only] } {
    spare_fail 940 "-ungated_only $ungated_only is no boolean"
  }

  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    spare_fail 941 "no design is loaded"
  }
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Start: masters, no spares yet, no fillers, every instance locked
  foreach {member master_name} $::spare_members {
    if { [$db findMaster $master_name] eq "NULL" } {
      spare_fail 941 "master $master_name is not in the libraries"
    }
  }
  set movable {}
  set fillers 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      spare_fail 941 "instance [$inst getName] is there already"
    }
    if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
      incr fillers
    }
    if { ![$inst isFixed] } {
      lappend movable [$inst getName]
    }
  }
  if { $fillers > 0 } {
    spare_fail 941 "$fillers fill cells are placed; remove_fillers first"
  }
  if { [llength $movable] > 0 } {
    spare_fail 941 "[llength $movable] instances are not locked, such as [lrange $movable 0 2]"
  }
  if { [$block findBTerm $clock_port] eq "NULL" } {
    spare_fail 941 "clock port $clock_port is not in the design"
  }
  set before [spare_place_digests]

  # Standard-cell area and registers of the design
  set cell_area 0.0
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [spare_is_standard_cell $master] } {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if { [spare_is_register $master] } {
      lappend registers [spare_centre $inst]
    }
  }
  if { [llength $registers] == 0 } {
    spare_fail 941 "the design has no register"
  }

  # -------------------------------------------------------------------------
  # Lattice points
  # -------------------------------------------------------------------------
  spare_free_space_init $macro_halo
  array unset ::spare_bins
  set die [$block getDieArea]
  set ::spare_ring_limit [expr {max([$die dx], [$die dy]) / $::spare_bin_size + 2}]
  set step [expr {round($pitch * $dbu)}]
  set points {}
  for { set j 0 } { [$die yMin] + $step / 2 + $j * $step < [$die yMax] } { incr j } {
    for { set i 0 } { [$die xMin] + $step / 2 + $i * $step < [$die xMax] } { incr i } {
      if { ($i + $j) % 2 != 0 } {
        continue
      }
      set px [expr {[$die xMin] + $step / 2 + $i * $step}]
      set py [expr {[$die yMin] + $step / 2 + $j * $step}]
      set site [spare_nearest_site $px $py 0 [expr {$step / 2}]]
      if { [llength $site] > 0 } {
        lassign $site cost x y orient
        lappend points [list $x [expr {$y + $::spare_row_height / 2}]]
      }
    }
  }

  set clusters {}
  foreach point $points {
    lappend clusters [spare_place_cluster [llength $clusters] {*}$point]
  }
  set lattice_count [llength $clusters]
  if { $lattice_count == 0 } {
    spare_fail 944 "no point of the $pitch um lattice lies near a free site"
  }

  # -------------------------------------------------------------------------
  # Registers in the lattice's gaps
  # -------------------------------------------------------------------------
  set gap_limit [expr {round(($reach - $::spare_gap_margin) * $dbu)}]
  set distances {}
  foreach centre $registers {
    lappend distances [spare_nearest_distance {*}$centre]
  }
  while { 1 } {
    set farthest -1
    set farthest_distance $gap_limit
    set index 0
    foreach distance $distances {
      if { $distance > $farthest_distance } {
        set farthest_distance $distance
        set farthest $index
      }
      incr index
    }
    if { $farthest < 0 } {
      break
    }
    if { [llength $clusters] >= 10 * $lattice_count + 10 } {
      spare_fail 944 "the gaps take more than [llength $clusters] clusters"
    }
    set cluster [spare_place_cluster [llength $clusters] {*}[lindex $registers $farthest]]
    lappend clusters $cluster

    # Distances fall only near the new cluster
    set centres {}
    foreach inst $cluster {
      lappend centres [spare_centre $inst]
    }
    set updated {}
    foreach centre $registers distance $distances {
      lassign $centre x y
      foreach point $centres {
        set candidate [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $candidate < $distance } {
          set distance $candidate
        }
      }
      lappend updated $distance
    }
    set distances $updated
  }

  # -------------------------------------------------------------------------
  # Ties and clocks
  # -------------------------------------------------------------------------
  set leaves [spare_clock_leaves $clock_port]
  if { [llength $leaves] == 0 } {
    spare_fail 945 "no leaf net of $clock_port clocks a register"
  }
  array unset ::spare_leaf_load
  foreach name $avoid_leaves {
    set ::spare_leaf_load($name) $leaf_spares
  }
  set leaf_reach_dbu [expr {round($leaf_reach * $dbu)}]
  set gated_flops 0
  set tie_nets   {}
  set clock_nets {}
  set clock_wire 0
  set cells      {}
  foreach cluster $clusters {
    set prefix [lindex [regexp -inline {^spare_c[0-9]+} [[lindex $cluster 0] getName]] 0]
    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    lappend tie_nets [$tie_net getName]
    foreach inst $cluster {
      lappend cells [$inst getName]
      set member [string range [$inst getName] [string length "${prefix}_"] end]
      if { $member eq $::spare_tie_member } {
        [$inst findITerm $::spare_tie_pin] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] ne "INPUT" } {
          continue
        }
        if { $member eq $::spare_flop_member && [$mterm getName] eq $::spare_flop_clock } {
          continue
        }
        $iterm connect $tie_net
      }
      if { $member eq $::spare_flop_member } {
        # Nearest ungated leaf within the leaf reach, else nearest leaf
        lassign [spare_centre $inst] fx fy
        lassign [spare_nearest_leaf $leaves $fx $fy 1 $leaf_spares] distance net gated
        if { $ungated_only && $net eq "" } {
          spare_fail 945 "no ungated leaf net of $clock_port has room for spare flop [$inst getName]"
        }
        if { !$ungated_only && ($net eq "" || $distance > $leaf_reach_dbu) } {
          lassign [spare_nearest_leaf $leaves $fx $fy 0 $leaf_spares] distance net gated
        }
        if { $net eq "" } {
          spare_fail 945 "no leaf net of $clock_port has room for spare flop [$inst getName]"
        }
        incr gated_flops $gated
        [$inst findITerm $::spare_flop_clock] connect $net
        incr ::spare_leaf_load([$net getName])
        lappend clock_nets [$net getName]
        set clock_wire [expr {max($clock_wire, $distance)}]
      }
    }
    $tie_net setDoNotTouch 1
  }

  # Gates and ties dont_touch once wired; flops stay free
  foreach cluster $clusters {
    foreach inst $cluster {
      if { ![string match "*_$::spare_flop_member" [$inst getName]] } {
        $inst setDoNotTouch 1
      }
    }
  }

  # -------------------------------------------------------------------------
  # Legalization of the new cells alone
  # -------------------------------------------------------------------------
  set intended [dict create]
  foreach name $cells {
    dict set intended $name [[$block findInst $name] getLocation]
  }
  detailed_placement
  set after [spare_place_digests]
  set moved {}
  dict for {name digest} $before {
    if { ![dict exists $after $name] || [dict get $after $name] ne $digest } {
      lappend moved $name
    }
  }
  if { [llength $moved] > 0 } {
    spare_fail 946 "[llength $moved] existing instances moved or changed, such as [lrange $moved 0 2]"
  }
  if { [dict size $after] != [dict size $before] + [llength $cells] } {
    spare_fail 946 "[dict size $before] instances before and [dict size $after] after, with [llength $cells] spares"
  }
  set displacement 0
  dict for {name location} $intended {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set displacement [expr {max($displacement, abs($x1 - $x0) + abs($y1 - $y0))}]
  }

  # -------------------------------------------------------------------------
  # Reach on the legal places
  # -------------------------------------------------------------------------
  array unset ::spare_bins
  set area 0.0
  foreach name $cells {
    set inst [$block findInst $name]
    spare_bins_add {*}[spare_centre $inst]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set worst 0
  foreach centre $registers {
    set worst [expr {max($worst, [spare_nearest_distance {*}$centre])}]
  }
  set worst_um [expr {double($worst) / $dbu}]
  if { $worst_um > $reach } {
    spare_fail 947 [format "a register lies %.2f um from the nearest cluster, over %.1f um" $worst_um $reach]
  }

  set leaf_count [llength [lsort -unique $clock_nets]]
  utl::info FLW 948 [format "spare_cells: %d clusters (%d on the %.1f um lattice), %d cells, %.2f um2, %.2f %% of %.1f um2 of standard cells" \
    [llength $clusters] $lattice_count $pitch [llength $cells] $area [expr {100.0 * $area / $cell_area}] $cell_area]
  utl::info FLW 949 [format "spare_cells: %d registers within %.2f um of a cluster (Manhattan); %d spare flops on %d leaves of %s, %d of them behind a clock gate, flop to leaf pin at most %.2f um; spares moved at most %.3f um by legalization; %d existing instances unchanged; %.1f s" \
    [llength $registers] $worst_um [llength $clusters] $leaf_count $clock_port $gated_flops [expr {double($clock_wire) / $dbu}] \
    [expr {double($displacement) / $dbu}] [dict size $before] [expr {([clock milliseconds] - $start) / 1000.0}]]

  return [dict create clusters [llength $clusters] cells $cells tie_nets $tie_nets \
            clock_nets [lsort -unique $clock_nets] area_um2 $area reach_um $worst_um]
}
