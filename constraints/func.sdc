# pmu functional mode, times in ps, loads in fF

# The 850 MHz revision sets core_period before it reads this file.
if {![info exists core_period]} {
    set core_period 1219.5
}
set ring_period 10000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# The timing views are written without drivers, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::views_no_drivers] || !$::views_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

proc port_budget {clock period share inputs outputs} {
    set delay [expr {$share * $period}]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay [get_ports $inputs]
        set_input_delay {*}$clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay [get_ports $outputs]
        set_output_delay {*}$clock -min 0 [get_ports $outputs]
    }
}

# L2 request and lookup response
port_budget $core_clock $core_period 0.40 \
    {l2_req_valid l2_req_data[*] l2_rsp_ready} \
    {l2_req_ready l2_rsp_valid l2_rsp_data[*]}

# Drain command and acknowledge
port_budget $core_clock $core_period 0.40 \
    {drain_cmd_ready drain_ack_valid drain_ack_data[*]} \
    {drain_cmd_valid drain_cmd_data[*] drain_ack_ready}

# Host snoop and snoop response
port_budget $core_clock $core_period 0.50 \
    {snoop_req_valid snoop_req_data[*] snoop_rsp_ready} \
    {snoop_req_ready snoop_rsp_valid snoop_rsp_data[*]}

# Copy-engine command and completion
port_budget $core_clock $core_period 0.55 \
    {copy_cmd_ready copy_cpl_valid copy_cpl_data[*]} \
    {copy_cmd_valid copy_cmd_data[*] copy_cpl_ready}

# Register ring
port_budget $ring_clock $ring_period 0.40 \
    {ring_in_valid ring_in_frame ring_in_data[*] ring_out_ready} \
    {ring_in_ready ring_out_valid ring_out_frame ring_out_data[*]}

# Scan and test ports
port_budget $core_clock $core_period 0.40 \
    {scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
port_budget $ring_clock $ring_period 0.40 {scan_in[8]} {scan_out[8]}

# Resets
# Both resets are asynchronous at the pins and reach only the clear pins of
# their two-flop reset synchronizers. Their bound is one period of the
# receiving clock, and there is no hold check because assertion is
# asynchronous and release is resynchronized.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every path between them is a toggle into a
# two-flop synchronizer or a word held stable while its request is pending,
# so each is bounded to one core period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
