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
set_routing_layers -signal M2-M7 -clock M6-M7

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
set gate_families [dict create]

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
        dict lappend gate_families [$gate getName] $owner
        incr part
    }
}
puts "Gate clones added: $gate_clones"

# Test enables of the gate families
# A gate and its clones share one SE net, and the clones stand as far apart as
# their flops. In run release-1.3 such nets ended 1 to 5% over the slew limit
# after routing, where repair had not seen them on its wire estimates. Each
# family of two or more gates gets a buffer of its own at its centre.
set enable_master [[ord::get_db] findMaster [cell_name BUFx4f]]
set enable_buffers 0
dict for {name members} $gate_families {
    if {[llength $members] < 2} continue
    set source [[[lindex $members 0] findITerm SE] getNet]
    if {$source eq "NULL"} continue
    set pins [lmap member $members {$member findITerm SE}]
    incr enable_buffers
    set buffer [odb::dbInst_create $block $enable_master "test_enable_buffer_$enable_buffers"]
    set net [odb::dbNet_create $block "test_enable_net_$enable_buffers"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation {*}[centre_of $pins]
    $buffer setPlacementStatus PLACED
}
puts "Test enable buffers added: $enable_buffers"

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

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc place_at {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input_net} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [cell_name $master]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    place_at $inst $x $y
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Leaf buffers
# Flops without a gate are driven by a BUFx4f for each group of up to 12
# neighbours, split as the gate clones are. Every flop then hangs one leaf
# driver below the tree, and the builder sees only one kind of sink. Given
# gates and flops on one net, it builds a separate register tree and puts a
# delay buffer on top of the other one.
set leaf_buffers 0
foreach clock {core_clk ring_clk} {
    set clock_net [$block findNet $clock]
    $clock_net setSigType CLOCK
    set flops {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] eq "NULL"} { lappend flops $iterm }
    }
    foreach group [split_sinks $flops] {
        incr leaf_buffers
        set centre [centre_of $group]
        foreach iterm $group { $iterm disconnect }
        set net [clock_buffer clock_leaf_$leaf_buffers BUFx4f [expr {[lindex $centre 0] / double($dbu)}] \
            [expr {[lindex $centre 1] / double($dbu)}] $clock_net]
        foreach iterm $group { $iterm connect $net }
    }
}
puts "Leaf buffers added: $leaf_buffers"

# Scan chains by leaf driver
# The chains were grouped by gate before the gates were split and the
# ungated flops given leaf buffers, and each leaf driver hangs on the tree
# apart from its siblings, so a hop between them sees their skew. Each chain
# is ordered again with the gate clones and leaf buffers as groups.
source flow/scan.tcl
restitch_scan_chains $report_dir/4_1_scan_chains.rpt

# Band and channels
# The lower row of macros stands on the south band. Columns closer than
# 5 um are one column, and each gap wider than 20 um between columns is a
# logic channel.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set band_top $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) - $band_top < 1.0} {
        lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set columns [lsort -real -index 0 $columns]
set ribs {}
set column_right [lindex $columns 0 1]
foreach column [lrange $columns 1 end] {
    lassign $column left right
    if {$left - $column_right > 20.0} { lappend ribs [expr {($left + $column_right) / 2.0}] }
    set column_right [expr {max($column_right, $right)}]
}
set band_middle [expr {($core_bottom + $band_top) / 2.0}]
set channel_middle [expr {($band_top + $core_top) / 2.0}]
set spine_y [expr {($band_middle + $channel_middle) / 2.0}]
puts [format "Band top %.2f um, spine at y %.2f um, ribs at x %s um" $band_top $spine_y \
    [join [lmap x $ribs {format %.2f $x}] {, }]]

# Regions and taps
# Each rib serves three regions: its part of the band (up to halfway to the
# next rib) and the lower and upper halves of its channel. A region's leaf
# drivers are halved along their longer side until no group holds more than
# 64, and each group gets a tap at its centre. The SRAM gates join their
# nearest tap after the local trees are built.
set sinks_per_tap 64

proc halve {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set ordered [lmap pair $ordered {lindex $pair 0}]
    set half [expr {[llength $ordered] / 2}]
    return [concat [halve [lrange $ordered 0 [expr {$half - 1}]] $size] [halve [lrange $ordered $half end] $size]]
}

set core_net [$block findNet core_clk]
set regions {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $sram_gates} continue
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set rib 0
    foreach rib_x $ribs {
        if {abs($x - $rib_x) < abs($x - [lindex $ribs $rib])} { set rib [lsearch $ribs $rib_x] }
    }
    set part [expr {$y < $band_top ? "band" : ($y < $channel_middle ? "lower" : "upper")}]
    dict lappend regions [list $rib $part] $iterm
}

