# Timing model of one corner

set design $::env(FLOW_DESIGN)
set views  $::env(VIEWS_OUT)
set_thread_count $::env(FLOW_THREADS)

source $::env(FLOW_DIR)/views_libs.tcl
read_db $::env(VIEWS_DB)
read_spef $views/${design}_$corner.spef

# Read the model constraints
# The file leaves scan_en free, so that the model holds the arcs of both
# modes, and has no set_driving_cell, because the model would otherwise
# count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the raw model
# The delivered model is this one with its port arcs moved to the
# pessimistic side of the flat layout's timing in the wrapper.
set model $::env(VIEWS_RAW_LIB)
file mkdir [file dirname $model]
write_timing_model -library_name ${design}_$corner $model
puts "views: wrote $model"
