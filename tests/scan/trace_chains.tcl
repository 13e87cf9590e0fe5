# ---------------------------------------------------------------------------
# trace_chains.tcl: scan chains traced in a flat netlist
# ---------------------------------------------------------------------------
# Usage: tclsh tests/scan/trace_chains.tcl NETLIST CHAIN_REPORT CELL_LIST OUT_DIR
#
# Each chain is walked backwards from scan_out[c] to scan_in[c] through
# buffers, inverters and the SI to QN path of the scan flops. The walk gives
# the chain's flops in order and its inversion: every ASAP7 scan flop drives
# QN only, so a flop inverts, and so does each inverter on the path.
#
# The walk must reach scan_in of its own chain, every flop of the netlist
# but the spare flops must lie on exactly one chain, and each chain must list the same flops in
# the same order as the stitch step's report (columns chain, position and
# instance). Runs from the repository root. The simulation models of the
# cells (listed in CELL_LIST) and of the macros (sim/) give each pin's
# direction. OUT_DIR receives chains.args (plusargs of length and inversion
# for the flush bench) and chains.tsv.

if { [llength $argv] != 4 } {
  puts stderr "usage: tclsh trace_chains.tcl NETLIST CHAIN_REPORT CELL_LIST OUT_DIR"
  exit 2
}
lassign $argv netlist_path report_path cell_list out_dir

set chain_count 8
set faults      {}

proc fault { text } {
  lappend ::faults $text
  puts "trace_chains: FAULT: $text"
}

