# Timing ECO round of the 850 MHz revision on the routed 820 MHz database
source flow/setup.tcl
source flow/route_changes.tcl
source flow/test_enable_split.tcl

set eco_dir build/pmu_eco
set eco_reports $eco_dir/reports
set report_dir $eco_reports
file mkdir $eco_reports
set eco_sdc constraints/func_eco.sdc

set round $::env(ECO_ROUND)
set stage eco_$round
if {$round == 1} {
    set input $build_dir/6_final
} else {
    set input $eco_dir/eco_[expr {$round - 1}]
}
set start_time [clock seconds]
set step_prefix "ECO round $round"
set last_round [expr {$round == $::env(ECO_ROUNDS)}]

# Touch-up round
# A round after one that met timing but left slew misses, which its routing
# of every net added, only buffers the nets that miss and routes those
# alone, so that no other wire moves (run int-6).
set touch_up 0
if {$round > 1} {
    set previous_after [dict create]
    set handle [open $eco_dir/reports/eco_[expr {$round - 1}]_summary.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 3} {
            dict set previous_after [lindex $line 0] [lindex $line 2]
        }
    }
    close $handle
    if {[dict exists $previous_after slew] && [dict get $previous_after slew] > 0
            && [dict get $previous_after setup_slow_ps] >= 0.0 && [dict get $previous_after hold_slow_ps] >= 0.0
            && [dict get $previous_after hold_fast_ps] >= 0.0} {
        set touch_up 1
    }
}

# Margins
# Setup is repaired to 30 ps at SS on the extracted parasitics, because new
# buffers carry placement estimates until the next extraction and the block
# loses a few picoseconds in the slice's flat timing. Hold keeps 5 ps, the
# difference seen between a block alone and flat at the top.
set setup_margin 30
set hold_margin 5

read_corner_libraries
read_db $input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill and decaps go before any parasitics are loaded (EST-0104).
remove_fillers

# Fresh global route
# The resizer builds its buffer trees from a net's detailed wire while it
# has one, and else from the global router's route. Guides loaded from the
# database carry no layer changes. On the 1.1 base both broke at a net
# whose route reached 1 of its 12 pins (RSZ-0074, runs eco-3 and int-2).
# So every signal wire goes, as in the repair rounds, and the global route
# of the routing stage runs again on the placed cells for the resizer.
if {!$touch_up} {
    destroy_wires [signal_nets]
}

set_routing_layers -signal M2-M7 -clock M6-M7
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics of the input
# The placement estimate covers the nets that the repair makes, and the
# extraction of the input replaces it on all others. They are read before
# the constraints as well, because at_mean_arrival picks the reference
# register of the port budgets from the clock arrivals at that moment.
# Read without them, the round timed the input paths 7.9 ps better than the
# sign-off did (run eco-6).
proc read_input_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::input.spef
    read_spef -corner fast $::input.spef
}
read_input_parasitics

set ::clock_tree_built 1
read_constraints $eco_sdc
foreach pattern $dont_use_patterns {
    set_dont_use [get_lib_cells $pattern]
}
set_global_routing_layer_adjustment M2-M7 0.25
if {!$touch_up} {
    pin_access
    global_route -allow_congestion -resistance_aware
    step_time "global route"
}

# Parasitics again
# OpenSTA times a load that the constraints set later wrongly until the
# parasitics are read again.
read_input_parasitics
step_time "parasitics read"

# Frozen cells
# Registers, clock gates and macros keep their cells because no flop, gate
# or latch may be chosen, and the clock nets and tree buffers are untouched.
# A dont_touch on a register would also bar the hold buffers in front of
# its data pin (RSZ-3009).
foreach pattern {DFF* SDF* DHL* DLL* ICG*} {
    set_dont_use [get_lib_cells */$pattern]
}
set frozen_nets 0
set frozen_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [sta::find_net [$net getName]]
    incr frozen_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
            set_dont_touch [sta::find_instance [$inst getName]]
            incr frozen_buffers
        }
    }
}
puts "Frozen: $frozen_nets clock nets, $frozen_buffers tree buffers"

# Figures of one extraction
proc worst_ps {corner side} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}

proc total_ps {corner side} {
    return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
}

proc misses {check corner} {
    set file $::eco_reports/${::stage}_${check}_${corner}.rpt
    report_check_types -$check -violators -digits 1 -scenes $corner > $file
    set handle [open $file]
    set count [regexp -all {VIOLATED} [read $handle]]
    close $handle
    return $count
}

