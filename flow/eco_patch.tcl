# ---------------------------------------------------------------------------
# eco_patch.tcl: the logic patch of a functional ECO
# ---------------------------------------------------------------------------
# Procedures that flow/eco_function.tcl sources. They compare the routed
# database with a new synthesized netlist and change the database's logic
# until every register, clock gate, macro input and output port gets the
# function that the new netlist gives it, keeping every gate that still
# serves.
#
# Method
# - Both netlists are simulated on the same random values of their leaves:
#   register outputs (by register name), macro outputs (by instance and
#   pin), input ports (by name) and tie cells. Each net gets a signature,
#   the word of its values over ECO_PATCH_BITS patterns. A cell's outputs
#   follow from the function of its Liberty view.
# - An endpoint whose signature in the new netlist differs from that in the
#   database, or that the database lacks (a new register), is changed.
# - The changed endpoint's input net is rebuilt from the new netlist's gates,
#   from the endpoint back towards the leaves. A net whose signature the
#   database already carries is taken from the database and ends the walk;
#   a net whose complement the database carries is taken through a new
#   inverter. Every other net gets a copy of its driving gate.
# - Gates that drive nothing once the changed endpoints have their new
#   nets are swept, back along their inputs.
#
# A signature match is a test on random patterns, not a proof. A net whose
# signature is all zeros or all ones matches only a tie cell, since a rare
# function reads constant on random patterns. The sign-off's equivalence
# check proves the patched netlist against the new netlist register by
# register; the stage runs no layout step on a patch that it has not
# counted.
#
# Names: new gates are eco_gate_N, new nets eco_net_N. New registers keep the
# new netlist's names, which the equivalence checks pair by.

namespace eval eco {
  variable mask        0
  variable bits        0
  variable leaf_values [dict create]
  variable gate_count  0
  variable net_count   0
  variable new_insts   {}
  variable new_nets    {}
  variable touched     [dict create]
}

proc eco::fail { message } {
  puts "Error: eco_function: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
# The database escapes the brackets of a register's name; the netlist
# writes the name behind a backslash. Keys use the plain form.
proc eco::plain { name } {
  return [string map {\\[ [ \\] ] \\/ /} $name]
}

# ---------------------------------------------------------------------------
# Liberty functions as Tcl expressions
# ---------------------------------------------------------------------------
# Liberty's operators, highest first: ' and ! (not), ^ (xor), * & or a
# space (and), + | (or). The parser writes a fully bracketed Tcl expression
# over the variables v(PIN); a result is masked to the signature width.
proc eco::tokens { text } {
  set tokens {}
  set index 0
  set length [string length $text]
  while { $index < $length } {
    set char [string index $text $index]
    if { [string is space $char] } {
      incr index
      continue
    }
    if { [string first $char "!'*&+|^()"] >= 0 } {
      lappend tokens $char
      incr index
      continue
    }
    if { [regexp -- {^[A-Za-z0-9_]+} [string range $text $index end] word] } {
      lappend tokens $word
      incr index [string length $word]
      continue
    }
    eco::fail "function '$text' holds an unknown character '$char'"
  }
  return $tokens
}

proc eco::parse_or { } {
  set left [eco::parse_and]
  while { [lindex $::eco::parse_tokens $::eco::parse_index] in {+ |} } {
    incr ::eco::parse_index
    set left "($left | [eco::parse_and])"
  }
  return $left
}

proc eco::parse_and { } {
  set left [eco::parse_xor]
  while { 1 } {
    set token [lindex $::eco::parse_tokens $::eco::parse_index]
    if { $token in {* &} } {
      incr ::eco::parse_index
      set left "($left & [eco::parse_xor])"
    } elseif { $token ne "" && $token ni {+ | ) ^ '} } {
      # Juxtaposition is an and
      set left "($left & [eco::parse_xor])"
    } else {
      return $left
    }
  }
}

proc eco::parse_xor { } {
  set left [eco::parse_unary]
  while { [lindex $::eco::parse_tokens $::eco::parse_index] eq "^" } {
    incr ::eco::parse_index
    set left "($left ^ [eco::parse_unary])"
  }
  return $left
}

proc eco::parse_unary { } {
  set token [lindex $::eco::parse_tokens $::eco::parse_index]
  if { $token eq "!" } {
    incr ::eco::parse_index
    return "(~[eco::parse_unary])"
  }
  if { $token eq "(" } {
    incr ::eco::parse_index
    set inner [eco::parse_or]
    if { [lindex $::eco::parse_tokens $::eco::parse_index] ne ")" } {
      eco::fail "unbalanced brackets in a function"
    }
    incr ::eco::parse_index
    set result $inner
  } elseif { $token eq "1" } {
    incr ::eco::parse_index
    set result "(-1)"
  } elseif { $token eq "0" } {
    incr ::eco::parse_index
    set result "(0)"
  } elseif { [regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token] } {
    incr ::eco::parse_index
    lappend ::eco::parse_names $token
    set result "\$v($token)"
  } else {
    eco::fail "unexpected token '$token' in a function"
  }
  while { [lindex $::eco::parse_tokens $::eco::parse_index] eq "'" } {
    incr ::eco::parse_index
    set result "(~$result)"
  }
  return $result
}

# Expression of one function and the names it reads
proc eco::function_expression { text } {
  set ::eco::parse_tokens [eco::tokens $text]
  set ::eco::parse_index  0
  set ::eco::parse_names  {}
  set result [eco::parse_or]
  if { $::eco::parse_index != [llength $::eco::parse_tokens] } {
    eco::fail "function '$text' was not read to its end"
  }
  return [list $result [lsort -unique $::eco::parse_names]]
}

# ---------------------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------------------
# kind: comb (outputs are functions of inputs), seq (flip-flop or clock
# gate: outputs are leaves), tie0, tie1, macro, physical. For comb cells
# the outputs and their expressions are kept.
proc eco::master_info { master_name } {
  variable master_cache
  if { [info exists master_cache($master_name)] } {
    return $master_cache($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    eco::fail "no master $master_name in the database's libraries"
  }
  set inputs  {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
      default { lappend outputs [$mterm getName] }
    }
  }
  if { [$master isBlock] } {
    set info [dict create kind macro inputs $inputs outputs $outputs]
  } elseif { [llength $outputs] == 0 } {
    set info [dict create kind physical inputs $inputs outputs {}]
  } elseif { [string match TIELO* $master_name] } {
    set info [dict create kind tie0 inputs {} outputs $outputs]
  } elseif { [string match TIEHI* $master_name] } {
    set info [dict create kind tie1 inputs {} outputs $outputs]
  } elseif { [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master_name] } {
    set info [dict create kind seq inputs $inputs outputs $outputs]
  } else {
    set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
    if { $lib_cell eq "" } {
      eco::fail "no Liberty view of $master_name"
    }
    set expressions [dict create]
    foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
      set pin_name [get_name $lib_pin]
      if { $pin_name ni $outputs } {
        continue
      }
      set text [$lib_pin function]
      if { $text eq "" } {
        eco::fail "output $master_name/$pin_name has no function"
      }
      lassign [eco::function_expression $text] expression names
      foreach name $names {
        if { $name ni $inputs } {
          eco::fail "function of $master_name/$pin_name reads $name, which is no input"
        }
      }
      dict set expressions $pin_name $expression
    }
    foreach pin_name $outputs {
      if { ![dict exists $expressions $pin_name] } {
        eco::fail "output $master_name/$pin_name has no Liberty function"
      }
    }
    set info [dict create kind comb inputs $inputs outputs $outputs expressions $expressions]
  }
  set master_cache($master_name) $info
  return $info
}

