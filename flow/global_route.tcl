# Global routing, repair on routed parasitics, antenna repair
source flow/setup.tcl
set_thread_count $threads

# Libraries at both corners
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [cell_libs SS] $macro_libs] {
    read_liberty -corner slow $file
}
foreach file [concat [cell_libs FF] $macro_libs] {
    read_liberty -corner fast $file
}
read_db $build_dir/4_cts.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}

# Layers
# Signals on M2 to M7, clocks on M4 to M7; M1 carries cell pins only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
pin_access
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -allow_congestion -verbose
set overflow_rpt $report_dir/5_1_congestion.rpt

# Repair on global-route parasitics
# Slew and load first, then setup, then hold at both corners with the
# same margin as after the tree.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
puts "hold buffers at global route: [expr {[llength [$block getInsts]] - $before_hold}]"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $report_dir/5_1_antennas.rpt

global_connect
require_legal_macros
require_connected_supply

estimate_parasitics -global_routing
report_placed_design 5_1_grt
write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
