# ---------------------------------------------------------------------------
# vt_recovery.tcl: threshold-voltage recovery on the routed database
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the vt variant, on a copy of the eco
# variant's routed database (5_route.odb with its fillers). Each LVT or SLVT
# standard cell goes to the slowest flavour of the same cell, RVT or else
# LVT, at which its paths keep VT_RECOVERY_SETUP_MARGIN (ps) of setup slack
# at the slow corner. The result replaces 5_route.odb of the variant, from
# which the flow's final stages make the GDS and the final reports.
#
# Rules that the swaps keep, on the extracted routed wires:
#   no setup endpoint at the slow corner falls below the margin, and none
#   already below it gets worse
#   no hold endpoint at either corner falls below ECO_HOLD_MARGIN (ps), and
#   none already below it gets worse
#   no slew, capacitance or fanout limit breaks
#
# Cells with a pin in a clock network keep their flavour (tree buffers,
# clock gates, SRAM clock taps, logic on a clock), and so do dont-touch
# cells and the physical cells (taps, fillers, decaps), which have no
# timing view. Registers are swapped, since after the logic alone the LVT
# and SLVT registers hold more leakage than the LVT and SLVT logic left. A
# register's clock pin loads a leaf net of the tree, and its capacitance
# falls by about 3 % from LVT to RVT, so a swap moves the clock arrival of
# the other registers on that leaf a little. The propagated clocks time
# this like any other change.
#
# The _R, _L and _SL views of a cell in the platform's LEF have the same
# size, site, symmetry, pins and routing-layer obstructions. They differ
# only in the implant layers of the obstructions (RVTN and RVTP, LVTN and
# LVTP, SLVTN and SLVTP), which the router and its check do not read. The
# stage compares each pair of masters that it swaps between and stops on
# any other difference. A digest of every net's routed wire and of every
# cell's place must agree before and after, and the router's design rule
# check must find no marker.
#
# The search runs in rounds with a falling slack threshold. A round swaps
# the cells whose worst slack lies that far above the margin, times the
# design, and takes swaps back on the path of each endpoint that breaks a
# rule. An SLVT cell taken back from RVT is tried at LVT in a later round.
#
# Timing is that of the flow constraints, scan_en free. Power takes the
# default activity of the inputs. The figures at TT come from vt_power.tcl,
# run on the database before and after in a session of its own, since the
# flow loads the slow and fast libraries only.

set stage_start [clock seconds]
set stage_dir   [file dirname [file normalize [info script]]]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------
# As in the ECO: the port budgets take the built tree's arrivals.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parameters
# ---------------------------------------------------------------------------
proc stage_fail { message } {
  puts "Error: vt_recovery: $message"
  exit 1
}

foreach name {VT_RECOVERY_SETUP_MARGIN ECO_HOLD_MARGIN OPENROAD_EXE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stage_fail "$name is not set"
  }
}
foreach name {VT_RECOVERY_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if { ![string is double -strict $::env($name)] } {
    stage_fail "$name is no number: $::env($name)"
  }
}

