# ---------------------------------------------------------------------------
# handoff_corner.tcl: parasitics and timing model of one corner
# ---------------------------------------------------------------------------
# Usage: the place-and-route tool with -exit, and HANDOFF_ODB,
# HANDOFF_CORNER (SS, TT or FF), HANDOFF_SDC, HANDOFF_WORK and PLATFORM_DIR set.
# One corner a run: with two corners loaded, the fast model takes the
# slow clock-to-output. The SPEF is extracted as the flow's final report
# extracts it, read back, and then times the model. HANDOFF_SPEF names a
# SPEF from elsewhere to read and check instead, such as the sign-off
# extraction's; nothing is then extracted or written.

set platform $::env(PLATFORM_DIR)
set corner   $::env(HANDOFF_CORNER)
set work     $::env(HANDOFF_WORK)
set design   lmm_stepper
set failures 0

set_thread_count 4

# Libraries of the corner; the dated 2025 view of the RVT FF cells is left out
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[012\]*.lib*] {
      read_liberty $library
    }
  }
}

# The macros have a typical view only, which serves at every corner
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit's rules hold one model, so both corners take model 0.
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
} else {
  set spef $work/${design}_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ---------------------------------------------------------------------------
# SPEF check
# ---------------------------------------------------------------------------
# A driver without parasitics passes only when its net has no load, as the
# unused carry outputs of adders and the unused macro outputs have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL spef: the annotation report is not understood"
  incr failures
} else {
  # Listed drivers: a cell pin (instance/pin) or an input port
  set loaded {}
  set unknown {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[regexp {^(.+)/([^/]+)$} $name -> instance_name pin_name]} {
      set instance [$block findInst $instance_name]
      set pin [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm $pin_name]}]
    } else {
      set pin [$block findBTerm $name]
    }
    if {$pin eq "NULL"} {
      lappend unknown $name
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $unknown] > 0} {
    puts "FAIL spef: [llength $unknown] listed drivers not found in the database, such as [lrange $unknown 0 4]"
    incr failures
  }
  if {$partial > 0 || [llength $loaded] > 0} {
    puts "FAIL spef: $partial drivers annotated in part, [llength $loaded] driving a net without parasitics, such as [lrange $loaded 0 4]"
    incr failures
  } else {
    puts "PASS spef: every driven net annotated, $unannotated drivers without a load"
  }
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

puts "Corner $corner, [file tail $::env(HANDOFF_SDC)], extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$corner -cell_name $design $work/${design}_$corner.lib

if {$failures > 0} {
  puts "$failures failed"
  exit 1
}
puts "0 failed"
