# Libraries and design setup

set design    $::env(FLOW_DESIGN)
set platform  $::env(FLOW_PLATFORM)
set results   $::env(FLOW_RESULTS)
set reports   $::env(FLOW_REPORTS)
file mkdir $results $reports

set_thread_count $::env(FLOW_THREADS)

# Liberty by corner
# LVT carries the logic, SLVT is there for timing repair and RVT only for
# the clock gates, which synthesis takes from RVT.
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L SL R} {
        foreach file [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# Load the netlist or the previous stage
if {$::env(FLOW_FROM) eq ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
} else {
    read_db $results/$::env(FLOW_FROM).odb
}

# Stop on constraints that match nothing
# While the SDC is read, each pattern of a plain get_* command must find an
# object. The wrappers are removed again afterwards.
set strict_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $strict_commands {
    rename $command flow_loose_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {[lsearch -regexp $args {^-(of_objects|quiet)$}] >= 0 || [llength $args] == 0} {
            return [flow_loose_COMMAND {*}$args]
        }
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {[llength [flow_loose_COMMAND {*}$options $pattern]] == 0} {
                error "constraint matches nothing: COMMAND $pattern"
            }
        }
        return [flow_loose_COMMAND {*}$args]
    }]
}

# Read constraints
# Stages after the clock tree set clock_tree_built before the SDC is read,
# so that the file switches to propagated clocks.
if {$::env(FLOW_FROM) in {4_cts 5_route 6_final}} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
foreach command $strict_commands {
    rename $command ""
    rename flow_loose_$command $command
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# Set wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Give M8 and M9 resistance
# The platform leaves them at zero, which stops the flow's own drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Restrict repair cells
# Weak xp and x1p cells, flops that have no scan twin, clock gates and RVT
# stay out of repair.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_R}

# Check that every cell is on both supplies
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins unconnected"
    }
}
