# Detailed routing, antenna repair and fill
source flow/setup.tcl
set_thread_count $threads
open_stage 5_1_grt

set_routing_layers -signal M2-M7 -clock M6-M7
set_propagated_clock [all_clocks]

# Clock trunk rule
# The feed, spine and rib nets keep their double spacing rule. It has the
# default width, so M4 and M5 see only rectangles. Double width left 896
# markers on their bends in run route-5.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { incr trunk_nets }
}
puts "nets with a non-default rule: $trunk_nets"

# Routing
# The first passes are most of the run time; later ones clear the last DRC.
read_guides $build_dir/route.guide
set route_args [list \
    -output_drc $report_dir/5_2_route_drc.rpt \
    -output_maze $build_dir/maze.log \
    -droute_end_iter 64 \
    -drc_report_iter_step 10 \
    -or_seed 1 \
    -verbose 1]
detailed_route {*}$route_args

# Antennas
# Each round of diodes needs another detailed route.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report_dir/5_2_antennas_$round.rpt]} break
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/5_2_antennas.rpt

if {![design_is_routed]} {
    stop_flow "nets are left unrouted"
}
set violations [drt::detailed_route_num_drvs]
puts "routing violations: $violations"
write_db $build_dir/5_2_route.odb

# Fill
set fill_cells {}
foreach flavour $flavours {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells [cell_name $base $flavour]
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
require_connected_supply

write_db $build_dir/5_3_fill.odb
