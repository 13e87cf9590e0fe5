# ---------------------------------------------------------------------------
# run_sram_edges.tcl: the bench's workload run with the SRAM clock pins watched
# ---------------------------------------------------------------------------
# Usage: tclsh tests/sram_edges/run_sram_edges.tcl OUT_DIR DESIGN_FILE SOURCE CELL_LIST -- SIMULATOR ...
#
# Runs from the repository root. SOURCE names the design under the bench:
#   rtl          the design file's RTL
#   LIST.f       RTL files listed one a line in place of the design file's
#                (a changed copy, such as the bad input of make
#                sram-edges-bad-f60)
#   NETLIST.v    a netlist
# The cell models of CELL_LIST come first in every case: a netlist is made
# of them, and the RTL instantiates the kit's clock gate
# ICGx2_ASAP7_75t_SL, whose function the model gives.
#
# The script writes the file list OUT_DIR/sram_edges.f (the design file's
# defines, the cells, the design, the macro models, the bench and the watch
# tests/sram_edges/lmm_sram_edges_watch.sv), which the simulator command
# after -- must read, and runs that command once with +test=workload,
# +period_ns of the core clock and +sram_edges_file=OUT_DIR/events.txt. The
# run passes on exit code 0 with BENCH PASS as its last line and no BENCH
# FAIL; the log is OUT_DIR/workload.log. A missing file, a crash or the time
# limit fail it. This script judges no edge: sram_edges_verdict.py does.

package require json

set time_limit_s 900
set pass_line    "BENCH PASS"
set fail_line    "BENCH FAIL"
set watch_file   tests/sram_edges/lmm_sram_edges_watch.sv

set separator [lsearch -exact $argv --]
if { $separator != 4 || [llength $argv] < 6 } {
  puts stderr "usage: tclsh run_sram_edges.tcl OUT_DIR DESIGN_FILE SOURCE CELL_LIST -- SIMULATOR ..."
  exit 2
}
lassign [lrange $argv 0 3] out_dir design_file source cell_list
set command [lrange $argv 5 end]

proc fail { text } {
  puts "sram-edges: FAIL: $text"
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
if { $source eq "rtl" } {
  set design_sources [dict get $design files]
} elseif { [file extension $source] eq ".f" } {
  set design_sources [list_lines $source]
} else {
  set design_sources [list $source]
}
set macro_sources {}
foreach macro [dict get $design macros] {
  lappend macro_sources "sim/$macro.sv"
}
set sources [concat [list_lines $cell_list] $design_sources $macro_sources [dict get $bench files] [list $watch_file]]
foreach path $sources {
  if { ![file readable $path] } {
    fail "$path is missing"
  }
}
file mkdir $out_dir
set list_path [file join $out_dir sram_edges.f]
set channel [open $list_path w]
puts $channel [join [concat $defines $sources] "\n"]
close $channel

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
# A stale events file must not stand in for this run's
set events_path [file join $out_dir events.txt]
set log_path    [file join $out_dir workload.log]
file delete -force $events_path $log_path

set start   [clock milliseconds]
set status  [catch {exec timeout $time_limit_s {*}$command +test=workload +period_ns=$period_ns \
                      +sram_edges_file=$events_path >& $log_path} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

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
} elseif { ![file readable $events_path] } {
  fail "the run wrote no events file $events_path"
}
puts [format "sram-edges: workload run on %s: BENCH PASS, %.1f s, log %s, events %s" $source $seconds $log_path $events_path]
