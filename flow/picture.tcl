# ---------------------------------------------------------------------------
# picture.tcl: layout picture of a stage's DEF
# ---------------------------------------------------------------------------
# Usage: QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl, with
# LAYOUT_DEF, LAYOUT_PICTURE (a .png) and PLATFORM_DIR set. The power grid,
# the signal wires and the physical-only cells are hidden so the cells,
# macros and pins show.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/Segments} false} \
  -display_option {{Shape Types/Routing/Vias} false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(LAYOUT_PICTURE)
