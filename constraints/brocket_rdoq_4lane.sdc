# Brocket-RDOQ constraints of the four-lane derivative

# The derivative has the clock, modes, ports and budgets of the base
# revision; only its lane count and outline differ.

# Times in ps and capacitances in fF, as in the ASAP7 libraries.
if {![info exists ::sdc_mode]} {
    set ::sdc_mode flow
}

# Clock
set func_period 1111
if {$::sdc_mode eq "shift"} {
    set period 10000
} else {
    set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in func and high in shift. The flow leaves it free,
# so that the router repairs hold on the shift paths too.
if {$::sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set coef_inputs [get_ports {coef_valid coef_data[*] coef_first coef_last coef_cfg coef_tu_size[*] coef_qp[*] coef_lambda_idx[*]}]
set lvl_outputs [get_ports {lvl_valid lvl_data[*] lvl_first lvl_last lvl_tu_size[*] lvl_last_pos[*]}]
set cost_outputs [get_ports {cost_valid cost_data[*] cost_status}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# In shift every port gets 40% of the period on each side.
if {$::sdc_mode eq "shift"} {
    set coef_budget [expr {0.4 * $period}]
    set lvl_budget [expr {0.4 * $period}]
    set cost_budget [expr {0.4 * $period}]
} else {
    set coef_budget 440
    set lvl_budget 440
    set cost_budget 610
}
set scan_budget [expr {0.4 * $period}]

# Coefficient bus
set_input_delay {*}$outside -max $coef_budget $coef_inputs
set_input_delay {*}$outside -min 0 $coef_inputs
set_output_delay {*}$outside -max $coef_budget [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

# Level bus
set_output_delay {*}$outside -max $lvl_budget $lvl_outputs
set_output_delay {*}$outside -min 0 $lvl_outputs
set_input_delay {*}$outside -max $lvl_budget [get_ports lvl_ready]
set_input_delay {*}$outside -min 0 [get_ports lvl_ready]

# Cost bus
set_output_delay {*}$outside -max $cost_budget $cost_outputs
set_output_delay {*}$outside -min 0 $cost_outputs
set_input_delay {*}$outside -max $cost_budget [get_ports cost_ready]
set_input_delay {*}$outside -min 0 [get_ports cost_ready]

# Scan ports
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Reset
# rst_n gets a zero input delay only so that the timer counts the first
# synchronizer flop as constrained. The maximum delay below is its real bound.
set_input_delay 0 -clock clk [get_ports rst_n]
# rst_n is asynchronous at the pin and only feeds the first flop of the
# two-flop synchronizer, so its wire is bounded by one func period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $func_period
# No hold check from rst_n, because the synchronizer takes its metastability.
set_false_path -hold -from [get_ports rst_n]
