set_units -time ps -capacitance fF

# clock, 1000 ps unless the mode sets the revision's period
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan is held off in functional operation
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # The flow leaves scan_en and scan_mode free, so that the shift paths get
    # their hold repair. They change only in shift mode, whose clock is ten
    # times slower, so they get ten cycles for setup and keep their hold check.
    set_multicycle_path -setup 10 -from [get_ports {scan_en scan_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en scan_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# drivers and loads. The top's views of the lane are written without the
# driving cell, which write_timing_model would otherwise add to every arc.
if {![info exists ::env(ISM_LANE_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports, the top's 60% share of each lane hop
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * $clk_period}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
