# Trial report of the 1 GHz grade, by path class
#
# Times a placement (or a later stage) at the slow corner with the grade's
# constraints and reports the worst path of each class that the grade has
# to close: the quantizer's stages, the ACS loop of each lane, each port bus
# against its own budget, the macro paths, and the scan and reset paths.
# Every class must find at least one path, or the report stops.

source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lanes $::env(FLOW_LANES)
puts "trial report: $results/$::env(FLOW_FROM).odb"

# Count cells and the SLVT share
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2" $cells $slvt [expr {100.0 * $slvt / $cells}] $area]

# Read the extracted parasitics of a routed stage
if {[file exists $results/$::env(FLOW_FROM).spef]} {
    read_spef $results/$::env(FLOW_FROM).spef
    puts "trial report: parasitics of $results/$::env(FLOW_FROM).spef"
} else {
    estimate_parasitics -placement
    puts "trial report: parasitics estimated from the placement"
}
set period [get_property [get_clocks clk] period]
puts [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner, period %.0f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] $period]

# Describe a path: slack, data delay, cells and the share of full adders
proc describe {path} {
    set points [get_property $path points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    set cells 0
    set adders 0
    set adder_delay 0.0
    set previous $first
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
            incr cells
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^(FA|HA|MAJ)} $cell]} {
                incr adders
                set adder_delay [expr {$adder_delay + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    set delay [expr {$last - $first}]
    return [format "slack %7.1f ps, data %6.1f ps, %3d cells, %2d adder cells (%.0f%%), from %s to %s" \
        [get_property $path slack] $delay $cells $adders \
        [expr {$delay > 0 ? 100.0 * $adder_delay / $delay : 0}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the worst path of a class, and write it out in full
set class_count 0
proc class {name args} {
    global reports class_count
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        error "class $name: no timed path"
    }
    set path [lindex $paths 0]
    puts "class [format %-28s $name] [describe $path]"
    incr class_count
    set file [open $reports/class_[regsub -all {[^A-Za-z0-9]+} $name _].rpt w]
    puts $file "class $name"
    close $file
    report_checks {*}$args -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        >> $reports/class_[regsub -all {[^A-Za-z0-9]+} $name _].rpt
}

# Cells of a unit in every lane
proc lane_cells {pattern} {
    set found [get_cells -quiet -regexp ".*gen_lane.\[0-9\]+.\\.u_lane\\.$pattern"]
    if {[llength $found] == 0} {
        error "no cells match $pattern"
    }
    return $found
}

# Quantizer, stage by stage
foreach {name pattern} {
    "quantizer partial products" {u_quantizer\.q2_(low|high).*}
    "quantizer scale product"    {u_quantizer\.q3_product.*}
    "quantizer level"            {u_quantizer\.q4_.*}
    "quantizer distortion"       {u_quantizer\.q5_.*}
    "quantizer choice"           {u_quantizer\.qz_.*}
} {
    class $name -to [lane_cells $pattern]
}

# ACS loop of each lane
for {set lane 0} {$lane < $lanes} {incr lane} {
    set registers [get_cells -quiet -regexp ".*gen_lane.$lane.\\.u_lane\\.u_trellis\\.path_cost.*"]
    if {[llength $registers] == 0} {
        error "no path-cost registers in lane $lane"
    }
    class "ACS loop lane $lane" -from $registers -to $registers
}
class "trellis other" -to [lane_cells {u_trellis\..*}]
class "group decision" -to [lane_cells {u_group_decision\..*}]
class "buffer control" -to [lane_cells {u_buffer_ctrl\..*}]
class "rate context" -to [lane_cells {u_rate_ctx\..*}]

# Distributor and level merge, lane by lane
# These cross the lane columns to the west strip, so the far lanes show
# what the channels cost.
set distributor [get_cells -regexp {u_tu_distributor\..*}]
set merge [get_cells -regexp {u_level_merge\..*}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_registers [get_cells -quiet -regexp ".*gen_lane.$lane.\\.u_lane\\..*"]
    class "distributor to lane $lane" -from $distributor -to $lane_registers
    class "lane $lane to level merge" -from $lane_registers -to $merge
}

# Ports, each bus against its own budget
# The SDC gives the outside its share as input or output delay, so the
# slack of a port path is its margin against the block's own share, the
# period less the outside budget (560 and 390 ps at 1 GHz).
foreach name {coef_budget lvl_budget cost_budget} {
    if {![info exists ::$name]} {
        error "trial report: the constraints set no $name"
    }
}
set coef_share [format %.0f [expr {$period - $::coef_budget}]]
set lvl_share [format %.0f [expr {$period - $::lvl_budget}]]
set cost_share [format %.0f [expr {$period - $::cost_budget}]]
puts "port budgets: coef $coef_share ps, lvl $lvl_share ps, cost $cost_share ps of the period"
class "coef inputs ($coef_share ps)" -from [get_ports {coef_valid coef_data[*] coef_first coef_last coef_cfg coef_tu_size[*] coef_qp[*] coef_lambda_idx[*]}]
class "coef_ready ($coef_share ps)" -to [get_ports coef_ready]
class "lvl outputs ($lvl_share ps)" -to [get_ports {lvl_valid lvl_data[*] lvl_first lvl_last lvl_tu_size[*] lvl_last_pos[*]}]
class "lvl_ready ($lvl_share ps)" -from [get_ports lvl_ready]
class "cost outputs ($cost_share ps)" -to [get_ports {cost_data[*] cost_status}]
class "cost_valid ($cost_share ps)" -to [get_ports cost_valid]
class "cost_ready ($cost_share ps)" -from [get_ports cost_ready]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
class "macro outputs" -from [get_cells $macros]
class "macro inputs" -to [get_cells $macros]

# Scan and reset
class "scan inputs" -from [get_ports {scan_en scan_in[*]}]
class "reset pin" -from [get_ports rst_n]
class "reset tree" -from [get_cells -regexp {.*u_rst_sync\..*}]

puts "trial report: $class_count classes"
