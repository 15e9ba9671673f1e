# Timing repair on the routed database, one round a session
source flow/setup.tcl
source flow/route_changes.tcl

# Round 0 only extracts and measures the routed database. Round N repairs the
# result of round N-1 on its extracted parasitics, routes the changes and
# measures again.
set round $::env(REPAIR_ROUND)
set stage 5_4_${round}_repair
set previous 5_4_[expr {$round - 1}]_repair
set input_db [expr {$round <= 1 ? "5_3_fill" : $previous}]
set start_time [clock seconds]
set step_prefix "REPAIR round $round"

proc read_figures {name} {
    set handle [open $::report_dir/${name}_summary.rpt]
    set figures [dict create]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $handle
    return $figures
}

proc write_figures {name figures} {
    set handle [open $::report_dir/${name}_summary.rpt w]
    dict for {key value} $figures {
        puts $handle [format "%-26s %s" $key $value]
    }
    close $handle
    puts [exec cat $::report_dir/${name}_summary.rpt]
}

# A round after one that stopped only passes the database on.
proc pass_on {from reason} {
    global build_dir stage round input_db
    pass_on_files $build_dir/$input_db.odb $build_dir/$from.spef $build_dir/$stage
    set figures [read_figures $from]
    dict set figures round $round
    dict set figures kept 0
    dict set figures stopped 1
    dict set figures note $reason
    write_figures $stage $figures
    exit 0
}

if {$round > 1} {
    set figures [read_figures $previous]
    if {[dict get $figures stopped]} {
        pass_on $previous "copy_of_round_[expr {$round - 1}]"
    }
}

read_corner_libraries
read_db $build_dir/$input_db.odb

# Fill and decaps go before any parasitics are loaded. Removed later, they
# leave the parasitics estimator inconsistent (EST-0104).
if {$round > 0} {
    remove_fillers
}

set ::clock_tree_built 1
read_constraints $flow_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Wire models
# setRC.tcl also writes the cut resistances into the technology, where
# OpenRCX reads them. They are the values that the sign-off extraction sets.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Figures of one extraction
proc slack_ps {corner side total} {
    set scene [sta::find_scene $corner]
    if {$total} {
        return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
}

proc violation_count {check corner} {
    set file $::report_dir/${::stage}_${check}_${corner}.rpt
    report_check_types -$check -violators -digits 1 -scenes $corner > $file
    set handle [open $file]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}

# The sign-off holds register clock pins to 60 ps at the typical corner. We
# hold them to it at the slow corner, which is the slower of the two.
set clock_slew_limit 60.0

proc clock_pin_slews {} {
    set slews {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} continue
        # Spare flops' clock pins sit on their group's tie net.
        if {![llength [get_property $pin clocks]]} continue
        lappend slews [list [get_property $pin slew_max] $pin]
    }
    return [lsort -real -decreasing -index 0 $slews]
}

proc measure {} {
    global block clock_slew_limit
    set figures [dict create]
    dict set figures setup_worst_slow_ps [slack_ps slow max 0]
    dict set figures setup_tns_slow_ps [slack_ps slow max 1]
    dict set figures setup_endpoints [sta::endpoint_violation_count max]
    dict set figures hold_worst_slow_ps [slack_ps slow min 0]
    dict set figures hold_worst_fast_ps [slack_ps fast min 0]
    dict set figures hold_tns_slow_ps [slack_ps slow min 1]
    dict set figures hold_tns_fast_ps [slack_ps fast min 1]
    dict set figures hold_endpoints [sta::endpoint_violation_count min]
    dict set figures slew_slow [violation_count max_slew slow]
    dict set figures slew_fast [violation_count max_slew fast]
    dict set figures capacitance [violation_count max_capacitance slow]
    dict set figures fanout [violation_count max_fanout slow]
    set slews [clock_pin_slews]
    dict set figures clock_slew_worst_ps [format %.1f [lindex $slews 0 0]]
    set over 0
    foreach item $slews {
        if {[lindex $item 0] > $clock_slew_limit} {
            incr over
        }
    }
    dict set figures clock_slew_pins $over
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
        }
    }
    dict set figures cells $cells
    return $figures
}

proc report_paths {name} {
    set file $::report_dir/${name}_timing.rpt
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
    report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $file
}

proc peak_memory_gb {} {
    set handle [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $handle] -> kilobytes
    close $handle
    return [format %.1f [expr {$kilobytes / 1048576.0}]]
}

proc router_markers {file} {
    set handle [open $file]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

if {$round == 0} {
    extract_round $build_dir/$stage.spef
    step_time "extracted"
    set figures [measure]
    dict set figures round 0
    dict set figures kept 1
    dict set figures stopped 0
    dict set figures drc [router_markers $report_dir/5_2_route_drc.rpt]
    dict set figures minutes [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]
    dict set figures peak_memory_gb [peak_memory_gb]
    report_paths $stage
    write_figures $stage $figures
    exit 0
}

# Parasitics of the input
# The placement estimate is made first only so that the resizer estimates
# every net that it changes. The extracted parasitics then replace it on all
# nets, and stay on every net that the repair leaves alone.
estimate_parasitics -placement
read_spef -corner slow $build_dir/$previous.spef
read_spef -corner fast $build_dir/$previous.spef
set before [read_figures $previous]
step_time "parasitics read"

if {[dict get $before setup_endpoints] == 0 && [dict get $before hold_endpoints] == 0
        && [dict get $before slew_slow] + [dict get $before slew_fast] + [dict get $before capacitance]
           + [dict get $before fanout] + [dict get $before clock_slew_pins] == 0} {
    pass_on $previous "nothing_to_repair"
}

# Starting state
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getOrigin]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set connections [dict create]
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -allow_congestion

