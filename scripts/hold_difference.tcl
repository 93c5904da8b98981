# Hold slack of a routed layout for the sign-off comparison

set view     $::env(DIFFERENCE_VIEW)
set work     $::env(DIFFERENCE_WORK)
set signoff  $::env(DIFFERENCE_SIGNOFF)
set platform $::env(FLOW_PLATFORM)
set layout   $::env(FLOW_RESULTS)/$::env(FLOW_FROM).odb
set rules    $platform/rcx_patterns.rules
file mkdir $work
if {$view ni {flow SS TT FF replay_SS replay_TT replay_FF}} {
    error "unknown view $view: give flow, SS, TT, FF or replay_ with a corner"
}
puts "hold-difference $view: [clock format [clock seconds] -format %T] start"

# Name the class of an endpoint pin
# SE covers the test enable of the clock gates as well as that of the flops.
set master_kinds {}
proc endpoint_class {pin} {
    global master_kinds
    if {[sta::Pin_is_top_level_port $pin]} {
        return other
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_kinds $name]} {
        set cell [get_lib_cells -quiet */$name]
        if {[$master isBlock]} {
            dict set master_kinds $name macro
        } elseif {[llength $cell] > 0 && [get_property [lindex $cell 0] is_sequential]} {
            dict set master_kinds $name register
        } else {
            dict set master_kinds $name other
        }
    }
    set kind [dict get $master_kinds $name]
    set port [lindex [split [get_full_name $pin] /] end]
    if {$kind eq "macro"} {
        return macro
    }
    if {$port eq "SE"} {
        return SE
    }
    if {$kind eq "register" && $port in {SI D}} {
        return $port
    }
    return other
}

# Write the hold slack of every timed endpoint at one corner
# One path per endpoint is asked for, so each pin appears once. The rows
# go to a new file that is renamed at the end, to avoid a cut CSV.
proc write_slacks {file stage scene corner} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -scenes $scene]
    if {[llength $ends] == 0} {
        error "$stage $corner: no timed endpoint"
    }
    set worst 1.0
    set seen {}
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        if {[regexp {[,"\n]} $name]} {
            error "$stage $corner: endpoint name $name cannot go into the CSV unquoted"
        }
        if {[dict exists $seen $name]} {
            error "$stage $corner: endpoint $name reported twice"
        }
        dict set seen $name 1
        set slack [$end slack]
        set worst [expr {min($worst, $slack)}]
        puts $file [join [list $stage $corner $name [endpoint_class $pin] [$end check_role] \
            [format %.4f [expr {$slack * 1e12}]]] ,]
    }
    puts [format "hold-difference %s %s: %d endpoints, worst hold slack %.2f ps" \
        $stage $corner [llength $ends] [expr {$worst * 1e12}]]
}

# Write each CSV under a temporary name
proc open_csv {path} {
    set file [open $path.new w]
    puts $file "stage,corner,pin,class,role,slack_ps"
    return $file
}

proc close_csv {file path} {
    close $file
    file rename -force $path.new $path
    puts "hold-difference: wrote $path"
}

# Time the layout as the flow saw it
# The flow's setup reads both corners, the flow SDC with scan_en free, and
# the flow's own extraction for both. The setup propagates the clocks only
# for the stages up to 6_final, so it is told that the tree is built, for
# the spare-cell and ECO stages that follow.
if {$view eq "flow"} {
    set ::clock_tree_built 1
    source $::env(FLOW_DIR)/setup.tcl
    read_spef $::env(FLOW_RESULTS)/$::env(FLOW_FROM).spef
    set csv [open_csv $work/flow.csv]
    write_slacks $csv flow slow SS
    write_slacks $csv flow fast FF
    close_csv $csv $work/flow.csv
    puts "hold-difference $view: [clock format [clock seconds] -format %T] done"
    exit
}

# Read one corner of Liberty
# Each session holds a single corner, so that the port budgets and every
# delay come from that corner alone. The replay reads sign-off's own copies
# of the SEQ files, which differ in the clock gates' arcs. The SRAM views
# are typical only and are read at every corner.
set corner [lindex [split $view _] end]
set replay [string match replay_* $view]
set_thread_count $::env(FLOW_THREADS)
set lib_dir $platform/lib/NLDM
foreach vt {L SL R} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                       OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}VT_${corner}_nldm_220123.lib] {
        set path $lib_dir/asap7sc7p5t_$file
        if {$replay && [string match SEQ_* $file]} {
            set path $signoff/liberty$path
        }
        read_liberty $path
    }
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64} {
    read_liberty $lib_dir/$master.lib
}
read_db $layout
set tech [ord::get_db_tech]
set scene [[lindex [sta::scenes] 0] name]
set ::clock_tree_built 1

# Replay sign-off in the router
# Sign-off reads its parasitics before the constraints, and the port budgets
# take their reference register from the timing at that moment, so the
# replay keeps that order. For hold, shift differs from func only by the
# level of scan_en.
if {$replay} {
    set spef $signoff/parasitics/$corner.spef
    read_spef $spef
    read_sdc $::env(DIFFERENCE_REPLAY_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    report_parasitic_annotation
    set csv [open_csv $work/$view.csv]
    write_slacks $csv replay_func $scene $corner
    set_case_analysis 1 [get_ports scan_en]
    write_slacks $csv replay_shift $scene $corner
    close_csv $csv $work/$view.csv
    puts "hold-difference $view: [clock format [clock seconds] -format %T] done"
    exit
}

# Read the flow SDC
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract as sign-off does
# Sign-off gives every cut layer from V1 to V9 a resistance before it
# extracts. The flow's setRC.tcl sets V1 to V8 alike and leaves V9 at 0.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    puts "hold-difference $view: $layer [format %.1f [$cut getResistance]] ohm before, $ohms ohm for the extraction"
    $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $work/$corner.spef
read_spef $work/$corner.spef
report_parasitic_annotation

# Time with scan_en free, then held as in each mode
set csv [open_csv $work/$corner.csv]
write_slacks $csv corrected $scene $corner
set_case_analysis 0 [get_ports scan_en]
write_slacks $csv corrected_func $scene $corner
set_case_analysis 1 [get_ports scan_en]
write_slacks $csv corrected_shift $scene $corner

# Time on sign-off's parasitics
# This keeps the kit's Liberty and the flow SDC with scan_en held, so that
# only the extraction differs from the step before.
read_spef $signoff/parasitics/$corner.spef
report_parasitic_annotation
write_slacks $csv signoff_rc_shift $scene $corner
set_case_analysis 0 [get_ports scan_en]
write_slacks $csv signoff_rc_func $scene $corner
close_csv $csv $work/$corner.csv
puts "hold-difference $view: [clock format [clock seconds] -format %T] done"