# Values of a comb cell's outputs from its inputs' values. Each master gets
# a procedure of its own, so that Tcl compiles its expressions once.
proc eco::evaluate { master_name input_values } {
  set command ::eco::cell_$master_name
  if { [info commands $command] eq "" } {
    set info [eco::master_info $master_name]
    set body "array set v \$values\n  return \[list"
    dict for {pin_name expression} [dict get $info expressions] {
      append body " $pin_name \[expr {($expression) & \$::eco::mask}\]"
    }
    append body "\]"
    proc $command { values } $body
  }
  return [$command $input_values]
}

# ---------------------------------------------------------------------------
# Leaf values
# ---------------------------------------------------------------------------
# Uniform random leaves make many functions of this datapath near constant:
# a sum of random words leaves the 24-bit range on almost every pattern,
# so its saturation detect reads 1 nearly always, and an address compare of
# ten bits reads 0. Such nets then match each other by chance. The patterns
# therefore come in five classes, in blocks of 64: leaves uniform, and
# leaves that are 1 with a chance of 1/8, 7/8, 1/32 and 31/32. Sparse and
# dense leaves make small positive and negative words, whose sums stay in
# range, and draw the low register addresses often.
proc eco::setup_patterns { bits seed } {
  variable mask
  variable class_masks
  set ::eco::bits $bits
  set mask [expr {(1 << $bits) - 1}]
  set class_masks {0 0 0 0 0}
  for {set pattern 0} {$pattern < $bits} {incr pattern} {
    set class [expr {($pattern / 64) % 5}]
    lset class_masks $class [expr {[lindex $class_masks $class] | (1 << $pattern)}]
  }
  expr {srand($seed)}
}

# A word rotated by a number of patterns: its bits are other draws
proc eco::rotate { value shift } {
  set bits $::eco::bits
  return [expr {(($value << $shift) | ($value >> ($bits - $shift))) & $::eco::mask}]
}

proc eco::leaf { key } {
  variable leaf_values
  variable class_masks
  if { [dict exists $leaf_values $key] } {
    return [dict get $leaf_values $key]
  }
  set uniform 0
  for {set chunk 0} {$chunk < $::eco::bits} {incr chunk 30} {
    set uniform [expr {($uniform << 30) | int(rand() * 1073741824)}]
  }
  set uniform [expr {$uniform & $::eco::mask}]
  set r1 [eco::rotate $uniform 997]
  set r2 [eco::rotate $uniform 1511]
  set r3 [eco::rotate $uniform 2029]
  set r4 [eco::rotate $uniform 2549]
  set r5 [eco::rotate $uniform 3079]
  set sparse  [expr {$r1 & $r2 & $r3}]
  set dense   [expr {$r1 | $r2 | $r3}]
  set rare    [expr {$sparse & $r4 & $r5}]
  set common  [expr {$dense | $r4 | $r5}]
  lassign $class_masks m0 m1 m2 m3 m4
  set value [expr {($uniform & $m0) | ($sparse & $m1) | ($dense & $m2) | ($rare & $m3) | ($common & $m4)}]
  dict set leaf_values $key $value
  return $value
}

