# ---------------------------------------------------------------------------
# size_table.tcl: cells and flops by unit over the factor trials
# ---------------------------------------------------------------------------
# Run by tclsh: tclsh scripts/size_table.tcl TRIAL_DIR FACTOR..
# Reads TRIAL_DIR/kK/reports/units.tsv of each trial and prints one table of
# cells and one of flops, a row a unit and a column a factor count.

set trial_dir [lindex $argv 0]
set factors   [lrange $argv 1 end]

# Unit rows of each trial
set units {}
foreach k $factors {
    set channel [open $trial_dir/k$k/reports/units.tsv r]
    gets $channel header
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] unit cells flops gates macros area
        if {$unit ni $units} {
            lappend units $unit
        }
        set count($unit,$k,cells) $cells
        set count($unit,$k,flops) $flops
        incr total($k,cells) $cells
        incr total($k,flops) $flops
    }
    close $channel
}

# Tables
foreach field {cells flops} {
    puts "[string totitle $field] by unit and factor count K, synthesis at SS"
    puts ""
    set line [format %-24s unit]
    foreach k $factors {
        append line [format %10s "K = $k"]
    }
    puts $line
    foreach unit [lsort $units] {
        set line [format %-24s $unit]
        foreach k $factors {
            if {[info exists count($unit,$k,$field)]} {
                append line [format %10s $count($unit,$k,$field)]
            } else {
                append line [format %10s -]
            }
        }
        puts $line
    }
    set line [format %-24s total]
    foreach k $factors {
        append line [format %10s $total($k,$field)]
    }
    puts $line
    puts ""
}
