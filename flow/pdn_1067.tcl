# ---------------------------------------------------------------------------
# pdn_1067.tcl: power grid of the 1,066.7 MHz grade
# ---------------------------------------------------------------------------
# The grid of the 937.5 MHz part, re-sized for the grade's current. Rails on
# M1 and M2 follow the rows, straps on M5 (vertical) and M6 (horizontal)
# spread the current over the core, and the M8/M9 mesh carries it from the
# bumps. Each M8 strap lies in the 2.4 um gap between two M6 straps and
# lands on the M5 straps by via stacks where they cross; the stacks' M6 and
# M7 pads are the only M7 shapes. The cut pitch of 0.114 um keeps V6, V7 and
# V8 cut spacing legal.
#
# The static drop peaks at the state macros in the south-east arm. A
# 128x64 macro is 8.36 um wide, so one M5 strap of each rail crosses it and
# takes its whole current through the M4-M5 vias on its supply pins, then
# through the strap's via stacks to M8 every 5.4 um. With a 0.12 um M5 strap
# a stack has one column of two cuts on V5, V6 and V7, and these stacks hold
# the largest share of the drop. M5 straps of 0.216 um, the next width of
# the layer's width table, give each stack two columns (four cuts a level)
# and the macro pins more M4-M5 cuts, and halve the strap's own resistance.
# The stacks keep two rows of cuts, so their M6 pads stay 0.168 um tall and
# block no more M6 tracks over the macros, where M6 is the only horizontal
# signal layer. M8 carries no signals, so its straps widen to 1.6 um on the
# same centers: the stacks stay in the middle of the M6 gaps.
#
# The M9 straps keep their width and pitch, so the package bumps land on the
# same straps as on the 937.5 MHz part.

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Strap sets, as width, VDD-to-VSS spacing, pitch and offset in um
set rail_width    0.018
set m5_strap      {0.216  0.072  5.4   0.300}
set m6_strap      {0.288  2.412  5.4   0.513}
set m8_strap      {1.600  1.100  5.4   1.863}
set m9_strap      {1.600  2.900  9.0   2.000}
set stack_pitch   0.114
set stack_rows    2

proc add_straps { grid layer strap } {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $stack_pitch $stack_pitch] -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $stack_pitch $stack_pitch]

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# SRAM supplies are horizontal M4 stripes; the core's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
