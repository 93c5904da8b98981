# Brocket-RDOQ synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# Pin threads
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries
puts "synth: reading the SS libraries"
# The first library sets the time unit (ps), so the macros, whose views are in ns, come last.
foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Restrict cells
# Flops must have a scan twin (DFFHQNx1..x3 become SDFHx1..x3 in the flow),
# so DFFHQx4, set/reset flops, negative-edge flops and latches are barred.
set_dont_use {DFFHQx4_* DFFASRHQNx1_* DFFLQN* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
# The RVT library is read only for the clock gates.
set_dont_use {*_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
# Keep clock gates in RVT and flops in LVT
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL DFF*_ASAP7_75t_SL}

# Read the RTL
puts "synth: reading $top with LANES=$::env(LANES)"
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(SYNTH_RTL)

# Keep registers
# Registers keep their names and stay apart even where they are constant or equal,
# because the sign-off equivalence check pairs them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 16

# Keep the hierarchy for per-unit counts
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Tighten the ACS loop for synthesis alone
# The loop from the path costs back to themselves has a 900 ps budget at
# placement. Against the full period synthesis built its adds as ripple
# chains (983 ps placed); 760 ps here leaves room for the wires that
# placement adds. The constraint is not part of the sign-off constraints.
set acs_registers [get_cells -hierarchical *path_cost*]
puts "synth: tightening the ACS loop of [llength $acs_registers] registers to 760 ps"
set_max_delay 760 -from $acs_registers -to $acs_registers

# Synthesize
puts "synth: synthesizing with $::env(SYNTH_THREADS) threads"
synthesize -stages $out/stages
write_hints $out/hints

# Report
puts "synth: writing reports and the netlist to $out"
stat > $out/stat.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_worst_slack -max > $out/slack.txt
report_checks -path_count 20 > $out/paths.txt

# Write the flat netlist
write_netlist -flat -paths $out/$top.v
