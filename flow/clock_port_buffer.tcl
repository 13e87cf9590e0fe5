# ---------------------------------------------------------------------------
# clock_port_buffer.tcl: a root buffer for the core clock at its port
# ---------------------------------------------------------------------------
# Sourced by the grade's hook after the tree (flow/repair_1067.tcl). The
# tree builder puts its root buffer among the sinks, so the clk port drives
# a long wire with the port's own driver, the BUFx2 of the constraints. On
# the grade's layout with the spare flops on the tree that wire held
# 30.0 fF: 243 ps of slew and 85 ps of delay at SS before the first clock
# buffer (sign-off, run 75), in a tree of about 435 ps to the registers'
# mean. A BUFx12f next to the port takes the wire over, so the port drives
# one input pin. Every clock path gains alike, so the skew stays, and the
# block's insertion delay, which the chip's top level balances, shrinks.

set clock_port_name   clk
set clock_port_master BUFx12f_ASAP7_75t_L
# Inset of the buffer from the die edge, in um: the core margin and a site
set clock_port_inset  1.5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bterm [$block findBTerm $clock_port_name]
if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
  utl::error FLW 962 "clock_port_buffer: port $clock_port_name has no net"
}
set port_net [$bterm getNet]

# Loads of the port net before the buffer
set loads 0
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr loads
  }
}
if { $loads == 0 } {
  utl::error FLW 962 "clock_port_buffer: port $clock_port_name drives no pin"
}

# The port's pin shape and the die's edge that it lies on
set pin_box [$bterm getBBox]
set die     [$block getDieArea]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set inset $clock_port_inset
if { [$pin_box xMin] <= [$die xMin] } {
  set px [expr {[$die xMin] / double($dbu) + $inset}]
} elseif { [$pin_box xMax] >= [$die xMax] } {
  set px [expr {[$die xMax] / double($dbu) - $inset - 2.0}]
} elseif { [$pin_box yMin] <= [$die yMin] } {
  set py [expr {[$die yMin] / double($dbu) + $inset}]
} else {
  set py [expr {[$die yMax] / double($dbu) - $inset - 1.0}]
}

set buffer [insert_buffer -buffer_cell $clock_port_master -net $clock_port_name \
              -location [list $px $py] -buffer_name clkbuf_port -net_name clknet_port]
set buffer_inst [$block findInst [get_full_name $buffer]]
if { $buffer_inst eq "NULL" } {
  utl::error FLW 962 "clock_port_buffer: the inserted buffer is not in the database"
}
detailed_placement
check_placement -verbose

# The port now drives the buffer alone
set port_loads 0
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr port_loads
  }
}
if { $port_loads != 1 } {
  utl::error FLW 962 "clock_port_buffer: port $clock_port_name drives $port_loads pins after the buffer"
}
lassign [$buffer_inst getLocation] bx by
puts [format "clock_port_buffer: %s (%s) at (%.2f, %.2f) um drives the %d pins of port %s's net" \
  [$buffer_inst getName] $clock_port_master [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] $loads $clock_port_name]