# ---------------------------------------------------------------------------
# The new netlist
# ---------------------------------------------------------------------------
# A flat structural Verilog netlist as synthesis writes it: one module,
# bit-blasted ports, instances with named connections, no assigns.
# Returns a dict: insts (name -> {master pins}), ports (name -> direction).
proc eco::read_netlist { path } {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if { [regexp {\massign\M} $text] } {
    eco::fail "$path holds assigns, which the patch does not read"
  }
  set ports [dict create]
  set insts [dict create]
  set current ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if { [regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$} $line -> direction range high low name] } {
      if { $range eq "" } {
        dict set ports $name $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if { [regexp {^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\($} $line -> master name] } {
      set current [string trimleft $name \\]
      dict set insts $current [dict create master $master pins [dict create]]
      continue
    }
    if { $current ne "" && [regexp {^\.([A-Za-z0-9_]+)\((.*)\),?$} $line -> pin net] } {
      set net [string trim $net]
      if { [string index $net 0] eq "\{" } {
        # A bus pin by concatenation, most significant bit first
        set bits [split [string trim $net "\{\} "] ,]
        set width [llength $bits]
        for {set index 0} {$index < $width} {incr index} {
          set bit_net [string trimleft [string trim [lindex $bits $index]] \\]
          dict set insts $current pins "$pin\[[expr {$width - 1 - $index}]\]" $bit_net
        }
        continue
      }
      set net [string trimleft $net \\]
      dict set insts $current pins $pin $net
      continue
    }
    if { $line eq ");" } {
      set current ""
    }
  }
  if { [dict size $insts] == 0 } {
    eco::fail "$path holds no instance"
  }
  return [dict create insts $insts ports $ports]
}

# ---------------------------------------------------------------------------
# Graphs
# ---------------------------------------------------------------------------
# A graph is a dict:
#   driver: net -> {inst pin} or {port NAME}
#   cells:  inst -> {master inputs(pin->net) outputs(pin->net)}
#   loads:  net -> list of {inst pin} or {port NAME}
# Nets and instances are named in the plain form.

proc eco::graph_of_netlist { netlist } {
  set driver [dict create]
  set loads  [dict create]
  set cells  [dict create]
  dict for {name direction} [dict get $netlist ports] {
    if { $direction eq "input" } {
      dict set driver $name [list port $name]
    } else {
      dict lappend loads $name [list port $name]
    }
  }
  dict for {name inst} [dict get $netlist insts] {
    set master [dict get $inst master]
    set info [eco::master_info $master]
    set ins  [dict create]
    set outs [dict create]
    dict for {pin net} [dict get $inst pins] {
      if { $net eq "" } {
        continue
      }
      if { $pin ni [dict get $info outputs] && $pin ni [dict get $info inputs] } {
        eco::fail "$name connects $pin, which $master lacks"
      }
      if { $pin in [dict get $info outputs] } {
        dict set outs $pin $net
        dict set driver $net [list $name $pin]
      } else {
        dict set ins $pin $net
        dict lappend loads $net [list $name $pin]
      }
    }
    dict set cells $name [dict create master $master inputs $ins outputs $outs]
  }
  return [dict create driver $driver loads $loads cells $cells]
}

proc eco::graph_of_block { block } {
  set driver [dict create]
  set loads  [dict create]
  set cells  [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set net_name [eco::plain [$net getName]]
    set port_name [eco::plain [$bterm getName]]
    if { [$bterm getIoType] eq "INPUT" } {
      dict set driver $net_name [list port $port_name]
      set ::eco::port_nets($port_name) $net_name
    } else {
      dict lappend loads $net_name [list port $port_name]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set info [eco::master_info $master]
    if { [dict get $info kind] eq "physical" } {
      continue
    }
    set name [eco::plain [$inst getName]]
    set ins  [dict create]
    set outs [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net_name [eco::plain [$net getName]]
      if { $pin in [dict get $info outputs] } {
        dict set outs $pin $net_name
        dict set driver $net_name [list $name $pin]
      } else {
        dict set ins $pin $net_name
        dict lappend loads $net_name [list $name $pin]
      }
    }
    dict set cells $name [dict create master $master inputs $ins outputs $outs]
  }
  return [dict create driver $driver loads $loads cells $cells]
}

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Signatures of every net of a graph, in topological order of its comb cells.
proc eco::signatures { graph } {
  set driver [dict get $graph driver]
  set cells  [dict get $graph cells]
  set signature [dict create]
  set pending   [dict create]
  set waiting   [dict create]
  set ready     {}
  # Leaves
  dict for {net source} $driver {
    lassign $source inst pin
    if { $inst eq "port" } {
      dict set signature $net [eco::leaf "port:$pin"]
      continue
    }
    set kind [dict get [eco::master_info [dict get $cells $inst master]] kind]
    switch $kind {
      seq   { dict set signature $net [eco::leaf "reg:$inst/$pin"] }
      macro { dict set signature $net [eco::leaf "macro:$inst/$pin"] }
      tie0  { dict set signature $net 0 }
      tie1  { dict set signature $net $::eco::mask }
    }
  }
  # Comb cells wait for their inputs
  dict for {inst cell} $cells {
    set kind [dict get [eco::master_info [dict get $cell master]] kind]
    if { $kind ne "comb" } {
      continue
    }
    set count 0
    dict for {pin net} [dict get $cell inputs] {
      if { ![dict exists $signature $net] } {
        if { ![dict exists $driver $net] } {
          # An undriven input reads 0
          dict set signature $net 0
          continue
        }
        incr count
        dict lappend waiting $net $inst
      }
    }
    if { $count == 0 } {
      lappend ready $inst
    } else {
      dict set pending $inst $count
    }
  }
  set evaluated 0
  while { [llength $ready] > 0 } {
    set next {}
    foreach inst $ready {
      set cell [dict get $cells $inst]
      set values {}
      dict for {pin net} [dict get $cell inputs] {
        lappend values $pin [dict get $signature $net]
      }
      set info [eco::master_info [dict get $cell master]]
      foreach pin [dict get $info inputs] {
        if { ![dict exists [dict get $cell inputs] $pin] } {
          lappend values $pin 0
        }
      }
      set outputs [eco::evaluate [dict get $cell master] $values]
      incr evaluated
      dict for {pin net} [dict get $cell outputs] {
        dict set signature $net [dict get $outputs $pin]
        if { [dict exists $waiting $net] } {
          foreach load [dict get $waiting $net] {
            set left [expr {[dict get $pending $load] - 1}]
            dict set pending $load $left
            if { $left == 0 } {
              lappend next $load
              dict unset pending $load
            }
          }
        }
      }
    }
    set ready $next
  }
  if { [dict size $pending] > 0 } {
    eco::fail "[dict size $pending] gates lie on a loop or behind an unknown net, such as [lindex [dict keys $pending] 0]"
  }
  return $signature
}

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
# The endpoints of the new netlist: the D input of each register, the enable
# of each clock gate, each data input of a macro and each output port. Clock
# pins, and the scan pins that only the layout has, are left out; so are the
# scan outputs, which synthesis ties low and the scan stitch drives. A clock
# gate pairs with the database's gate that clocks the same registers.
# Returns a list of {kind name pin net_new} with kind register, gate, macro
# or port.
proc eco::endpoints { graph } {
  set result {}
  dict for {inst cell} [dict get $graph cells] {
    set master [dict get $cell master]
    set kind [dict get [eco::master_info $master] kind]
    if { $kind eq "seq" } {
      if { [string match ICG* $master] } {
        lappend result [list gate $inst ENA [dict get $cell inputs ENA]]
      } else {
        lappend result [list register $inst D [dict get $cell inputs D]]
      }
    } elseif { $kind eq "macro" } {
      dict for {pin net} [dict get $cell inputs] {
        if { $pin ne "clk" } {
          lappend result [list macro $inst $pin $net]
        }
      }
    }
  }
  dict for {net loads} [dict get $graph loads] {
    foreach load $loads {
      lassign $load inst pin
      if { $inst eq "port" && ![string match scan_out* $pin] } {
        lappend result [list port $pin $pin $net]
      }
    }
  }
  return $result
}

# The clock gate or port that clocks a register, through the tree's buffers
# and inverters
proc eco::clock_source { graph inst } {
  set driver [dict get $graph driver]
  set cells  [dict get $graph cells]
  set net [dict get $cells $inst inputs CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    if { ![dict exists $driver $net] } {
      return ""
    }
    lassign [dict get $driver $net] source pin
    if { $source eq "port" } {
      return "port:$pin"
    }
    set master [dict get $cells $source master]
    if { [string match ICG* $master] } {
      return "gate:$source"
    }
    set inputs [dict get $cells $source inputs]
    if { [dict size $inputs] != 1 } {
      return "cell:$source"
    }
    set net [lindex [dict values $inputs] 0]
  }
  return ""
}

# Pairs each clock gate of the new netlist with the database's gate that
# clocks most of the same registers
proc eco::pair_gates { graph_new graph_old } {
  set votes [dict create]
  dict for {inst cell} [dict get $graph_new cells] {
    if { ![string match DFF* [dict get $cell master]] } {
      continue
    }
    set source_new [eco::clock_source $graph_new $inst]
    if { ![string match gate:* $source_new] || ![dict exists [dict get $graph_old cells] $inst] } {
      continue
    }
    set source_old [eco::clock_source $graph_old $inst]
    dict incr votes "[string range $source_new 5 end] [string range $source_old 5 end]"
  }
  set pairs [dict create]
  set best  [dict create]
  dict for {key count} $votes {
    lassign $key gate_new gate_old
    if { ![dict exists $best $gate_new] || [dict get $best $gate_new] < $count } {
      dict set best $gate_new $count
      dict set pairs $gate_new $gate_old
    }
  }
  return $pairs
}

# Nets of a graph that new registers reach through comb cells: a function
# that reads a new register is changed, however rarely the random patterns
# select it.
proc eco::reached_from { graph nets } {
  set reached [dict create]
  set cells [dict get $graph cells]
  set loads [dict get $graph loads]
  set work $nets
  while { [llength $work] > 0 } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if { [dict exists $reached $net] } {
      continue
    }
    dict set reached $net 1
    if { ![dict exists $loads $net] } {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      if { $inst eq "port" } {
        continue
      }
      set cell [dict get $cells $inst]
      if { [dict get [eco::master_info [dict get $cell master]] kind] ne "comb" } {
        continue
      }
      foreach out_net [dict values [dict get $cell outputs]] {
        lappend work $out_net
      }
    }
  }
  return $reached
}

# ---------------------------------------------------------------------------
# The patch
# ---------------------------------------------------------------------------
# State shared by the procedures below
#   graph_new, graph_old: the graphs; signature_new, signature_old
#   reached: nets of the new netlist that new registers reach
#   by_signature, by_complement: database net of a signature
#   realized: database net of each new netlist net that has one
#   old_nets: database nets that endpoints left, where the sweep starts

proc eco::db_net { name } {
  variable db_nets
  if { ![info exists db_nets($name)] } {
    eco::fail "no database net $name"
  }
  return $db_nets($name)
}

proc eco::index_block { block } {
  variable db_nets
  variable db_insts
  array unset db_nets
  array unset db_insts
  foreach net [$block getNets] {
    set db_nets([eco::plain [$net getName]]) $net
  }
  foreach inst [$block getInsts] {
    set db_insts([eco::plain [$inst getName]]) $inst
  }
}

proc eco::new_net { } {
  variable net_count
  variable db_nets
  variable new_nets
  incr net_count
  set name "eco_net_$net_count"
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set db_nets($name) $net
  lappend new_nets $name
  return $name
}

proc eco::new_inst { master_name name } {
  variable db_insts
  variable new_insts
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    eco::fail "no master $master_name"
  }
  # The database escapes the brackets of a name, as the flow reads them
  set db_name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $db_name]
  if { $inst eq "NULL" } {
    eco::fail "could not create $name"
  }
  set db_insts($name) $inst
  lappend new_insts $name
  return $inst
}

