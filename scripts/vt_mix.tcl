# ---------------------------------------------------------------------------
# vt_mix.tcl: standard cells by threshold voltage, count and area
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/vt_mix.tcl, with
#   LAYOUT_DEF    DEF of any stage
#   PLATFORM_DIR  the ASAP7 platform
# Every standard cell counts: registers, logic, clock gates, tree, repair
# and hold buffers, ties. Taps, fill and decap are counted apart and stated;
# macros are left out. The flavour is the master's suffix: _ASAP7_75t_SL
# for SLVT, _L for LVT, _R for RVT. Prints PASS or FAIL for each check and
# exits 1 on any failure, or when an input is missing. The limits are the
# specification's Vt mix after recovery, on the cell count; the shares by
# area are stated beside them.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# Macro masters of the part: LAYOUT_MACROS, or those of lmm_stepper
set layout_macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] } {
  set layout_macros $::env(LAYOUT_MACROS)
}
foreach macro $layout_macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set slvt_share_max 25.0
set rvt_share_min  35.0

# ---------------------------------------------------------------------------
# Instances by kind and flavour
# ---------------------------------------------------------------------------
set flavors {SLVT LVT RVT}
foreach flavor $flavors {
  set cells($flavor) 0
  set area($flavor)  0.0
}
array set apart {taps 0 fill 0 decap 0 macros 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    incr apart(macros)
    continue
  }
  if { [string match TAPCELL* $name] } {
    incr apart(taps)
    continue
  }
  if { [string match FILLER* $name] } {
    incr apart(fill)
    continue
  }
  if { [string match DECAP* $name] } {
    incr apart(decap)
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { set flavor SLVT }
    {_ASAP7_75t_L$}  { set flavor LVT }
    {_ASAP7_75t_R$}  { set flavor RVT }
    default {
      lappend unknown "[$inst getName] ($name)"
      continue
    }
  }
  incr cells($flavor)
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set area($flavor) [expr {$area($flavor) + $size}]
}

set total_cells 0
set total_area  0.0
foreach flavor $flavors {
  incr total_cells $cells($flavor)
  set total_area [expr {$total_area + $area($flavor)}]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "Vt mix of [file tail $::env(LAYOUT_DEF)]"
puts [format "  %-8s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavor $flavors {
  if { $total_cells > 0 } {
    set share($flavor)      [expr {100.0 * $cells($flavor) / $total_cells}]
    set area_share($flavor) [expr {100.0 * $area($flavor) / $total_area}]
  } else {
    set share($flavor)      0.0
    set area_share($flavor) 0.0
  }
  puts [format "  %-8s %8d %7.1f%% %12.1f %7.1f%%" $flavor $cells($flavor) $share($flavor) $area($flavor) $area_share($flavor)]
}
puts [format "  %-8s %8d %8s %12.1f" all $total_cells "" $total_area]
puts "  not counted: $apart(taps) taps, $apart(fill) fill, $apart(decap) decap, $apart(macros) macros"

check flavours [expr {[llength $unknown] == 0 && $total_cells > 0}] \
  "$total_cells standard cells, [llength $unknown] of no known flavour [lrange $unknown 0 3]"
check slvt_share [expr {$total_cells > 0 && $share(SLVT) <= $slvt_share_max}] \
  [format "SLVT %.1f %% of cells (%.1f %% of area), at most %.0f %%" $share(SLVT) $area_share(SLVT) $slvt_share_max]
check rvt_share [expr {$total_cells > 0 && $share(RVT) >= $rvt_share_min}] \
  [format "RVT %.1f %% of cells (%.1f %% of area), at least %.0f %%" $share(RVT) $area_share(RVT) $rvt_share_min]

puts "$failures failed"
if { $failures > 0 } {
  exit 1
}
