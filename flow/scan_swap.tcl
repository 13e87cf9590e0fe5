# ---------------------------------------------------------------------------
# scan_swap.tcl: scan flip-flops in place, clock gates on scan_en
# ---------------------------------------------------------------------------
# Runs after the floorplan, before the first global placement. Each DFFHQNxN
# becomes SDFHxN of the same threshold voltage. Both store D and drive QN =
# !D, so the logic is unchanged; in shift QN = !SI, so every chain inverts.
# SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# scan_en net
# ---------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" } {
  utl::error FLW 911 "The netlist has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ---------------------------------------------------------------------------
# Flip-flop swap
# ---------------------------------------------------------------------------
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]

    # Connections of the plain flop
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set kind [[$iterm getMTerm] getSigType]
      if { $net ne "NULL" && $kind ne "POWER" && $kind ne "GROUND" } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    # The scan flop takes the name and the nets
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
  } elseif { [$inst isBlock] == 0 && [[$inst getMaster] isSequential] && ![string match ICG* $master_name] } {
    lappend unscanned $name
  }
}

# ---------------------------------------------------------------------------
# Clock gates: test enable from scan_en
# ---------------------------------------------------------------------------
# Synthesis ties SE low. The tie cells left without a load go. A gate whose
# output clocks a macro (lmm_stepper_f60's SRAM clock gates, instantiated in
# the RTL) keeps SE low: its macro holds no scan state, and its enable is 0
# while scan_en is 1, so the macro's clock stays off in shift
# (specification, section 12.3).
proc drives_macro_clock { inst } {
  set output [[$inst findITerm GCLK] getNet]
  if { $output eq "NULL" } {
    return 0
  }
  foreach iterm [$output getITerms] {
    if { [[$iterm getInst] isBlock] } {
      return 1
    }
  }
  return 0
}

set gates 0
set macro_gates 0
set ties  {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [drives_macro_clock $inst] } {
    incr macro_gates
  } elseif { [string match ICG* [[$inst getMaster] getName]] } {
    set test_enable [$inst findITerm SE]
    set old_net     [$test_enable getNet]
    if { $old_net ne "NULL" && $old_net ne $scan_en_net } {
      $test_enable disconnect
      lappend ties $old_net
    }
    $test_enable connect $scan_en_net
    incr gates
  }
}
foreach net [lsort -unique $ties] {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [lindex [$net getITerms] 0]
    if { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

puts "Scan swap: $swapped flip-flops, $gates clock gates on scan_en, $macro_gates macro clock gates with SE low"
if { [llength $unscanned] > 0 } {
  utl::warn FLW 912 "[llength $unscanned] sequential cells without a scan twin, such as [lrange $unscanned 0 4]"
}
