# ---------------------------------------------------------------------------
# handoff_spef.tcl: annotation check of a hand-off SPEF
# ---------------------------------------------------------------------------
# Sourced by the extraction and model runs once the SPEF is read. A driver
# without parasitics passes only when its net has no load, as the unused
# carry outputs of adders and the unused macro outputs have none. Prints
# PASS or FAIL and returns the count of failures.

proc check_spef_annotation { block } {
  set failures 0
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL spef: the annotation report is not understood"
    return 1
  }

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
  return $failures
}
