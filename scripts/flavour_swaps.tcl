# ---------------------------------------------------------------------------
# flavour_swaps.tcl: faster-flavour swaps of an ECO against its layouts
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/flavour_swaps.tcl START_DEF FINAL_DEF ECO_CELLS_TSV
#
# The functional ECO writes one flavour line to eco_cells.tsv for each swap
# of each round, so a start cell that goes faster in two rounds stands on
# two lines. Sign-off's frozen check counts cells_resized once a cell: the
# start logic cells whose master differs in the final layout. The script
# counts both from the DEFs and the report and names each cell with more
# than one swap, with its masters in order.
#
# Fill, decap and tap cells carry no logic, so their masters stay out of
# the count, as they do in the frozen check. Exits 1 on a missing or unread
# input, on a flavour line for a cell that the start lacks, on a final
# master that is not the cell's last swap, and on a start logic cell whose
# master changed with no swap in the report.

if { [llength $argv] != 3 } {
  puts stderr "usage: tclsh scripts/flavour_swaps.tcl START_DEF FINAL_DEF ECO_CELLS_TSV"
  exit 2
}
lassign $argv start_path final_path report_path

set failures 0

proc check { name passed detail } {
  if { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc stop { detail } {
  puts "FAIL inputs: $detail"
  puts "1 failed"
  exit 1
}

proc is_physical { master } {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master]
}

# ---------------------------------------------------------------------------
# Components of a DEF
# ---------------------------------------------------------------------------
# Returns a dict of instance and master. A DEF without a COMPONENTS section,
# with a count that does not match, or with a component line that does not
# start with its name and master is unread.
proc read_components { path } {
  if { ![file readable $path] } {
    stop "$path is missing"
  }
  set channel [open $path r]
  set masters [dict create]
  set declared -1
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { !$inside } {
      if { [regexp {^COMPONENTS ([0-9]+) ;} $line -> declared] } {
        set inside 1
      }
      continue
    }
    if { [string match "END COMPONENTS*" $line] } {
      set inside 2
      break
    }
    # Continuation lines of a component start with a plus
    if { [regexp {^\s*\+} $line] } {
      continue
    }
    if { ![regexp {^\s*- (\S+) (\S+)} $line -> name master] } {
      close $channel
      stop "unread component line in $path: [string range $line 0 79]"
    }
    dict set masters $name $master
  }
  close $channel
  if { $inside != 2 } {
    stop "$path has no whole COMPONENTS section"
  }
  if { [dict size $masters] != $declared } {
    stop "$path declares $declared components and holds [dict size $masters]"
  }
  return $masters
}

set start [read_components $start_path]
set final [read_components $final_path]

# ---------------------------------------------------------------------------
# Swaps of the report
# ---------------------------------------------------------------------------
if { ![file readable $report_path] } {
  stop "$report_path is missing"
}
set channel [open $report_path r]
set lines [split [string trim [read $channel]] \n]
close $channel
if { [lindex $lines 0] ne "change\tinstance\tmaster" } {
  stop "$report_path does not start with the ECO report's header"
}
set swap_lines 0
set swaps [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if { [llength $fields] != 3 || [lindex $fields 0] ni {added removed flavour} } {
    stop "unread line in $report_path: $line"
  }
  lassign $fields change name master
  if { $change ne "flavour" } {
    continue
  }
  incr swap_lines
  dict lappend swaps $name $master
}
if { $swap_lines == 0 } {
  stop "$report_path lists no flavour swap"
}

# ---------------------------------------------------------------------------
# Swaps against the layouts
# ---------------------------------------------------------------------------
set not_start {}
set wrong_final {}
set repeated {}
dict for {name masters} $swaps {
  if { ![dict exists $start $name] } {
    lappend not_start $name
    continue
  }
  set last [lindex $masters end]
  set now [expr {[dict exists $final $name] ? [dict get $final $name] : "removed"}]
  if { $now ne $last } {
    lappend wrong_final "$name is $now, last swap $last"
  }
  if { [llength $masters] > 1 } {
    lappend repeated [list $name [dict get $start $name] {*}$masters]
  }
}
check start_cells [expr {[llength $not_start] == 0}] \
  "[llength $not_start] swapped cells that the start lacks [lrange $not_start 0 3]"
check final_masters [expr {[llength $wrong_final] == 0}] \
  "[llength $wrong_final] swapped cells whose final master is not the last swap [lrange $wrong_final 0 3]"

# Start logic cells whose master differs, as the frozen check counts them
set resized 0
set unlisted {}
dict for {name master} $start {
  if { [is_physical $master] || ![dict exists $final $name] } {
    continue
  }
  if { [dict get $final $name] ne $master } {
    incr resized
    if { ![dict exists $swaps $name] } {
      lappend unlisted "$name $master to [dict get $final $name]"
    }
  }
}
check listed [expr {[llength $unlisted] == 0}] \
  "[llength $unlisted] start logic cells changed master with no swap [lrange $unlisted 0 3]"

# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------
puts "  swap lines:         $swap_lines"
puts "  swapped cells:      [dict size $swaps]"
puts "  cells swapped more than once: [llength $repeated]"
foreach cell $repeated {
  lassign $cell name from
  puts "    $name: $from to [join [lrange $cell 2 end] { to }]"
}
puts "  start logic cells of another master in the final layout: $resized"

puts "$failures failed"
exit [expr {$failures > 0}]
