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

# The state macros' row stands far from the tree's upper nodes too. With
# the 937.5 MHz part's 65 ps target and eight nodes tried, five state macro
# clock pins came 34.0 to 35.4 ps ahead of the registers' mean at FF on the
# final layout (run 97, clock report), under the 50 ps that their inputs'
# hold needs (floorplan document, section 6). A 90 ps target for every
# macro put the loading macros, whose nearer nodes all come late, 154 ps
# ahead at FF and 297 ps at SS, which takes setup from their inputs and
# hold from their read data (run 98, tree stage). The taps are therefore
# hung in two rounds, each trying 32 nodes: the loading macros at the
# 65 ps target with the part's BUFx6f, then the state macros at 110 ps with
# a BUFx12f, whose shorter delay lets a farther, earlier node serve. The
# procedure names its taps from 0 each round, so the first round's taps
# and nets are renamed before the second.
set ::sram_tap_trials 32
rename hang_sram_clocks hang_sram_clocks_round

proc hang_sram_clocks { } {
  set block [ord::get_db_block]
  set all_pins $::sram_clock_pins
  set loading_pins {}
  set state_pins {}
  foreach entry $all_pins {
    set master [[[$block findInst [lindex $entry 0]] getMaster] getName]
    if { $master eq "fakeregfile_128x64" } {
      lappend state_pins $entry
    } else {
      lappend loading_pins $entry
    }
  }

  # Loading macros
  set ::sram_clock_pins $loading_pins
  set ::sram_clock_advance 65.0
  hang_sram_clocks_round
  for { set index 0 } { $index < [llength $loading_pins] } { incr index } {
    [$block findInst "sram_clock_tap_$index"] rename "sram_clock_tap_loading_$index"
    [$block findNet "sram_clock_$index"] rename "sram_clock_loading_$index"
  }

  # State macros
  set ::sram_clock_pins $state_pins
  set ::sram_clock_advance 110.0
  set ::sram_tap_master BUFx12f_ASAP7_75t_L
  hang_sram_clocks_round

  set ::sram_clock_pins $all_pins
}

source [file join [file dirname [info script]] clock_port_buffer.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] spares_check_1067.tcl]
