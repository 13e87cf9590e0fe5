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

proc clock_driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

source [file join [file dirname [info script]] clock_port_buffer.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] spares_check_1067.tcl]
