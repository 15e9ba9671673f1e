# Global routing and the routed-estimate timing report
source flow/setup.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/4_cts.odb

set_wire_estimates
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}

# Layers
# Signals on M2 to M7, and clock nets that drive no register on M6 and M7,
# where the trunk ran on M4 and M5 when all four were allowed. M1 carries
# cell pins only. Left to itself the router keeps long nets on M2 and M3,
# which carry twice the resistance of M6 and M7, and leaves M7 almost empty
# (0.15% in run route-4).
# Resistance-aware layer assignment moves long nets up: M7 took 4.1% and M6
# 17.3% (from 12.8%), and the worst hold estimate rose from -68.9 to -50.3 ps.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -allow_congestion -verbose -resistance_aware

# Repair on global-route parasitics
# The placement and tree stages aim at the platform's wire estimate, and
# global routing then shows the detours and layers that no estimate sees.
# Changed nets are routed again incrementally.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_paths_before.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_incremental.rpt -allow_congestion
write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_dir/5_1_grt_paths.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing to
# repair; it stays as the record.
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antennas.rpt

global_connect
require_legal_macros
require_connected_supply
report_placed_design 5_1_grt
