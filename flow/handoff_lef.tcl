# ---------------------------------------------------------------------------
# handoff_lef.tcl: abstract obstructions cut to the L outline
# ---------------------------------------------------------------------------
# Usage: tclsh flow/handoff_lef.tcl ABSTRACT OUTLINE LEF
# A LEF macro is a rectangle, and the abstract blocks every layer over the
# whole of it, the notch included. The generator sits in the notch, so each
# obstruction is cut to the parts that lie inside the die outline. The
# kit's technology LEF has no OVERLAP layer, so the L is given by the
# obstructions alone. Pins and the rest of the file are kept as they are.

lassign $argv abstract_file outline_file lef_file
source [file join [file dirname [info script]] handoff_outline.tcl]

set outline [read_outline $outline_file]
set inside  [inside_cells $outline]
set outside [outside_cells $outline]

set channel [open $abstract_file r]
set lines [split [read $channel] \n]
close $channel

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
set written {}
set in_obstructions 0
set cut 0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    lappend written $line
    continue
  }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    lappend written $line
    continue
  }
  if {!$in_obstructions || [regexp {^\s*LAYER\s} $line]} {
    lappend written $line
    continue
  }

  # Only rectangles are cut; any other shape stops the script
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
    puts stderr "handoff_lef: obstruction line not understood: $line"
    exit 1
  }
  # A rectangle clear of the notch stays as it is
  set rectangle [list $x1 $y1 $x2 $y2]
  if {[llength [clip_rectangle $rectangle $outside]] == 0} {
    lappend written $line
    continue
  }
  set pieces [clip_rectangle $rectangle $inside]
  if {[llength $pieces] == 0} {
    incr dropped
  } else {
    incr cut
  }
  foreach piece $pieces {
    lappend written "${indent}RECT  [join [lmap value $piece {format_um $value}] { }] ;"
  }
}

set channel [open $lef_file w]
puts -nonewline $channel [join $written \n]
close $channel
puts "handoff_lef: $cut obstructions cut to the outline, $dropped inside the notch left out"
