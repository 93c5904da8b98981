# Repair of the recovered revisions

# The derivative's stage scripts call repair_timing as they are, so the
# command is wrapped. Every setup repair takes the options given, and
# before a hold repair the constraints are read again: the port budgets
# then count from the mean clock arrival of the routed, extracted tree, as
# sign-off's do, not from the reference register chosen at the tree stage.
rename repair_timing revision_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args && $::env(REVISION_SETUP_OPTIONS) ne ""} {
        lappend args {*}$::env(REVISION_SETUP_OPTIONS)
        puts "setup repair with $::env(REVISION_SETUP_OPTIONS)"
    }
    if {"-hold" in $args} {
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
        puts "constraints read again before hold repair"
    }
    uplevel 1 [list revision_repair_timing {*}$args]
}
