# Scan hops between clock sub-trees, scan wire and hold buffers on shift paths
# openroad -exit scripts/scan_hops.tcl  (HOPS_DB names the database, HOPS_SDC func or shift)

source flow/setup.tcl
source flow/scan.tcl
set_thread_count $threads

set hops_db build/pmu/4_cts.odb
set hops_sdc func
if {[info exists ::env(HOPS_DB)]} { set hops_db $::env(HOPS_DB) }
if {[info exists ::env(HOPS_SDC)]} { set hops_sdc $::env(HOPS_SDC) }
if {$hops_sdc ni {func shift}} {
    stop_flow "HOPS_SDC is $hops_sdc, not func or shift"
}

read_corner_libraries
read_db $hops_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer_inst {inst} {
    set cells [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {[llength $cells] && [[lindex $cells 0] is_buffer]}]
}

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Scan loads of a net through any buffer, hold buffers included
proc next_scan_loads {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[is_buffer_inst $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Hold buffers between a scan input and the flop or port that feeds it
proc hold_buffers_before {iterm} {
    set names {}
    while 1 {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "" || ![is_buffer_inst $driver]} break
        if {[string match hold* [$driver getName]]} { lappend names [$driver getName] }
        set iterm ""
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input }
        }
        if {$iterm eq ""} break
    }
    return $names
}

# Chains
# A hop crosses clock groups when the two flops sit on different gates or
# gate clones (or one on the bare clock), and crosses leaf drivers when the
# instances driving their clock pins differ, which also parts the leaf
# buffers of the bare clock.
puts [format "%-6s %6s %8s %8s %9s %6s" chain flops groups leaves wire_um hold]
set totals {0 0 0 0.0 0}
set all_hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [is_buffer_inst $inst]} { incr all_hold }
}
for {set chain 0} {$chain < 9} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set loads [next_scan_loads $net]
        if {[llength $loads] != 1} {
            stop_flow "scan chain $chain has [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} break
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }

    set hold {}
    foreach flop $flops {
        set clock_pin [$flop findITerm CLK]
        set group($flop) [clock_source $clock_pin 1]
        set leaf($flop) [[driver_of [$clock_pin getNet]] getName]
        foreach name [hold_buffers_before [$flop findITerm SI]] { dict set hold $name 1 }
    }
    set group_hops 0
    set leaf_hops 0
    set wire 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {$group($from) ne $group($to)} { incr group_hops }
        if {$leaf($from) ne $leaf($to)} { incr leaf_hops }
        lassign [centre [$from getBBox]] x0 y0
        lassign [centre [$to getBBox]] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set figures [list [llength $flops] $group_hops $leaf_hops [expr {double($wire) / $dbu}] [dict size $hold]]
    puts [format "%-6d %6d %8d %8d %9.1f %6d" $chain {*}$figures]
    set totals [lmap total $totals value $figures {expr {$total + $value}}]
}
puts [format "%-6s %6d %8d %8d %9.1f %6d" all {*}$totals]
puts "hold buffers in the design: $all_hold"

# Hold at the scan inputs
# OpenSTA passes no edge through a clock gate whose enable or SE is held at
# 1, so in shift mode test_mode and scan_enable are left free to time the
# gated flops at all. Neither changes the clock path, and the SI pin's
# unconditional hold check is the larger of the two that SE selects.
set_wire_estimates
set ::clock_tree_built 1
read_sdc constraints/$hops_sdc.sdc
if {$hops_sdc eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_enable}]
}
estimate_parasitics -placement
sta::worst_slack_cmd min
set timed 0
set negative 0
set worst ""
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    # odb escapes the brackets in a flat name, and the timer's name has none.
    set slack [get_property [get_pins "[string map {\\ {}} [$inst getName]]/SI"] slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    incr timed
    if {$slack < 0} { incr negative }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {!$timed} {
    stop_flow "no scan input timed with the $hops_sdc constraints"
}
puts [format "%s constraints: %d scan inputs timed, %d below zero hold slack, worst %.1f ps" $hops_sdc $timed $negative $worst]
