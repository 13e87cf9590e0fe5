# ---------------------------------------------------------------------------
# run_scan.tcl: scan flush test on a stitched netlist
# ---------------------------------------------------------------------------
# Usage: tclsh tests/scan/run_scan.tcl OUT_DIR NETLIST CELL_LIST CHAIN_ARGS -- SIMULATOR ...
#
# Runs from the repository root. Writes the file list OUT_DIR/flush.f, with
# the chain lengths and inversions of CHAIN_ARGS as plusargs, which the
# simulator command after -- must read. Runs that command with a time limit
# and keeps its output in OUT_DIR/flush.log. The test passes only on exit
# code 0 with the bench's pass line and no fail line; a missing file, a
# crash or the time limit fail it.

set time_limit_s 900
set pass_line    "SCAN PASS"
set fail_line    "SCAN FAIL"

set separator [lsearch -exact $argv --]
if { $separator != 4 } {
  puts stderr "usage: tclsh run_scan.tcl OUT_DIR NETLIST CELL_LIST CHAIN_ARGS -- SIMULATOR ..."
  exit 2
}
lassign [lrange $argv 0 3] out_dir netlist cell_list chain_args
set command [lrange $argv 5 end]

proc fail { text } {
  puts "scan-flush: FAIL: $text"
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
# Sources
# ---------------------------------------------------------------------------
set sources [concat [list_lines $cell_list] [lsort [glob sim/*.sv]] [list $netlist] \
  [list tests/scan/lmm_scan_macro_watch.sv tests/scan/lmm_scan_tb.sv]]
foreach source $sources {
  if { ![file readable $source] } {
    fail "$source is missing"
  }
}
set plusargs [list_lines $chain_args]

file mkdir $out_dir
set list_path [file join $out_dir flush.f]
set channel [open $list_path w]
puts $channel [join [concat $sources $plusargs] "\n"]
close $channel

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
set log_path [file join $out_dir flush.log]
set start    [clock milliseconds]
set status   [catch {exec timeout $time_limit_s {*}$command >& $log_path} message options]
set seconds  [expr {([clock milliseconds] - $start) / 1000.0}]
set exit_code 0
if { $status != 0 } {
  set error_code [dict get $options -errorcode]
  if { [lindex $error_code 0] eq "CHILDSTATUS" } {
    set exit_code [lindex $error_code 2]
  } else {
    fail "the simulator did not run: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set channel [open $log_path r]
set log [read $channel]
close $channel

set timing [format "%.1f s, log %s" $seconds $log_path]
if { $exit_code == 124 } {
  fail "time limit of $time_limit_s s reached, $timing"
}
if { $exit_code != 0 || [string first $fail_line $log] >= 0 || [string first $pass_line $log] < 0 } {
  puts [join [lrange [split [string trim $log] "\n"] end-24 end] "\n"]
  fail "exit code $exit_code, $timing"
}
foreach line [regexp -all -inline -line {^SCAN chain .*$} $log] {
  puts $line
}
regexp -line "$pass_line.*" $log summary
puts $summary
puts "scan-flush: PASS: $timing"