proc read_text { path } {
  if { ![file readable $path] } {
    puts stderr "trace_chains: $path is missing"
    exit 1
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Escaped identifiers lose their backslash and closing space; the report
# escapes brackets with a backslash
proc plain_name { name } {
  set name [string trim $name]
  if { [string index $name 0] eq "\\" } {
    set name [string range $name 1 end]
  }
  return [string map {"\\" ""} $name]
}

# ---------------------------------------------------------------------------
# Output pins of every cell and macro model
# ---------------------------------------------------------------------------
set model_paths [concat [split [string trim [read_text $cell_list]] "\n"] [glob sim/*.sv]]
foreach model_path $model_paths {
  set model_path [string trim $model_path]
  if { $model_path eq "" || [string index $model_path 0] eq "#" } {
    continue
  }
  set text [read_text $model_path]
  foreach body [split [string map {endmodule \x01} $text] \x01] {
    if { ![regexp {\ymodule\s+(\w+)} $body -> name] } {
      continue
    }
    set outputs {}
    foreach {line names} [regexp -all -inline -line {^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*)} $body] {
      foreach port [split $names ","] {
        if { [regexp {^\s*(\w+)} $port -> port_name] } {
          lappend outputs $port_name
        }
      }
    }
    set model_outputs($name) $outputs
  }
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
set text [read_text $netlist_path]
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

set instance_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]

  # Continuous assignments join two nets
  if { [regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source] } {
    set alias([plain_name $target]) [plain_name $source]
    continue
  }

  # Instances: MASTER NAME ( .PIN(NET), ... )
  if { ![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name connections] } {
    continue
  }
  if { [lsearch -exact {module input output inout wire reg} $master] >= 0 } {
    continue
  }
  set name [plain_name $name]
  set instance_master($name) $master
  incr instance_count
  if { ![info exists model_outputs($master)] } {
    fault "no model gives the pins of $master (instance $name)"
    continue
  }
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
    if { [string first "\{" $net] >= 0 || [string trim $net] eq "" } {
      continue
    }
    set net [plain_name $net]
    set instance_pin($name,$pin) $net
    if { [lsearch -exact $model_outputs($master) $pin] >= 0 } {
      lappend net_drivers($net) [list $name $pin]
    }
  }
}
puts "trace_chains: $instance_count instances in $netlist_path"

# ---------------------------------------------------------------------------
# Walk of each chain
# ---------------------------------------------------------------------------
# Cells that may stand on a scan path, by master name
proc path_role { master } {
  if { [regexp {^SDF} $master] } {
    return flop
  }
  if { [regexp {^(BUF|HB)} $master] } {
    return buffer
  }
  if { [regexp {^(INV|CKINV)} $master] } {
    return inverter
  }
  return other
}

array set chain_of {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net        "scan_out\[$chain\]"
  set flops      {}
  set inverters  0
  set buffers    0
  set complete   0
  array unset seen

  while { 1 } {
    if { [info exists alias($net)] } {
      set net $alias($net)
      continue
    }
    if { $net eq "scan_in\[$chain\]" } {
      set complete 1
      break
    }
    if { [regexp {^scan_in\[(\d+)\]$} $net -> other] } {
      fault "chain $chain reaches scan_in\[$other\]"
      break
    }
    if { ![info exists net_drivers($net)] } {
      fault "chain $chain stops at net $net, which has no driver"
      break
    }
    if { [llength $net_drivers($net)] != 1 } {
      fault "chain $chain stops at net $net, which has [llength $net_drivers($net)] drivers"
      break
    }
    lassign [lindex $net_drivers($net) 0] instance pin
    if { [info exists seen($instance)] } {
      fault "chain $chain loops through $instance"
      break
    }
    set seen($instance) 1
    set master $instance_master($instance)

    switch [path_role $master] {
      flop {
        set flops [linsert $flops 0 $instance]
        set next_pin SI
      }
      buffer {
        incr buffers
        set next_pin A
      }
      inverter {
        incr inverters
        set next_pin A
      }
      default {
        fault "chain $chain stops at $instance ($master), which drives $net from pin $pin"
        break
      }
    }
    if { ![info exists instance_pin($instance,$next_pin)] } {
      fault "chain $chain stops at $instance, whose $next_pin is open"
      break
    }
    set net $instance_pin($instance,$next_pin)
  }

  set chain_flops($chain)     $flops
  set chain_inverters($chain) $inverters
  set chain_buffers($chain)   $buffers
  set chain_complete($chain)  $complete
  foreach instance $flops {
    if { [info exists chain_of($instance)] } {
      fault "$instance lies on chains $chain_of($instance) and $chain"
    }
    set chain_of($instance) $chain
  }
}

# ---------------------------------------------------------------------------
# Every flop on a chain
# ---------------------------------------------------------------------------
# Spare flops (instances named spare*) whose D is on their cluster's tie
# net hold no state of the design and stand on no chain by design; one on
# a chain is a fault. A spare flop that a metal-only change put in use (D
# off the tie net) is a flop of the design like any other.
set unchained {}
set flop_total 0
set spare_flops 0
foreach instance [array names instance_master] {
  set master $instance_master($instance)
  if { [regexp {^(SDF|DFF|DHL|DLL)} $master] } {
    if { [string match spare* [string trimleft $instance \\]]
         && [info exists instance_pin($instance,D)]
         && [string match spare_c*_tie [string trimleft $instance_pin($instance,D) \\]] } {
      incr spare_flops
      if { [info exists chain_of($instance)] } {
        fault "spare flop $instance is on chain $chain_of($instance)"
      }
      continue
    }
    incr flop_total
    if { ![info exists chain_of($instance)] } {
      lappend unchained "$instance ($master)"
    }
  }
}
if { [llength $unchained] > 0 } {
  fault "[llength $unchained] flops on no chain, such as [lrange [lsort $unchained] 0 4]"
}

# ---------------------------------------------------------------------------
# Agreement with the stitch report
# ---------------------------------------------------------------------------
set report_lines [split [string trim [read_text $report_path]] "\n"]
set header [split [lindex $report_lines 0] "\t"]
set chain_column    [lsearch -exact $header chain]
set position_column [lsearch -exact $header position]
set instance_column [lsearch -exact $header instance]
if { $chain_column < 0 || $position_column < 0 || $instance_column < 0 } {
  puts stderr "trace_chains: $report_path lacks the columns chain, position and instance"
  exit 1
}
foreach line [lrange $report_lines 1 end] {
  set fields [split $line "\t"]
  set reported([lindex $fields $chain_column],[lindex $fields $position_column]) [plain_name [lindex $fields $instance_column]]
  incr reported_length([lindex $fields $chain_column])
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![info exists reported_length($chain)] } {
    fault "the stitch report has no chain $chain"
    continue
  }
  set length [llength $chain_flops($chain)]
  if { $reported_length($chain) != $length } {
    fault "chain $chain has $length flops in the netlist and $reported_length($chain) in the stitch report"
  }
  for { set position 0 } { $position < min($length, $reported_length($chain)) } { incr position } {
    set traced [lindex $chain_flops($chain) $position]
    if { $traced ne $reported($chain,$position) } {
      fault "chain $chain position $position holds $traced in the netlist and $reported($chain,$position) in the stitch report"
      break
    }
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
file mkdir $out_dir
set arguments [open [file join $out_dir chains.args] w]
set table     [open [file join $out_dir chains.tsv] w]
puts $table "chain\tflops\tinverters\tbuffers\tinverting\tfirst\tlast"
set chained 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length    [llength $chain_flops($chain)]
  set inverting [expr {($length + $chain_inverters($chain)) % 2}]
  incr chained $length
  puts $arguments "+chain_length_$chain=$length"
  puts $arguments "+chain_invert_$chain=$inverting"
  puts $table [join [list $chain $length $chain_inverters($chain) $chain_buffers($chain) $inverting \
    [lindex $chain_flops($chain) 0] [lindex $chain_flops($chain) end]] "\t"]
  puts [format "trace_chains: chain %d: %5d flops, %d inverters, %d buffers, %s" \
    $chain $length $chain_inverters($chain) $chain_buffers($chain) [expr {$inverting ? "inverting" : "not inverting"}]]
}
close $arguments
close $table
puts "trace_chains: $chained of $flop_total flops on $chain_count chains, $spare_flops spare flops on none"

if { [llength $faults] > 0 } {
  puts "trace_chains: FAIL, [llength $faults] faults"
  exit 1
}
puts "trace_chains: PASS"
