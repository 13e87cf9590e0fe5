# ---------------------------------------------------------------------------
# pdn_f60.tcl: power grid of lmm_stepper_f60
# ---------------------------------------------------------------------------
# The 937.5 MHz part's grid style (floorplan document, section 4): rails on
# M1 and M2 along the rows, straps on M5 (vertical) and M6 (horizontal)
# across the core, the M8/M9 mesh from the bumps, and via stacks from M5 to
# M8 where the straps cross; the stacks' M6 and M7 pads are the only M7
# shapes. Each M8 strap lies in the 2.4 um gap between two M6 straps. The
# cut pitch of 0.114 um keeps V6, V7 and V8 cut spacing legal.
#
# The strap sets start from the 1,066.7 MHz grade's (flow/pdn_1067.tcl):
# M5 straps of 0.216 um, so that each stack has two columns of cuts and the
# macros' M4 supply stripes twice the M4-M5 cuts, and M8 straps of 1.6 um on
# the M6 gaps' centres. The stacks keep two rows of cuts, so their M6 pads
# stay 0.168 um tall over the macros, where M6 is the only horizontal signal
# layer. The M9 straps keep the bump pitch of the 937.5 MHz part.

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
  -cells {fakeram7_256x256 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
