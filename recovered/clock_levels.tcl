# Clock tree levels

# A cell of the tree: a buffer or inverter on a clock net, or a clock gate
proc clock_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc clock_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Count the tree's cells by level from the clock port
# Level 1 drives from the port; a cell is one level below the cell that
# drives its input. Slews are the worst over corners at each cell's output.
proc report_clock_levels {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm clk] getNet]
    set level 0
    set front [list $net]
    set seen {}
    puts "clock level: cells by master, loads per cell (mean, max), worst output slew (ps)"
    while {[llength $front] > 0} {
        incr level
        set next {}
        set masters {}
        set loads {}
        set slew 0.0
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]] || ![clock_cell $inst]} {
                    continue
                }
                dict set seen [$inst getName] 1
                dict incr masters [[$inst getMaster] getName]
                set output [clock_output $inst]
                set out_net [$output getNet]
                if {$out_net eq "NULL"} {
                    continue
                }
                set count 0
                foreach load [$out_net getITerms] {
                    if {[$load isInputSignal]} {
                        incr count
                    }
                }
                lappend loads $count
                set slew [expr {max($slew, [get_property [pin_of $output] slew_max])}]
                lappend next $out_net
            }
        }
        if {[llength $loads] == 0} {
            break
        }
        set total [tcl::mathop::+ {*}$loads]
        puts [format "clock level %2d: %s; loads %.1f mean, %d max; slew %.1f" $level \
            [join [lmap {master count} $masters {format "%d %s" $count $master}] ", "] \
            [expr {double($total) / [llength $loads]}] [tcl::mathfunc::max {*}$loads] $slew]
        set front $next
    }
}
