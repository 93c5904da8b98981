# Port timing, flat and in a wrapper

set design $::env(FLOW_DESIGN)
set view   $::env(WRAPPER_VIEW)
set mode   $::env(WRAPPER_MODE)
set out    $::env(WRAPPER_OUT)
set result $::env(WRAPPER_RESULT)
set_thread_count $::env(FLOW_THREADS)

source $::env(FLOW_DIR)/views_libs.tcl
set tag "$corner $mode $view"
set driver [expr {[info exists ::env(WRAPPER_DRIVER)] ? $::env(WRAPPER_DRIVER) : ""}]
set load [expr {[info exists ::env(WRAPPER_LOAD)] ? $::env(WRAPPER_LOAD) : ""}]
if {$driver ne ""} {
    append tag " from $driver"
}
if {$load ne ""} {
    append tag " into $load fF"
}
puts "wrapper-timing: $tag started"

# Replace the driver and load of the constraints
# The driver's output pin is taken from its library, and both settings
# cover the same ports as in the constraints, the clock input included.
proc set_range_point {} {
    global driver load tag
    if {$driver ne ""} {
        set outputs {}
        foreach lib_pin [get_lib_pins -quiet $driver/*] {
            if {[get_property $lib_pin direction] eq "output"} {
                lappend outputs [get_property $lib_pin name]
            }
        }
        if {[llength $outputs] != 1} {
            error "no library cell $driver with exactly one output pin"
        }
        set pin [lindex $outputs 0]
        set_driving_cell -lib_cell $driver -pin $pin [all_inputs]
        puts "wrapper-timing: $tag drives [llength [all_inputs]] inputs from pin $pin"
    }
    if {$load ne ""} {
        if {![string is double -strict $load] || $load < 0} {
            error "WRAPPER_LOAD must be a capacitance in fF, not '$load'"
        }
        set_load $load [all_outputs]
        puts "wrapper-timing: $tag loads [llength [all_outputs]] outputs"
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef

if {$view eq "flat"} {
    # Read the routed layout
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_def $::env(WRAPPER_DEF)
    read_spef $::env(WRAPPER_SPEF)

    # Read the mode on the routed tree
    set ::clock_tree_built 1
    read_sdc $::env(WRAPPER_SDC_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
    set_range_point
} else {
    read_lef $::env(WRAPPER_LEF)
    read_liberty $::env(WRAPPER_LIB)

    # Collect the model's ports, with buses by their widest bit
    set ports {}
    foreach pin [get_lib_pins $design/*] {
        set name [get_property $pin name]
        set direction [get_property $pin direction]
        set msb -1
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
            set msb $bit
        }
        if {[dict exists $ports $name]} {
            set msb [expr {max($msb, [lindex [dict get $ports $name] 1])}]
        }
        dict set ports $name [list $direction $msb]
    }

    # Write the wrapper
    # It is written under a temporary name and renamed, because sessions of
    # other corners and modes may write the same file at once.
    set wrapper $out/${design}_wrapper.v
    set file [open $wrapper.[pid] w]
    puts $file "module ${design}_wrapper ("
    puts $file "    [join [dict keys $ports] ",\n    "]\n);"
    dict for {name port} $ports {
        lassign $port direction msb
        set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
        puts $file "  $direction $range$name;"
    }
    puts $file "\n  $design u_block ("
    puts $file "    [join [lmap name [dict keys $ports] {string cat ".$name" "($name)"}] ",\n    "]\n  );"
    puts $file "endmodule"
    close $file
    file rename -force $wrapper.[pid] $wrapper
    puts "wrapper-timing: $tag wrote $wrapper with [dict size $ports] ports"

    read_verilog $wrapper
    link_design ${design}_wrapper

    # Read the mode with an ideal clock at the wrapper port
    read_sdc $::env(WRAPPER_SDC_DIR)/$mode.sdc
    set_range_point

    # Read the insertion delay of the block from its model
    set file [open $::env(WRAPPER_LIB)]
    set text [read $file]
    close $file
    foreach extreme {min max} {
        set pattern "timing_type : ${extreme}_clock_tree_path;\\s*cell_rise\[^\"\]*\"(\[0-9.\]+)"
        if {![regexp $pattern $text -> tree($extreme)]} {
            error "no $extreme clock tree path in $::env(WRAPPER_LIB)"
        }
    }
    set mean [expr {($tree(min) + $tree(max)) / 2}]

    # Clock the outside at the mean insertion delay
    # The port budgets count from the mean arrival at the registers, which
    # the flat layout takes early for setup and late for hold. Some timers
    # already move the model's clock by its tree path, so the clock pin gets
    # the rest as latency.
    set variation $::env(WRAPPER_CLOCK_VARIATION)
    foreach {delay outside} [list max [expr {(1 - $variation) * $mean}] min [expr {(1 + $variation) * $mean}]] {
        with_output_to_variable report {
            report_checks -path_delay $delay -to [all_outputs] -format full_clock_expanded -digits 3
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report -> network]} {
            error "no clock network delay on the $delay path to the outputs"
        }
        set_clock_latency -$delay [expr {-$outside - $network}] [get_pins u_block/clk]
        puts [format "wrapper-timing: %s %s clock tree path %.2f ps, outside clocked at %.2f ps" \
                  $tag $delay $tree($delay) $outside]
    }
}

# Find the worst path of each port and check
proc worst_path {delay args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set rows {}
set worst [dict create]
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        set selection [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
        foreach {check delay} {setup max hold min} {
            set path [worst_path $delay {*}$selection]
            if {$path eq ""} {
                lappend rows [join [list $name $direction $check none - -] "\t"]
                continue
            }
            lappend rows [join [list $name $direction $check {*}$path] "\t"]
            set key "$direction $check"
            if {![dict exists $worst $key] || [lindex $path 0] < [lindex [dict get $worst $key] 0]} {
                dict set worst $key $path
            }
        }
    }
}
if {[dict size $worst] == 0} {
    error "no port path in $tag"
}

# Report the worst port of each check
set failed 0
dict for {key path} $worst {
    lassign $path slack start end
    puts [format "wrapper-timing: %s %-6s %-5s %9.2f ps  %s -> %s" $tag {*}$key $slack $start $end]
}
foreach row $rows {
    set slack [lindex [split $row "\t"] 3]
    if {$slack ne "none" && $slack < 0} {
        incr failed
    }
}
if {$failed > 0} {
    puts "wrapper-timing: $tag FAIL, $failed port checks with negative slack"
    exit 1
}

# Keep the port slacks
# The file is written only on a pass, so that make runs a failed case again.
set file [open $result.[pid] w]
puts $file [join $rows "\n"]
close $file
file rename -force $result.[pid] $result
puts "wrapper-timing: $tag PASS, [llength $rows] port checks in $result"