# Feed and spine
# The root buffer stands at the core_clk pin on the east edge, and BUFx16f
# repeaters at most 60 um apart carry the clock along the south edge and up
# the middle channel to the spine node. The spine crosses the macro columns
# on the upper layers, halfway between the middles of the band and of the
# channels, and the spine node drives one BUFx16f on each rib.
set root_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {min([$root_pin xMin] / double($dbu), $core_right - 2.0)}]
set root_y [expr {([$root_pin yMin] + [$root_pin yMax]) / 2.0 / $dbu}]
set middle 0
foreach rib_x $ribs {
    if {abs($rib_x - ($core_left + $core_right) / 2.0) < abs([lindex $ribs $middle] - ($core_left + $core_right) / 2.0)} {
        set middle [lsearch $ribs $rib_x]
    }
}
set centre_x [lindex $ribs $middle]
set trunk_nets {}

set net [clock_buffer clock_trunk_root BUFx16f $root_x $root_y $core_net]
lappend trunk_nets $net
set run_x [expr {$root_x - $centre_x}]
set run_y [expr {$spine_y - $root_y}]
set feed_length [expr {abs($run_x) + abs($run_y)}]
set feed_stages [expr {int(ceil($feed_length / 60.0))}]
for {set stage 1} {$stage < $feed_stages} {incr stage} {
    set along [expr {$feed_length * $stage / $feed_stages}]
    if {$along <= abs($run_x)} {
        set x [expr {$root_x - $along * ($run_x >= 0 ? 1 : -1)}]
        set y $root_y
    } else {
        set x $centre_x
        set y [expr {$root_y + ($along - abs($run_x)) * ($run_y >= 0 ? 1 : -1)}]
    }
    set net [clock_buffer clock_trunk_feed_$stage BUFx16f $x $y $net]
    lappend trunk_nets $net
}
set spine_net [clock_buffer clock_trunk_spine BUFx16f $centre_x $spine_y $net]
lappend trunk_nets $spine_net

# Ribs, nodes and taps
# Each rib buffer stands on the spine, the middle one beside the spine node,
# and drives a band node at the middle of the band and a channel node at the
# middle of the channel, both about 31 um away. The band node drives the taps
# of the band region, the channel node those of both channel regions, each a
# BUFx12f at the centre of its leaf group.
set tap_nets {}
set tap_regions {}
foreach rib_x $ribs {
    set rib [lsearch $ribs $rib_x]
    set offset [expr {$rib == $middle ? 2.0 : 0.0}]
    set rib_net [clock_buffer clock_trunk_rib_$rib BUFx16f [expr {$rib_x + $offset}] $spine_y $spine_net]
    lappend trunk_nets $rib_net
    set band_net [clock_buffer clock_trunk_band_$rib BUFx16f $rib_x $band_middle $rib_net]
    set channel_net [clock_buffer clock_trunk_channel_$rib BUFx16f $rib_x $channel_middle $rib_net]
    lappend trunk_nets $band_net $channel_net
    foreach part {band lower upper} {
        set node_net [expr {$part eq "band" ? $band_net : $channel_net}]
        if {![dict exists $regions [list $rib $part]]} continue
        set index 0
        foreach group [halve [dict get $regions [list $rib $part]] $sinks_per_tap] {
            set centre [centre_of $group]
            set name clock_trunk_tap_${rib}_${part}_$index
            foreach iterm $group { $iterm disconnect }
            set tap_net [clock_buffer $name BUFx12f [expr {[lindex $centre 0] / double($dbu)}] \
                [expr {[lindex $centre 1] / double($dbu)}] $node_net]
            foreach iterm $group { $iterm connect $tap_net }
            lappend tap_nets [$tap_net getName]
            dict set tap_regions [$tap_net getName] [list $rib $part [llength $group]]
            incr index
        }
    }
}
puts "Trunk: $feed_stages feed stages, [llength $ribs] ribs, [llength $tap_nets] taps"
foreach tap $tap_nets {
    puts "  $tap: [lindex [dict get $tap_regions $tap] 2] leaf drivers"
}

# Local trees
# The builder makes one tree below each tap and one for ring_clk, whose
# sinks are gates and leaf buffers only. The clock net repair stays off,
# because the feed is buffered above and its repeaters came in any flavour,
# SLVT included. Dummy loads would only pad the local trees.
set buffers [list [cell_name BUFx4f] [cell_name BUFx6f] [cell_name BUFx12f]]
clock_tree_synthesis \
    -clk_nets [concat $tap_nets ring_clk] \
    -root_buf [cell_name BUFx12f] \
    -buf_list $buffers \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 20 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 20 \
    -distance_between_buffers 40 \
    -dont_use_dummy_load \
    -apply_ndr none

