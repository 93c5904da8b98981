# Setup repair options of the recovered revisions

# The derivative's stage scripts call repair_timing without them, so the
# command is wrapped to add them to every setup repair.
rename repair_timing revision_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args && $::env(REVISION_SETUP_OPTIONS) ne ""} {
        lappend args {*}$::env(REVISION_SETUP_OPTIONS)
        puts "setup repair with $::env(REVISION_SETUP_OPTIONS)"
    }
    uplevel 1 [list revision_repair_timing {*}$args]
}
