# ---------------------------------------------------------------------------
# spare_report.tcl: spare-cell clusters of a layout
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/spare_report.tcl, with
#   LAYOUT_DEF           DEF of a layout with spare cells, or
#   LAYOUT_ODB           its database, read by the layout tool that wrote it
#   LAYOUT_BARRED_CELLS  patterns of the masters that no stage may place
#   PLATFORM_DIR         the ASAP7 platform
# Counts the clusters that flow/spare_cells.tcl adds (instances named
# spare_cNNN_MEMBER), their cells, area and kinds, and the largest distance
# from a register to a cluster: Manhattan, from the register's cell centre
# to the centre of the nearest spare cell. A register is a sequential
# standard cell other than a clock gate. The standard-cell area leaves out
# the spares, taps, fill, decap and macros.
#
# Prints PASS or FAIL for each check and exits 1 on any failure, or when an
# input is missing. A cluster must hold every kind, each of its kind's
# masters and RVT; no spare is of a barred master; every input of a spare
# whose output drives nothing is tied to a tie cell, but the flop's clock,
# which must come from a clock port through the tree; and no register lies
# farther than the reach from a cluster.

set failures 0

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish { } {
  puts "$::failures failed"
  if { $::failures > 0 } {
    exit 1
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set reach 20.0

# Kind of a member name, and the masters that serve it. A MUX2 is an AO22
# with an inverter on its select, two members of the kind mux2.
set kind_masters {
  tielo     {^TIELOx1_}
  nand2     {^NAND2x[0-9]+_}
  nor2      {^NOR2x[0-9]+_}
  inv       {^INVx[0-9]+_}
  buf       {^BUFx[0-9]+f?_}
  aoi21     {^AOI21x[0-9]+_}
  oai21     {^OAI21x[0-9]+_}
  xor2      {^XOR2x[0-9]+_}
  mux2_ao22 {^AO22x[0-9]+_}
  mux2_inv  {^INVx[0-9]+_}
  sdff      {^SDFHx1_}
}
set kinds {tielo nand2 nor2 inv buf aoi21 oai21 xor2 mux2 sdff}
set flavour_suffix _ASAP7_75t_R

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
if { ![info exists ::env(LAYOUT_BARRED_CELLS)] || [llength $::env(LAYOUT_BARRED_CELLS)] == 0 } {
  check inputs 0 "LAYOUT_BARRED_CELLS is not set"
  finish
}
if { [info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne "" } {
  set layout $::env(LAYOUT_ODB)
  if { ![file readable $layout] } {
    check inputs 0 "LAYOUT_ODB $layout is not there"
    finish
  }
  read_db $layout
} elseif { [info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne "" } {
  set layout $::env(LAYOUT_DEF)
  if { ![file readable $layout] } {
    check inputs 0 "LAYOUT_DEF $layout is not there"
    finish
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
} else {
  check inputs 0 "neither LAYOUT_DEF nor LAYOUT_ODB is set"
  finish
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "Spare cells of [file tail $layout]"

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register { master } {
  return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc area_of { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------------------
# Spares by cluster
# ---------------------------------------------------------------------------
set cell_area  0.0
set spare_area 0.0
set registers  {}
set unparsed   {}
array set cluster_of {}
array set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if { [string match spare_* $name] } {
    if { ![regexp {^spare_c([0-9]+)_([a-z0-9]+(_[a-z0-9]+)*)$} $name -> cluster member] } {
      lappend unparsed $name
      continue
    }
    set cluster [scan $cluster %d]
    lappend cluster_of($cluster) $inst
    set spare_area [expr {$spare_area + [area_of $master]}]
    continue
  }
  if { ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
  if { [is_register $master] } {
    lappend registers $inst
  }
}
set clusters [lsort -integer [array names cluster_of]]
set spare_count 0
foreach cluster $clusters {
  incr spare_count [llength $cluster_of($cluster)]
}
check names [expr {[llength $unparsed] == 0 && [llength $clusters] > 0}] \
  "[llength $clusters] clusters, $spare_count cells, [llength $unparsed] spare names unparsed [lrange $unparsed 0 3]"
set extent_x 0
set extent_y 0
foreach cluster $clusters {
  set x_min 1e30
  set y_min 1e30
  set x_max -1e30
  set y_max -1e30
  foreach inst $cluster_of($cluster) {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set extent_x [expr {max($extent_x, $x_max - $x_min)}]
  set extent_y [expr {max($extent_y, $y_max - $y_min)}]
}
puts [format "  extent: clusters at most %.2f um wide and %.2f um high" \
  [expr {double($extent_x) / $dbu}] [expr {double($extent_y) / $dbu}]]
puts [format "  area: %.2f um2 of spares, %.2f %% of %.1f um2 of standard cells" \
  $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]

# ---------------------------------------------------------------------------
# Kinds, masters and flavour
# ---------------------------------------------------------------------------
array set kind_total {}
array set master_total {}
set lacking  {}
set mismatch {}
set flavour  {}
set barred   {}
foreach cluster $clusters {
  array unset present
  array set present {}
  foreach inst $cluster_of($cluster) {
    regexp {^spare_c[0-9]+_([a-z0-9]+(_[a-z0-9]+)*)$} [$inst getName] -> member
    set master_name [[$inst getMaster] getName]
    incr master_total($master_name)
    if { ![string match *$flavour_suffix $master_name] } {
      lappend flavour "[$inst getName] is $master_name"
    }
    foreach pattern $::env(LAYOUT_BARRED_CELLS) {
      if { [string match $pattern $master_name] } {
        lappend barred "[$inst getName] is $master_name"
        break
      }
    }
    # Member name less its copy number
    set role [regsub {_[0-9]+$} $member {}]
    if { ![dict exists $kind_masters $role] } {
      lappend mismatch "[$inst getName] is of no kind"
      continue
    }
    if { ![regexp [dict get $kind_masters $role] $master_name] } {
      lappend mismatch "[$inst getName] is $master_name"
      continue
    }
    set present($role) 1
  }
  # A MUX2 takes both of its members
  if { [info exists present(mux2_ao22)] && [info exists present(mux2_inv)] } {
    set present(mux2) 1
  }
  set missing {}
  foreach kind $kinds {
    if { [info exists present($kind)] } {
      incr kind_total($kind)
    } else {
      lappend missing $kind
    }
  }
  if { [llength $missing] > 0 } {
    lappend lacking "cluster $cluster lacks $missing"
  }
}
set kind_list {}
foreach kind $kinds {
  lappend kind_list "$kind [expr {[info exists kind_total($kind)] ? $kind_total($kind) : 0}]"
}
puts "  clusters holding each kind: [join $kind_list {, }]"
set master_list {}
foreach master_name [lsort [array names master_total]] {
  lappend master_list "$master_name $master_total($master_name)"
}
puts "  masters: [join $master_list {, }]"
check kinds [expr {[llength $lacking] == 0 && [llength $mismatch] == 0 && [llength $clusters] > 0}] \
  "[expr {[llength $clusters] - [llength $lacking]}] of [llength $clusters] clusters hold all of $kinds, [llength $mismatch] members of a wrong master [lrange [concat $lacking $mismatch] 0 3]"
check flavour [expr {[llength $flavour] == 0}] "[llength $flavour] spares not RVT [lrange $flavour 0 3]"
check barred_masters [expr {[llength $barred] == 0}] "[llength $barred] spares of barred masters [lrange $barred 0 3]"

# ---------------------------------------------------------------------------
# Ties and clocks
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

proc is_tie_net { net } {
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && ![string match "*dbBTerm*" $driver] \
    && [regexp {^TIE(LO|HI)x} [[[$driver getInst] getMaster] getName]]}]
}

# Clock port at the root of a net through repeaters and clock gates, and
# whether a gate stands on the way
proc clock_root { net } {
  set gated 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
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
  }
  return [list "" $gated]
}

# A spare is in use when an output drives a pin or a port. A tie cell is in
# use when its net reaches a pin of a cell that is no spare.
proc in_use { inst } {
  set tie [regexp {^TIE(LO|HI)x} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    foreach load [$net getITerms] {
      if { $load eq $iterm } {
        continue
      }
      if { !$tie || ![string match spare_* [[$load getInst] getName]] } {
        return 1
      }
    }
  }
  return 0
}

set used      {}
set untied    {}
set unclocked {}
set gated_flops 0
set flops 0
set clock_ports {}
foreach cluster $clusters {
  foreach inst $cluster_of($cluster) {
    if { [in_use $inst] } {
      lappend used [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { [$mterm getSigType] eq "CLOCK" } {
        incr flops
        set port ""
        set gated 0
        if { $net ne "NULL" } {
          lassign [clock_root $net] port gated
        }
        if { $port eq "" } {
          lappend unclocked "[$inst getName]/[$mterm getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        } else {
          incr gated_flops $gated
          lappend clock_ports $port
        }
        continue
      }
      if { $net eq "NULL" || ![is_tie_net $net] } {
        lappend untied "[$inst getName]/[$mterm getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      }
    }
  }
}
puts "  in use: [llength $used] spares drive a pin [lrange $used 0 3]"
check ties [expr {[llength $untied] == 0}] "[llength $untied] inputs of unused spares not tied [lrange $untied 0 3]"
check flop_clocks [expr {[llength $unclocked] == 0 && $flops > 0}] \
  "$flops unused spare flops, [expr {$flops - [llength $unclocked]}] clocked from [lsort -unique $clock_ports] ($gated_flops behind a clock gate), [llength $unclocked] not [lrange $unclocked 0 3]"

# ---------------------------------------------------------------------------
# Reach from the registers
# ---------------------------------------------------------------------------
# Spare cell centres in square bins; a query walks rings of bins outwards.
set bin_size 10000
array set bins {}
foreach cluster $clusters {
  foreach inst $cluster_of($cluster) {
    lassign [centre $inst] x y
    lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) [list $x $y]
  }
}

proc nearest_distance { x y } {
  global bins bin_size ring_limit
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  set best 1e30
  for { set ring 0 } { $ring < $ring_limit } { incr ring } {
    for { set i [expr {$bx - $ring}] } { $i <= $bx + $ring } { incr i } {
      for { set j [expr {$by - $ring}] } { $j <= $by + $ring } { incr j } {
        if { abs($i - $bx) != $ring && abs($j - $by) != $ring } {
          continue
        }
        if { ![info exists bins($i,$j)] } {
          continue
        }
        foreach point $bins($i,$j) {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if { $distance < $best } {
            set best $distance
          }
        }
      }
    }
    # Centres beyond this ring lie at least ring bins away in x or in y
    if { $best <= $ring * $bin_size } {
      break
    }
  }
  return $best
}

# Rings reach across the die and no farther
set die [$block getDieArea]
set ring_limit [expr {max([$die dx], [$die dy]) / $bin_size + 2}]

set worst 0
set worst_name ""
set beyond 0
if { [array size bins] == 0 } {
  set registers_timed {}
} else {
  set registers_timed $registers
}
foreach inst $registers_timed {
  set distance [nearest_distance {*}[centre $inst]]
  if { $distance > $worst } {
    set worst $distance
    set worst_name [$inst getName]
  }
  if { $distance > $reach * $dbu } {
    incr beyond
  }
}
set worst_um [expr {$worst >= 1e30 ? "none" : [format %.2f [expr {double($worst) / $dbu}]]}]
if { [llength $registers_timed] == 0 } {
  check reach 0 "[llength $registers] registers and no spare cell to measure from"
} else {
  check reach [expr {[llength $registers] > 0 && $beyond == 0}] \
    "[llength $registers] registers, the farthest $worst_um um from a spare cell ($worst_name), $beyond beyond $reach um (Manhattan, cell centres)"
}

finish
