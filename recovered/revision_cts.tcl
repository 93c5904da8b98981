# Clock tree of the recovered revisions

# Build the tree, hang the SRAMs and repair setup as the derivative does
source $::env(RECOVERED_SCRIPTS)/revision_repair.tcl
source $::env(RECOVERED_SCRIPTS)/cts.tcl
