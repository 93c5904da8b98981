# Clock tree report

set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set platform $::env(FLOW_PLATFORM)
set worst    [expr {[info exists ::env(CLOCK_WORST)] ? $::env(CLOCK_WORST) : 10}]
set tag      "$corner $mode"

# Read one corner of Liberty
# The SRAM views are typical only and are read at every corner.
set lib_dir $platform/lib/NLDM
foreach vt {L SL R} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Read the routed layout and its parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Record clock-path transition limits while the SDC is read
set sdc_limit ""
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
        if {$::sdc_limit eq "" || $value < $::sdc_limit} {
            set ::sdc_limit $value
        }
    }
    return [clock_report_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_DIR)/$mode.sdc
rename set_max_transition ""
rename clock_report_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Lift the shift case on scan_en
# The timer passes no rising edge through a clock gate whose SE is held
# at 1, which leaves the lanes' registers unclocked in shift. The clock arcs
# of the gates do not depend on SE, so the tree is measured without the case.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Pick the limit
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
    set limit $::env(CLOCK_SLEW_LIMIT)
    set limit_source "CLOCK_SLEW_LIMIT"
} elseif {$sdc_limit ne ""} {
    set limit $sdc_limit
    set limit_source "set_max_transition -clock_path"
} else {
    set limit ""
    set limit_source "none"
}

# Collect the pins of every clock net
set tree_pins {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "$tag: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend tree_pins $pin
    }
}
if {[llength $tree_pins] == 0} {
    error "$tag: no clock network found"
}

# Measure slew and arrival at each pin
set slews {}
set sinks {}
set unclocked {}
set counts {register 0 sram 0 gate 0 buffer 0 other 0}
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set slew [get_property $pin slew_max]
    lappend slews [list $slew $name $cell]

    if {[string match ICG* $cell]} {
        set kind gate
    } elseif {[lsearch -exact $macro_masters $cell] >= 0} {
        set kind sram
    } elseif {[get_property $pin is_register_clock]} {
        set kind register
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set kind buffer
    } else {
        set kind other
    }
    dict incr counts $kind

    # Take arrivals at register and SRAM clock pins only
    if {$kind ni {register sram} || [get_property $pin direction] ne "input"} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
        lappend unclocked $name
        continue
    }
    lappend sinks [list $early $late $name $kind]
}
if {[llength $sinks] == 0} {
    error "$tag: no clocked register or SRAM clock pin"
}

# Report the worst slews
set slews [lsort -real -decreasing -index 0 $slews]
puts "\n$tag: worst clock slews (ps)"
foreach entry [lrange $slews 0 [expr {$worst - 1}]] {
    lassign $entry slew name cell
    puts [format "  %8.2f  %-24s %s" $slew $cell $name]
}

# Report the latest and earliest sinks
set by_late [lsort -real -decreasing -index 1 $sinks]
set by_early [lsort -real -increasing -index 0 $sinks]
puts "\n$tag: latest clock arrivals (ps)"
foreach entry [lrange $by_late 0 [expr {$worst - 1}]] {
    lassign $entry early late name kind
    puts [format "  %8.2f  %-8s %s" $late $kind $name]
}
puts "\n$tag: earliest clock arrivals (ps)"
foreach entry [lrange $by_early 0 [expr {$worst - 1}]] {
    lassign $entry early late name kind
    puts [format "  %8.2f  %-8s %s" $early $kind $name]
}

# Insertion delay by sink type
set insertion {}
foreach entry $sinks {
    lassign $entry early late name kind
    foreach group [list $kind all] {
        if {![dict exists $insertion $group]} {
            dict set insertion $group [list $early $late]
        }
        lassign [dict get $insertion $group] low high
        dict set insertion $group [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
}
puts "\n$tag: insertion delay (ps)"
dict for {group range} $insertion {
    lassign $range low high
    puts [format "  %-8s min %8.2f  max %8.2f  spread %7.2f" $group $low $high [expr {$high - $low}]]
}
if {[llength $unclocked] > 0} {
    puts "\n$tag: [llength $unclocked] register or SRAM clock pins get no clock edge, such as [lindex $unclocked 0]"
}

# Mean arrival at the registers and at the port registers
# Each register counts midway between its early and late arrival, as the
# port budgets do. A port register is one that a data input reaches, or
# one that reaches a data output, without another register between; the
# clock, reset and scan ports are left out, since scan_en reaches every flop.
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|rst_n|scan_.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                  [get_fanin -to $data_outputs -startpoints_only -flat -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}
set register_sum 0.0
set register_count 0
set port_sum 0.0
set port_count 0
foreach entry $sinks {
    lassign $entry early late name kind
    if {$kind ne "register"} {
        continue
    }
    set middle [expr {($early + $late) / 2.0}]
    set register_sum [expr {$register_sum + $middle}]
    incr register_count
    if {[dict exists $port_registers [file dirname $name]]} {
        set port_sum [expr {$port_sum + $middle}]
        incr port_count
    }
}
if {$register_count == 0 || $port_count == 0} {
    error "$tag: $register_count registers and $port_count port registers have a clock arrival"
}
puts [format "\nclock-mean %s %-5s registers %d mean %.2f ps port registers %d mean %.2f ps" $corner $mode \
    $register_count [expr {$register_sum / $register_count}] $port_count [expr {$port_sum / $port_count}]]

# Skew between related registers as the timer sees it
puts ""
report_clock_skew -setup
report_clock_skew -hold
set setup_skew [sta::worst_clock_skew -setup]
set hold_skew [sta::worst_clock_skew -hold]

# Check the limit
set over {}
if {$limit ne ""} {
    foreach entry $slews {
        if {[lindex $entry 0] > $limit} {
            lappend over $entry
        }
    }
    puts "\n$tag: [llength $over] clock pins over the limit of $limit ps ($limit_source)"
    foreach entry [lrange $over 0 [expr {$worst - 1}]] {
        lassign $entry slew name cell
        puts [format "  %8.2f  %-24s %s" $slew $cell $name]
    }
} else {
    puts "\n$tag: the constraints set no clock-path transition limit, so slews are reported only"
}

# Summary line
lassign [dict get $insertion all] low high
set worst_slew [lindex $slews 0]
set verdict [expr {[llength $over] == 0 && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts [format "clock-report %s %-5s pins %d (registers %d, sram %d, gates %d, buffers %d, other %d) unclocked %d\
insertion %.1f..%.1f ps skew %.1f ps (setup %.1f, hold %.1f) worst slew %.1f ps limit %s %s" \
    $corner $mode [llength $tree_pins] [dict get $counts register] [dict get $counts sram] [dict get $counts gate] \
    [dict get $counts buffer] [dict get $counts other] [llength $unclocked] $low $high [expr {$high - $low}] \
    $setup_skew $hold_skew [lindex $worst_slew 0] [expr {$limit eq "" ? "none" : $limit}] $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
