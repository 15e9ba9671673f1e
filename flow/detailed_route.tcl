# Detailed routing, antenna repair and fill
source flow/setup.tcl
set_thread_count $threads
open_stage 5_1_grt

set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# Clock trunk rule off
# M4 and M5 take rectangles only, and the trunk's double-width wires made
# non-rectangular joins at every bend and via: 896 markers were still open
# after ten passes of run route-5, falling 4% a pass. The trunk keeps the
# guides that global routing gave it with the rule, and is routed at
# default width.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr trunk_nets
    }
}
puts "non-default rule taken off $trunk_nets nets"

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