# Clock leaf slew
# The routed leaf nets of some gated subtrees detour far beyond their sinks,
# and the wire, not the driver, sets the slew at the far sinks. Those sinks
# get a tree buffer of their own next to them, so only the buffer's input
# sees the long wire.
set tree_buffer [cell_name BUFx12]
set dbu [$block getDbUnitsPerMicron]
set slow_sinks [dict create]
foreach item [clock_pin_slews] {
    lassign $item slew pin
    if {$slew <= $clock_slew_limit} break
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
}
set clock_buffers 0
dict for {net pins} $slow_sinks {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
        -buffer_name clock_slew_buffer -net_name clock_slew_net
    incr clock_buffers
}
puts "Clock slew buffers: $clock_buffers on [dict size $slow_sinks] leaf nets"
step_time "clock slew buffers"

# Slew, capacitance and fanout
# Functional mode holds scan_enable and test_mode by case analysis, and the
# resizer leaves constant nets alone. The gate clones of the clock tree stage
# put 772 clock gate SE pins on test_mode, whose slew reached 0.61 ns at SS in
# run route-5, so the test ports are freed while the nets are repaired.
set test_ports [get_ports {scan_enable test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
step_time "repair_design"

# Setup, then hold
# Nets that the resizer changes carry placement estimates until the next
# extraction, and routed nets here ran about 40% over their bounding boxes,
# so setup is repaired with 10 ps to spare. Buffer removal is left out,
# because with the incremental global route open it stops on nets whose
# routes were loaded from the guides (RSZ-0074, GRT-0703). Hold repair may
# not cost setup slack, and works on the slow and fast corners together.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
step_time "setup repair"
repair_timing -hold -hold_margin 5
step_time "hold repair"

# Legal placement of the changes
# Every cell that the repair did not add or resize is locked, so that only
# the changed cells move and the routing of the rest stays valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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

# Changes
set added 0
set resized 0
set moved 0
set changed_insts {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $masters $name]} {
        incr added
        lappend changed_insts $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_insts $inst
    } elseif {[dict get $origins $name] ne [$inst getOrigin]} {
        incr moved
        lappend changed_insts $inst
    }
}
set removed 0
foreach name [dict keys $masters] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# Nets with new pins
# The incremental global route gives new guides to every net whose pins
# changed or moved, and the rest keep theirs.
set touched [dict create]
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
puts "Changes: $added added, $resized resized, $moved moved, $removed removed; [dict size $touched] nets changed"
global_route -end_incremental -allow_congestion
step_time "incremental global route"

# Detailed routing
# Routing only the changed nets left several hundred markers beside the new
# cells that the router did not clear, and it can stop on a pin without an
# access point (DRT-1231) when it rips up a net that kept its wire. So every
# signal wire goes, and the router starts afresh from the guides.
destroy_wires [signal_nets]
set drc [route_changes $report_dir $build_dir $stage]

# Fill
fill_and_connect
write_db $build_dir/$stage.odb
step_time "written"

# Figures of the round
extract_round $build_dir/$stage.spef
set figures [measure]
dict set figures round $round
dict set figures clock_buffers $clock_buffers
dict set figures added $added
dict set figures resized $resized
dict set figures moved $moved
dict set figures removed $removed
dict set figures changed_nets [dict size $touched]
dict set figures drc $drc
dict set figures minutes [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]]
dict set figures peak_memory_gb [peak_memory_gb]
report_paths $stage

# Keep or stop
# A round is kept when it lowers the summed negative slack or the count of
# electrical and clock slew misses, and raises neither, nor the router's
# markers. Otherwise its result is set aside and the input goes on.
proc negative_slack {figures} {
    return [expr {-([dict get $figures setup_tns_slow_ps] + [dict get $figures hold_tns_slow_ps]
        + [dict get $figures hold_tns_fast_ps])}]
}
proc electrical_misses {figures} {
    return [expr {[dict get $figures slew_slow] + [dict get $figures slew_fast] + [dict get $figures capacitance]
        + [dict get $figures fanout] + [dict get $figures clock_slew_pins]}]
}
set slack_before [negative_slack $before]
set slack_after [negative_slack $figures]
set misses_before [electrical_misses $before]
set misses_after [electrical_misses $figures]
set better [expr {$slack_after < $slack_before || $misses_after < $misses_before}]
set worse [expr {$slack_after > $slack_before || $misses_after > $misses_before
    || $drc > [dict get $before drc]}]
if {$better && !$worse} {
    dict set figures kept 1
    dict set figures stopped 0
    write_figures $stage $figures
} else {
    foreach suffix {odb spef} {
        file rename -force $build_dir/$stage.$suffix $build_dir/${stage}_rejected.$suffix
    }
    dict set figures kept 0
    dict set figures stopped 1
    write_figures ${stage}_rejected $figures
    pass_on $previous "round_${round}_rejected"
}