# SRAM gates on the taps
# Each SRAM gate stands beside its macro clock pin and hangs on the nearest
# tap, above the local tree, because a gate driving one macro pin arrives
# about 20 ps after a gate driving 12 flops, and the window allows 25 ps
# late and 75 ps early.
foreach pair $macro_clocks {
    lassign $pair iterm net
    set pin [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] }
    }
    set gate_width [[$gate getMaster] getWidth]
    if {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax]} {
        set x [expr {[$macro xMin] - $gate_width - round(1.5 * $dbu)}]
    } else {
        set x [expr {[$macro xMax] + round(1.5 * $dbu)}]
    }
    $gate setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best 1e12
    foreach tap $tap_nets {
        lassign [[$block findInst [string range $tap 0 end-4]] getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - [lindex [$gate getLocation] 1])}]
        if {$distance < $best} {
            set best $distance
            set nearest $tap
        }
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $nearest]
}

# Macro clock pins back on their gates
foreach pair $macro_clocks {
    lassign $pair iterm net
    $iterm connect $net
}

# Clock network held from data repair
# Every buffer on a clock net and every net into a buffer or gate is
# marked do-not-touch, so that repair_design and repair_timing can neither
# buffer nor size them. The leaf nets below the gates and leaf buffers stay
# free for the slew repair after routing. global_connect skips held
# instances, so their supply pins are joined first.
global_connect
set held_nets 0
foreach inst [$block getInsts] {
    set input [clock_input $inst]
    if {$input eq ""} continue
    set master [[$inst getMaster] getName]
    if {![is_buffer_cell $master] && [$inst findITerm GCLK] eq "NULL"} continue
    if {[is_buffer_cell $master]} { $inst setDoNotTouch 1 }
    if {![[$input getNet] isDoNotTouch]} {
        [$input getNet] setDoNotTouch 1
        incr held_nets
    }
}
puts "Clock nets held from repair: $held_nets"

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Enable nets
# The enables now drive the gate clones too, and so do the test nets on the
# gates' SE pins. The functional SDC holds those by case analysis, and the
# resizer leaves constant nets alone, so the test ports are freed for this
# repair as in the repair rounds.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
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

# Trunk trim
# The outer ribs hang 83 um of spine wire beyond the middle one, and the
# nodes drive from two to six taps. Each of these buffers takes the size of
# the BUFx*f family that brings the mean trunk arrival at its taps nearest
# to the latest group's, the middle rib first and then the nodes. The
# estimate is repeated after each swap, because a swap outside the resizer
# leaves the nets on the swapped buffer without parasitics.
proc node_of {tap} {
    lassign [dict get $::tap_regions $tap] rib part
    return [expr {$part eq "band" ? "clock_trunk_band_$rib" : "clock_trunk_channel_$rib"}]
}

