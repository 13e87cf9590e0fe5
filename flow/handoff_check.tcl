# ---------------------------------------------------------------------------
# handoff_check.tcl: checks of the abstract and the timing models
# ---------------------------------------------------------------------------
# Usage: tclsh flow/handoff_check.tcl lef LEF OUTLINE PORTS
#        tclsh flow/handoff_check.tcl liberty LIB PORTS CORNER CLOCKS HELD
# PORTS is the port list of the final database, one "name direction use
# loads" a line. CLOCKS are the clock ports, HELD the ports that the functional mode
# holds by case analysis. Each check prints PASS or FAIL, and the script
# exits 1 after the first file that fails any.

source [file join [file dirname [info script]] handoff_outline.tcl]

set kind [lindex $argv 0]
set design lmm_stepper
set failures 0

proc check { name passed detail } {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc read_ports { path } {
  set channel [open $path r]
  set ports {}
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 4} {
      dict set ports [lindex $fields 0] [lrange $fields 1 3]
    }
  }
  close $channel
  return $ports
}

proc read_lines { path } {
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc sample { names } {
  if {[llength $names] == 0} {
    return none
  }
  return "[llength $names], such as [lrange [lsort $names] 0 4]"
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
proc check_lef { lef_file outline_file ports_file } {
  set outline [read_outline $outline_file]
  set inside  [inside_cells $outline]
  set outside [outside_cells $outline]
  set ports   [read_ports $ports_file]
  lassign [bounding_box $outline] box_x1 box_y1 box_x2 box_y2

  # Macro, pins and obstructions as written
  set macro ""
  set size {}
  set pins [dict create]
  set obstructions [dict create]
  set section ""
  set pin ""
  set layer ""
  foreach line [read_lines $lef_file] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO     { set macro [lindex $words 1] }
      SIZE      { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN       { set section pin; set pin [lindex $words 1]; dict set pins $pin {direction {} use {} shapes {}} }
      OBS       { set section obstruction }
      DIRECTION { if {$section eq "pin"} { dict set pins $pin direction [lindex $words 1] } }
      USE       { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
      LAYER     { set layer [lindex $words 1] }
      RECT {
        set rectangle [lrange $words 1 4]
        if {$section eq "pin"} {
          dict with pins $pin { lappend shapes $rectangle }
        } elseif {$section eq "obstruction"} {
          dict lappend obstructions $layer $rectangle
        }
      }
      POLYGON {
        check "lef_shapes" 0 "a polygon in $section $pin, which this check does not read"
      }
      END {
        if {$section eq "pin" && [lindex $words 1] eq $pin} {
          set section ""
        } elseif {$section eq "obstruction" && [llength $words] == 1} {
          set section ""
        }
      }
    }
  }

  # Outline
  check lef_macro [expr {$macro eq $::design}] "macro '$macro'"
  set width  [expr {$box_x2 - $box_x1}]
  set height [expr {$box_y2 - $box_y1}]
  set size_matches [expr {[llength $size] == 2
    && abs([lindex $size 0] - $width) < 0.0005 && abs([lindex $size 1] - $height) < 0.0005}]
  check lef_size $size_matches "SIZE $size, die box $width x $height um"

  # Pins: every port, with its direction and use, inside the L
  set missing {}
  set extra {}
  set wrong {}
  set empty {}
  set outside_pins {}
  dict for {name entry} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
      continue
    }
    lassign $entry direction use loads
    if {[dict get $pins $name direction] ne $direction || [dict get $pins $name use] ne $use} {
      lappend wrong $name
    }
    set shapes [dict get $pins $name shapes]
    if {[llength $shapes] == 0} {
      lappend empty $name
    }
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 < $box_x1 || $y1 < $box_y1 || $x2 > $box_x2 || $y2 > $box_y2
          || [llength [clip_rectangle $shape $outside]] > 0} {
        lappend outside_pins $name
        break
      }
    }
  }
  dict for {name entry} $pins {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  check lef_pins [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[dict size $pins] pins for [dict size $ports] ports, missing [sample $missing], extra [sample $extra]"
  check lef_pin_kinds [expr {[llength $wrong] == 0}] "direction or use differs on [sample $wrong]"
  check lef_pin_shapes [expr {[llength $empty] == 0 && [llength $outside_pins] == 0}] \
    "no shape on [sample $empty], outside the L on [sample $outside_pins]"

  # Obstructions: none in the notch, each routing layer blocked over both arms
  set in_notch {}
  dict for {layer rectangles} $obstructions {
    foreach rectangle $rectangles {
      if {[llength [clip_rectangle $rectangle $outside]] > 0} {
        lappend in_notch "$layer {$rectangle}"
        break
      }
    }
  }
  check lef_notch [expr {[llength $in_notch] == 0}] \
    "[llength $outside] notch part(s) of the box; layers with an obstruction there: [sample $in_notch]"

  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set rectangles [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach cell $inside {
      set covered 0
      foreach rectangle $rectangles {
        set piece [overlap $rectangle $cell]
        if {$piece ne {} && abs([area $piece] - [area $cell]) < 1e-6} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open_layers $layer
        break
      }
    }
  }
  set parts [llength $inside]
  check lef_outline [expr {[llength $open_layers] == 0}] \
    "M1 to M9 blocked over the $parts parts of the L; not blocked on [sample $open_layers]"
}

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
proc check_liberty { lib_file ports_file corner clocks held } {
  set ports [read_ports $ports_file]

  # Groups by nesting: library, cell, bus, pin, timing
  set stack {}
  set library ""
  set cell ""
  set voltage ""
  set pins [dict create]
  set power_pins {}
  set pin ""
  set arc {}
  set unread {}
  foreach line [read_lines $lib_file] {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group name]} {
      lappend stack $group
      switch -- $group {
        library { set library $name }
        cell    { set cell $name }
        pg_pin  { lappend power_pins $name }
        pin     { set pin $name; dict set pins $pin {direction {} clock false arcs {}} }
        timing  { set arc {type {} related {}} }
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing" && $pin ne ""} {
        dict with pins $pin { lappend arcs $arc }
      } elseif {$group eq "pin"} {
        set pin ""
      }
      continue
    }
    if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      lappend unread $line
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> attribute value]} {
      set group [lindex $stack end]
      if {$group eq "library" && $attribute eq "nom_voltage"} {
        set voltage $value
      } elseif {$group eq "pin" && $attribute in {direction clock}} {
        dict set pins $pin $attribute $value
      } elseif {$group eq "timing" && $attribute eq "timing_type"} {
        dict set arc type $value
      } elseif {$group eq "timing" && $attribute eq "related_pin"} {
        dict set arc related $value
      }
    }
  }

  check lib_parse [expr {[llength $unread] == 0 && [llength $stack] == 0}] \
    "[llength $unread] lines with braces not understood, [llength $stack] groups left open"
  check lib_names [expr {$library eq "${::design}_$corner" && $cell eq $::design}] \
    "library $library, cell $cell, nominal $voltage V"
  check lib_supplies [expr {[lsort $power_pins] eq {VDD VSS}}] "supply pins $power_pins"

  # Ports
  set signal_ports {}
  set unread_ports {}
  dict for {name entry} $ports {
    lassign $entry direction use loads
    if {$use eq "SIGNAL"} {
      dict set signal_ports $name [string tolower $direction]
      if {$direction eq "INPUT" && $loads == 0} {
        lappend unread_ports $name
      }
    }
  }
  set missing {}
  set wrong {}
  dict for {name direction} $signal_ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name direction] ne $direction} {
      lappend wrong $name
    }
  }
  set extra [lmap name [dict keys $pins] {expr {[dict exists $signal_ports $name] ? [continue] : $name}}]
  check lib_pins [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $wrong] == 0}] \
    "[dict size $pins] pins for [dict size $signal_ports] signal ports, missing [sample $missing], extra [sample $extra], direction differs on [sample $wrong]"

  # Arcs by kind of port
  set lacking {}
  set held_with_arcs {}
  set counts {clock 0 input 0 output 0 held 0 unread 0}
  dict for {name entry} $pins {
    set types [lmap arc [dict get $entry arcs] {dict get $arc type}]
    set related [lsort -unique [lmap arc [dict get $entry arcs] {dict get $arc related}]]
    set direction [dict get $entry direction]
    if {$name in $clocks} {
      set passed [expr {[dict get $entry clock] eq "true" && "min_pulse_width" in $types}]
      dict incr counts clock
    } elseif {$name in $unread_ports} {
      dict incr counts unread
      continue
    } elseif {$name in $held} {
      if {[llength $types] > 0} {
        lappend held_with_arcs $name
      }
      dict incr counts held
      continue
    } elseif {$direction eq "output"} {
      set passed [expr {[llength [lsearch -all -regexp $types {^(rising|falling)_edge$}]] > 0}]
      dict incr counts output
    } else {
      set passed [expr {[llength [lsearch -all -regexp $types {^setup_}]] > 0
        && [llength [lsearch -all -regexp $types {^hold_}]] > 0}]
      dict incr counts input
    }
    foreach clock $related {
      if {$clock ni $clocks && $clock ne ""} {
        set passed 0
      }
    }
    if {!$passed} {
      lappend lacking $name
    }
  }
  check lib_arcs [expr {[llength $lacking] == 0}] \
    "[dict get $counts clock] clocks with a pulse-width check, [dict get $counts input] inputs with setup and hold, [dict get $counts output] outputs with clock-to-output arcs, [dict get $counts unread] inputs that drive no cell; lacking on [sample $lacking]"
  check lib_held [expr {[llength $held_with_arcs] == 0}] \
    "[dict get $counts held] port(s) held by case analysis ($held), with arcs on [sample $held_with_arcs]"
}

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
switch -- $kind {
  lef     { check_lef {*}[lrange $argv 1 3] }
  liberty { check_liberty {*}[lrange $argv 1 5] }
  default {
    puts stderr "handoff_check: kind '$kind' is neither lef nor liberty"
    exit 1
  }
}

puts "$failures failed"
exit [expr {$failures > 0}]
