set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# CLOCK
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 740.7
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% in place of 5% and their setup checks grow by 10%.
# Their checks get no early derate, which would shrink the hold that the macros need.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# SCAN ENABLE
# Functional mode holds scan_en low and shift mode high. The layout flow (mode layout) leaves it free, so that
# the shift paths get their hold repair in the same run.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# LOADS AND DRIVERS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_load 10 $outputs

# Timing views of the slice are written without drivers, which would otherwise add their delay to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# write ports
set write_inputs [get_ports {wr0_valid wr0_index* wr0_data* wr1_valid wr1_index* wr1_data*}]
set write_outputs [get_ports {wr0_commit wr1_commit}]
set_input_delay {*}$outside -max $budget $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max $budget $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# read ports
set read_inputs [get_ports {rd0_valid rd0_index* rd0_tag* rd1_valid rd1_index* rd1_tag*}]
set read_outputs [get_ports {rd0_grant rd1_grant rd0_out_* rd1_out_*}]
set_input_delay {*}$outside -max $budget $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max $budget $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# control
set control_inputs [get_ports {rst_n inject_single inject_double}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