proc trunk_means {} {
    global tap_nets middle
    sta::worst_slack_cmd max
    set times {}
    foreach tap $tap_nets {
        set arrival [dict get [clock_arrivals [get_pins [string range $tap 0 end-4]/A]] slow]
        dict lappend times [node_of $tap] $arrival
        dict lappend times [expr {[lindex [dict get $::tap_regions $tap] 0] == $middle ? "middle" : "outer"}] $arrival
    }
    return [dict map {key values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc trim {name group target} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    set best_size ""
    set best_miss 1e9
    foreach size {BUFx16f BUFx12f BUFx6f BUFx4f} {
        $inst swapMaster [[ord::get_db] findMaster [cell_name $size]]
        estimate_parasitics -placement
        set mean [dict get [trunk_means] [expr {$group eq "" ? $name : $group}]]
        if {abs($mean - $target) < $best_miss} {
            set best_miss [expr {abs($mean - $target)}]
            set best_size $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster [cell_name $best_size]]
    $inst setDoNotTouch 1
    estimate_parasitics -placement
    puts [format "Trunk trim: %s %s, %.1f ps from the target" $name $best_size $best_miss]
}

set means [trunk_means]
trim clock_trunk_rib_$middle middle [dict get $means outer]
set means [trunk_means]
set target [tcl::mathfunc::max {*}[dict values [dict filter $means key clock_trunk_*]]]
dict for {node mean} [dict filter $means key clock_trunk_*] {
    trim $node "" $target
}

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
# Feed, spine, rib and node nets get double spacing at default width, which
# detailed routing keeps. Double width made non-rectangular bends on M4 and
# M5 (896 markers in run route-5). The rule goes on after repair, because
# repair can stop on a net with a rule (ODB-0445).
create_ndr -name clock_trunk -spacing {M2:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk rule on [llength $trunk_nets] nets"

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

# Tap above a clock pin, through buffers and gates
proc tap_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {[dict exists $::tap_regions [$net getName]]} { return [$net getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [clock_input $driver]
        if {$iterm eq ""} { return "" }
    }
}

set groups {}
set gate_sinks {}
set tap_times {}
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
        set tap [expr {$clock eq "core_clk" ? [tap_of [sta::sta_to_db_pin $pin]] : ""}]
        foreach corner $corners {
            if {![dict exists $arrivals $corner]} continue
            set time [dict get $arrivals $corner]
            dict lappend groups [list $clock $corner $kind] $time
            dict lappend groups [list $clock $corner "all flops"] $time
            if {$gate ne ""} {
                dict lappend groups [list $clock $corner "gated flops"] $time
                dict lappend gate_sinks [list [$gate getName] $corner] $time
            }
            if {$tap ne ""} { dict lappend tap_times [list $tap $corner] $time }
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
puts $handle [format "Port registers: largest distance from their own mean, ps (limit %.1f, 5%% of the period and at most 30 ps)" [expr {min(0.05 * $period, 30.0)}]]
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

# Taps: trunk arrival at the tap input and the flops below each tap
puts $handle ""
puts $handle "Taps: arrival at the tap buffer input and at the flops below it, ps"
puts $handle [format "  %-34s %-6s %6s %6s %8s %8s %8s %8s %8s" tap region drivers flops trunk_slow flops_slow spread trunk_fast flops_fast]
set tap_means {}
foreach tap $tap_nets {
    lassign [dict get $tap_regions $tap] rib part drivers
    set trunk [clock_arrivals [get_pins [string range $tap 0 end-4]/A]]
    set line [list $tap "$rib $part" $drivers]
    if {![dict exists $tap_times [list $tap slow]]} continue
    lassign [summary [dict get $tap_times [list $tap slow]]] count slow_mean low high
    lassign [summary [dict get $tap_times [list $tap fast]]] - fast_mean
    dict lappend tap_means slow $slow_mean
    dict lappend tap_means fast $fast_mean
    puts $handle [format "  %-34s %-6s %6d %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $tap "$rib $part" $drivers $count \
        [dict get $trunk slow] $slow_mean [expr {$high - $low}] [dict get $trunk fast] $fast_mean]
}
foreach corner $corners {
    lassign [summary [dict get $tap_means $corner]] count mean low high
    puts $handle [format "  tap means at %-6s %7.1f to %7.1f, a spread of %.1f" $corner $low $high [expr {$high - $low}]]
}

# Clock cells by kind
# Every buffer whose input is a clock net, by the name its maker gives it.
set kinds {}
set off_family 0
foreach inst [$block getInsts] {
    set input [clock_input $inst]
    set master [[$inst getMaster] getName]
    if {$input eq "" || ![is_buffer_cell $master]} continue
    set name [$inst getName]
    switch -regexp -- $name {
        {^clock_trunk_tap} { dict incr kinds "tap buffers" }
        {^clock_trunk_} { dict incr kinds "feed, spine, rib and node buffers" }
        {^clock_leaf_} { dict incr kinds "leaf buffers" }
        {^clkbuf_} { dict incr kinds "local tree buffers (builder)" }
        default { dict incr kinds "other clock buffers ([regsub {\d+_?$} $name {}])" }
    }
    if {![regexp {^BUFx(4|6|12|16)f_ASAP7_75t_L$} $master]} { incr off_family }
}
set clock_buffers [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts $handle ""
foreach kind [lsort [dict keys $kinds]] {
    puts $handle [format "%-44s %10d" "clock buffers: $kind" [dict get $kinds $kind]]
}
puts $handle [format "%-44s %10d" "clock buffers in the final tree" $clock_buffers]
puts $handle [format "%-44s %10d" "clock buffers outside LVT BUFx*f" $off_family]
puts $handle [format "%-44s %10d" "gate clones" $gate_clones]
puts $handle [format "%-44s %10d" "hold buffers" $hold_buffers]
puts $handle [format "%-44s %10d" "trunk nets with the spacing rule" [llength $trunk_nets]]

# Clock power at the slow corner, default activity, placement estimates
report_power -corner slow > $report_dir/4_cts_power.rpt
set power_handle [open $report_dir/4_cts_power.rpt]
foreach line [split [read $power_handle] \n] {
    if {[regexp {^(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        puts $handle [format "%-44s %10.3f" "$group power, slow corner (mW)" [expr {$total * 1e3}]]
    }
}
close $power_handle
close $handle
puts [exec cat $report_dir/4_cts_clock.rpt]

# Stage reports
report_placed_design 4_cts
