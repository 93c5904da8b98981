# Port timing, flat and in a wrapper

set design $::env(FLOW_DESIGN)
set view   $::env(WRAPPER_VIEW)
set mode   $::env(WRAPPER_MODE)
set out    $::env(WRAPPER_OUT)
set_thread_count $::env(FLOW_THREADS)

source $::env(FLOW_DIR)/views_libs.tcl
set tag "$corner $mode $view"
puts "wrapper-timing: $tag started"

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

# Find the worst port paths
proc worst_path {delay args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "no $delay path among the port paths"
    }
    return $worst
}

set results {}
foreach {path check delay selection} [list \
        input  setup max [list -from [all_inputs -no_clocks]] \
        input  hold  min [list -from [all_inputs -no_clocks]] \
        output setup max [list -to [all_outputs]] \
        output hold  min [list -to [all_outputs]]] {
    lassign [worst_path $delay {*}$selection] slack start end
    lappend results [list $path $check $slack $start $end]
    puts [format "wrapper-timing: %s %-6s %-5s %9.2f ps  %s -> %s" $tag $path $check $slack $start $end]
}

# Keep the slacks
set file [open $out/${view}_${corner}_$mode.txt w]
foreach result $results {
    puts $file $result
}
close $file

# Count the misses
set failed 0
foreach result $results {
    if {[lindex $result 2] < 0} {
        incr failed
    }
}

# Compare with the flat layout
if {$view ne "flat"} {
    set file [open $out/flat_${corner}_$mode.txt]
    set flat [split [string trim [read $file]] "\n"]
    close $file
    set rows {}
    foreach result $results reference $flat {
        lassign $result path check slack
        set flat_slack [lindex $reference 2]
        lappend rows [format "%-3s %-6s %-7s %-6s %9.2f %9.2f %9.2f" $corner $mode $path $check \
                          $flat_slack $slack [expr {$slack - $flat_slack}]]
    }
    set file [open $out/compare_${corner}_$mode.txt w]
    puts $file [join $rows "\n"]
    close $file
}
if {$failed > 0} {
    puts "wrapper-timing: $tag FAIL, $failed port checks with negative slack"
    exit 1
}
puts "wrapper-timing: $tag PASS"
