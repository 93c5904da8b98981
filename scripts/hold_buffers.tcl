# Hold buffers of a routed layout

set corner   $::env(BUFFERS_CORNER)
set mode     $::env(BUFFERS_MODE)
set platform $::env(FLOW_PLATFORM)
set pattern  $::env(BUFFERS_PATTERN)
set work     $::env(BUFFERS_WORK)
set tag      "$corner $mode"
file mkdir $work

set_thread_count $::env(BUFFERS_THREADS)

# Read one corner of Liberty
# Each session holds a single corner, so that no delay of another corner
# enters the slacks. The SRAM views are typical only and are read at every
# corner.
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

# Read the layout
read_db $::env(BUFFERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold-buffers $tag: read $::env(BUFFERS_DB), [llength [$block getInsts]] instances"

# Read the constraints of the mode
# The tree is built, so the port budgets take their reference register
# from the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(BUFFERS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Read the instance names of an earlier stage from its DEF
proc def_components {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set names {}
    set inside 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [string match "COMPONENTS *" $line]
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $file
    if {[dict size $names] == 0} {
        error "no components in $path"
    }
    return $names
}

# Describe each master once
# Kinds: macro, gate (clock gate), register, buffer, logic, other.
set master_kinds {}
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {[dict exists $master_kinds $name]} {
        return [dict get $master_kinds $name]
    }
    set cell [get_lib_cells -quiet */$name]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[llength $cell] == 0} {
        set kind other
    } elseif {[get_property [lindex $cell 0] is_clock_gate]} {
        set kind gate
    } elseif {[get_property [lindex $cell 0] is_sequential]} {
        set kind register
    } elseif {[get_property [lindex $cell 0] is_buffer]} {
        set kind buffer
    } else {
        set kind logic
    }
    dict set master_kinds $name $kind
    return $kind
}

# Name the kind of a timing endpoint pin, or return "" for a pin that is none
# SI and SE are the scan pins of the scan flops and clock gates.
proc endpoint_kind {iterm} {
    if {![$iterm isInputSignal]} {
        return ""
    }
    set master [[$iterm getInst] getMaster]
    set kind [master_kind $master]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "macro"} {
        return [expr {$pin in {clk rclk wclk} ? "" : "MACRO"}]
    }
    if {$kind ni {register gate}} {
        return ""
    }
    if {$pin in {CLK}} {
        return ""
    }
    if {$pin in {SI SE}} {
        return $pin
    }
    return [expr {$kind eq "gate" ? "GATE_$pin" : "D_$pin"}]
}

# Count the buffers of the clock network
proc clock_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[master_kind [$inst getMaster]] ne "buffer"} {
            continue
        }
        set output [$inst findITerm Y]
        set pin [sta::find_pin "[$inst getName]/Y"]
        if {[get_property $pin is_clock] || ([$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
            incr count
        }
    }
    return $count
}

# Identify the hold buffers by name
set identified {}
foreach inst [$block getInsts] {
    if {[regexp -- "^(?:$pattern)\$" [$inst getName]]} {
        dict set identified [$inst getName] $inst
    }
}
puts "hold-buffers $tag: [dict size $identified] instances match ^($pattern)\$"
if {[dict size $identified] == 0} {
    error "no hold buffer found: no instance matches ^($pattern)\$"
}
dict for {name inst} $identified {
    if {[master_kind [$inst getMaster]] ne "buffer"} {
        error "$name matches the pattern but is a [[$inst getMaster] getName], not a buffer"
    }
}

# Cross-check against the buffers that the layout gained since placement
# A buffer counts if it is new since the placed DEF, drives no clock pin and
# is no spare, fill or tap cell. This does not use the name, so it also
# finds the few plain buffers of the setup repair, which are listed apart.
set placed [def_components $::env(BUFFERS_PLACED_DEF)]
set after_tree [def_components $::env(BUFFERS_TREE_DEF)]
set structural {}
set clock_cells [clock_buffers]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_kind $master] ne "buffer"} {
        continue
    }
    if {[dict exists $placed [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "new buffer [$inst getName] has no driven output"
    }
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {[get_property $pin is_clock] || [[$output getNet] getSigType] eq "CLOCK"} {
        continue
    }
    dict set structural [$inst getName] $inst
}
set missing [lmap name [dict keys $identified] {expr {[dict exists $structural $name] ? [continue] : $name}}]
puts "hold-buffers $tag: [dict size $structural] new non-clock buffers since placement, $clock_cells clock buffers"
if {[llength $missing] > 0} {
    error "[llength $missing] named hold buffers are not new non-clock buffers (first [lrange $missing 0 4])"
}
set others [open $work/other_buffers.tsv w]
puts $others [join {name master stage} "\t"]
set outside 0
dict for {name inst} $structural {
    if {![dict exists $identified $name]} {
        set stage [expr {[dict exists $after_tree $name] ? "tree" : "route"}]
        puts $others [join [list $name [[$inst getMaster] getName] $stage] "\t"]
        incr outside
    }
}
close $others
puts "hold-buffers $tag: $outside new non-clock buffers do not match the pattern, see $work/other_buffers.tsv"

# Follow each hold buffer to the endpoints that it feeds
# The walk passes further hold buffers and combinational cells and stops
# at register, clock gate and macro pins and at output ports.
if {$::env(BUFFERS_INVENTORY)} {
    set standard 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
            incr standard
        }
    }
    puts "hold-buffers $tag: standard cells $standard"
    set limit 2000
    set table [open $work/inventory.tsv w]
    puts $table [join {name master area_um2 x_um y_um stage head depth endpoints} "\t"]
    dict for {name inst} $identified {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] x y

        # Find the head of its chain
        set head $inst
        set depth 0
        while {1} {
            set driver ""
            foreach iterm [[[$head findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![dict exists $identified [$driver getName]]} {
                break
            }
            set head $driver
            incr depth
        }

        # Walk the fanout
        set endpoints {}
        set seen [dict create [[[$inst findITerm Y] getNet] getId] 1]
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets] > 0 && [llength $endpoints] < $limit} {
            set next {}
            foreach net $nets {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend endpoints "PORT:[$bterm getName]"
                    }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set kind [endpoint_kind $iterm]
                    if {$kind ne ""} {
                        lappend endpoints "$kind:[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                        continue
                    }
                    set load [$iterm getInst]
                    if {[master_kind [$load getMaster]] ni {buffer logic}} {
                        lappend endpoints "UNKNOWN:[$load getName]/[[$iterm getMTerm] getName]"
                        continue
                    }
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getId]]} {
                            dict set seen [[$out getNet] getId] 1
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set nets $next
        }
        if {[llength $nets] > 0} {
            lappend endpoints "UNKNOWN:more than $limit endpoints"
        }
        if {[llength $endpoints] == 0} {
            lappend endpoints "UNKNOWN:no endpoint"
        }
        set stage [expr {[dict exists $after_tree $name] ? "tree" : "route"}]
        puts $table [join [list $name [$master getName] [format %.5f $area] [format %.3f [expr {double($x) / $dbu}]] \
            [format %.3f [expr {double($y) / $dbu}]] $stage [$head getName] $depth [join [lsort -unique $endpoints] " "]] "\t"]
    }
    close $table
    puts "hold-buffers $tag: wrote $work/inventory.tsv"
}