proc figures {} {
    dict create \
        setup_slow_ps [worst_ps slow max] \
        setup_fast_ps [worst_ps fast max] \
        setup_tns_slow_ps [total_ps slow max] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold_slow_ps [worst_ps slow min] \
        hold_fast_ps [worst_ps fast min] \
        hold_tns_ps [expr {[total_ps slow min] + [total_ps fast min]}] \
        hold_endpoints [sta::endpoint_violation_count min] \
        slew [expr {[misses max_slew slow] + [misses max_slew fast]}] \
        capacitance [misses max_capacitance slow]
}

set before [figures]
puts "Before: $before"

# Nothing to repair
# A round whose input has no setup, hold, slew or capacitance miss passes it
# on unchanged. The margins are what a repair aims at, not a reason for
# another round: each round routes every net again, which moves slews that
# sit at their limit (runs eco-2 and eco-4).
if {[dict get $before setup_slow_ps] >= 0.0 && [dict get $before hold_slow_ps] >= 0.0
        && [dict get $before hold_fast_ps] >= 0.0
        && [dict get $before slew] + [dict get $before capacitance] == 0} {
    pass_on_files $input.odb $input.spef $eco_dir/$stage
    set handle [open $eco_reports/${stage}_summary.rpt w]
    puts $handle "input meets timing, passed on unchanged"
    dict for {key value} $before {
        puts $handle [format "%-20s %10s" $key $value]
    }
    close $handle
    exit 0
}

# Starting state
set masters [dict create]
set origins [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set origins [$inst getName] [$inst getOrigin]
}

# Repair
# Vt swaps and buffering only, so that every cell of the base keeps its
# footprint and place, and only new buffers need room. Pin swaps and gate
# clones would change the logic's structure.
global_route -start_incremental -allow_congestion