proc eco::next_gate_name { } {
  variable gate_count
  incr gate_count
  return "eco_gate_$gate_count"
}

proc eco::connect { inst_name pin net_name } {
  variable db_insts
  variable touched
  set iterm [$db_insts($inst_name) findITerm $pin]
  if { $iterm eq "NULL" } {
    eco::fail "$inst_name has no pin $pin"
  }
  $iterm connect [eco::db_net $net_name]
  dict set touched $net_name 1
}

# A residue of a signature modulo the prime 2^61 - 1, the key of the tables
proc eco::signature_key { value } {
  return [expr {$value % 2305843009213693951}]
}

# The database nets of each signature, a gate's output before a buffer's
proc eco::index_signatures { } {
  variable graph_old
  variable signature_old
  variable by_signature
  variable by_complement
  array unset by_signature
  array unset by_complement
  set cells [dict get $graph_old cells]
  dict for {net source} [dict get $graph_old driver] {
    lassign $source inst pin
    if { $inst ne "port" } {
      set master [dict get $cells $inst master]
      set kind [dict get [eco::master_info $master] kind]
      if { $kind eq "seq" && [string match ICG* $master] } {
        continue
      }
      set buffered [regexp {^(BUF|HB)} $master]
    } else {
      set buffered 0
    }
    set value [dict get $signature_old $net]
    if { $value == 0 || $value == $::eco::mask } {
      continue
    }
    set complement [expr {$value ^ $::eco::mask}]
    # Arrays are keyed by a residue of the signature, since the decimal
    # text of a wide word costs time of its square; the value is compared
    # in full on each look-up.
    set key [eco::signature_key $value]
    set complement_key [eco::signature_key $complement]
    if { ![info exists by_signature($key)] || ($by_signature($key,buffered) && !$buffered) } {
      set by_signature($key) $net
      set by_signature($key,value) $value
      set by_signature($key,buffered) $buffered
    }
    if { ![info exists by_complement($complement_key)] || ($by_complement($complement_key,buffered) && !$buffered) } {
      set by_complement($complement_key) $net
      set by_complement($complement_key,value) $complement
      set by_complement($complement_key,buffered) $buffered
    }
  }
}

