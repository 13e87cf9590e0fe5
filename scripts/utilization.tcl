# ---------------------------------------------------------------------------
# utilization.tcl: cell and macro utilization over the L core
# ---------------------------------------------------------------------------
# Usage: openroad -exit scripts/utilization.tcl, with LAYOUT_DEF set to a
# DEF of any stage and PLATFORM_DIR to the ASAP7 platform. The core is the
# L die inset by the core margin, which is the first row's offset from the
# die edge. Utilization counts every instance (cells, taps, buffers and
# macros) over that area, as sign-off does; fill and decap are not placed yet.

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

# ---------------------------------------------------------------------------
# Core of the L
# ---------------------------------------------------------------------------
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set margin 1e30
foreach row [$block getRows] {
  set margin [expr {min($margin, double([[$row getBBox] yMin]) / $dbu)}]
}
set south_arm [expr {($width - 2 * $margin) * ($height / 2.0 - 2 * $margin)}]
set west_arm  [expr {($width / 2.0 - 2 * $margin) * ($height / 2.0)}]
set core_area [expr {$south_arm + $west_arm}]

# ---------------------------------------------------------------------------
# Instance area by kind
# ---------------------------------------------------------------------------
array set area {cells 0.0 taps 0.0 macros 0.0}
array set count {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [string match TAPCELL* [$master getName]] } {
    set kind taps
  } else {
    set kind cells
  }
  set area($kind)  [expr {$area($kind) + $size}]
  incr count($kind)
}
set used [expr {$area(cells) + $area(taps) + $area(macros)}]

puts [format "Die            %8.2f x %.2f um, L, core margin %.2f um" $width $height $margin]
puts [format "Core area      %10.1f um2" $core_area]
foreach kind {cells taps macros} {
  puts [format "%-14s %10.1f um2  %6d instances" [string totitle $kind] $area($kind) $count($kind)]
}
puts [format "Utilization    %10.1f %%" [expr {100.0 * $used / $core_area}]]
puts [format "Cells only     %10.1f %% of the core left by the macros" \
  [expr {100.0 * ($area(cells) + $area(taps)) / ($core_area - $area(macros))}]]
