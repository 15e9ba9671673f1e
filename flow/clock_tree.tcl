# Clock tree, post-tree repair at the slow and fast corners, legal placement
source flow/setup.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/3_place.odb

source $platform_dir/setRC.tcl
# The platform's clock wire is 51 ohm/um, and the tree is routed on M5 and up.
set_wire_rc -clock -layer M5
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M4-M7

# Macro clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the SRAMs well ahead of the flops around them. Each SRAM clock gate drives
# only its macro pin, so the pins are lifted before the tree is built and
# hung back on their gates after it, and the gates are balanced with the
# flops. The synthesized ICGx1 (RVT) takes 90 ps into the macro pin at the
# fast corner, so each SRAM gate is swapped for an LVT x4 first.
set block [ord::get_db_block]
set sram_gate [[ord::get_db] findMaster [cell_name ICGx4]]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                [$driver getInst] swapMaster $sram_gate
            }
        }
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "Lifted [llength $macro_clocks] macro clock pins"

# Tree
# No non-default rule on the root nets: with one, repair after the tree can
# stop on ODB-0445.
set tree_buffer [cell_name BUFx12]
set start_cells [llength [$block getInsts]]
clock_tree_synthesis \
    -root_buf $tree_buffer \
    -buf_list [list $tree_buffer] \
    -sink_clustering_enable \
    -apply_ndr none \
    -repair_clock_nets

# Macro clock pins back on their gates
foreach pair $macro_clocks {
    lassign $pair iterm net
    $iterm connect $net
}
set tree_cells [expr {[llength [$block getInsts]] - $start_cells}]

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $flow_sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Setup and hold repair
# Routed wires came out about a fifth slower than the placement estimate
# (run route-1), so setup is repaired with 30 ps to spare. Hold is repaired
# at both corners with a small margin, SRAM inputs included, and hold
# buffers may not cost setup slack.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -repair_tns 100
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
require_legal_macros
require_connected_supply
require_constrained

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# Clock report
# Latencies are the mean of early and late arrival at each clock pin, the
# same measure that the port budgets use.
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set macro_names [::clock_arrival::macros]
set skip_ports {core_clk ring_clk core_rst_n ring_rst_n scan_enable test_mode}
set data_inputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $skip_ports} continue
    lappend data_inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

set groups {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [[$inst cell] name]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    if {$cell in $macro_names} {
        set kind macro
    } elseif {[dict exists $port_registers [get_full_name $inst]]} {
        set kind port
    } else {
        set kind other
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        dict for {corner seconds} $corners {
            dict lappend groups [list $clock $corner $kind] [expr {$seconds * 1e12}]
        }
    }
}

set corners_seen [lsort -decreasing -unique [lmap key [dict keys $groups] {lindex $key 1}]]
set handle [open $report_dir/4_cts_clock.rpt w]
puts $handle "Clock arrival at register clock pins, ps (mean of early and late)"
puts $handle ""
puts $handle [format "%-9s %-6s %-6s %7s %8s %8s %8s %8s %8s" clock corner sinks count mean min max skew "vs_all"]
foreach clock {core_clk ring_clk} {
    foreach corner $corners_seen {
        set all {}
        foreach kind {port macro other} {
            if {[dict exists $groups [list $clock $corner $kind]]} {
                lappend all {*}[dict get $groups [list $clock $corner $kind]]
            }
        }
        if {![llength $all]} continue
        set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        foreach kind {port macro other} {
            set key [list $clock $corner $kind]
            if {![dict exists $groups $key]} continue
            set times [dict get $groups $key]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $handle [format "%-9s %-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner $kind \
                [llength $times] $mean $low $high [expr {$high - $low}] [expr {$mean - $all_mean}]]
        }
    }
}
puts $handle ""
puts $handle "Port registers: the largest distance from their own mean, ps"
foreach clock {core_clk ring_clk} {
    foreach corner $corners_seen {
        set key [list $clock $corner port]
        if {![dict exists $groups $key]} continue
        set times [dict get $groups $key]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set spread 0.0
        foreach time $times {
            set spread [expr {max($spread, abs($time - $mean))}]
        }
        puts $handle [format "%-9s %-6s %8.1f" $clock $corner $spread]
    }
}

# Slack by corner
proc corner_slack {corner side total} {
    set scene [sta::find_scene $corner]
    if {$total} {
        return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}
puts $handle ""
foreach {label corner side total} {
    "setup worst slack, slow (ps)" slow max 0
    "setup TNS, slow (ps)" slow max 1
    "hold worst slack, fast (ps)" fast min 0
    "hold worst slack, slow (ps)" slow min 0
} {
    if {[catch {corner_slack $corner $side $total} value]} {
        puts $handle [format "%-34s %s" $label "not measured: $value"]
    } else {
        puts $handle [format "%-34s %10.1f" $label $value]
    }
}
puts $handle [format "%-34s %10d" "tree buffers" $tree_cells]
puts $handle [format "%-34s %10d" "hold buffers" $hold_buffers]
close $handle
puts [exec cat $report_dir/4_cts_clock.rpt]

# Hold at the SRAM inputs, fast corner
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 5 -digits 1 >> $report_dir/4_cts_clock.rpt

# Stage reports
report_placed_design 4_cts
