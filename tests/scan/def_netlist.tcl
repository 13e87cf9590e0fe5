# ---------------------------------------------------------------------------
# def_netlist.tcl: Verilog netlist of a stitched layout's DEF
# ---------------------------------------------------------------------------
# Usage: LAYOUT_DEF=FILE NETLIST_OUT=FILE openroad -exit def_netlist.tcl
#
# The layout flow hands its stages on as DEF. The flush bench simulates
# Verilog, so this reads the DEF over the kit's LEF views and writes the
# netlist, physical-only cells included. LAYOUT_MACROS names the macro
# masters whose views are read; without it they are the 937.5 MHz part's.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# Views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeregfile_128x64}
if { [info exists ::env(LAYOUT_MACROS)] && [string trim $::env(LAYOUT_MACROS)] ne "" } {
  set macros $::env(LAYOUT_MACROS)
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Layout and netlist
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST_OUT)
puts "def_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUT)"
