# ---------------------------------------------------------------------------
# scan_stitch.tcl: eight scan chains stitched by location
# ---------------------------------------------------------------------------
# Runs after the first global placement. Chain 0 holds the apb_pclk domain,
# chains 1 to 7 the clk domain in seven bands of equal count, north to south.
# Each band is walked as a serpentine of an even number of sub-rows between
# its two westmost flops, so a chain starts and ends near the scan ports. No
# chain ends on a synchronizer's first stage. The chains are written to
# scan_chains.tsv in the results folder.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Hooks run inside a procedure: values that procedures read are global.
set chain_count                  8
set ::scan_sub_row_height        3.0
set ::scan_asynchronous_ports    {rst_n apb_presetn}

# ---------------------------------------------------------------------------
# Netlist walking
# ---------------------------------------------------------------------------
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return "NULL"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if { $input eq "NULL" } {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# A flop whose D sees, within two gates, another domain's flop or an
# asynchronous port is taken as a synchronizer's first stage.
proc is_first_stage { inst domain } {
  set frontier [list [[$inst findITerm D] getNet]]
  for { set level 0 } { $level < 3 } { incr level } {
    set next {}
    foreach net $frontier {
      if { $net eq "NULL" } {
        continue
      }
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        continue
      }
      if { [string match "*dbBTerm*" $driver] } {
        if { [lsearch -exact $::scan_asynchronous_ports [$driver getName]] >= 0 } {
          return 1
        }
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if { [info exists ::scan_flop_domain($source_name)] } {
        if { $::scan_flop_domain($source_name) ne $domain } {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc center_of { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Scan flops by domain
# ---------------------------------------------------------------------------
array unset ::scan_flop_domain
set domain_flops(clk)      {}
set domain_flops(apb_pclk) {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if { ![info exists domain_flops($domain)] } {
      utl::error FLW 921 "Scan flop [$inst getName] is clocked from '$domain'."
    }
    set ::scan_flop_domain([$inst getName]) $domain
    lappend domain_flops($domain) $inst
  }
}

set first_stages {}
foreach name [array names ::scan_flop_domain] {
  set inst [$block findInst $name]
  if { [is_first_stage $inst $::scan_flop_domain($name)] } {
    lappend first_stages $name
  }
}
set ::scan_first_stages $first_stages

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------
# Serpentine over sub-rows: even rows run east, odd rows west; the row count
# is even, so the walk ends at the west end.
proc serpentine { flops } {
  if { [llength $flops] == 0 } {
    return {}
  }
  set points {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    lappend points [list $inst $x $y]
  }
  # The chain's ends are the band's westmost flops, which lie nearest the
  # scan ports: the first strip of the walk can lie wholly east of the
  # loading macros, and the last one east of the APB logic (K = 4, 293.76 um
  # die: chain 1 started at x = 114.7 um and chain 7 ended at x = 113.4 um).
  # The end is no synchronizer's first stage.
  set by_x [lsort -real -increasing -index 1 $points]
  set head [lindex $by_x 0]
  set tail ""
  foreach point [lrange $by_x 1 end] {
    if { [lsearch -exact $::scan_first_stages [[lindex $point 0] getName]] < 0 } {
      set tail $point
      break
    }
  }
  if { $tail eq "" || [llength $points] < 4 } {
    set head ""
    set tail ""
  } else {
    set points [lsearch -all -inline -not -exact $points $head]
    set points [lsearch -all -inline -not -exact $points $tail]
  }

  set points [lsort -real -decreasing -index 2 $points]
  set top    [lindex $points 0 2]
  set bottom [lindex $points end 2]
  set rows   [expr {max(2, 2 * int(ceil(($top - $bottom) / $::scan_sub_row_height / 2.0)))}]
  set per_row [expr {int(ceil([llength $points] / double($rows)))}]
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set members [lrange $points [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    if { $row % 2 == 0 } {
      set members [lsort -real -increasing -index 1 $members]
    } else {
      set members [lsort -real -decreasing -index 1 $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  if { $head ne "" } {
    set order [concat [list [lindex $head 0]] $order [list [lindex $tail 0]]]
  }
  return $order
}

# Chain 0: the APB domain; chains 1 to 7: clk bands, north to south
set chains(0) [serpentine $domain_flops(apb_pclk)]
set core_points {}
foreach inst $domain_flops(clk) {
  lappend core_points [list $inst [lindex [center_of $inst] 1]]
}
set core_points [lsort -real -decreasing -index 1 $core_points]
set band_size [expr {int(ceil([llength $core_points] / double($chain_count - 1)))}]
for { set chain 1 } { $chain < $chain_count } { incr chain } {
  set band {}
  foreach point [lrange $core_points [expr {($chain - 1) * $band_size}] [expr {$chain * $band_size - 1}]] {
    lappend band [lindex $point 0]
  }
  set chains($chain) [serpentine $band]
}

# The last flop of a chain is no synchronizer's first stage
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order $chains($chain)
  set last  [expr {[llength $order] - 1}]
  while { $last > 0 && [lsearch -exact $first_stages [[lindex $order $last] getName]] >= 0 } {
    incr last -1
  }
  if { $last < 0 || [llength $order] == 0 } {
    utl::error FLW 922 "Chain $chain has no flop that can end it."
  }
  set chains($chain) [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc place_near { inst bterm } {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# A scan input reaches its chain through a port buffer
proc scan_input_net { chain } {
  set block [ord::get_db_block]
  set port  "scan_in\[$chain\]"
  set net   [port_net $port]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_input_buffer_$chain"]
  place_near $buffer [$block findBTerm $port]
  set inner [odb::dbNet_create $block "scan_input_net_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# A scan output gets a net and a buffer of its own. Synthesis ties the RTL's
# scan outputs low, and ties and port nets may be shared, so the port leaves
# its old net, and the logic left dead behind it goes.
proc connect_scan_output { chain chain_net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old   [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
  }
  set net    [odb::dbNet_create $block "scan_output_net_$chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_output_buffer_$chain"]
  $bterm connect $net
  place_near $buffer $bterm
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $net
  if { $old ne "NULL" } {
    remove_dead_logic $old
  }
}

# A net with no load loses its driver if that is a tie or a buffer, and so on
# up the buffer's input.
proc remove_dead_logic { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1 } {
    set iterms [$net getITerms]
    if { [llength $iterms] == 0 } {
      odb::dbNet_destroy $net
      return
    }
    set inst [[lindex $iterms 0] getInst]
    if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || ![[lindex $iterms 0] isOutputSignal] } {
      return
    }
    set input "NULL"
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_qn"]
    $pin connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tdomain\tinstance\tx_um\ty_um"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set source [scan_input_net $chain]
  set wire   0.0
  set previous ""
  set position 0
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
    lassign [center_of $inst] x y
    if { $previous ne "" } {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $record [format "%d\t%d\t%s\t%s\t%.2f\t%.2f" $chain $position $::scan_flop_domain([$inst getName]) [$inst getName] $x $y]
    incr position
  }
  connect_scan_output $chain $source
  set first [lindex $chains($chain) 0]
  puts [format "Chain %d: %5d flops, %s domain, %.0f um between flops, ends at x %.1f um" \
    $chain [llength $chains($chain)] $::scan_flop_domain([$first getName]) $wire [lindex $previous 0]]
}
close $record
puts "Synchronizer first stages kept off chain ends: [llength $first_stages]"
