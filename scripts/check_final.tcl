# SLVT share and clock insertion figures on the final database
# openroad -exit scripts/check_final.tcl  (FINAL_DB names another database, FINAL_SDC its constraints, SPEF_SLOW and SPEF_FAST give parasitics)

source flow/setup.tcl

set final_db $build_dir/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
if {[info exists ::env(FINAL_SDC)]} { set flow_sdc $::env(FINAL_SDC) }

set spef_files {}
foreach {corner variable} {slow SPEF_SLOW fast SPEF_FAST} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set spef_files $corner $::env($variable)
    }
}

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-16s %s" $name $detail]
    }
}

# Inputs
set missing {}
foreach file [concat [list $final_db] [dict values $spef_files]] {
    if {![file isfile $file]} { lappend missing $file }
}
set ok [expr {![llength $missing] && [dict size $spef_files] != 1}]
result inputs $ok "database $final_db, parasitics [expr {[dict size $spef_files] ? [dict values $spef_files] : {estimated}}]"
if {!$ok} {
    if {[llength $missing]} { puts "missing: [join $missing {, }]" }
    if {[dict size $spef_files] == 1} { puts "SPEF_SLOW and SPEF_FAST go together" }
    exit 1
}

read_corner_libraries
read_db $final_db

set_wire_estimates
set ::clock_tree_built 1
read_constraints $flow_sdc

# Parasitics
# SPEF goes in after the SDC, because a load set later is timed wrongly until
# the SPEF is read again.
if {[dict size $spef_files]} {
    dict for {corner file} $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "read from [join [dict values $spef_files] { and }]"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
}
puts "Parasitics: $parasitics"

# SLVT share of standard cells
set block [ord::get_db_block]
array set vt_cells {L 0 R 0 SL 0}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        incr vt_cells($vt)
    } else {
        lappend unknown [$master getName]
    }
}
if {$cells == 0 || [llength $unknown]} {
    result slvt_share 0 "$cells standard cells, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 2]"
} else {
    set share [expr {100.0 * $vt_cells(SL) / $cells}]
    result slvt_share [expr {$share <= 35.0}] [format "%.2f%% SLVT (%d of %d cells; LVT %.1f%%, RVT %.1f%%), at most 35%%" \
        $share $vt_cells(SL) $cells [expr {100.0 * $vt_cells(L) / $cells}] [expr {100.0 * $vt_cells(R) / $cells}]]
}

# Port registers
# Registers that a data input reaches, or that reach an output. Clocks,
# resets and the test and scan ports are left out.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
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

# Clock arrival at each register clock pin, by corner: the mean of early and
# late arrival, less the time of the clock edge. OpenSTA gives no corner for a
# path, so it is read from the path's tag, which begins "index corner
# transition clock edge" and names a clock path "(clock ...)".
proc pin_arrivals {pin clock edge transition} {
    set vertex [lindex [$pin vertices] 0]
    set bounds {}
    foreach bound {min max} {
        set paths [$vertex path_iterator $transition $bound]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ (\S+) \S+ (\S+) ([\^v]) \(clock } [$path tag] -> corner path_clock path_edge]} continue
            if {$path_clock eq $clock && $path_edge eq $edge} {
                dict set bounds $corner $bound [$path arrival]
            }
        }
        $paths finish
    }
    set arrivals {}
    dict for {corner times} $bounds {
        if {[dict size $times] == 2} {
            dict set arrivals $corner [expr {([dict get $times min] + [dict get $times max]) / 2}]
        }
    }
    return $arrivals
}

set corners {slow fast}
set groups {}
set unmeasured {}
set pin_count 0
foreach clock {core_clk ring_clk} {
    set waveform [[get_clocks $clock] waveform]
    foreach {option edge transition edge_time} [list -rise_clock ^ rise [lindex $waveform 0] -fall_clock v fall [lindex $waveform 1]] {
        foreach pin [all_registers $option [get_clocks $clock] -clock_pins] {
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] in $macro_masters} {
                set kind macro
            } elseif {[dict exists $port_registers [get_full_name $inst]]} {
                set kind port
            } else {
                set kind other
            }
            incr pin_count
            set arrivals [pin_arrivals $pin $clock $edge $transition]
            foreach corner $corners {
                if {![dict exists $arrivals $corner]} {
                    lappend unmeasured "[get_full_name $pin] ($corner)"
                    continue
                }
                dict lappend groups [list $clock $corner $kind] [expr {([dict get $arrivals $corner] - $edge_time) * 1e12}]
            }
        }
    }
}

