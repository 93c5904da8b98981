# Drop of two grids on one placement

# The placement keeps its cells. Its grid is taken up and drawn from
# GRID_BEFORE and then from GRID_AFTER, and the static drop of both supplies
# is computed for each, with the grade's macro powers and the bump feed
# points as sources.
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Set the macro powers
set macro_mw {fakeram_256x128 3.333 fakeram7_128x64 0.889 fakeregfile_64x64 0.667}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}

# Draw each grid and analyze both supplies
foreach tag {before after} {
    pdngen -ripup
    pdngen -reset
    set_voltage_domain -name CORE -power VDD -ground VSS
    source $::env(GRID_[string toupper $tag])
    pdngen
    foreach net {VDD VSS} {
        check_power_grid -net $net
        puts "grid trial: $tag $net"
        analyze_power_grid -net $net -vsrc $::env(GRID_SOURCES)/$net.vsrc \
            -voltage_file $::env(FLOW_REPORTS)/grid_${tag}_$net.csv
    }
}
