# ---------------------------------------------------------------------------
# frozen_except.tcl: the frozen layout's exception list from the ECO's report
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/frozen_except.tcl ECO_CELLS_TSV [CONFIG]
#
# The functional ECO removes the gates that its changed registers no longer
# read, and lists them in eco_cells.tsv (columns change, instance, master).
# The sign-off's frozen check counts each removed start cell as a change of
# the placement, so the configuration lists them under [frozen] except.
#
# With one argument the script prints that list as a TOML array, sorted,
# for the configuration. With CONFIG as well it compares the list in the
# configuration's [frozen] section with the report, and fails (exit 1, a
# FAIL line) on any difference. New cells are no change of the placement
# and stay out of the list.

if { [llength $argv] < 1 || [llength $argv] > 2 } {
  puts stderr "usage: tclsh scripts/frozen_except.tcl ECO_CELLS_TSV \[CONFIG\]"
  exit 2
}
lassign $argv report_path config_path

proc read_text { path } {
  if { ![file readable $path] } {
    puts "frozen_except: FAIL: $path is missing"
    exit 1
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Removed cells of the report, in the database's spelling
set lines [split [string trim [read_text $report_path]] \n]
if { [lindex $lines 0] ne "change\tinstance\tmaster" } {
  puts "frozen_except: FAIL: $report_path does not start with the ECO report's header"
  exit 1
}
set removed {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if { [llength $fields] != 3 || [lindex $fields 0] ni {added removed flavour} } {
    puts "frozen_except: FAIL: unread line in $report_path: $line"
    exit 1
  }
  if { [lindex $fields 0] eq "removed" } {
    lappend removed [lindex $fields 1]
  }
}
set removed [lsort -unique $removed]

# TOML strings: a backslash is written twice
proc toml_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

if { $config_path eq "" } {
  puts "except = \["
  foreach name $removed {
    puts "  [toml_string $name],"
  }
  puts "\]"
  exit 0
}

# The configuration's list: the lines between 'except = [' and ']' of the
# [frozen] section
set in_frozen 0
set in_list   0
set listed    {}
set found     0
foreach line [split [read_text $config_path] \n] {
  set line [string trim $line]
  if { [regexp {^\[(.*)\]$} $line -> section] && !$in_list } {
    set in_frozen [expr {$section eq "frozen"}]
    continue
  }
  if { !$in_frozen } {
    continue
  }
  if { $line eq "except = \[" } {
    set in_list 1
    set found 1
    continue
  }
  if { $in_list } {
    if { $line eq "\]" } {
      set in_list 0
      continue
    }
    if { ![regexp {^"(.*)",?$} $line -> text] } {
      puts "frozen_except: FAIL: unread line in the except list of $config_path: $line"
      exit 1
    }
    lappend listed [string map {\\\\ \\ \\\" \"} $text]
  }
}
if { !$found } {
  puts "frozen_except: FAIL: $config_path has no multi-line except list under \[frozen\]"
  exit 1
}
set listed [lsort -unique $listed]
set missing {}
foreach name $removed {
  if { $name ni $listed } {
    lappend missing $name
  }
}
set extra {}
foreach name $listed {
  if { $name ni $removed } {
    lappend extra $name
  }
}
if { [llength $missing] > 0 || [llength $extra] > 0 } {
  puts "frozen_except: FAIL: [llength $missing] removed cells not listed ([lrange $missing 0 4]), [llength $extra] listed cells not removed ([lrange $extra 0 4])"
  exit 1
}
puts "frozen_except: PASS: [llength $removed] removed cells, all listed"
