# Constraints of one mode

set design $::env(FLOW_DESIGN)
set views  $::env(VIEWS_OUT)
set mode   $::env(VIEWS_MODE)
set_thread_count $::env(FLOW_THREADS)

source $::env(FLOW_DIR)/views_libs.tcl
read_db $::env(VIEWS_DB)
read_spef $views/${design}_$corner.spef

# Resolve the port budgets on the routed tree
# The mode's file places each budget at the mean clock arrival of the
# registers, which only the routed tree gives, so the written file names the
# reference pin that it found.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $views/${design}_$mode.sdc
puts "views: wrote $views/${design}_$mode.sdc"
