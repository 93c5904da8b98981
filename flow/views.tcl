# Abstract, netlist and parasitics of the routed block

set design $::env(FLOW_DESIGN)
set views  $::env(VIEWS_OUT)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(VIEWS_DB)

# Write the abstract
# Every layer in use is blocked over the whole die, which covers the signal
# routing on M1 to M7 and the M8 and M9 grid.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef"

# Write the netlist
write_verilog $views/$design.v
puts "views: wrote $views/$design.v"

# Extract the routed wires
# The kit's rules hold a single model, so every corner gets the same
# extraction under its own name.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $views/${design}_$corner.spef
    puts "views: wrote $views/${design}_$corner.spef"
}
