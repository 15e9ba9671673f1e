# Final database, DEF and netlist, extraction and the final timing report
source flow/setup.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/5_5_test_enable.odb

set ::clock_tree_built 1
read_constraints $flow_sdc
global_connect
require_legal_macros
require_connected_supply
require_constrained

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
                || [string match {DECAP*} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Extraction
# One rule set serves both corners; the SPEF is read for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

report_placed_design 6_final
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report_dir/6_final_timing.rpt
