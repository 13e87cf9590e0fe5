# ---------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to the M9 mesh
# ---------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. Straps on M5 (vertical) and M6
# (horizontal) spread the current over the core. The M8/M9 mesh carries it
# from the bumps. M8 runs parallel to M6, so it lands on the M5 straps by
# via stacks where they cross; the stacks' M6 and M7 pads are the only M7
# shapes. The grid builder makes no stack whose pad would touch a strap of
# the pad's layer, so each M8 strap lies in a 2.4 um gap between two M6
# straps: VSS in the gap above an M6 VSS strap, VDD in the gap above an M6
# VDD strap, in every M6 period. The cut pitch of 0.114 um keeps V6, V7 and
# V8 cut spacing legal.
#
# A stack's M6 pad blocks the M6 tracks across it, and over a macro M6 is
# the only horizontal signal layer. A stack of four rows of cuts under a
# 1.6 um M8 strap every 10.8 um left a 0.396 um pad, and one or two of a
# gcell's nine M6 tracks free at each strap row over the macros; the last
# global route overflow lay there. M8 straps of 0.8 um every 5.4 um, with
# two rows of cuts a stack, keep the M8 metal and the cuts per M5 strap
# and leave a 0.168 um pad, about four tracks blocked in place of eight.
# Each M5 strap also meets a stack every 5.4 um in place of 10.8 um. A
# pad must stay at most 0.64 um tall (rule M6.W.2).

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
set m5_strap      {0.120  0.072  5.4   0.300}
set m6_strap      {0.288  2.412  5.4   0.513}
set m8_strap      {0.800  1.900  5.4   2.263}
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