# The database net that carries the function of a new netlist net
proc eco::realize { net } {
  variable graph_new
  variable graph_old
  variable signature_new
  variable reached
  variable realized
  variable by_signature
  variable by_complement
  variable matched_count
  variable inverted_count
  if { [info exists realized($net)] } {
    return $realized($net)
  }
  set driver_new [dict get $graph_new driver]
  if { ![dict exists $driver_new $net] } {
    eco::fail "net $net of the new netlist has no driver"
  }
  lassign [dict get $driver_new $net] inst pin
  set cells_new [dict get $graph_new cells]
  set cells_old [dict get $graph_old cells]
  if { $inst eq "port" } {
    variable port_nets
    if { ![info exists port_nets($pin)] } {
      eco::fail "port $pin has no database net"
    }
    set realized($net) $port_nets($pin)
    return $realized($net)
  }
  set master [dict get $cells_new $inst master]
  set kind [dict get [eco::master_info $master] kind]
  if { $kind in {seq macro} } {
    if { [string match ICG* $master] } {
      eco::fail "net $net, a gated clock, feeds data"
    }
    if { ![dict exists $cells_old $inst] || ![dict exists [dict get $cells_old $inst outputs] $pin] } {
      eco::fail "$inst/$pin is missing from the database"
    }
    set realized($net) [dict get $cells_old $inst outputs $pin]
    return $realized($net)
  }
  if { $kind eq "comb" && ![dict exists $reached $net] } {
    set value [dict get $signature_new $net]
    set key [eco::signature_key $value]
    if { [info exists by_signature($key)] && $by_signature($key,value) == $value } {
      incr matched_count
      set realized($net) $by_signature($key)
      return $realized($net)
    }
    if { [info exists by_complement($key)] && $by_complement($key,value) == $value } {
      incr inverted_count
      set gate [eco::next_gate_name]
      eco::new_inst INVx1_ASAP7_75t_R $gate
      eco::connect $gate A $by_complement($key)
      set out [eco::new_net]
      eco::connect $gate Y $out
      set realized($net) $out
      return $out
    }
  }
  # A copy of the driving gate, ties included
  set cell [dict get $cells_new $inst]
  set gate [eco::next_gate_name]
  eco::new_inst $master $gate
  dict for {out_pin out_net} [dict get $cell outputs] {
    set db_out [eco::new_net]
    eco::connect $gate $out_pin $db_out
    set realized($out_net) $db_out
  }
  dict for {in_pin in_net} [dict get $cell inputs] {
    eco::connect $gate $in_pin [eco::realize $in_net]
  }
  return $realized($net)
}