set empty {}
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        foreach kind {port other} {
            if {![dict exists $groups [list $clock $corner $kind]]} { lappend empty "$clock $corner $kind" }
        }
    }
}
set detail "$pin_count register clock pins measured at [join $corners { and }]"
if {[llength $unmeasured]} { append detail ", [llength $unmeasured] without an arrival, first [lrange $unmeasured 0 2]" }
if {[llength $empty]} { append detail ", no sinks for [join $empty {, }]" }
result clock_figures [expr {![llength $unmeasured] && ![llength $empty]}] $detail

# Macro clock arrival
# Every clock pin of every macro, taken from the Liberty clock attribute.
# all_registers misses the queue's wclk, because the model launches no output
# from it, so the figures above count 13 macro pins and this check 14. Each
# must arrive from 75 ps before to 25 ps after the mean of the core_clk flops
# at each corner.
set macro_early 75.0
set macro_late 25.0
set macro_pins {}
foreach master $macro_masters {
    set clock_ports {}
    foreach lib_pin [get_lib_pins $master/*] {
        if {[get_property $lib_pin is_clock]} { lappend clock_ports [get_name $lib_pin] }
    }
    set clock_ports [lsort -unique $clock_ports]
    foreach inst [get_cells -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] in $clock_ports} { lappend macro_pins $pin }
        }
    }
}

set rise_time [lindex [[get_clocks core_clk] waveform] 0]
set macro_arrivals {}
set macro_unmeasured {}
foreach pin $macro_pins {
    set arrivals [pin_arrivals $pin core_clk ^ rise]
    foreach corner $corners {
        if {![dict exists $arrivals $corner]} {
            lappend macro_unmeasured "[get_full_name $pin] ($corner)"
            continue
        }
        dict set macro_arrivals [get_full_name $pin] $corner [expr {([dict get $arrivals $corner] - $rise_time) * 1e12}]
    }
}

set ok [expr {[llength $macro_pins] > 0 && ![llength $macro_unmeasured]}]
set flop_mean {}
set corner_details {}
foreach corner $corners {
    set times {}
    foreach kind {port other} {
        if {[dict exists $groups [list core_clk $corner $kind]]} {
            lappend times {*}[dict get $groups [list core_clk $corner $kind]]
        }
    }
    if {![llength $times]} {
        set ok 0
        lappend corner_details "$corner no flop arrivals"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set flop_mean $corner $mean

    set worst_margin Inf
    dict for {name by_corner} $macro_arrivals {
        if {![dict exists $by_corner $corner]} continue
        set arrival [dict get $by_corner $corner]
        set difference [expr {$arrival - $mean}]
        set margin [expr {min($difference + $macro_early, $macro_late - $difference)}]
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst [list $name $arrival $difference]
        }
    }
    if {$worst_margin == Inf} {
        set ok 0
        lappend corner_details "$corner no macro arrivals"
        continue
    }
    if {$worst_margin < 0} { set ok 0 }
    lappend corner_details [format "%s flops %.1f, worst %s %.1f (%+.1f)" $corner $mean {*}$worst]
}
set detail "[llength $macro_pins] macro clock pins, -[format %g $macro_early] to +[format %g $macro_late] ps from the flop mean; [join $corner_details {; }]"
if {[llength $macro_unmeasured]} { append detail "; [llength $macro_unmeasured] without an arrival, first [lrange $macro_unmeasured 0 2]" }
result macro_clock $ok $detail

# Insertion delay and skew
# Figures only. The sign-off command's clock check judges the tree and the
# port registers' distance from their mean.
puts ""
puts "Clock insertion delay at register clock pins, ps (mean of early and late arrival; parasitics $parasitics)"
puts [format "%-9s %-6s %-6s %6s %8s %8s %8s %8s %10s" clock corner sinks count mean min max skew from_mean]
foreach clock {core_clk ring_clk} {
    foreach corner $corners {
        foreach kind {port macro other} {
            set key [list $clock $corner $kind]
            if {![dict exists $groups $key]} continue
            set times [dict get $groups $key]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%-9s %-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $corner $kind [llength $times] \
                $mean $low $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
        }
    }
}
puts ""

puts "Macro clock arrival against the mean of the core_clk flops, ps"
puts [format "%-44s %8s %8s %8s %8s" pin slow difference fast difference]
dict for {name by_corner} $macro_arrivals {
    set row [list $name]
    foreach corner $corners {
        if {[dict exists $by_corner $corner] && [dict exists $flop_mean $corner]} {
            set arrival [dict get $by_corner $corner]
            lappend row [format %.1f $arrival] [format %+.1f [expr {$arrival - [dict get $flop_mean $corner]}]]
        } else {
            lappend row - -
        }
    }
    puts [format "%-44s %8s %8s %8s %8s" {*}$row]
}
puts ""

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
