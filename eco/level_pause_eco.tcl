# Level-bus pause change of spare cells

# Build the new beat load in one lane
# The fixed RTL holds a TU's first beat also while the TU's last word is in
# the first tag stage:
#   last_in_flight = tag_valid_q[0] & tag_out_q[0] & tag_last_q[0]
#   beat_hold      = head_first & !beat_sub_q & count != 5
#                    & ((out_active_q & out_half_q == head_half) | last_in_flight)
# so that the new beat load is the old one with one more hold term:
#   load = old_load & !(head_first & last_in_flight & !beat_sub_q & count != 5)
#
# Eight spare cells of one group build it from the registers' inverted
# outputs (the scan flops have only QN) and the old load:
#   flight_n = NOR2(tag_valid_n, tag_out_n)              tag_valid & tag_out
#   head_n   = NOR2(tag_last_n, head_first_n)            tag_last & head_first
#   keep_n   = NAND2(flight_n, head_n)                   !(head_first & last_in_flight)
#   c05      = NOR2(count0_n, count2_n)                  count[0] & count[2]
#   sub      = INV(beat_sub_n)                           beat_sub_q
#   pass     = AO21(c05, count1_n, sub)                  count == 5 | beat_sub_q
#   load     = OA21(keep_n, pass, old_load)              the new beat load
#   load_n   = INV(load)
# Every load of the old beat load moves to the new one, and every load of
# its inverse, but the inverter that makes the old load, to the new inverse.
# Where the old inverse feeds only that inverter, the last inverter is left
# out and stays a spare.
# scripts/eco_level_pause.py finds the nets in each lane's routed netlist
# and writes one eco_lane call per lane.
proc eco_lane {lane tie_name cells nets} {
    set block [ord::get_db_block]
    foreach {key name} $nets {
        set net($key) [eco_net $name]
    }

    # Loads of the old beat load and of its inverse, taken before any change
    set old_loads [eco_input_loads $net(beat_load)]
    set inverter [eco_driver $net(beat_load)]
    set old_loads_n {}
    foreach iterm [eco_input_loads $net(beat_load_n)] {
        if {[[$iterm getInst] getName] ne [$inverter getName]} {
            lappend old_loads_n $iterm
        }
    }
    if {[llength $old_loads] == 0} {
        error "eco: lane $lane: the old beat load has no loads to move"
    }

    # Where the old inverse feeds nothing but the inverter, the new inverse
    # is not needed and its spare stays in the group
    if {[llength $old_loads_n] == 0} {
        set cells [dict remove $cells inv_load]
    }

    # Spare cells in use leave their group's tie net
    # Spares and tie nets are held dont_touch; the change takes that off
    # while it connects them and puts it back afterwards.
    set tie [eco_net $tie_name]
    $tie setDoNotTouch 0
    foreach {role name} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: lane $lane: no spare cell $name"
        }
        set cell($role) $inst
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {[[$iterm getNet] getName] ne [$tie getName]} {
                    error "eco: lane $lane: $name/[[$iterm getMTerm] getName] is not on the tie net"
                }
                eco_disconnect $iterm
            }
        }
    }

    # New nets
    set prefix "eco_lf3_lane${lane}"
    foreach name {flight_n head_n keep_n c05 sub pass load} {
        set new($name) [eco_new_net ${prefix}_$name]
    }

    # The new hold term
    eco_connect $cell(nor_valid_out) A $net(tag_valid_n)
    eco_connect $cell(nor_valid_out) B $net(tag_out_n)
    eco_connect $cell(nor_valid_out) Y $new(flight_n)
    eco_connect $cell(nor_last_head) A $net(tag_last_n)
    eco_connect $cell(nor_last_head) B $net(head_first_n)
    eco_connect $cell(nor_last_head) Y $new(head_n)
    eco_connect $cell(nand_flight) A $new(flight_n)
    eco_connect $cell(nand_flight) B $new(head_n)
    eco_connect $cell(nand_flight) Y $new(keep_n)
    eco_connect $cell(nor_count) A $net(count0_n)
    eco_connect $cell(nor_count) B $net(count2_n)
    eco_connect $cell(nor_count) Y $new(c05)
    eco_connect $cell(inv_sub) A $net(beat_sub_n)
    eco_connect $cell(inv_sub) Y $new(sub)
    eco_connect $cell(ao_count_sub) A1 $new(c05)
    eco_connect $cell(ao_count_sub) A2 $net(count1_n)
    eco_connect $cell(ao_count_sub) B $new(sub)
    eco_connect $cell(ao_count_sub) Y $new(pass)

    # The new load and its inverse take over the old loads
    foreach iterm $old_loads {
        eco_move $iterm $new(load)
    }
    eco_connect $cell(oa_load) A1 $new(keep_n)
    eco_connect $cell(oa_load) A2 $new(pass)
    eco_connect $cell(oa_load) B $net(beat_load)
    eco_connect $cell(oa_load) Y $new(load)
    if {[llength $old_loads_n] > 0} {
        set new(load_n) [eco_new_net ${prefix}_load_n]
        foreach iterm $old_loads_n {
            eco_move $iterm $new(load_n)
        }
        eco_connect $cell(inv_load) A $new(load)
        eco_connect $cell(inv_load) Y $new(load_n)
    }

    foreach {role name} $cells {
        $cell($role) setDoNotTouch 1
    }
    $tie setDoNotTouch 1
    puts [format "eco: lane %d: %d spare cells, %d loads moved to the new beat load, %d to its inverse" \
        $lane [expr {[llength $cells] / 2}] [llength $old_loads] [llength $old_loads_n]]
}