# Sweep: gates whose outputs drive nothing go, back along their inputs.
# Only comb cells go; the walk starts from the nets that endpoints left.
# Returns the names of the removed cells.
proc eco::sweep { start_nets } {
  variable db_nets
  variable db_insts
  variable touched
  set removed {}
  set work $start_nets
  while { [llength $work] > 0 } {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    if { ![info exists db_nets($name)] } {
      continue
    }
    set net $db_nets($name)
    set loaded 0
    set driver_iterm ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver_iterm $iterm
      } else {
        set loaded 1
      }
    }
    if { $loaded || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $driver_iterm ne "" } {
      set inst [$driver_iterm getInst]
      set master [[$inst getMaster] getName]
      set info [eco::master_info $master]
      if { [dict get $info kind] ni {comb tie0 tie1} || [$inst isDoNotTouch] } {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          foreach other [[$iterm getNet] getITerms] {
            if { ![$other isOutputSignal] } {
              set live 1
            }
          }
          if { [llength [[$iterm getNet] getBTerms]] > 0 } {
            set live 1
          }
        }
      }
      if { $live } {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set other_net [$iterm getNet]
        if { $other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          lappend outputs [eco::plain [$other_net getName]]
        } else {
          lappend inputs [eco::plain [$other_net getName]]
        }
      }
      set inst_name [eco::plain [$inst getName]]
      lappend removed $inst_name
      unset db_insts($inst_name)
      odb::dbInst_destroy $inst
      foreach input $inputs {
        dict set touched $input 1
        lappend work $input
      }
      foreach output $outputs {
        if { [info exists db_nets($output)] } {
          odb::dbNet_destroy $db_nets($output)
          unset db_nets($output)
          dict unset touched $output
        }
      }
    } elseif { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
      unset db_nets($name)
      dict unset touched $name
    }
  }
  return $removed
}

# ---------------------------------------------------------------------------
# Changed endpoints and the logic patch
# ---------------------------------------------------------------------------
# Returns a dict with the counts and names that the stage reports:
#   new_registers, changed (endpoints), matched, inverted, removed
proc eco::patch_logic { block netlist_path bits seed } {
  variable graph_new
  variable graph_old
  variable signature_new
  variable signature_old
  variable reached
  variable realized
  variable matched_count 0
  variable inverted_count 0
  variable db_insts
  array unset realized

  eco::setup_patterns $bits $seed
  set graph_old [eco::graph_of_block $block]
  set graph_new [eco::graph_of_netlist [eco::read_netlist $netlist_path]]
  set signature_old [eco::signatures $graph_old]
  set signature_new [eco::signatures $graph_new]
  set gate_pairs [eco::pair_gates $graph_new $graph_old]
  eco::index_block $block
  eco::index_signatures

  set cells_new [dict get $graph_new cells]
  set cells_old [dict get $graph_old cells]

  # New registers: in the new netlist, not in the database
  set new_registers {}
  set new_outputs {}
  dict for {inst cell} $cells_new {
    if { [dict get [eco::master_info [dict get $cell master]] kind] ne "seq" } {
      continue
    }
    if { [string match ICG* [dict get $cell master]] } {
      if { ![dict exists $gate_pairs $inst] } {
        eco::fail "clock gate $inst of the new netlist pairs with none of the database"
      }
      continue
    }
    if { ![dict exists $cells_old $inst] } {
      lappend new_registers $inst
      dict for {pin net} [dict get $cell outputs] {
        lappend new_outputs $net
      }
    }
  }
  set reached [eco::reached_from $graph_new $new_outputs]

  # Changed endpoints
  set changed {}
  foreach endpoint [eco::endpoints $graph_new] {
    lassign $endpoint kind name pin net
    if { $kind eq "register" && $name in $new_registers } {
      continue
    }
    if { $kind eq "port" } {
      set old_net ""
      dict for {candidate loads} [dict get $graph_old loads] {
        if { [list port $pin] in $loads } {
          set old_net $candidate
        }
      }
      if { $old_net eq "" } {
        eco::fail "output port $pin is missing from the database"
      }
      set old_name $pin
    } else {
      set old_name $name
      if { $kind eq "gate" } {
        set old_name [dict get $gate_pairs $name]
      }
      if { ![dict exists $cells_old $old_name] } {
        eco::fail "$kind $name is missing from the database"
      }
      set old_net [dict get $cells_old $old_name inputs $pin]
    }
    if { [dict get $signature_new $net] != [dict get $signature_old $old_net] || [dict exists $reached $net] } {
      lappend changed [list $kind $old_name $pin $net $old_net]
    }
  }
  foreach endpoint $changed {
    lassign $endpoint kind name pin
    if { $kind ne "register" } {
      eco::fail "$kind $name/$pin changes, and the patch changes registers' inputs alone"
    }
  }

  # New registers as scan flops of the same drive and threshold, with a new
  # net on QN; clock, scan and D follow
  foreach inst $new_registers {
    set master [dict get $cells_new $inst master]
    if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor] } {
      eco::fail "new register $inst is a $master, which has no scan twin"
    }
    eco::new_inst "SDFHx${drive}_ASAP7_75t_${flavor}" $inst
    set out [eco::new_net]
    eco::connect $inst QN $out
    set realized([dict get $cells_new $inst outputs QN]) $out
  }

  # The new function of each changed endpoint, and of the new registers' D
  set old_nets {}
  foreach endpoint $changed {
    lassign $endpoint kind name pin net old_net
    set db_net [eco::realize $net]
    set iterm [$db_insts($name) findITerm $pin]
    $iterm disconnect
    dict set ::eco::touched $old_net 1
    eco::connect $name $pin $db_net
    lappend old_nets $old_net
  }
  foreach inst $new_registers {
    eco::connect $inst D [eco::realize [dict get $cells_new $inst inputs D]]
  }
  set removed [eco::sweep $old_nets]

  return [dict create new_registers $new_registers changed $changed \
    matched $matched_count inverted $inverted_count removed $removed gate_pairs $gate_pairs]
}

