# Clock tree, post-tree repair at the slow and fast corners, legal placement
source flow/setup.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/3_place.odb

set_wire_estimates
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_names $macro_masters

proc is_buffer_cell {master_name} {
    set cells [get_lib_cells -quiet */$master_name]
    return [expr {[llength $cells] && [[lindex $cells 0] is_buffer]}]
}

# Clock gates
# A gate is an instance whose output is a clock net feeding clock pins. The
# SRAM gates drive one macro clock pin each, the logic gates drive flops.
set gate_master [[ord::get_db] findMaster [cell_name ICGx4]]
set sram_gates {}
set logic_gates {}
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set macro_loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_loads }
    }
    if {$macro_loads} {
        lappend sram_gates $inst
    } else {
        lappend logic_gates $inst
    }
}
puts "Clock gates: [llength $sram_gates] for macros, [llength $logic_gates] for flops"

# Gates cloned to their sinks
# Each logic gate drives its flops with no buffer below it, so that its
# enable is checked against a clock only one gate delay ahead of the flops.
# Gates with more than 12 flops are split into clones of neighbouring flops
# by halving the flops' bounding box along its longer side, and every gate
# is placed at the centre of the flops it drives. Twelve sinks keep the gate
# output under 60 ps of slew at the typical corner.
set sinks_per_gate 12
set gate_clones 0

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc split_sinks {sinks} {
    global sinks_per_gate
    set parts [expr {int(ceil([llength $sinks] / double($sinks_per_gate)))}]
    if {$parts <= 1} { return [list $sinks] }
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set ordered [lmap pair $ordered {lindex $pair 0}]
    set first [expr {int(round([llength $ordered] * double($parts / 2) / $parts))}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$first - 1}]]] [split_sinks [lrange $ordered $first end]]]
}

foreach gate $logic_gates {
    $gate swapMaster $gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set part 0
    foreach group [split_sinks $sinks] {
        if {$part == 0} {
            set owner $gate
        } else {
            set owner [odb::dbInst_create $block $gate_master "[$gate getName]_clone$part"]
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                [$owner findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
            $net setSigType CLOCK
            [$owner findITerm GCLK] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_clones
        }
        $owner setLocation {*}[centre_of $group]
        $owner setPlacementStatus PLACED
        incr part
    }
}
puts "Gate clones added: $gate_clones"

# Scan chains by clone
# The chains were grouped by gate before the gates were split, and each
# clone hangs on the root tree apart from its siblings, so a hop between
# clones sees their skew. Each chain is ordered again with the clones as
# groups.
source flow/scan.tcl
restitch_scan_chains $report_dir/4_1_scan_chains.rpt

# Macro clock pins off the tree
# The tree builder puts macro clock pins on a tree of their own, which clocks
# the SRAMs well ahead of the flops around them. Each SRAM gate drives only
# its macro pin, so the pins are lifted before the tree is built and hung
# back after it, and each gate is then timed against the flops below. An LVT
# x4 gate takes about half the delay of the synthesized RVT x1.
set macro_clocks {}
foreach gate $sram_gates {
    $gate swapMaster $gate_master
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
puts "Lifted [llength $macro_clocks] macro clock pins"

# Tree
# Only the two roots are built. The gated nets are left to their gates, and
# the gates themselves are sinks of the root tree. Clusters are kept small
# because leaf nets are routed on the signal layers (the router gives the
# clock layers only to nets that drive no register).
set buffers [list [cell_name BUFx4f] [cell_name BUFx6f] [cell_name BUFx12f]]
set start_cells [llength [$block getInsts]]
clock_tree_synthesis \
    -clk_nets {core_clk ring_clk} \
    -root_buf [cell_name BUFx16f] \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 20 \
    -distance_between_buffers 40 \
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

# Clock wire and enable nets
# The platform's repair splits clock wires at 114 um, which with the measured
# clock wire takes over 60 ps. The enables now drive the gate clones too.
repair_clock_nets -max_wire_length 40
repair_design
detailed_placement
estimate_parasitics -placement

# Clock arrival at a pin, ps after the edge, by corner
# The mean of early and late arrival, the measure of the port budgets. The
# corner is read from the path's tag ("index corner transition clock edge",
# with "(clock ...)" on a clock path).
proc clock_arrivals {pin {clock core_clk}} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach bound {min max} {
        set paths [$vertex path_iterator rise $bound]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock } [$path tag] -> corner path_clock]} continue
            if {$path_clock eq $clock} {
                dict set bounds $corner $bound [$path arrival]
            }
        }
        $paths finish
    }
    set arrivals {}
    dict for {corner times} $bounds {
        if {[dict size $times] == 2 && abs([dict get $times min]) < 1e-6 && abs([dict get $times max]) < 1e-6} {
            dict set arrivals $corner [expr {([dict get $times min] + [dict get $times max]) * 0.5e12}]
        }
    }
    return $arrivals
}

