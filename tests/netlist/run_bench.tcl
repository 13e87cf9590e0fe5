# ---------------------------------------------------------------------------
# run_bench.tcl: the top-level bench on a netlist, every run
# ---------------------------------------------------------------------------
# Usage: tclsh tests/netlist/run_bench.tcl OUT_DIR NETLIST CELL_LIST -- SIMULATOR ...
#
# Runs from the repository root. The bench's files, runs and core clock come
# from design.json. The script writes the file list OUT_DIR/bench.f (cell
# models, the netlist, the macro models, the bench), which the simulator
# command after -- must read, and runs that command once a run with the run's
# plusargs and +period_ns of the core clock, as sign-off's bench check does.
# A run passes on exit code 0 with BENCH PASS as its last line and no BENCH
# FAIL. A missing file, a crash, an empty run list or the time limit fail.

package require json

set time_limit_s 600
set pass_line    "BENCH PASS"
set fail_line    "BENCH FAIL"

set separator [lsearch -exact $argv --]
if { $separator != 3 || [llength $argv] < 5 } {
  puts stderr "usage: tclsh run_bench.tcl OUT_DIR NETLIST CELL_LIST -- SIMULATOR ..."
  exit 2
}
lassign $argv out_dir netlist cell_list
set command [lrange $argv 4 end]

proc fail { text } {
  puts "bench-netlist: FAIL: $text"
  exit 1
}

proc list_lines { path } {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
  set channel [open $path r]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if { $line ne "" && [string index $line 0] ne "#" } {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# ---------------------------------------------------------------------------
# Bench description
# ---------------------------------------------------------------------------
if { ![file readable design.json] } {
  fail "design.json is missing"
}
set channel [open design.json r]
set design [json::json2dict [read $channel]]
close $channel

set bench     [dict get $design bench]
set runs      [dict get $bench plusargs]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
if { [llength $runs] == 0 } {
  fail "design.json lists no bench run"
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set sources [concat [list_lines $cell_list] [list $netlist] [lsort [glob sim/*.sv]] [dict get $bench files]]
foreach source $sources {
  if { ![file readable $source] } {
    fail "$source is missing"
  }
}
file mkdir $out_dir
set list_path [file join $out_dir bench.f]
set channel [open $list_path w]
puts $channel [join $sources "\n"]
close $channel

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
set failed 0
foreach run $runs {
  set name     [string map {" " , "+" ""} $run]
  set log_path [file join $out_dir $name.log]
  set start    [clock milliseconds]
  set status   [catch {exec timeout $time_limit_s {*}$command {*}$run +period_ns=$period_ns >& $log_path} message options]
  set seconds  [expr {([clock milliseconds] - $start) / 1000.0}]

  set exit_code 0
  if { $status != 0 } {
    set error_code [dict get $options -errorcode]
    if { [lindex $error_code 0] ne "CHILDSTATUS" } {
      fail "the simulator did not run: $message"
    }
    set exit_code [lindex $error_code 2]
  }

  set channel [open $log_path r]
  set log [string trim [read $channel]]
  close $channel
  set last [string trim [lindex [split $log "\n"] end]]

  if { $exit_code == 124 } {
    set verdict "FAIL (time limit of $time_limit_s s)"
  } elseif { $exit_code != 0 || $last ne $pass_line || [string first $fail_line $log] >= 0 } {
    set verdict "FAIL (exit code $exit_code, last line: $last)"
  } else {
    set verdict PASS
  }
  if { $verdict ne "PASS" } {
    incr failed
  }
  puts [format "bench-netlist: %-24s %s, %.1f s, log %s" $name $verdict $seconds $log_path]
}

set passed [expr {[llength $runs] - $failed}]
puts "bench-netlist: $passed of [llength $runs] runs passed on $netlist"
exit [expr {$failed == 0 ? 0 : 1}]
