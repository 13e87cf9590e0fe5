# ---------------------------------------------------------------------------
# run_xcheck.tcl: four-state reset check on the RTL or a netlist
# ---------------------------------------------------------------------------
# Usage: tclsh tests/xcheck/run_xcheck.tcl rtl OUT_DIR [RTL_LIST [CELL_LIST]] -- SIMULATOR ...
#        tclsh tests/xcheck/run_xcheck.tcl netlist OUT_DIR NETLIST CELL_LIST -- SIMULATOR ...
#
# Runs from the repository root. RTL_LIST lists the RTL in compile order,
# rtl/files.f (lmm_stepper's) unless given. CELL_LIST, where given with the
# RTL, puts the cell models ahead of it: lmm_stepper_f60's RTL instantiates
# the kit's clock gate ICGx2_ASAP7_75t_SL ahead of each SRAM clock pin
# (specification, section 12.2). Writes the file list OUT_DIR/DESIGN.f, which
# the simulator command after -- must read, runs that command with a time
# limit and keeps its output in OUT_DIR/DESIGN.log. The check passes only on
# exit code 0 with the bench's pass line and no fail line; a missing file, a
# crash or the time limit fail it.

set time_limit_s 900
set pass_line    "XCHECK PASS"
set fail_line    "XCHECK FAIL"

set separator [lsearch -exact $argv --]
if { $separator < 2 } {
  puts stderr "usage: tclsh run_xcheck.tcl rtl|netlist OUT_DIR \[RTL_LIST | NETLIST CELL_LIST\] -- SIMULATOR ..."
  exit 2
}
set options [lrange $argv 0 [expr {$separator - 1}]]
set command [lrange $argv [expr {$separator + 1}] end]
lassign $options design out_dir netlist cell_list

proc fail { text } {
  puts "xcheck: FAIL: $text"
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
switch $design {
  rtl {
    set rtl_list [expr {$netlist eq "" ? "rtl/files.f" : $netlist}]
    set sources [list_lines $rtl_list]
    if { $cell_list ne "" } {
      set sources [concat [list_lines $cell_list] $sources]
    }
  }
  netlist {
    if { $netlist eq "" || $cell_list eq "" } {
      fail "a netlist run needs NETLIST and CELL_LIST"
    }
    set sources [concat [list_lines $cell_list] [list $netlist]]
  }
  default {
    fail "unknown design '$design'"
  }
}
set sources [concat $sources [lsort [glob sim/*.sv]] [list tests/xcheck/lmm_xcheck_tb.sv]]
foreach source $sources {
  if { ![file readable $source] } {
    fail "$source is missing"
  }
}

file mkdir $out_dir
set list_path [file join $out_dir $design.f]
set channel [open $list_path w]
puts $channel [join $sources "\n"]
close $channel

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
set log_path [file join $out_dir $design.log]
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
  fail "$design reached the time limit of $time_limit_s s, $timing"
}
if { $exit_code != 0 || [string first $fail_line $log] >= 0 || [string first $pass_line $log] < 0 } {
  puts [join [lrange [split [string trim $log] "\n"] end-24 end] "\n"]
  fail "$design, exit code $exit_code, $timing"
}
regexp -line "$pass_line.*" $log summary
puts $summary
puts "xcheck: PASS: $design, $timing"