# Margins in ps, the time unit of the libraries
set setup_margin $::env(VT_RECOVERY_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Slack thresholds of the rounds, in ps above the setup margin
set round_thresholds {256 128 64 32 16 8 4 2 1}

# A slack counts as worse when it falls by more than this, in ps.
set slack_tolerance 0.001

set block [ord::get_db_block]
set db    [ord::get_db]
foreach corner {slow fast} {
  if { [sta::find_scene $corner] eq "NULL" } {
    stage_fail "the flow's corner $corner is not defined"
  }
}

# ---------------------------------------------------------------------------
# Flavours
# ---------------------------------------------------------------------------
# The master's suffix names its flavour.
set suffix_of(SLVT) _ASAP7_75t_SL
set suffix_of(LVT)  _ASAP7_75t_L
set suffix_of(RVT)  _ASAP7_75t_R

proc flavour_of { master_name } {
  if { [regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master_name -> base tag] } {
    return [dict get {SL SLVT L LVT R RVT} $tag]
  }
  return ""
}

proc base_of { master_name } {
  regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master_name -> base tag
  return $base
}

# Standard cells count as in the Vt mix report: macros, taps, fillers and
# decaps apart.
proc is_physical { master } {
  return [expr {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc vt_mix { } {
  set mix [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [is_physical $master] } {
      continue
    }
    set flavour [flavour_of [$master getName]]
    if { $flavour eq "" } {
      set flavour other
    }
    dict incr mix $flavour
  }
  return $mix
}

# ---------------------------------------------------------------------------
# Footprint of a pair of masters
# ---------------------------------------------------------------------------
# Size, site, symmetry, pins and their shapes, and the obstructions outside
# the implant layers, as one list to compare.
proc footprint { master } {
  set shape [list [$master getWidth] [$master getHeight] \
                  [[$master getSite] getName] \
                  [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90]]
  foreach mterm [$master getMTerms] {
    lappend shape [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shape [box_text $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "IMPLANT" } {
      continue
    }
    lappend shape obstruction [box_text $box]
  }
  return $shape
}

proc box_text { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    set layer via:[expr {$via eq "NULL" ? "block" : [$via getName]}]
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Checked once a pair; any difference stops the stage.
proc check_footprints { from_name to_name } {
  if { [info exists ::footprint_checked($from_name,$to_name)] } {
    return
  }
  set from [$::db findMaster $from_name]
  set to   [$::db findMaster $to_name]
  if { [footprint $from] ne [footprint $to] } {
    stage_fail "$from_name and $to_name differ in size, pins or obstructions"
  }
  set ::footprint_checked($from_name,$to_name) 1
}

# ---------------------------------------------------------------------------
# Digests of the wires and the places
# ---------------------------------------------------------------------------
# A net's digest is the length and two checksums of its encoded routed wire.
proc wire_digests { } {
  set digests [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    set code {}
    if { $wire ne "NULL" } {
      set count [$wire length]
      for {set index 0} {$index < $count} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set digests [$net getName] [list [llength $code] [zlib crc32 $code] [zlib adler32 $code]]
  }
  return $digests
}

proc place_digests { } {
  set digests [dict create]
  foreach inst [$::block getInsts] {
    dict set digests [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $digests
}

proc compare_digests { kind before after } {
  set differing {}
  if { [dict size $before] != [dict size $after] } {
    stage_fail "$kind: [dict size $before] before, [dict size $after] after"
  }
  dict for {name digest} $before {
    if { ![dict exists $after $name] || [dict get $after $name] ne $digest } {
      lappend differing $name
    }
  }
  if { [llength $differing] > 0 } {
    stage_fail "$kind: [llength $differing] differ, first [lrange $differing 0 4]"
  }
  puts "Check $kind: [dict size $before] the same before and after"
}

# ---------------------------------------------------------------------------
# Timing and power figures
# ---------------------------------------------------------------------------
# Worst slack of one corner in ps
proc worst_slack { scene path_delay } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    stage_fail "no $path_delay path is timed at $scene"
  }
  return $worst
}

# Endpoints under a slack limit: endpoint pin name -> worst slack in ps
proc endpoint_slacks { path_delay scenes limit } {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scenes \
                      -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if { ![dict exists $slacks $name] || $slack < [dict get $slacks $name] } {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc limit_violations { } {
  return [list [sta::max_slew_violation_count] \
               [sta::max_capacitance_violation_count] \
               [sta::max_fanout_violation_count]]
}

# Leakage of all cells, of the macros, of the standard cells, and total
# power, of one corner, in uW and mW
proc power_figures { scene } {
  set power [sta::design_power [sta::find_scene $scene]]
  if { [llength $power] != 24 } {
    stage_fail "the power report has [llength $power] values, 24 expected"
  }
  set leakage_all   [expr {1e6 * [lindex $power 2]}]
  set leakage_macro [expr {1e6 * [lindex $power 18]}]
  return [list $leakage_all $leakage_macro [expr {$leakage_all - $leakage_macro}] \
               [expr {1e3 * [lindex $power 3]}]]
}

# Leakage and power at TT of a saved database, from vt_power.tcl
proc power_at_tt { odb tag } {
  set report $::env(REPORTS_DIR)/5_5_vt_power_TT_$tag.txt
  set ::env(LAYOUT_ODB)    $odb
  set ::env(LAYOUT_SDC)    $::env(FLOW_SDC_FILE)
  set ::env(LAYOUT_SPEF)   $::env(OBJECTS_DIR)/5_5_vt_power_TT_$tag.spef
  set ::env(REPORT_CORNER) TT
  set script [file join $::stage_dir vt_power.tcl]
  if { [catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads [ord::thread_count] \
                 $script > $report 2>@1} message] } {
    stage_fail "the TT power report of $tag failed ($report): $message"
  }
  set text [read [set channel [open $report]]]
  close $channel
  set figures {}
  foreach name {leakage_all leakage_cells leakage_macros power_total} {
    if { ![regexp -line "^figure $name +(\[-0-9.eE+\]+) " $text -> value] } {
      stage_fail "the TT power report of $tag has no figure $name ($report)"
    }
    lappend figures $value
  }
  return $figures
}

proc state_figures { } {
  set figures [dict create]
  dict set figures mix        [vt_mix]
  dict set figures power_ss   [power_figures slow]
  dict set figures setup_ss   [worst_slack slow max]
  dict set figures hold_ff    [worst_slack fast min]
  dict set figures hold_ss    [worst_slack slow min]
  dict set figures limits     [limit_violations]
  return $figures
}

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
# Path ends that break a rule, against the endpoints below the margins
# before the stage
proc broken_paths { } {
  set broken {}
  foreach {path_delay scenes limit before} [list \
      max slow                $::setup_margin $::setup_before \
      min [list slow fast]    $::hold_margin  $::hold_before] {
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scenes \
                        -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1] {
      set name  [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if { ![dict exists $before $name] || $slack < [dict get $before $name] - $::slack_tolerance } {
        lappend broken $path_end
      }
    }
  }
  return $broken
}

# Cells on the nets of the given cells' pins
proc neighbours { insts } {
  set found {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        lappend found [$other getInst]
      }
    }
  }
  return [lsort -unique $found]
}

# Database cells of a path
proc path_cells { path_end } {
  set on_path {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if { $iterm ne "NULL" && $iterm ne "" } {
      lappend on_path [$iterm getInst]
    }
  }
  return [lsort -unique $on_path]
}

# The round's cells among the given ones
proc in_round { batch insts } {
  set found {}
  foreach inst $insts {
    if { [dict exists $batch $inst] } {
      lappend found $inst
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------
proc swap { inst master_name } {
  replace_cell [sta::db_to_sta_inst $inst] $master_name
}

# Takes back one round's swap of a cell; its next flavour, if any, waits for
# a later round.
proc take_back { inst } {
  swap $inst $::original($inst)
  set ::targets($inst) [lrange $::targets($inst) 1 end]
  incr ::taken_back
  if { [llength $::targets($inst)] == 0 } {
    unset ::targets($inst)
  }
}

# Worst slack over a cell's pins in ps; an untimed cell has plenty.
proc cell_slack { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# SLVT cells ahead of LVT cells
proc by_flavour { first second } {
  set rank {SLVT 0 LVT 1}
  return [expr {[dict get $rank [flavour_of $::original($first)]] - [dict get $rank [flavour_of $::original($second)]]}]
}

# Times the design after a round's swaps and takes back swaps until no rule
# breaks: on each broken path half the round's cells on it, else the
# round's cells beside it, else those one net farther, else the whole round.
proc settle_round { batch } {
  set limits_before [dict get $::before limits]
  set pass 0
  while { [dict size $batch] > 0 } {
    incr pass
    set culprits {}
    set broken [broken_paths]
    foreach path_end $broken {
      set on_path [path_cells $path_end]
      set found [in_round $batch $on_path]

      # Half the round's cells on the path go back, SLVT cells first, so
      # that a path with several swaps keeps some of them.
      if { [llength $found] > 1 } {
        set found [lsort -command by_flavour $found]
        set found [lrange $found 0 [expr {([llength $found] + 1) / 2 - 1}]]
      }

      # Cells beside the path load its nets, drive the side inputs whose
      # slews merge into the path's, or share the clock leaf of its
      # registers; those one net farther drive the side drivers' inputs.
      if { [llength $found] == 0 } {
        set beside [neighbours $on_path]
        set found  [in_round $batch $beside]
      }
      if { [llength $found] == 0 } {
        set found [in_round $batch [neighbours $beside]]
      }
      if { [llength $found] == 0 } {
        puts "  no cell of the round on, beside or near the path to\
              [get_full_name [get_property $path_end endpoint]]: the round is taken back"
        set culprits [dict keys $batch]
        break
      }
      lappend culprits {*}$found
    }

    # A limit that breaks takes back the whole round.
    set limits_now [limit_violations]
    foreach count $limits_now count_before $limits_before {
      if { $count > $count_before } {
        puts "  slew, capacitance and fanout violations $limits_now, before $limits_before:\
              the round is taken back"
        set culprits [dict keys $batch]
      }
    }

    if { [llength $culprits] == 0 } {
      return [list [dict size $batch] $pass]
    }
    if { $pass >= 40 } {
      puts "  pass $pass still breaks rules: the round is taken back"
      set culprits [dict keys $batch]
    }
    foreach inst [lsort -unique $culprits] {
      take_back $inst
      dict unset batch $inst
    }
  }
  return [list 0 $pass]
}

# ---------------------------------------------------------------------------
# Routed parasitics and figures before
# ---------------------------------------------------------------------------
# The swaps change no wire, so one extraction serves the whole stage.
set spef $::env(OBJECTS_DIR)/5_5_vt_recovery.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set before        [state_figures]
set setup_before  [endpoint_slacks max slow $setup_margin]
set hold_before   [endpoint_slacks min [list slow fast] $hold_margin]
set wires_before  [wire_digests]
set places_before [place_digests]
set tt_before     [power_at_tt $::env(RESULTS_DIR)/5_route.odb before]

puts "Setup margin $setup_margin ps at the slow corner, hold margin $hold_margin ps at both"
puts "Endpoints below the margins before: [dict size $setup_before] setup, [dict size $hold_before] hold"

# ---------------------------------------------------------------------------
# Candidates
# ---------------------------------------------------------------------------
# Each candidate has its flavours to try, slowest first.
# VT_RECOVERY_CELLS_FILE, where set, is a functional ECO's cell report
# (columns change, instance, master): only the cells that it added may
# change, so the ECO's start cells keep their flavour.
array set kept {clock 0 dont_touch 0 no_timing_view 0 no_flavour 0 not_named 0}
set named_only 0
if { [info exists ::env(VT_RECOVERY_CELLS_FILE)] && $::env(VT_RECOVERY_CELLS_FILE) ne "" } {
  set named_only 1
  set channel [open $::env(VT_RECOVERY_CELLS_FILE) r]
  set report_lines [split [string trim [read $channel]] \n]
  close $channel
  if { [lindex $report_lines 0] ne "change\tinstance\tmaster" } {
    stage_fail "$::env(VT_RECOVERY_CELLS_FILE) does not start with the ECO report's header"
  }
  foreach line [lrange $report_lines 1 end] {
    lassign [split $line \t] change instance
    if { $change eq "added" } {
      set named_cell($instance) 1
    }
  }
  puts "Cells that may change: [array size named_cell], the ECO's new cells"
}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set flavour [flavour_of $name]
  if { $flavour ni {SLVT LVT} || [is_physical $master] } {
    continue
  }
  if { $named_only && ![info exists named_cell([$inst getName])] } {
    incr kept(not_named)
    continue
  }
  if { [$inst isDoNotTouch] } {
    incr kept(dont_touch)
    continue
  }
  if { [get_lib_cells -quiet */$name] eq "" } {
    incr kept(no_timing_view)
    continue
  }
  # A pin in a clock network keeps the cell, but for a register's own
  # clock input (a LEF clock pin that is an input).
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if { $pin eq "NULL" || ![sta::is_clock $pin] } {
      continue
    }
    if { [$master isSequential] && [$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" } {
      continue
    }
    set on_clock 1
  }
  if { $on_clock } {
    incr kept(clock)
    continue
  }
  set base [base_of $name]
  set flavours [expr {$flavour eq "SLVT" ? {RVT LVT} : {RVT}}]
  set targets($inst) {}
  foreach target $flavours {
    set target_name $base$suffix_of($target)
    if { [$db findMaster $target_name] eq "NULL" || [get_lib_cells -quiet */$target_name] eq "" } {
      continue
    }
    check_footprints $name $target_name
    lappend targets($inst) $target_name
  }
  if { [llength $targets($inst)] == 0 } {
    unset targets($inst)
    incr kept(no_flavour)
    continue
  }
  set original($inst) $name
  if { [$master isSequential] } {
    incr registers
  }
}
puts "Candidates: [array size targets] LVT and SLVT cells, $registers of them registers;\
      kept: $kept(clock) in a clock network, $kept(dont_touch) dont-touch, $kept(not_named) not named,\
      $kept(no_timing_view) without timing view, $kept(no_flavour) without a slower flavour"
puts "Footprints compared: [array size footprint_checked] pairs of masters, all the same"

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# The last threshold repeats until a round finds nothing to try. A cell
# within that threshold of the margin has no room for a slower flavour.
set taken_back 0
set round 0
set threshold_index 0
while { $threshold_index < [llength $round_thresholds] } {
  set threshold [lindex $round_thresholds $threshold_index]
  set round_start [clock milliseconds]
  incr round
  set back_before $taken_back

  # Slacks of the round's start, then the swaps
  set chosen {}
  foreach inst [array names targets] {
    if { [cell_slack $inst] >= $setup_margin + $threshold } {
      lappend chosen $inst
    }
  }
  set batch [dict create]
  foreach inst $chosen {
    swap $inst [lindex $targets($inst) 0]
    dict set batch $inst 1
  }
  set tried [dict size $batch]
  lassign [settle_round $batch] kept_swaps passes

  # Kept swaps end the search for their cells.
  foreach inst [array names targets] {
    if { [[$inst getMaster] getName] ne $original($inst) } {
      unset targets($inst)
    }
  }

  puts [format "Round %2d: threshold %3d ps, %5d swaps tried, %5d kept, %5d taken back in %d passes,\
                setup %6.1f ps, hold %5.1f ps, %4.1f s" \
          $round $threshold $tried $kept_swaps [expr {$taken_back - $back_before}] $passes \
          [worst_slack slow max] [worst_slack fast min] \
          [expr {([clock milliseconds] - $round_start) / 1000.0}]]

  if { $threshold_index < [llength $round_thresholds] - 1 || $tried == 0 } {
    incr threshold_index
  }
}

# ---------------------------------------------------------------------------
# Checks of the result
# ---------------------------------------------------------------------------
set after [state_figures]

set broken [broken_paths]
if { [llength $broken] > 0 } {
  stage_fail "[llength $broken] endpoints break the setup or hold rules"
}
set setup_floor [expr {min($setup_margin, [dict get $before setup_ss])}]
if { [dict get $after setup_ss] < $setup_floor - $slack_tolerance } {
  stage_fail "worst setup slack [dict get $after setup_ss] ps is below $setup_floor ps"
}
foreach count [dict get $after limits] count_before [dict get $before limits] {
  if { $count > $count_before } {
    stage_fail "slew, capacitance and fanout violations [dict get $after limits],\
                before [dict get $before limits]"
  }
}
puts "Check timing: no endpoint breaks the setup or hold rules, worst setup slack\
      [format %.1f [dict get $after setup_ss]] ps at or above [format %.1f $setup_floor] ps"

compare_digests "routed wires of nets" $wires_before [wire_digests]
compare_digests "places of cells" $places_before [place_digests]

# The router's design rule check on the whole layout
set drc_report $::env(REPORTS_DIR)/5_5_vt_recovery_drc.rpt
drt::check_drc -output_file $drc_report -marker_name vt_recovery
set markers [$block findMarkerCategory vt_recovery]
if { $markers eq "NULL" || ![file exists $drc_report] } {
  stage_fail "the design rule check left no result"
}
if { [$markers getMarkerCount] > 0 } {
  stage_fail "the design rule check found [$markers getMarkerCount] markers ($drc_report)"
}
puts "Check design rules: 0 markers"
odb::dbMarkerCategory_destroy $markers

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set tt_after [power_at_tt $::env(RESULTS_DIR)/5_route.odb after]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Swaps by type: the flavour before and after of each cell
array set swaps {SLVT-RVT 0 SLVT-LVT 0 LVT-RVT 0}
set register_swaps 0
foreach inst [array names original] {
  set from [flavour_of $original($inst)]
  set to   [flavour_of [[$inst getMaster] getName]]
  if { $from ne $to } {
    incr swaps($from-$to)
    if { [[$inst getMaster] isSequential] } {
      incr register_swaps
    }
  }
}

proc mix_row { label mix } {
  set total [expr {[dict get $mix SLVT] + [dict get $mix LVT] + [dict get $mix RVT] + [dict get $mix other]}]
  set row [format "  %-34s" $label]
  foreach flavour {SLVT LVT RVT} {
    set count [dict get $mix $flavour]
    append row [format " %6d %5.1f%%" $count [expr {100.0 * $count / $total}]]
  }
  return "$row   of $total"
}

puts ""
puts "Vt recovery, setup margin $setup_margin ps"
puts [format "  %-34s %13s %13s %13s" "Cells by flavour" SLVT LVT RVT]
puts [mix_row before [dict get $before mix]]
puts [mix_row after  [dict get $after mix]]
puts ""
puts [format "  %-34s %12s %12s" "" before after]
foreach {label unit before_value after_value} [list \
    "Leakage at SS, all cells"        uW [lindex [dict get $before power_ss] 0] [lindex [dict get $after power_ss] 0] \
    "Leakage at SS, standard cells"   uW [lindex [dict get $before power_ss] 2] [lindex [dict get $after power_ss] 2] \
    "Leakage at TT, all cells"        uW [lindex $tt_before 0] [lindex $tt_after 0] \
    "Leakage at TT, standard cells"   uW [lindex $tt_before 1] [lindex $tt_after 1] \
    "Total power at TT"               mW [lindex $tt_before 3] [lindex $tt_after 3] \
    "Worst setup slack at SS"         ps [dict get $before setup_ss] [dict get $after setup_ss] \
    "Worst hold slack at FF"          ps [dict get $before hold_ff] [dict get $after hold_ff] \
    "Worst hold slack at SS"          ps [dict get $before hold_ss] [dict get $after hold_ss]] {
  puts [format "  %-31s %2s %12.2f %12.2f" $label $unit $before_value $after_value]
}
puts [format "  %-34s %12s %12s" "Slew, cap, fanout violations" \
        [join [dict get $before limits] /] [join [dict get $after limits] /]]
puts ""
puts "Swaps: $swaps(SLVT-RVT) SLVT to RVT, $swaps(SLVT-LVT) SLVT to LVT, $swaps(LVT-RVT) LVT to RVT,\
      $register_swaps of them on registers; $taken_back taken back in $round rounds"
puts "Macro leakage is that of the typical-only SRAM views; power takes the default activity."
puts "Run time [expr {[clock seconds] - $stage_start}] s"
