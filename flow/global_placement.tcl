# Timing-driven global placement and scan stitching by location
source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads
open_stage 2_floorplan

set_wire_estimates
read_constraints $flow_sdc
require_legal_macros
require_connected_supply

foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement
# At a density of 0.62 the logic packed into the channels and the south band,
# M2 and M3 overflowed there, and global routing detoured until setup read
# 300 ps worse than at placement (run route-1). Cells take about 40% of the
# area beside the macros, so a target of 0.48 spreads them over most of it,
# and the routability mode inflates what still crowds.
set place_density 0.48
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains
stitch_scan_chains $report_dir/3_1_scan_chains.rpt
require_constrained

write_db $build_dir/3_1_global.odb