proc flop_mean {corner} {
    global macro_names
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} continue
        set arrivals [clock_arrivals $pin]
        if {![dict exists $arrivals $corner]} continue
        set total [expr {$total + [dict get $arrivals $corner]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Every clock pin of every macro, from the Liberty clock attribute. The
# queue model launches nothing from wclk, so all_registers misses it.
proc macro_clock_pins {} {
    global macro_names
    set pins {}
    foreach master $macro_names {
        set clock_ports {}
        foreach lib_pin [get_lib_pins $master/*] {
            if {[get_property $lib_pin is_clock]} { lappend clock_ports [get_name $lib_pin] }
        }
        foreach inst [get_cells -filter "ref_name == $master" *] {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin lib_pin_name] in $clock_ports} { lappend pins $pin }
            }
        }
    }
    return $pins
}

set macro_early 75.0
set macro_late 25.0

# Leaf balancing
# The builder leaves gates and leaf buffers up to 150 ps apart, because some
# hang straight off a trunk buffer and others sit behind long leaf wires.
# Every instance that drives only flop or macro clock pins and whose sinks
# arrive early gets buffers in front, about one for each 20 ps, until it is within
# 15 ps of a fixed target, the 90th percentile of the drivers. SRAM gates aim
# 25 ps before it, the middle of their window. Late drivers are left alone:
# hung one level higher, they loaded the upper net and shifted every other
# branch on it.
proc leaf_drivers {} {
    set drivers {}
    set seen {}
    foreach pin [concat [all_registers -rise_clock [get_clocks core_clk] -clock_pins] [macro_clock_pins]] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set iterm [sta::sta_to_db_pin $pin]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver ne ""} { dict lappend drivers $driver $pin }
    }

    return $drivers
}

# A buffer that also drives other tree buffers must not be delayed in front,
# because that would delay its whole subtree. Its own sinks are moved to a
# new buffer instead, which the next round can delay.
proc drives_only {driver pins} {
    set loads 0
    foreach output [$driver getITerms] {
        if {![$output isOutputSignal]} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
    }
    return [expr {$loads == [llength $pins]}]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc leaf_offsets {} {
    global macro_names
    sta::worst_slack_cmd max
    set offsets {}
    dict for {driver pins} [leaf_drivers] {
        dict set ::leaf_pins $driver $pins
        set times {}
        set macro_sinks 0
        foreach pin $pins {
            set arrivals [clock_arrivals $pin]
            if {[dict exists $arrivals slow]} { lappend times [dict get $arrivals slow] }
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} { incr macro_sinks }
        }
        if {[llength $times]} {
            dict set offsets $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times] + ($macro_sinks ? 25.0 : 0.0)}]
        }
    }
    return $offsets
}

set balance_master [[ord::get_db] findMaster [cell_name BUFx2]]
set split_master [[ord::get_db] findMaster [cell_name BUFx4f]]
set leaf_pins {}
set leaf_buffers 0
set means [lsort -real [dict values [leaf_offsets]]]
set target [lindex $means [expr {int(0.9 * [llength $means])}]]
for {set round 0} {$round < 5} {incr round} {
    set delayed 0
    dict for {driver mean} [leaf_offsets] {
        if {$mean > $target - 15.0} continue
        set pins [dict get $leaf_pins $driver]
        if {![drives_only $driver $pins]} {
            incr leaf_buffers
            set buffer [odb::dbInst_create $block $split_master "clock_balance_$leaf_buffers"]
            set net [odb::dbNet_create $block "clock_balance_net_$leaf_buffers"]
            $net setSigType CLOCK
            set sinks [lmap pin $pins {sta::sta_to_db_pin $pin}]
            $buffer setLocation {*}[centre_of $sinks]
            $buffer setPlacementStatus PLACED
            set driver_net [[lindex $sinks 0] getNet]
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $driver_net }
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            incr delayed
            continue
        }
        set input [clock_input $driver]
        if {$input eq ""} continue
        set stages [expr {max(1, int(round(($target - $mean) / 20.0)))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set input_net [$input getNet]
            incr leaf_buffers
            set buffer [odb::dbInst_create $block $balance_master "clock_balance_$leaf_buffers"]
            set net [odb::dbNet_create $block "clock_balance_net_$leaf_buffers"]
            $net setSigType CLOCK
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            $input disconnect
            $input connect $net
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $input_net }
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
        }
        incr delayed
    }
    puts "Leaf balancing round $round: target [format %.1f $target] ps, $delayed drivers delayed"
    if {!$delayed} break
    estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# Setup and hold repair
# The placement estimate read 18 ps better than extraction on run route-3,
# so setup is repaired with 30 ps to spare. Hold is repaired at both corners
# with a small margin, SRAM inputs included, and hold buffers may not cost
# setup slack.
repair_timing -setup -setup_margin 30 -repair_tns 100
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]

# Trunk rule
# Nets that drive only tree buffers, balance chains aside, are the ones the
# router keeps on the clock layers. They get double width and spacing once repair is done,
# because repair after the tree can stop on a net with a rule (ODB-0445).
create_ndr -name clock_trunk -width {M2:M7 *2} -spacing {M2:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_balance* [$net getName]]} continue
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load [$iterm getInst]
        if {![is_buffer_cell [[$load getMaster] getName]] || [string match clock_balance* [$load getName]]} { set trunk 0 }
    }
    if {$trunk && $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Trunk rule on $trunk_nets nets"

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

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

# Clock report
# Arrivals are the mean of early and late arrival at each clock pin, the
# measure that the port budgets use, on placement estimates.
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set corners {slow fast}
set period [get_property [get_clocks core_clk] period]

# Port registers: reached from a data input or reaching a data output
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in {core_rst_n ring_rst_n scan_enable test_mode} || [string match scan_in* $name]} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Gate of a clock pin, through tree buffers
proc clock_gate_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![is_buffer_cell $master]} {
            return [expr {[$inst findITerm GCLK] ne "NULL" ? $inst : ""}]
        }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input }
        }
        if {$iterm eq ""} { return "" }
    }
}

set groups {}
set gate_sinks {}
set slew_worst 0.0
set slew_pin ""
set slew_over 0
set slew_limit 60.0
foreach clock {core_clk ring_clk} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] in $macro_names} continue
        set kind [expr {[dict exists $port_registers $name] ? "port registers" : "other flops"}]
        set arrivals [clock_arrivals $pin $clock]
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        foreach corner $corners {
            if {![dict exists $arrivals $corner]} continue
            set time [dict get $arrivals $corner]
            dict lappend groups [list $clock $corner $kind] $time
            dict lappend groups [list $clock $corner "all flops"] $time
            if {$gate ne ""} {
                dict lappend groups [list $clock $corner "gated flops"] $time
                dict lappend gate_sinks [list [$gate getName] $corner] $time
            }
        }
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} { incr slew_over }
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
    }
}
set macro_rows {}
foreach pin [macro_clock_pins] {
    set arrivals [clock_arrivals $pin]
    set port_name [get_property $pin lib_pin_name]
    foreach corner $corners {
        if {[dict exists $arrivals $corner]} {
            dict lappend groups [list core_clk $corner "macro $port_name"] [dict get $arrivals $corner]
        }
    }
    lappend macro_rows [list [get_full_name $pin] $arrivals]
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} { incr slew_over }
    if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
    }
}

proc summary {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

set handle [open $report_dir/4_cts_clock.rpt w]
puts $handle "Clock insertion delay at clock pins, ps (mean of early and late arrival, placement estimates)"
puts $handle ""
puts $handle [format "%-9s %-6s %-16s %6s %7s %7s %7s %7s %9s %9s" clock corner group count mean min max skew from_mean vs_flops]
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        set key [list $clock $corner "all flops"]
        if {![dict exists $groups $key]} continue
        set flop_mean [lindex [summary [dict get $groups $key]] 1]
        foreach kind {"all flops" "port registers" "other flops" "gated flops" "macro clk" "macro wclk" "macro rclk"} {
            set key [list $clock $corner $kind]
            if {![dict exists $groups $key]} continue
            lassign [summary [dict get $groups $key]] count mean low high skew spread
            puts $handle [format "%-9s %-6s %-16s %6d %7.1f %7.1f %7.1f %7.1f %9.1f %9.1f" $clock $corner $kind \
                $count $mean $low $high $skew $spread [expr {$mean - $flop_mean}]]
        }
    }
}

puts $handle ""
puts $handle [format "Port registers: largest distance from their own mean, ps (limit %.1f, 5%% of the period)" [expr {0.05 * $period}]]
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        set key [list $clock $corner "port registers"]
        if {![dict exists $groups $key]} continue
        puts $handle [format "  %-9s %-6s %7.1f" $clock $corner [lindex [summary [dict get $groups $key]] 5]]
    }
}

puts $handle ""
puts $handle "Macro clock pins against the mean of the core_clk flops, ps (window -75 to +25)"
puts $handle [format "  %-44s %8s %8s %8s %8s %s" pin slow difference fast difference result]
set macro_misses 0
foreach row $macro_rows {
    lassign $row name arrivals
    set line [list $name]
    set ok 1
    foreach corner $corners {
        set flop_mean [lindex [summary [dict get $groups [list core_clk $corner "all flops"]]] 1]
        if {![dict exists $arrivals $corner]} {
            lappend line - -
            set ok 0
            continue
        }
        set difference [expr {[dict get $arrivals $corner] - $flop_mean}]
        if {$difference < -$macro_early || $difference > $macro_late} { set ok 0 }
        lappend line [format %.1f [dict get $arrivals $corner]] [format %+.1f $difference]
    }
    if {!$ok} { incr macro_misses }
    puts $handle [format "  %-44s %8s %8s %8s %8s %s" {*}$line [expr {$ok ? "inside" : "OUTSIDE"}]]
}
puts $handle [format "  %d macro clock pins, %d outside the window" [llength $macro_rows] $macro_misses]

# Gate groups by name, indices folded
puts $handle ""
puts $handle "Clock gate groups (gates and clones with indices folded), sinks at the slow corner, ps"
puts $handle [format "  %-48s %5s %6s %7s %7s %7s %9s" group gates sinks mean min max gate_lead]
set families {}
dict for {key times} $gate_sinks {
    lassign $key gate_name corner
    if {$corner ne "slow"} continue
    set family [regsub -all {\\?\[\d+\\?\]} [regsub {_clone\d+$} $gate_name {}] {[*]}]
    set gate_clock [clock_arrivals [get_pins $gate_name/CLK]]
    set lead [expr {[dict exists $gate_clock slow] ? [lindex [summary $times] 1] - [dict get $gate_clock slow] : 0.0}]
    dict lappend families $family [list $times $lead]
}
foreach family [lsort [dict keys $families]] {
    set members [dict get $families $family]
    set times [concat {*}[lmap member $members {lindex $member 0}]]
    set leads [lmap member $members {lindex $member 1}]
    lassign [summary $times] count mean low high
    puts $handle [format "  %-48s %5d %6d %7.1f %7.1f %7.1f %9.1f" $family [llength $members] $count $mean $low $high \
        [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
}

puts $handle ""
puts $handle [format "%-44s %10.1f  (%s)" "clock pin slew, worst at the slow corner (ps)" $slew_worst $slew_pin]
puts $handle [format "%-44s %10d" "clock pins over 60 ps at the slow corner" $slew_over]
foreach {label scene side} {
    "setup worst slack, slow (ps)" slow max
    "hold worst slack, fast (ps)" fast min
    "hold worst slack, slow (ps)" slow min
} {
    puts $handle [format "%-44s %10.1f" $label [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}
puts $handle [format "%-44s %10.1f" "setup TNS, slow (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
set clock_buffers 0
foreach inst [$block getInsts] {
    set input [clock_input $inst]
    if {$input ne "" && [is_buffer_cell [[$inst getMaster] getName]]} { incr clock_buffers }
}
puts $handle [format "%-44s %10d" "clock buffers, builder's" $tree_cells]
puts $handle [format "%-44s %10d" "clock buffers in the final tree" $clock_buffers]
puts $handle [format "%-44s %10d" "gate clones" $gate_clones]
puts $handle [format "%-44s %10d" "balance buffers" $leaf_buffers]
puts $handle [format "%-44s %10d" "hold buffers" $hold_buffers]
puts $handle [format "%-44s %10d" "trunk nets with the double rule" $trunk_nets]
close $handle
puts [exec cat $report_dir/4_cts_clock.rpt]

# Stage reports
report_placed_design 4_cts