# ---------------------------------------------------------------------------
# Places, clocks and scan of the new cells
# ---------------------------------------------------------------------------

proc eco::center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::is_new { name } {
  variable new_set
  return [info exists new_set($name)]
}

# A first place for each new cell: the mean of the centres of the cells and
# ports on its nets, over a few passes so that chains of new cells spread
# between their placed ends. Nets of over 40 pins (clocks, scan enable,
# resets) are left out. The legaliser then takes each to a free site.
proc eco::place_new { } {
  variable new_insts
  variable db_insts
  variable new_set
  array unset new_set
  foreach name $new_insts {
    set new_set($name) 1
  }
  array set spot {}
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach name $new_insts {
      set inst $db_insts($name)
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [eco::plain [$other_inst getName]]
          if { $other_name eq $name } {
            continue
          }
          if { [eco::is_new $other_name] } {
            if { ![info exists spot($other_name)] } {
              continue
            }
            lassign $spot($other_name) x y
          } else {
            lassign [eco::center $other_inst] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if { $count > 0 } {
        set spot($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach name $new_insts {
    if { ![info exists spot($name)] } {
      eco::fail "new cell $name has no placed neighbour"
    }
    set inst $db_insts($name)
    lassign $spot($name) x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# The registers of the database by clock source
proc eco::registers_by_clock { } {
  variable graph_old
  set result [dict create]
  dict for {inst cell} [dict get $graph_old cells] {
    if { ![string match SDF* [dict get $cell master]] } {
      continue
    }
    dict lappend result [eco::clock_source $graph_old $inst] $inst
  }
  return $result
}

proc eco::nearest { name candidates } {
  variable db_insts
  lassign [eco::center $db_insts($name)] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    if { ![info exists db_insts($candidate)] } {
      continue
    }
    lassign [eco::center $db_insts($candidate)] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Registers of a list within a distance (um, Manhattan) of a cell, nearest first
proc eco::near_registers { name candidates distance_um } {
  variable db_insts
  set units [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  lassign [eco::center $db_insts($name)] x y
  set found {}
  foreach candidate $candidates {
    if { ![info exists db_insts($candidate)] } {
      continue
    }
    lassign [eco::center $db_insts($candidate)] cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $units}]
    if { $distance <= $distance_um } {
      lappend found [list $candidate $distance]
    }
  }
  return [lsort -real -index 1 $found]
}

# Each new register takes a clock leaf net of a register with the same
# clock source (the same clock gate, or the same clock port with no gate),
# and the scan enable net of that register. The tree was built for the
# leaf's load, to which one flop's clock pin adds about 0.6 fF and a little
# wire: that comes later to every sink of the leaf, by about 1 ps on a
# BUFx4 leaf, which takes hold slack from the paths that the leaf captures.
# So each leaf takes one new register at most, and none of avoid_leaves
# (the leaves of registers with little slack): the register goes to the
# nearest such leaf within 15 um of it, or else to the nearest.
# Returns {inst source neighbour} for each.
proc eco::connect_clocks { new_registers gate_pairs {avoid_leaves {}} } {
  variable graph_new
  variable db_insts
  set by_clock [eco::registers_by_clock]
  set result {}
  set used_leaves [dict create]
  foreach leaf $avoid_leaves {
    dict set used_leaves $leaf 1
  }
  foreach inst $new_registers {
    set source [eco::clock_source $graph_new $inst]
    if { [string match gate:* $source] } {
      set source "gate:[dict get $gate_pairs [string range $source 5 end]]"
    }
    if { ![dict exists $by_clock $source] } {
      eco::fail "no register of the database is clocked by $source, as $inst is"
    }
    set neighbour [eco::nearest $inst [dict get $by_clock $source]]
    foreach entry [eco::near_registers $inst [dict get $by_clock $source] 15] {
      set candidate [lindex $entry 0]
      set leaf [[[$db_insts($candidate) findITerm CLK] getNet] getName]
      if { ![dict exists $used_leaves $leaf] } {
        set neighbour $candidate
        break
      }
    }
    dict set used_leaves [[[$db_insts($neighbour) findITerm CLK] getNet] getName] 1
    set neighbour_inst $db_insts($neighbour)
    foreach pin {CLK SE} {
      set net [[$neighbour_inst findITerm $pin] getNet]
      eco::connect $inst $pin [eco::plain [$net getName]]
    }
    lappend result [list $inst $source $neighbour]
  }
  return $result
}

# Scan chains from the stitch report: chain -> {domain instances}
proc eco::read_chains { path } {
  set channel [open $path r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if { [lindex $lines 0] ne "chain\tposition\tdomain\tinstance\tx_um\ty_um" } {
    eco::fail "$path does not start with the stitch report's header"
  }
  set chains [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] chain position domain instance
    if { ![dict exists $chains $chain] } {
      dict set chains $chain [dict create domain $domain instances {}]
    }
    set list [dict get $chains $chain instances]
    if { [llength $list] != $position } {
      eco::fail "$path: chain $chain skips position $position"
    }
    lappend list [eco::plain $instance]
    dict set chains $chain instances $list
  }
  return $chains
}

# Each new register goes into the link of a chain of its clock domain that
# it lengthens least: before flop B, it takes the net on B's SI, and B's SI
# takes its QN. A chain's first and last links, at its ports, are kept.
proc eco::insert_scan { chains registers_and_domains } {
  variable db_insts
  set placements {}
  foreach entry $registers_and_domains {
    lassign $entry inst domain
    lassign [eco::center $db_insts($inst)] x y
    set best ""
    set best_cost 0
    dict for {chain record} $chains {
      if { [dict get $record domain] ne $domain } {
        continue
      }
      set list [dict get $record instances]
      for {set index 1} {$index < [llength $list]} {incr index} {
        set a [lindex $list [expr {$index - 1}]]
        set b [lindex $list $index]
        lassign [eco::center $db_insts($a)] ax ay
        lassign [eco::center $db_insts($b)] bx by
        set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $chain $index]
          set best_cost $cost
        }
      }
    }
    if { $best eq "" } {
      eco::fail "no chain of domain $domain for $inst"
    }
    lassign $best chain index
    set list [dict get $chains $chain instances]
    set after [lindex $list $index]
    set si_iterm [$db_insts($after) findITerm SI]
    set si_net [eco::plain [[$si_iterm getNet] getName]]
    eco::connect $inst SI $si_net
    $si_iterm disconnect
    dict set ::eco::touched $si_net 1
    eco::connect $after SI [eco::plain [[[$db_insts($inst) findITerm QN] getNet] getName]]
    dict set chains $chain instances [linsert $list $index $inst]
    lappend placements [list $inst $chain $index $after $best_cost]
  }
  return [list $chains $placements]
}

proc eco::write_chains { chains path } {
  variable db_insts
  set block [ord::get_db_block]
  set units [[$block getTech] getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "chain\tposition\tdomain\tinstance\tx_um\ty_um"
  foreach chain [lsort -integer [dict keys $chains]] {
    set record [dict get $chains $chain]
    set position 0
    foreach inst [dict get $record instances] {
      set db_inst $db_insts($inst)
      set location [$db_inst getLocation]
      puts $channel [format "%s\t%d\t%s\t%s\t%.2f\t%.2f" $chain $position [dict get $record domain] \
        [$db_inst getName] [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
      incr position
    }
  }
  close $channel
}

# Legalises the new cells alone: every other cell is LOCKED around the
# detailed placement and gets its status back after it, and the procedure
# fails if any of them moved.
proc eco::legalize { } {
  set block [ord::get_db_block]
  set saved {}
  foreach inst [$block getInsts] {
    if { [eco::is_new [eco::plain [$inst getName]]] } {
      continue
    }
    lappend saved [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved {}
  foreach entry $saved {
    lassign $entry inst status location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      lappend moved [$inst getName]
    }
    $inst setPlacementStatus $status
  }
  if { [llength $moved] > 0 } {
    eco::fail "[llength $moved] unchanged cells moved, such as [lindex $moved 0]"
  }
}

# ---------------------------------------------------------------------------
# Check by simulation
# ---------------------------------------------------------------------------
# The layout and the new netlist, on patterns of another seed, compared at
# every endpoint of the new netlist. Returns {compared differing}.
proc eco::check_patch { block netlist_path bits seed } {
  set saved_leaves $::eco::leaf_values
  set ::eco::leaf_values [dict create]
  eco::setup_patterns $bits $seed
  set graph_layout [eco::graph_of_block $block]
  set graph_netlist [eco::graph_of_netlist [eco::read_netlist $netlist_path]]
  set signature_layout [eco::signatures $graph_layout]
  set signature_netlist [eco::signatures $graph_netlist]
  set pairs [eco::pair_gates $graph_netlist $graph_layout]
  set compared 0
  set differ {}
  foreach endpoint [eco::endpoints $graph_netlist] {
    lassign $endpoint kind name pin net
    if { $kind eq "port" } {
      set layout_net ""
      dict for {candidate loads} [dict get $graph_layout loads] {
        if { [list port $pin] in $loads } {
          set layout_net $candidate
        }
      }
    } else {
      if { $kind eq "gate" } {
        set name [dict get $pairs $name]
      }
      set layout_net ""
      if { [dict exists [dict get $graph_layout cells] $name inputs $pin] } {
        set layout_net [dict get [dict get $graph_layout cells] $name inputs $pin]
      }
    }
    incr compared
    if { $layout_net eq "" } {
      lappend differ "$kind $name/$pin (missing)"
      continue
    }
    if { [dict get $signature_netlist $net] != [dict get $signature_layout $layout_net] } {
      lappend differ "$kind $name/$pin"
    }
  }
  set ::eco::leaf_values $saved_leaves
  return [list $compared $differ]
}

