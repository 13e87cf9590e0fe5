# ---------------------------------------------------------------------------
# repair_f60.tcl: the derivative's hook after the clock tree
# ---------------------------------------------------------------------------
# The grade's steps (flow/repair_1067.tcl): a root buffer for clk at its
# port, the SRAM taps, chain order and repairs of the 937.5 MHz part, then
# the trace of every spare flop's clock to the clk port.
#
# A loading macro's clock pin sits at the macro's north end, near the die's
# north edge, far from the tree's upper nodes. In the first trial its tap
# found no node nearer its target than the clk port's own net, and hung
# there: the port then drove 30.5 fF (243 ps of slew, 91 ps at SS) ahead of
# the root buffer, so every register's clock came 81 ps later, and the
# macro's clock 384 ps ahead of the registers' mean at SS. The taps
# therefore take no node that a port drives: clock_driver_pin, which lists
# the candidate nodes, returns no driver for such a net.
#
# Nor does a tap hang on another tap's output net. On run 104's layout five
# state taps hung so, behind the tap of state macro 1's wclk, and came one
# tap's delay later, 34.2 to 35.7 ps ahead at FF against the 50 ps floor
# (scripts/clock_paths.tcl). Each SRAM clock pin has a tap of its own on a
# node of the tree (design review, R6-4).

proc clock_driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [string match sram_clock_tap_* [[$iterm getInst] getName]] } {
        return ""
      }
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# The state macros' row stands far from the tree's upper nodes too. Trials
# with more nodes tried and later targets (runs 98 and 103) reached the
# 50 ps floor only by hanging taps on the root buffer's net at the west
# edge, with 0.45 ns of slew at the taps, or left the taps later still when
# the nodes were held within reach of the pins. The row therefore gets a
# buffered branch of its own from an upper node (flow/state_clock_branch.tcl),
# built after the clk root buffer and before the taps.

# Input ports
# Placement's timing-driven rebuffering left rst_n driving an inverter and a
# synchronizer's D pin with no port buffer between (sign-off's electrical
# check, run 100). Each data input port that drives anything but one
# buffer gets one here, and each input port's net is kept from the repairs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffer_master BUFx3_ASAP7_75t_R
set port_buffer_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk apb_pclk} } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set buffered [expr {[llength $loads] == 1 \
    && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if { !$buffered && [llength $loads] > 0 } {
    set box [$bterm getBBox]
    set location [list [expr {max(1.5, double([$box xMin]) / $dbu)}] [expr {max(1.5, double([$box yMin]) / $dbu)}]]
    insert_buffer -buffer_cell $port_buffer_master -net [$bterm getName] -location $location \
      -buffer_name "port_buffer_$port_buffer_index" -net_name "port_net_$port_buffer_index"
    puts "repair_f60: port [$bterm getName] drove [llength $loads] pins unbuffered; port_buffer_$port_buffer_index added"
    incr port_buffer_index
  }
  [$bterm getNet] setDoNotTouch 1
}

# The taps' target advance at FF, in ps. The 937.5 MHz part aims at 65 ps
# (flow/cts.tcl). Here the tap search's estimates from placement and the
# final layout's extraction differ by up to 7 ps at a pin (run 104: state
# macros 4 to 7 at 45.5 to 51.0 ps at the tree stage and 53.3 to 57.0 ps
# on the final layout), and with the 65 ps target the least pin, loading
# macro 3, stood 52.9 ps ahead at the tree stage and 53.6 ps on the final
# layout (runs 152 and 153), within 4 ps of the floor. A target of 75 ps
# keeps the search's choices clear of it.
set ::sram_clock_advance 75.0

# Tap buffers of the fastest threshold: behind the clock gates the taps'
# delay comes out of the advance (specification, section 12.4)
set ::sram_tap_master BUFx6f_ASAP7_75t_SL

source [file join [file dirname [info script]] clock_port_buffer.tcl]
source [file join [file dirname [info script]] state_clock_branch.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] spares_check_1067.tcl]
