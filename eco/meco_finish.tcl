# Final database of revision 0x02 from the spliced DEF
source flow/setup.tcl
source flow/route_changes.tcl
set_thread_count $threads

set meco_dir build/pmu_meco
if {[info exists ::env(MECO_DIR)] && $::env(MECO_DIR) ne ""} {
    set meco_dir $::env(MECO_DIR)
}
set report_dir $meco_dir/reports

read_corner_libraries
foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $meco_dir/meco_3_spliced.def
global_connect
require_legal_macros
require_connected_supply
if {![design_is_routed]} {
    stop_flow "nets are left unrouted"
}

write_db $meco_dir/6_final.odb
write_def $meco_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $meco_dir/6_final.v

# Parasitics and timing
# The parasitics go in before the constraints, so that the port budgets
# count from the reference register that the sign-off picks.
extract_round $meco_dir/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/func_eco.sdc
require_constrained
write_sdc -no_timestamp $meco_dir/6_final.sdc
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $report_dir/6_final_hold.rpt
proc worst {corner side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}
set handle [open $report_dir/6_final_summary.rpt w]
puts $handle [format "%-24s %8s" setup_slow_ps [worst slow max]]
puts $handle [format "%-24s %8s" hold_slow_ps [worst slow min]]
puts $handle [format "%-24s %8s" hold_fast_ps [worst fast min]]
close $handle
puts [exec cat $report_dir/6_final_summary.rpt]

report_placed_design meco_final
