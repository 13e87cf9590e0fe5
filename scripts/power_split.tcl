# ---------------------------------------------------------------------------
# power_split.tcl: the sign-off's power figure split by part
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/power_split.tcl SIGNOFF_DIR LIMITS_TOML
#   SIGNOFF_DIR  the sign-off's output folder of the design (report.json and
#                power/instances.tsv)
#   LIMITS_TOML  the locked limits, whose [power] macro_mw adds a figure to
#                each macro instance
# The sign-off's macro power holds two parts: the macros' own Liberty power,
# which its instance table gives, and the specification's full-rate power
# of each macro, which the limits add on top. This script sums the first
# from the instance table, takes the second from the limits and the macro
# count, and sets them beside the clock, register and logic figures and the
# leakage of the report. It exits 1 when an input or a figure is missing,
# when a line of the table does not parse, or when the parts do not add up
# to the macro figure and the total within 0.05 mW.

package require json

if { [llength $argv] != 2 } {
  puts stderr "usage: tclsh power_split.tcl SIGNOFF_DIR LIMITS_TOML"
  exit 2
}
lassign $argv signoff_dir limits_path

proc fail { text } {
  puts "FAIL power_split: $text"
  exit 1
}

proc read_text { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ---------------------------------------------------------------------------
# Figures of the report, in mW
# ---------------------------------------------------------------------------
set report  [json::json2dict [read_text [file join $signoff_dir report.json]]]
if { ![dict exists $report figures] } {
  fail "report.json has no figures"
}
set figures [dict get $report figures]
foreach name {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw leakage_power_mw} {
  if { ![dict exists $figures $name] } {
    fail "report.json has no figure $name"
  }
  set figure($name) [dict get $figures $name]
}

# ---------------------------------------------------------------------------
# Specification's power a macro, from the limits
# ---------------------------------------------------------------------------
set limits [read_text $limits_path]
set macro_pattern {^macro_mw\s*=\s*\{([^\}]*)\}}
if { ![regexp -line $macro_pattern $limits -> macro_list] } {
  fail "$limits_path has no macro_mw line"
}
array set specified {}
foreach item [split $macro_list ","] {
  if { ![regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $item -> macro value] } {
    fail "macro_mw item '$item' does not parse"
  }
  set specified($macro) $value
}

# ---------------------------------------------------------------------------
# Liberty power of the macro instances, in W in the table
# ---------------------------------------------------------------------------
set table [split [string trim [read_text [file join $signoff_dir power instances.tsv]]] "\n"]
if { [lindex $table 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
  fail "instances.tsv has the header '[lindex $table 0]'"
}
array set liberty_mw {}
array set count {}
foreach macro [array names specified] {
  set liberty_mw($macro) 0.0
  set count($macro) 0
}
set line_number 1
foreach line [lrange $table 1 end] {
  incr line_number
  set fields [split $line "\t"]
  if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
    fail "instances.tsv line $line_number does not parse"
  }
  set cell [lindex $fields 1]
  if { [info exists specified($cell)] } {
    set liberty_mw($cell) [expr {$liberty_mw($cell) + 1000.0 * [lindex $fields 5]}]
    incr count($cell)
  }
}

# ---------------------------------------------------------------------------
# Split
# ---------------------------------------------------------------------------
set liberty_total 0.0
set specified_total 0.0
puts [format "%-44s %9s" "Part" "mW"]
foreach macro [lsort [array names specified]] {
  if { $count($macro) == 0 } {
    fail "no instance of $macro in the table"
  }
  set added [expr {$count($macro) * $specified($macro)}]
  set liberty_total [expr {$liberty_total + $liberty_mw($macro)}]
  set specified_total [expr {$specified_total + $added}]
  puts [format "%-44s %9.2f" "$macro, Liberty, $count($macro) instances" $liberty_mw($macro)]
  puts [format "%-44s %9.2f" "$macro, specification, $count($macro) x $specified($macro)" $added]
}
set macro_sum [expr {$liberty_total + $specified_total}]
puts [format "%-44s %9.2f" "macros, Liberty" $liberty_total]
puts [format "%-44s %9.2f" "macros, specification" $specified_total]
puts [format "%-44s %9.2f" "macros, sign-off figure" $figure(macro_power_mw)]
puts [format "%-44s %9.2f" "clock network" $figure(clock_power_mw)]
puts [format "%-44s %9.2f" "registers" $figure(sequential_power_mw)]
puts [format "%-44s %9.2f" "logic" $figure(combinational_power_mw)]
puts [format "%-44s %9.2f" "total, sign-off figure" $figure(power_mw)]
puts [format "%-44s %9.2f" "leakage, all parts, within the total" $figure(leakage_power_mw)]

if { abs($macro_sum - $figure(macro_power_mw)) > 0.05 } {
  fail [format "Liberty and specification macro power add to %.2f mW, the figure is %.2f mW" $macro_sum $figure(macro_power_mw)]
}
set parts [expr {$figure(macro_power_mw) + $figure(clock_power_mw) + $figure(sequential_power_mw) + $figure(combinational_power_mw)}]
if { abs($parts - $figure(power_mw)) > 0.05 } {
  fail [format "the parts add to %.2f mW, the total is %.2f mW" $parts $figure(power_mw)]
}
puts "PASS power_split: the parts add to the macro figure and the total within 0.05 mW"
