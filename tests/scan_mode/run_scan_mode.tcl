# ---------------------------------------------------------------------------
# run_scan_mode.tcl: the bench's scan_mode run with the macro pins watched
# ---------------------------------------------------------------------------
# Usage: tclsh tests/scan_mode/run_scan_mode.tcl OUT_DIR DESIGN_FILE NETLIST CELL_LIST -- SIMULATOR ...
#
# Runs from the repository root. NETLIST is "rtl" for the design file's RTL,
# or a netlist; either runs on the cell models of CELL_LIST. The script writes
# the file list OUT_DIR/scan_mode.f (the cells, the design or the netlist,
# the macro models, the bench of the design file and the macro watches),
# which the simulator command after -- must read, and runs that command
# once with +test=scan_mode +watch_macros and +period_ns of the core clock.
# The run passes on exit code 0 with BENCH PASS as its last line and no
# BENCH FAIL. A missing file, a crash or the time limit fail it.

package require json

set time_limit_s 900
set pass_line    "BENCH PASS"
set fail_line    "BENCH FAIL"
set watch_file   tests/scan_mode/lmm_tb_macro_watch.sv

set separator [lsearch -exact $argv --]
if { $separator != 4 || [llength $argv] < 6 } {
  puts stderr "usage: tclsh run_scan_mode.tcl OUT_DIR DESIGN_FILE NETLIST CELL_LIST -- SIMULATOR ..."
  exit 2
}
lassign [lrange $argv 0 3] out_dir design_file netlist cell_list
set command [lrange $argv 5 end]

proc fail { text } {
  puts "scan-mode: FAIL: $text"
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
# Design file
# ---------------------------------------------------------------------------
if { ![file readable $design_file] } {
  fail "$design_file is missing"
}
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel

set bench     [dict get $design bench]
set period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set defines   {}
if { [dict exists $bench defines] } {
  foreach name [dict get $bench defines] {
    lappend defines "-D$name"
  }
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The cell models come first in both cases: a netlist is made of them, and
# the RTL instantiates the kit's clock gate ICGx2_ASAP7_75t_SL ahead of
# each SRAM clock pin (specification, section 12.2), whose function the
# model gives.
if { $netlist eq "rtl" } {
  set design_sources [concat [list_lines $cell_list] [dict get $design files]]
} else {
  set design_sources [concat [list_lines $cell_list] [list $netlist]]
}
set macro_sources {}
foreach macro [dict get $design macros] {
  lappend macro_sources "sim/$macro.sv"
}
set sources [concat $design_sources $macro_sources [dict get $bench files] [list $watch_file]]
foreach source $sources {
  if { ![file readable $source] } {
    fail "$source is missing"
  }
}
file mkdir $out_dir
set list_path [file join $out_dir scan_mode.f]
set channel [open $list_path w]
puts $channel [join [concat $defines $sources] "\n"]
close $channel

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
set log_path [file join $out_dir scan_mode.log]
set start    [clock milliseconds]
set status   [catch {exec timeout $time_limit_s {*}$command +test=scan_mode +watch_macros +period_ns=$period_ns >& $log_path} message options]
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
  fail "time limit of $time_limit_s s, log $log_path"
} elseif { $exit_code != 0 || $last ne $pass_line || [string first $fail_line $log] >= 0 } {
  fail "exit code $exit_code, last line: $last, log $log_path"
}
puts [format "scan-mode: PASS on %s, %.1f s, log %s" $netlist $seconds $log_path]