# Write the hold and setup slack of every endpoint
# Unconstrained endpoints are written as inf. The worst slacks of the
# timer go alongside, so that the summary can see a missed endpoint.
proc write_endpoints {label} {
    global block work tag
    set table [open $work/endpoints_$label.tsv w]
    puts $table [join {pin kind hold_ps setup_ps} "\t"]
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [endpoint_kind $iterm]
            if {$kind eq ""} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timing pin for $name"
            }
            puts $table [join [list $name $kind [slack_of $pin slack_min] [slack_of $pin slack_max]] "\t"]
            incr count
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set port [get_ports [$bterm getName]]
        puts $table [join [list [$bterm getName] PORT [slack_of $port slack_min] [slack_of $port slack_max]] "\t"]
        incr count
    }
    close $table
    puts "hold-buffers $tag: timing $label endpoints $count"
    puts "hold-buffers $tag: timing $label worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts "hold-buffers $tag: timing $label worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
}
proc slack_of {object property} {
    set slack [get_property $object $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return inf
    }
    return [format %.3f $slack]
}

# Time with the hold buffers in place
estimate_parasitics -placement
write_endpoints kept

# Remove exactly the identified buffers
# remove_buffers strips every buffer of the design, the clock tree too,
# when it is given no instance, so the list is checked first. It keeps the
# last hold buffer in front of a dont_touch port buffer. Those are taken
# out by hand, with dont_touch lifted from the port buffer while its pin
# moves.
set names [dict keys $identified]
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
    error "[llength $names] hold buffers identified, but [llength $cells] cells found"
}
set before [llength [$block getInsts]]
remove_buffers $cells
set by_tool [expr {$before - [llength [$block getInsts]]}]
set by_hand 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$input getBTerms]] > 0 && [llength [$output getBTerms]] > 0} {
        error "$name joins two ports and cannot be removed"
    }
    if {[llength [$output getBTerms]] == 0} {
        set keep [$input getName]
        set drop [$output getName]
    } else {
        set keep [$output getName]
        set drop [$input getName]
    }
    set moved {}
    set held {}
    foreach iterm [[$block findNet $drop] getITerms] {
        set load [$iterm getInst]
        if {[$load getName] ne $name} {
            lappend moved "[$load getName]/[[$iterm getMTerm] getName]"
            if {[$load isDoNotTouch]} {
                lappend held $load
                $load setDoNotTouch 0
            }
        }
    }
    delete_instance [get_cells $name]
    foreach pin $moved {
        disconnect_pin $drop $pin
        if {![connect_pin $keep $pin]} {
            error "cannot connect $pin to $keep"
        }
    }
    foreach load $held {
        $load setDoNotTouch 1
    }
    delete_net [get_nets $drop]
    incr by_hand
}
set removed [expr {$before - [llength [$block getInsts]]}]
set left [llength [lmap inst [$block getInsts] {expr {[regexp -- "^(?:$pattern)\$" [$inst getName]] ? 1 : [continue]}}]]
set clock_after [clock_buffers]
puts "hold-buffers $tag: removed $removed of [llength $names] ($by_tool by remove_buffers, $by_hand by hand), $left left"
if {$removed != [llength $names] || $left != 0} {
    error "removed $removed instances, but [llength $names] hold buffers were identified and $left are left"
}
if {$clock_after != $clock_cells} {
    error "the clock network had $clock_cells buffers before the removal and $clock_after after"
}

# Time without them
estimate_parasitics -placement
write_endpoints removed
puts "hold-buffers $tag: done"
