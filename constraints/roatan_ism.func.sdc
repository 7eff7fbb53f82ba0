set_units -time ps -capacitance fF

# clocks, clk at 1000 ps unless the mode sets the revision's period
set clk_period 1000
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}
set reg_clk_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan is held off in functional operation. The flow leaves scan_en and
# scan_mode free, so that shift paths get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # shift enable and test mode off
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

# the output buffers have only a typical view, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads. The top's views are written without the driving cell,
# which write_timing_model would otherwise add to every arc.
if {![info exists ::env(ROATAN_ISM_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# streams
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set stream_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# register port
set reg_clk_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_budget [expr {0.5 * $reg_clk_period}]
set_input_delay {*}$reg_clk_outside -max $register_budget $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max $register_budget $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# scan, 40% of the clock of each chain. Chains 0 to 40 run on clk and chain 41 on reg_clk.
set scan_clk_inputs [get_ports {scan_en scan_mode}]
set scan_clk_outputs {}
for {set chain 0} {$chain < 41} {incr chain} {
    lappend scan_clk_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $stream_budget $scan_clk_inputs
set_input_delay {*}$clk_outside -min 0 $scan_clk_inputs
set_output_delay {*}$clk_outside -max $stream_budget $scan_clk_outputs
set_output_delay {*}$clk_outside -min 0 $scan_clk_outputs
set scan_register_budget [expr {0.4 * $reg_clk_period}]
set_input_delay {*}$reg_clk_outside -max $scan_register_budget [get_ports {scan_in[41]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[41]}]
set_output_delay {*}$reg_clk_outside -max $scan_register_budget [get_ports {scan_out[41]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[41]}]

# the scan chains carry no data in functional operation, and mode shift times
# them at 100 MHz, so only their hold checks stay here
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# reg_clk to clk: the request level enters a two-flop synchronizer, and the held
# write enable, address and data are stable for at least two clk cycles before
# the fabric samples them. One clk period bounds the skew between them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check on that crossing, since the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# clk to reg_clk: the acknowledge level enters a two-flop synchronizer, and the
# held read data is stable before the bridge sees it. One reg_clk period bounds it.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check on that crossing, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# each reset gets an arrival in its own clock, which the bounds below replace,
# because the timer counts a synchronizer fed by an unclocked input as unconstrained.
# The arrival takes no reference pin: -ignore_clock_latency keeps a reference
# pin's clock latency in the arrival, and the reset then missed its bound once
# the tree's mean insertion passed one period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# each reset enters its domain through a two-flop synchronizer without reset,
# on assertion as well as release, so each is bounded by one period of its clock
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the fabric reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on the register port reset, which is asynchronous to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
