# ---------------------------------------------------------------------------
# picture.tcl: layout picture of a stage's DEF
# ---------------------------------------------------------------------------
# Usage: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with
# LAYOUT_DEF, LAYOUT_PICTURE (a .png) and PLATFORM_DIR set. The power grid,
# the signal wires and the physical-only cells are hidden so the cells,
# macros and pins show. Spare cells (instances named spare_*), where the
# layout has them, are highlighted in magenta. Highlights need the GUI, so
# such a picture is drawn in a GUI session of its own (gui::show), which the
# offscreen platform runs without a display.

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

set image_options [list -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/Segments} false} \
  -display_option {{Shape Types/Routing/Vias} false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true}]

# Spare-cell clusters
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
  }
}
if { $spare_count == 0 } {
  save_image {*}$image_options $::env(LAYOUT_PICTURE)
} else {
  # The GUI session draws only with the area given: the die's box, in um.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                     [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set spare_highlight_group 3
  file delete -force $::env(LAYOUT_PICTURE)
  gui::show [list apply {{group area options picture} {
    set highlighted [select -type Inst -name spare_* -highlight $group]
    puts "picture: $highlighted spare cells highlighted"
    save_image -area $area {*}$options $picture
  }} $spare_highlight_group $die_area $image_options $::env(LAYOUT_PICTURE)] false
  if { ![file exists $::env(LAYOUT_PICTURE)] } {
    puts "Error: picture: $::env(LAYOUT_PICTURE) was not written"
    exit 1
  }
}
