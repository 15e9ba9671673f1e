# Test enable nets near the slew limit, on the repaired database
source flow/setup.tcl
source flow/route_changes.tcl
source flow/test_enable_split.tcl

# The repair rounds time the nets that they change on placement estimates,
# and every round routes all nets again, so the long nets of the scan_enable
# tree move by tens of picoseconds from round to round. On the 0x04 base the
# last kept round left 13 slew misses, every one on that tree (run int-6).
# This stage splits each test tree net with a load within 10% of the limit
# at either corner on the extracted repair result, as the ECO round does,
# and routes once more.
set stage 5_5_test_enable
set input $build_dir/5_4_repair
set input_spef $build_dir/5_4_$::env(REPAIR_ROUNDS)_repair.spef
set start_time [clock seconds]
set step_prefix "TEST ENABLE"

read_corner_libraries
read_db $input.odb
set block [ord::get_db_block]

# Fill and decaps go before any parasitics are loaded (EST-0104).
remove_fillers

set ::clock_tree_built 1
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M6-M7
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner slow $input_spef
read_spef -corner fast $input_spef

proc slew_misses {corner} {
    set file $::report_dir/${::stage}_max_slew_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner -digits 1 > $file
    set handle [open $file]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}

proc worst_ps {corner side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}

proc write_summary {figures} {
    set handle [open $::report_dir/${::stage}_summary.rpt w]
    dict for {key value} $figures {
        puts $handle [format "%-26s %s" $key $value]
    }
    close $handle
    puts [exec cat $::report_dir/${::stage}_summary.rpt]
}

set near [dict merge \
    [near_limit_pins $report_dir/${stage}_near_slew_slow.rpt slow 0.9] \
    [near_limit_pins $report_dir/${stage}_near_slew_fast.rpt fast 0.9]]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -allow_congestion
set buffers [split_test_enable_nets $block $near test_enable_base_split]
puts "Test enable nets split: [llength $buffers]"
step_time "test enable splits"

# Nothing near the limit
if {[llength $buffers] == 0} {
    pass_on_files $input.odb $input_spef $build_dir/$stage
    write_summary [dict create splits 0 note passed_on]
    exit 0
}

# Legal placement of the new buffers, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_time "legal placement"

global_route -end_incremental -allow_congestion
step_time "incremental global route"

# Detailed routing from the guides, as in the repair rounds
destroy_wires [signal_nets]
set drc [route_changes $report_dir $build_dir $stage]

fill_and_connect
write_db $build_dir/$stage.odb
step_time "written"

extract_round $build_dir/$stage.spef
set figures [dict create \
    splits [llength $buffers] \
    setup_worst_slow_ps [worst_ps slow max] \
    hold_worst_slow_ps [worst_ps slow min] \
    hold_worst_fast_ps [worst_ps fast min] \
    slew_slow [slew_misses slow] \
    slew_fast [slew_misses fast] \
    drc $drc \
    minutes [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]]
write_summary $figures
report_placed_design $stage
if {[dict get $figures setup_worst_slow_ps] < 0 || [dict get $figures hold_worst_fast_ps] < 0
        || [dict get $figures hold_worst_slow_ps] < 0 || $drc > 0} {
    stop_flow "test enable stage misses timing or leaves router markers: see $report_dir/${stage}_summary.rpt"
}
