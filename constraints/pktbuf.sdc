# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
set clk_period [expr {$shift ? 10000.0 : 740.7}]
set pclk_period [expr {$shift ? 10000.0 : 5000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports apb_pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CASE ANALYSIS
# Functional mode holds scan_en low and shift mode high. The layout flow
# leaves it free, so that shift paths get their hold repair in the same run.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The kit's SRAM views are typical only, so they carry twice the margin: on
# their delays both ways and on their checks late. An early check derate
# under 1 would shrink their hold.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# In shift mode every port has 30% of the 10 ns clock.
set write_budget [expr {$shift ? 0.3 * $clk_period : 260.0}]
set read_budget [expr {$shift ? 0.3 * $clk_period : 370.0}]
set link_budget [expr {$shift ? 0.3 * $clk_period : 330.0}]
set apb_budget [expr {$shift ? 0.3 * $pclk_period : 2000.0}]
set scan_budget [expr {0.3 * $clk_period}]

# WRITE PORTS
port_budget $clk_outside $write_budget [get_ports {wr*_tvalid wr*_tdata* wr*_tkeep* wr*_tlast wr*_tuser}] [get_ports wr*_tready]

# READ PORTS
port_budget $clk_outside $read_budget [get_ports rd*_credit] [get_ports {rd*_tvalid rd*_tdata* rd*_tkeep* rd*_tlast rd*_tuser rd*_credit_ready}]

# QUEUE MANAGER LINKS
set link_inputs [get_ports {qm_hnd*_ready qm_req*_valid qm_req*_handle* qm_raise_valid qm_raise_handle* qm_release_valid qm_release_handle*}]
set link_outputs [get_ports {qm_hnd*_valid qm_hnd*_handle* qm_hnd*_length* qm_req*_ready qm_raise_ready qm_release_ready}]
port_budget $clk_outside $link_budget $link_inputs $link_outputs

# APB
port_budget $pclk_outside $apb_budget [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN
# The last of the top's own chains (port 7) runs through the APB registers, so its ports are timed on pclk.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set k 0} {$k < 40} {incr k} {
    if {$k == 7} continue
    lappend core_scan_inputs "scan_in\[$k\]"
    lappend core_scan_outputs "scan_out\[$k\]"
}
port_budget $clk_outside $scan_budget [get_ports $core_scan_inputs] [get_ports $core_scan_outputs]
port_budget $pclk_outside [expr {0.3 * $pclk_period}] [get_ports {scan_in[7]}] [get_ports {scan_out[7]}]
if {$mode eq "layout"} {
    # The layout flow leaves scan_en free but times no setup from it. It is
    # constant in both sign-off modes, and at the core clock its tree to every
    # scan flop would take the repair's effort from the functional paths.
    set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# rst_n and apb_presetn are asynchronous at the pins and reach only the first
# stage of their reset synchronizers, which take them as data. Their wires are
# bounded to one period of the receiving clock instead of a budget, and hold
# is not checked because the synchronizer resolves any timing of the edge.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {min($clk_period, $pclk_period)}] -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. The APB request and acknowledge, the status
# words they qualify and the reset flags cross through two-flop synchronizers,
# so each path is bounded to one core period, which keeps the qualified words
# settled before the synchronized strobe samples them. Hold across the
# crossing has no meaning and is not checked.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
