set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the output buffers have only a typical view, so they take 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# fabric ports, scan chains 0 to 40 included
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set clk_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
for {set chain 0} {$chain < 41} {incr chain} {
    lappend clk_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# register port and scan chain 41
set reg_clk_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[41]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[41]}]
set_input_delay {*}$reg_clk_outside -max 4000 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# the two clocks stay asynchronous in shift, and only the synchronized request
# and acknowledge levels and held registers cross, as in functional operation,
# so each crossing is bounded by one period of its destination clock
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check on that crossing, since the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the same bound from clk to reg_clk
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold check on that crossing, since the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# each reset gets an arrival in its own clock, which the bounds below replace,
# because the timer counts a synchronizer fed by an unclocked input as unconstrained.
# The arrival takes no reference pin: -ignore_clock_latency keeps a reference
# pin's clock latency in the arrival, and the reset then missed its bound once
# the tree's mean insertion passed one period.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# resets are held inactive during shift but stay asynchronous inputs, each
# bounded by one period of its own clock through its synchronizer
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the fabric reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on the register port reset, which is asynchronous to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
