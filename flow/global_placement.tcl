# Timing-driven global placement and scan stitching by location
source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads
open_stage 2_floorplan

source $platform_dir/setRC.tcl
read_constraints $flow_sdc
require_legal_macros
require_connected_supply

foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement
# Target density sits a little above the 54% start utilization, so the
# channels fill evenly and repair has room.
set place_density 0.62
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Scan chains
stitch_scan_chains $report_dir/3_1_scan_chains.rpt
require_constrained

write_db $build_dir/3_1_global.odb
