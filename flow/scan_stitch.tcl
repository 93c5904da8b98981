# Scan chain stitching

set chains $::env(SCAN_CHAINS)

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set clock [[$inst findITerm CLK] getNet]
    set clock_id [expr {$clock eq "NULL" ? 0 : [$clock getId]}]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock_id]
}
set count [llength $flops]
if {$count < $chains} {
    error "only $count scan flops for $chains chains"
}

# Order the chain ports west to east
proc port_x {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "port $name is missing"
    }
    set box [$term getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chain_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend chain_order [list $chain [port_x "scan_in\[$chain\]"]]
}
set chain_order [lsort -integer -index 1 $chain_order]

# Order part of a band by clock net
# Flops on one clock gate stay together, so that neighbours in a chain
# share a branch of the tree and the shift paths need few hold buffers.
# Groups follow each other by their mean height, in the given direction.
proc order_by_clock {members direction} {
    set groups {}
    foreach member $members {
        dict lappend groups [lindex $member 3] $member
    }
    set keyed {}
    dict for {clock group} $groups {
        set sum 0
        foreach member $group {
            incr sum [lindex $member 2]
        }
        lappend keyed [list [expr {$sum / [llength $group]}] [lsort -integer $direction -index 2 $group]]
    }
    set ordered {}
    foreach entry [lsort -integer $direction -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }
    return $ordered
}

# Cut the flops into bands of equal count, west to east
# Each band runs north up its west half and back south down its east
# half, so that a chain starts and ends near its ports on the south edge.
set flops [lsort -integer -index 1 $flops]
set start 0
set lengths {}
for {set band 0} {$band < $chains} {incr band} {
    set end [expr {($band + 1) * $count / $chains}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set half [expr {[llength $members] / 2}]
    set up   [order_by_clock [lrange $members 0 [expr {$half - 1}]] -increasing]
    set down [order_by_clock [lrange $members $half end] -decreasing]
    set chain [lindex $chain_order $band 0]

    # Drive the first scan input from the chain port
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }

    # Link each flop to the next
    set previous ""
    foreach item [concat $up $down] {
        set inst [lindex $item 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        if {$previous ne ""} {
            set qn [$previous findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_link_[$previous getId]"]
                $qn connect $net
            }
        }
        $si connect $net
        set previous $inst
    }

    # Take the output port off its tie and drive it from the last flop
    # A buffer keeps the port load off the last flop, and the old driver
    # is removed once nothing else reads its net.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set readers 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr readers
                }
            }
            if {$readers == 0} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buf_$chain"]
    set qn [$previous findITerm QN]
    if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_link_[$previous getId]"]
    }
    [$buffer findITerm A] connect [$qn getNet]
    [$buffer findITerm Y] connect $out_net
    set box [$previous getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED

    lappend lengths [llength $members]
    set start $end
}

# Report the chains
puts "scan stitch: $count flops in $chains chains, lengths [lsort -integer -unique $lengths]"
