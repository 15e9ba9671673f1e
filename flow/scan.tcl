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

# The clock port behind a pin, through buffers, inverters and clock gates.
# With stop_at_gate set, the first clock gate on the way is returned instead.
proc clock_source {iterm {stop_at_gate 0}} {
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
        if {$stop_at_gate && [string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# Gate clone or leaf buffer that drives a clock pin, else its first gate
proc leaf_group {iterm} {
    foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal] && [string match clock_leaf_* [[$candidate getInst] getName]]} {
            return [[$candidate getInst] getName]
        }
    }
    return [clock_source $iterm 1]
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

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Closest flop to a point among those left in one set of buckets. The search
# grows square rings of buckets and stops once no unread ring can hold a
# closer flop.
proc nearest_flop {buckets_name set_key px py bucket_size rings} {
    upvar 1 $buckets_name buckets x x y y
    set cx [expr {$px / $bucket_size}]
    set cy [expr {$py / $bucket_size}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $rings} {incr ring} {
        if {$best ne "" && $best_distance <= ($ring - 1) * $bucket_size} break
        for {set gx [expr {$cx - $ring}]} {$gx <= $cx + $ring} {incr gx} {
            set step [expr {abs($gx - $cx) == $ring ? 1 : 2 * $ring}]
            for {set gy [expr {$cy - $ring}]} {$gy <= $cy + $ring} {incr gy $step} {
                if {![info exists buckets($set_key,$gx,$gy)]} continue
                foreach id $buckets($set_key,$gx,$gy) {
                    set distance [expr {abs($x($id) - $px) + abs($y($id) - $py)}]
                    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && $id < $best)} {
                        set best $id
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# Windowed 2-opt on one group's stretch of a chain. A run of flops is
# reversed wherever that shortens the two hops at its ends, and the flops
# before and after the stretch stay where they are.
proc untangle {stretch before after window} {
    upvar 1 x x y y
    set count [llength $stretch]
    set path [concat [list $before] $stretch [list $after]]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            set stop [expr {min($count, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $stop} {incr j} {
                set a [lindex $path [expr {$i - 1}]]
                set p [lindex $path $i]
                set q [lindex $path $j]
                set b [lindex $path [expr {$j + 1}]]
                set gain [expr {abs($x($a) - $x($p)) + abs($y($a) - $y($p)) + abs($x($q) - $x($b)) + abs($y($q) - $y($b))
                    - abs($x($a) - $x($q)) - abs($y($a) - $y($q)) - abs($x($p) - $x($b)) - abs($y($p) - $y($b))}]
                if {$gain > 0} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set improved 1
                }
            }
        }
    }
    return [lrange $path 1 end-1]
}

# Flops in chain order for one clock domain. Flops on one clock gate (or on
# the bare clock) form a group, and a group is stitched by nearest neighbour
# to its end before the next one starts, with the next group taken where the
# last one ended. An SI hop between flops of different sub-trees sees their
# skew and needs hold buffers, so such hops are kept to one at each change
# of group.
proc group_order {flops groups start end bucket_size rings} {
    set ids {}
    foreach inst $flops group $groups {
        lappend ids [list [$inst getName] $inst $group]
    }
    set id 0
    foreach item [lsort -index 0 $ids] {
        lassign $item name inst group
        lassign [centre [$inst getBBox]] x($id) y($id)
        set flop($id) $inst
        set group_of($id) $group
        set bucket "[expr {$x($id) / $bucket_size}],[expr {$y($id) / $bucket_size}]"
        lappend buckets(all,$bucket) $id
        lappend buckets($group,$bucket) $id
        incr left($group)
        incr id
    }

    # Nearest neighbour, one group at a time
    set stretches {}
    lassign $start px py
    for {set remaining $id} {$remaining > 0} {} {
        set group $group_of([nearest_flop buckets all $px $py $bucket_size $rings])
        set stretch {}
        while {$left($group) > 0} {
            set id [nearest_flop buckets $group $px $py $bucket_size $rings]
            set bucket "[expr {$x($id) / $bucket_size}],[expr {$y($id) / $bucket_size}]"
            foreach key [list all,$bucket $group,$bucket] {
                set index [lsearch -exact -integer $buckets($key) $id]
                set buckets($key) [lreplace $buckets($key) $index $index]
            }
            lappend stretch $id
            set px $x($id)
            set py $y($id)
            incr left($group) -1
            incr remaining -1
        }
        lappend stretches $stretch
    }

    # 2-opt inside each group. The ends of the tour are tied to the scan
    # ports on the east edge.
    lassign $start x(start) y(start)
    lassign $end x(end) y(end)
    set before start
    set ordered {}
    foreach stretch $stretches next [lrange $stretches 1 end] {
        set after [expr {[llength $next] ? [lindex $next 0] : "end"}]
        set stretch [untangle $stretch $before $after 60]
        foreach id $stretch {
            lappend ordered $flop($id)
        }
        set before [lindex $stretch end]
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

# A chain must not end on a first synchronizer stage, whose output would then
# reach a port, so the last other flop is moved to the end.
proc synchronizer_off_end {members clock chain} {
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
    return $members
}

# Group changes and SI wire in microns, flop to flop
proc chain_figures {members groups_name} {
    upvar 1 $groups_name group_of
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set changes 0
    set wire 0
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        if {$group_of($from) ne $group_of($to)} { incr changes }
        lassign [centre [$from getBBox]] x0 y0
        lassign [centre [$to getBBox]] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $changes [expr {double($wire) / $dbu}]]
}

proc stitch_scan_chains {report_file} {
    global scan_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bucket_size [expr {round(4.0 * $dbu)}]
    set die [$block getDieArea]
    set rings [expr {max([$die dx], [$die dy]) / $bucket_size + 2}]

    set by_clock {}
    set groups_by_clock {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock_pin [$inst findITerm CLK]
        set clock [clock_source $clock_pin]
        if {![dict exists $scan_chains $clock]} {
            lappend unclocked [$inst getName]
            continue
        }
        set group [clock_source $clock_pin 1]
        set group_of($inst) $group
        dict lappend by_clock $clock $inst
        dict lappend groups_by_clock $clock $group
    }
    if {[llength $unclocked]} {
        stop_flow "scan flops on no chain clock: [lrange $unclocked 0 4]"
    }

    set handle [open $report_file w]
    puts $handle [format "%-6s %-10s %6s %7s %8s  %-40s %s" chain clock flops changes wire_um first last]
    set all_changes 0
    set all_wire 0.0
    dict for {clock chains} $scan_chains {
        set start [centre [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]]
        set end [centre [[$block findBTerm "scan_out\[[lindex $chains end]\]"] getBBox]]
        set flops [group_order [dict get $by_clock $clock] [dict get $groups_by_clock $clock] $start $end $bucket_size $rings]
        set count [llength $chains]
        set total [llength $flops]
        for {set index 0} {$index < $count} {incr index} {
            set chain [lindex $chains $index]
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set members [synchronizer_off_end [lrange $flops $first $last] $clock $chain]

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

            lassign [chain_figures $members group_of] changes wire
            incr all_changes $changes
            set all_wire [expr {$all_wire + $wire}]
            puts $handle [format "%-6d %-10s %6d %7d %8.1f  %-40s %s" $chain $clock [llength $members] \
                $changes $wire [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    puts $handle ""
    puts $handle [format "changes of clock group %d, SI wire %.1f um" $all_changes $all_wire]
    close $handle
}

# Scan loads of a net through buffers, each as {flop INST PIN} or
# {port NAME PIN}, where PIN is the load's pin on this net ("" for the port
# itself).
# Each scan load comes with the input pin to rewire when the load moves: the
# outermost buffer input from which the path runs to the load alone, or the
# load's own pin. A buffer whose output also feeds functional logic stays on
# its net, because moving it would move that logic too.
proc scan_loads_of {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName] "" 1] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $iterm 1]
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set sinks [llength [$output getBTerms]]
            foreach load [$output getITerms] {
                if {![$load isOutputSignal]} { incr sinks }
            }
            foreach load [scan_loads_of $output] {
                lassign $load kind object tail alone
                if {$alone && $sinks == 1} {
                    lappend found [list $kind $object $iterm 1]
                } else {
                    lappend found [list $kind $object $tail 0]
                }
            }
        }
    }
    return $found
}

# Chains again by clone, once the tree stage has split the gates. Each chain
# keeps its flops and its ports, and only the order inside it changes, with
# the flops on one clone gate (or on the bare clock) as a group. The input
# and output buffers stay at the ports, and buffers that fed only scan inputs
# go.
proc restitch_scan_chains {report_file} {
    global scan_chains
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bucket_size [expr {round(4.0 * $dbu)}]
    set die [$block getDieArea]
    set rings [expr {max([$die dx], [$die dy]) / $bucket_size + 2}]

    set handle [open $report_file w]
    puts $handle [format "%-6s %-10s %6s %7s %8s %7s %8s  %-40s %s" \
        chain clock flops changes wire_um stitched stitched_um first last]
    set totals {0 0.0 0 0.0}
    dict for {clock chains} $scan_chains {
        foreach chain $chains {
            # Chain as stitched
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set members {}
            while 1 {
                set loads [scan_loads_of $net]
                if {[llength $loads] != 1} {
                    stop_flow "scan chain $chain has [llength $loads] scan loads after [llength $members] flops"
                }
                lassign [lindex $loads 0] kind object tail
                if {$kind eq "port"} break
                lappend members $object
                set net [[$object findITerm QN] getNet]
            }
            if {$object ne "scan_out\[$chain\]" || ![llength $members]} {
                stop_flow "scan chain $chain ends on $object after [llength $members] flops"
            }

            set groups {}
            foreach flop $members {
                set clock_pin [$flop findITerm CLK]
                if {[clock_source $clock_pin] ne $clock} {
                    stop_flow "scan chain $chain holds [$flop getName], which is not on $clock"
                }
                set group_of($flop) [leaf_group $clock_pin]
                lappend groups $group_of($flop)
            }
            set stitched [chain_figures $members group_of]

            # Order by clone group
            set start [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
            set end [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
            set order [group_order $members $groups $start $end $bucket_size $rings]
            set order [synchronizer_off_end $order $clock $chain]

            # Rewire
            set head [[[lindex $members 0] findITerm SI] getNet]
            set old_nets {}
            foreach flop $members {
                set input [$flop findITerm SI]
                lappend old_nets [[$input getNet] getName]
                $input disconnect
            }
            set previous $head
            foreach flop $order {
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            if {$tail eq ""} {
                connect_port_to "scan_out\[$chain\]" $previous
            } else {
                $tail disconnect
                $tail connect $previous
            }
            foreach name [lsort -unique $old_nets] {
                set old [$block findNet $name]
                if {$old ne "NULL" && $old ne $head} { remove_dead_driver $old }
            }

            set figures [chain_figures $order group_of]
            set totals [lmap total $totals value [concat $figures $stitched] {expr {$total + $value}}]
            puts $handle [format "%-6d %-10s %6d %7d %8.1f %7d %8.1f  %-40s %s" $chain $clock [llength $order] \
                {*}$figures {*}$stitched [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }
    puts $handle ""
    puts $handle [format "changes of clone group %d, SI wire %.1f um (as stitched: %d, %.1f um)" {*}$totals]
    close $handle
    puts [format "scan: chains ordered by clone, %d changes of group and %.1f um of SI wire (as stitched: %d, %.1f um)" {*}$totals]
}
