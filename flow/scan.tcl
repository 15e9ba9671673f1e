# Scan flop swap and chain stitching by odb

set scan_chains {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}}

proc scan_twin {master} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        stop_flow "the design has no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Each plain flop becomes the scan flop of its drive under the same name, with
# SE on scan_enable. SI stays open until the chains are stitched by location.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set scan_master [scan_twin [$inst getMaster]]
        if {$scan_master eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# A first synchronizer stage samples a flop of the other clock directly.
proc samples_other_clock {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set driver_clock [$driver findITerm CLK]
        if {$driver_clock eq "NULL" || [[$driver getMaster] isBlock]} continue
        set source [clock_source $driver_clock]
        if {$source ne "" && $source ne $clock} { return 1 }
    }
    return 0
}

# Order along horizontal bands, alternating direction, so that neighbours on a
# chain are neighbours on the die.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# A net left with no load loses its tie or buffer driver, and so on back to
# the tie. Synthesis puts a buffer between each tied output and its port.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

proc connect_port_to {port_name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set old [$port getNet]
    if {$old ne "NULL" && $old ne $net} {
        $port disconnect
        remove_dead_driver $old
    }
    $port connect $net
}

proc stitch_scan_chains {report_file} {
    global scan_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(10.0 * $dbu)}]

    set by_clock {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $scan_chains $clock]} {
            lappend unclocked [$inst getName]
            continue
        }
        dict lappend by_clock $clock $inst
    }
    if {[llength $unclocked]} {
        stop_flow "scan flops on no chain clock: [lrange $unclocked 0 4]"
    }

    set handle [open $report_file w]
    puts $handle [format "%-6s %-10s %6s  %-40s %s" chain clock flops first last]
    dict for {clock chains} $scan_chains {
        set flops [serpentine [dict get $by_clock $clock] $band]
        set count [llength $chains]
        set total [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $chains $index]
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set members [lrange $flops $first $last]

            # A chain must not end on a first synchronizer stage, whose output
            # would then reach a port.
            set end [expr {[llength $members] - 1}]
            set pick $end
            while {$pick >= 0 && [samples_other_clock [lindex $members $pick] $clock]} {
                incr pick -1
            }
            if {$pick < 0} {
                stop_flow "scan chain $chain holds only synchronizer stages"
            }
            if {$pick != $end} {
                set flop [lindex $members $pick]
                set members [concat [lreplace $members $pick $pick] [list $flop]]
            }

            set previous [port_net "scan_in\[$chain\]"]
            foreach flop $members {
                [$flop findITerm SI] connect $previous
                set output [$flop findITerm QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                    $output connect $previous
                }
            }
            connect_port_to "scan_out\[$chain\]" $previous
            puts $handle [format "%-6d %-10s %6d  %-40s %s" $chain $clock [llength $members] \
                [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    close $handle
}
