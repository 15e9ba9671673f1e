# pmu scan shift mode, times in ps, loads in fF

set shift_period 10000.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty is typical only, so its delays carry a wider derate and its
# setup checks a late one. An early check derate below 1 would relax hold.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Mode
# Shift holds scan enable and test mode on, which selects the scan inputs and
# holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]
set port_delay [expr {0.40 * $shift_period}]

# Ring domain ports
set ring_inputs [get_ports {ring_in_valid ring_in_frame ring_in_data[*] ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_frame ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_clock -max $port_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $port_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Core domain ports, every other data port
set other_ports [concat $ring_inputs $ring_outputs [get_ports {core_clk ring_clk core_rst_n ring_rst_n}]]
set core_inputs {}
foreach port [all_inputs] {
    if {$port ni $other_ports} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $other_ports} { lappend core_outputs $port }
}
set_input_delay {*}$core_clock -max $port_delay $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Resets
# Both resets are asynchronous at the pins and reach only the clear pins of
# their reset synchronizers, so they are bounded to one shift period and have
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $shift_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $shift_period
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The tester drives both clock pins, but the chains never cross between them.
# Any remaining path between the domains goes through a synchronizer or a held
# word, so it keeps the functional bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1219.5
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1219.5
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
