# Port buffers, electrical repair, legal placement and the placed timing report
source flow/setup.tcl
set_thread_count $threads
open_stage 3_2_spares

set_wire_estimates
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold-buffer strips
# The partial blockages beside the SRAM pin edges only steer global placement.
# check_placement counts cells in them as off their rows, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Electrical repair
# Functional mode holds scan_enable and test_mode by case analysis, and the
# resizer leaves constant nets alone, so the scan enable would reach its 10,000
# pins unbuffered. Both are freed while ports are buffered and nets repaired
# for slew and load, then held again.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 $test_ports

# Setup repair
# ABC maps for one delay target and knows no port budgets, so logic behind
# the input ports comes out in RVT. One setup pass sizes and swaps it.
repair_timing -setup -setup_margin 0 -repair_tns 100

# Legal placement
# No mirroring pass. optimize_mirroring flipped two of 25,000 cells
# differently in two runs of one input at one thread count, and the
# routed databases then parted.
detailed_placement
check_placement -verbose

global_connect
require_legal_macros
require_connected_supply
require_constrained

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
report_placed_design 3_place

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
