# SRAM clocks of a routed layout at one corner

set corner   $::env(SRAM_REPORT_CORNER)
set layout   $::env(SRAM_REPORT_LAYOUT)
set spef     $::env(SRAM_REPORT_SPEF)
set table    $::env(SRAM_REPORT_TABLE)
set platform $::env(FLOW_PLATFORM)
if {$corner ni {SS TT FF}} {
    error "unknown corner $corner: give SS, TT or FF"
}
foreach path [list $layout $spef $::env(SRAM_REPORT_SDC)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
puts "sram-report $corner: [clock format [clock seconds] -format %T] start on $layout"
set_thread_count $::env(SRAM_REPORT_THREADS)

# Read one corner of Liberty
# The kit's views are read in the flavours and order of the flow's setup.
# The SRAM views are typical only and are read at every corner.
set lib_dir $platform/lib/NLDM
foreach vt {L SL R} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $lib_dir/$master.lib
}
read_db $layout
set block [ord::get_db_block]

# Read sign-off's parasitics ahead of the constraints
# Sign-off does the same, and the port budgets take their reference
# register from the clock arrivals at the moment the SDC is read.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(SRAM_REPORT_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Give a slack in ps, or inf where no path is timed
proc slack_of {pin property} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return inf
    }
    return [format %.3f $slack]
}

# Describe each Liberty cell once
# Kinds: gate (clock gate), register, other.
set cell_kinds {}
proc cell_kind {inst} {
    global cell_kinds
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return other
    }
    set name [get_name $cell]
    if {![dict exists $cell_kinds $name]} {
        if {[get_property $cell is_clock_gate]} {
            dict set cell_kinds $name gate
        } elseif {[get_property $cell is_sequential]} {
            dict set cell_kinds $name register
        } else {
            dict set cell_kinds $name other
        }
    }
    return [dict get $cell_kinds $name]
}

# Find the clock pin of a register instance
proc register_clock {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "register [get_full_name $inst] has no clock pin"
}

proc write_row {file kind macro pin late early setup hold} {
    puts $file [join [list $kind $macro $pin $late $early $setup $hold] "\t"]
}

proc write_clock {file kind macro pin} {
    write_row $file $kind $macro [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]] \
        [format %.3f [get_property $pin arrival_min_rise]] - -
}

# Write the SRAMs' pins and port registers
# The launching registers are the register clock pins found walking back
# from the SRAM's inputs along the timer's arcs, the capturing registers
# those of the ends reached walking forward from its outputs. Clock gates,
# ports and tied pins met on the way are counted apart.
set file [open $table.new w]
puts $file [join {kind macro pin late_ps early_ps setup_ps hold_ps} "\t"]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    set clocks {}
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend clocks $pin
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    if {[llength $clocks] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
        error "$name has [llength $clocks] clock, [llength $inputs] input and [llength $outputs] output pins connected"
    }
    set macro [get_full_name [get_cells $name]]
    foreach pin $clocks {
        write_clock $file clock $macro $pin
    }
    foreach pin $inputs {
        write_row $file input $macro [get_full_name $pin] - - [slack_of $pin slack_max] [slack_of $pin slack_min]
    }
    foreach pin $outputs {
        write_row $file output $macro [get_full_name $pin] - - [slack_of $pin slack_max] [slack_of $pin slack_min]
    }

    # Walk back from the inputs
    set counts {launch 0 capture 0 gate 0 port 0 other 0}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_port]} {
            dict incr counts port
        } elseif {![get_property $pin is_register_clock]} {
            dict incr counts other
        } elseif {[cell_kind [get_property $pin instance]] eq "register"} {
            write_clock $file launch $macro $pin
            dict incr counts launch
        } else {
            dict incr counts gate
        }
    }

    # Walk forward from the outputs
    set seen {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $pin is_port]} {
            dict incr counts port
            continue
        }
        set load [get_property $pin instance]
        set kind [cell_kind $load]
        if {$kind eq "gate"} {
            dict incr counts gate
        } elseif {$kind ne "register"} {
            dict incr counts other
        } elseif {![dict exists $seen [get_full_name $load]]} {
            dict set seen [get_full_name $load] 1
            write_clock $file capture $macro [register_clock $load]
            dict incr counts capture
        }
    }
    puts "sram-report $corner: $macro [[$inst getMaster] getName], [llength $inputs] inputs, [llength $outputs] outputs,\
        [dict get $counts launch] launching and [dict get $counts capture] capturing registers,\
        [dict get $counts gate] clock gates, [dict get $counts port] ports, [dict get $counts other] others"
}
if {$macros == 0} {
    error "no SRAM in $layout"
}

# Close with the worst slacks of the whole layout
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
write_row $file worst - - - - [format %.3f $worst_setup] [format %.3f $worst_hold]
close $file
file rename -force $table.new $table
puts [format "sram-report %s: %d SRAMs, worst setup %.2f ps, worst hold %.2f ps" $corner $macros $worst_setup $worst_hold]
puts "sram-report $corner: wrote $table"
puts "sram-report $corner: [clock format [clock seconds] -format %T] done"