if {$touch_up} {
    # Each net with a slew miss hands all its loads to a BUFx12f at its
    # driver, so that the driver sees a short wire and a strong buffer drives
    # the long one.
    set misses [dict merge \
        [near_limit_pins $eco_reports/${stage}_slew_slow.rpt slow 1.0] \
        [near_limit_pins $eco_reports/${stage}_slew_fast.rpt fast 1.0]]
    set slow_nets [dict create]
    dict for {pin slew} $misses {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            stop_flow "touch-up: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set slow_nets [$net getName] $net
    }
    set slew_master [[ord::get_db] findMaster [cell_name BUFx12f]]
    set index 0
    dict for {name net} $slow_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        incr index
        set buffer [odb::dbInst_create $block $slew_master "eco_slew_buffer_$index"]
        set branch [odb::dbNet_create $block "eco_slew_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach load $loads {
            $load disconnect
            $load connect $branch
        }
        lassign [iterm_xy $driver] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts "Slew buffers: $index on [dict size $slow_nets] nets"
    read_input_parasitics
    step_time "slew buffers"
} else {
    # Test enable nets near the slew limit
    # The resizer times the nets it repairs on placement estimates, which put the
    # long nets of the scan_enable tree under their extracted slew: on the 0x03
    # base a BUFx24 drove 63 enable pins at 310.6 ps at FF, and routed again it
    # ended 7 pins over the limit (run int-5). Each net of the test ports' trees
    # with a load within 10% of the limit at either corner, on the extracted
    # input, hands its farther half of loads to a buffer of its own.
    set near [dict merge \
        [near_limit_pins $eco_reports/${stage}_near_slew_slow.rpt slow 0.9] \
        [near_limit_pins $eco_reports/${stage}_near_slew_fast.rpt fast 0.9]]
    set splits [llength [split_test_enable_nets $block $near test_enable_split]]
    puts "Test enable nets split: $splits"
    read_input_parasitics
    step_time "test enable splits"

    # Slew margin
    # Every net is routed again, which pushed slews at their limit over it, by
    # up to 2.6 ps on fresh guides (runs eco-2, eco-4) and by 53.6 ps on the
    # base's own guides (eco-5). So slews within 10% of the limit are repaired
    # first. The test ports are freed meanwhile, since the resizer leaves
    # constant nets alone, and scan enable pins reached 320.2 ps (eco-4).
    set test_ports [get_ports {scan_enable test_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin 10 -match_cell_footprint
    set_case_analysis 0 $test_ports
    step_time "slew repair"
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,buffer" \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    step_time "setup repair"
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    step_time "hold repair"
}

# Legal placement of the new cells
# Every cell of the input is locked, resized or not, since a Vt swap keeps
# the footprint.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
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

# Changes of the round
set added {}
set swapped {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend swapped $inst
    } elseif {[dict get $origins $name] ne [$inst getOrigin]} {
        lappend moved $inst
    }
}
set removed 0
foreach name [dict keys $masters] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# Nets with new pins
# The incremental global route gives these new guides, and the rest keep
# theirs. A Vt swap keeps the pin shapes.
set touched [dict create]
foreach inst [concat $added $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "Changes: [llength $added] added, [llength $swapped] swapped or resized, [llength $moved] moved,\
    $removed removed; [dict size $touched] nets with new pins"
global_route -end_incremental -allow_congestion
step_time "incremental global route"

# Kept wires with a non-default rule
# The router exempts the short pin stubs of a net with a non-default rule
# from that rule's doubled spacing while it routes the net, but judges the
# same stubs by it once they are read back as kept wires. The trunk nets of
# round 1 then gave 23 metal-spacing markers on M2 at their buffers' pins,
# 27 nm from the rails, against the rule's 36 nm and the layer's 18 nm
# (run int-6). Round 1's full route had left all 23 unmarked, and the base's
# had M2 of the same net at 21 of those places. So the nets that keep their wires lose the rule while the round
# routes and get it back before the database is written. The router reads
# the rules with the design, at its first command (pin_access).
set kept_rules [dict create]
if {$touch_up} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
            dict set kept_rules [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    puts "Kept wires routed without their rule: [dict size $kept_rules] nets"
}

# Detailed routing
# Every net is routed from its guides, since its wire is gone. Routing only
# the changed nets can also stop on a pin without an access point (DRT-1231).
# A touch-up round routes only the nets with new pins. While it clears
# markers the router also rips up nets that kept their wires, and it stopped
# on such a net's pin for want of an access point (DRT-1231, run int-6), so
# every pin gets its access points first.
if {$touch_up} {
    destroy_wires [dict values $touched]
    pin_access
}

if {!$touch_up} {
    set markers [route_changes $eco_reports $eco_dir $stage]
} else {
    # Access points for every pin did not help. The router reports the pin in
    # the log alone, so the round reads its own log, takes that pin's net
    # off as well and routes again (closing guide, DRT-1231).
    set log_file $eco_dir/logs/eco_$round.log
    set attempt 0
    while {[catch {route_changes $eco_reports $eco_dir $stage} markers]} {
        incr attempt
        flush stdout
        after 2000
        set handle [open $log_file]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
        close $handle
        if {$attempt > 6 || [llength $pins] == 0} {
            stop_flow "touch-up routing stopped: $markers"
        }
        set pin [lindex $pins end]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            stop_flow "touch-up routing stopped on $pin, which has no instance"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        puts "Touch-up routing stopped on $pin: net [$net getName] routed again"
        if {[dict exists $kept_rules [$net getName]]} {
            $net setNonDefaultRule [lindex [dict get $kept_rules [$net getName]] 1]
            dict unset kept_rules [$net getName]
        }
        destroy_wires [list $net]
        dict set touched [$net getName] $net
    }
}

dict for {name pair} $kept_rules {
    lassign $pair net rule
    $net setNonDefaultRule $rule
}

# Fill
fill_and_connect
write_db $eco_dir/$stage.odb
step_time "written"

# Extraction
extract_round $eco_dir/$stage.spef

set after [figures]
set file $eco_reports/${stage}_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $file
report_checks -path_delay min -scenes slow -group_path_count 3 -digits 1 >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $file

# Round summary
set handle [open $eco_reports/${stage}_summary.rpt w]
puts $handle [format "%-20s %10s %10s" figure before after]
dict for {key value} $after {
    puts $handle [format "%-20s %10s %10s" $key [dict get $before $key] $value]
}
puts $handle [format "%-20s %10s" added [llength $added]]
puts $handle [format "%-20s %10s" swapped [llength $swapped]]
puts $handle [format "%-20s %10s" moved [llength $moved]]
puts $handle [format "%-20s %10s" removed $removed]
puts $handle [format "%-20s %10s" nets_new_pins [dict size $touched]]
puts $handle [format "%-20s %10s" router_markers $markers]
puts $handle [format "%-20s %10.1f" minutes [expr {([clock seconds] - $start_time) / 60.0}]]
close $handle
puts [exec cat $eco_reports/${stage}_summary.rpt]

# Convergence
# A round that leaves setup, hold or router markers worse than it found them
# stops the flow, so that the round is read before another runs. Slew misses
# that a round's routing adds while timing is met go to the touch-up round,
# and the last round must leave none.
set timing_met [expr {[dict get $after setup_slow_ps] >= 0.0 && [dict get $after hold_slow_ps] >= 0.0
    && [dict get $after hold_fast_ps] >= 0.0}]
if {[dict get $after setup_slow_ps] < min(0.0, [dict get $before setup_slow_ps])
        || [dict get $after hold_slow_ps] < min(0.0, [dict get $before hold_slow_ps])
        || [dict get $after hold_fast_ps] < min(0.0, [dict get $before hold_fast_ps])
        || ([dict get $after slew] > [dict get $before slew] && ($last_round || !$timing_met))
        || ($last_round && [dict get $after slew] > 0) || $markers > 0} {
    stop_flow "round $round did not converge: see $eco_reports/${stage}_summary.rpt"
}
