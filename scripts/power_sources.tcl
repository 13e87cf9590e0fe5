# ---------------------------------------------------------------------------
# power_sources.tcl: bump feed points on the M9 straps
# ---------------------------------------------------------------------------
# Run by tclsh: tclsh scripts/power_sources.tcl DEF > sources.toml
# The package bumps stand on a 50 um grid for each rail, in rows 50 um apart;
# within a row VDD and VSS bumps alternate 25 um apart. The rows start 10.5 um
# above the south edge, so the 71 um south-east arm holds two of them, each
# 10.5 um from an edge of the arm. A bump's 16 um pad
# lands on every M9 strap of its rail that runs under it, so it feeds each
# such strap over the pad's height, as points 1.6 um apart (the sign-off
# takes each point as a square of the strap's width). A bump whose pad
# leaves the L, or whose center lies on no strap of its rail, feeds nothing. The
# output is the [power] sources table of the sign-off configuration.

set def_file [lindex $argv 0]
set bump_pitch 50.0
set row_offset 10.5
set rail_offset {VDD 12.5 VSS 37.5}
set pad_size 16.0
set point_step 1.6
set strap_layer M9

set channel [open $def_file r]
set lines [split [read $channel] "\n"]
close $channel

# ---------------------------------------------------------------------------
# Units, die and M9 straps of the supply nets
# ---------------------------------------------------------------------------
set units 0
set die_x 0.0
set die_y 0.0
set net ""
set in_special 0
set straps [dict create VDD {} VSS {}]

foreach line $lines {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
        continue
    }
    if {[regexp {^DIEAREA (.*);} $line -> points]} {
        foreach {x y} [regsub -all {[()]} $points ""] {
            set die_x [expr {max($die_x, $x)}]
            set die_y [expr {max($die_y, $y)}]
        }
        continue
    }
    if {[regexp {^SPECIALNETS} $line]} {
        set in_special 1
        continue
    }
    if {[regexp {^END SPECIALNETS} $line]} {
        set in_special 0
        continue
    }
    if {!$in_special} {
        continue
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        continue
    }
    if {![dict exists $straps $net]} {
        continue
    }

    # A vertical M9 stripe: one x, two y
    if {[regexp "(?:ROUTED|NEW) $strap_layer (\[0-9\]+) \\+ SHAPE STRIPE \\( (\[0-9\]+) (\[0-9\]+) \\) \\( (\[0-9\]+) (\[0-9\]+) \\)" \
            $line -> width x1 y1 x2 y2]} {
        if {$x1 != $x2} {
            puts stderr "power_sources: M9 stripe of $net is not vertical: $line"
            exit 1
        }
        dict lappend straps $net [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } elseif {[regexp " $strap_layer " $line]} {
        puts stderr "power_sources: unparsed M9 line of $net: $line"
        exit 1
    }
}

if {$units == 0 || $die_x == 0.0} {
    puts stderr "power_sources: no UNITS or DIEAREA in $def_file"
    exit 1
}

# ---------------------------------------------------------------------------
# Bumps and the straps under their pads
# ---------------------------------------------------------------------------
set die_x_um [expr {$die_x / double($units)}]
set die_y_um [expr {$die_y / double($units)}]
set half_pad [expr {$pad_size / 2.0}]
set steps    [expr {int(round($pad_size / $point_step))}]

foreach rail {VDD VSS} {
    set rail_straps [dict get $straps $rail]
    if {[llength $rail_straps] < 2} {
        puts stderr "power_sources: fewer than two M9 straps on $rail"
        exit 1
    }

    set points {}
    set bumps 0
    for {set y $row_offset} {$y < $die_y_um} {set y [expr {$y + $bump_pitch}]} {
        for {set x [dict get $rail_offset $rail]} {$x < $die_x_um} {set x [expr {$x + $bump_pitch}]} {
            set landed 0

            # The whole pad stands on the L: inside the die, clear of the notch
            set pad_west  [expr {$x - $half_pad}]
            set pad_east  [expr {$x + $half_pad}]
            set pad_south [expr {$y - $half_pad}]
            set pad_north [expr {$y + $half_pad}]
            if {$pad_west < 0.0 || $pad_south < 0.0 || $pad_east > $die_x_um || $pad_north > $die_y_um} {
                continue
            }
            if {$pad_east > $die_x_um / 2.0 && $pad_north > $die_y_um / 2.0} {
                continue
            }

            # Straps whose width lies inside the pad, points inside the strap
            foreach strap $rail_straps {
                lassign $strap strap_x low high
                set strap_x_um [expr {$strap_x / double($units)}]
                if {abs($strap_x_um - $x) > $half_pad - $point_step / 2.0} {
                    continue
                }
                if {$y * $units < $low || $y * $units > $high} {
                    continue
                }
                for {set step 0} {$step < $steps} {incr step} {
                    set point_y [expr {$y - $half_pad + ($step + 0.5) * $point_step}]
                    set point_low  [expr {($point_y - $point_step / 2.0) * $units}]
                    set point_high [expr {($point_y + $point_step / 2.0) * $units}]
                    if {$point_low >= $low && $point_high <= $high} {
                        lappend points [format {["%s", %.2f, %.1f]} $strap_layer $strap_x_um $point_y]
                        set landed 1
                    }
                }
            }
            incr bumps $landed
        }
    }
    if {$bumps == 0} {
        puts stderr "power_sources: no bump of $rail lands on a strap"
        exit 1
    }
    dict set sources $rail $points
    dict set bump_count $rail $bumps
}

puts "# Generated by scripts/power_sources.tcl from the final DEF: bumps on a"
puts "# [format %.0f $bump_pitch] um grid per rail with [format %.0f $pad_size] um pads, VDD [dict get $bump_count VDD] bumps, VSS [dict get $bump_count VSS]."
foreach rail {VDD VSS} {
    puts "sources.$rail = \["
    foreach {first second third fourth} [dict get $sources $rail] {
        puts "    [join [lsearch -all -inline -not [list $first $second $third $fourth] {}] {, }],"
    }
    puts "\]"
}
