# Splitting of test enable nets near the slew limit, shared by the last
# base stage and the ECO rounds

# Pins within a share of their slew limit at one corner, from the violator
# report of that corner with every pin listed
proc near_limit_pins {file corner share} {
    set pins [dict create]
    report_check_types -max_slew -scenes $corner -max_count 2000 -digits 1 > $file
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]
                && $slew >= $share * $limit} {
            dict set pins $pin $slew
        }
    }
    close $handle
    return $pins
}

# Nets of the scan_enable and test_mode trees, through their buffers
proc test_tree_nets {block} {
    set nets {}
    set queue {}
    foreach name {scan_enable test_mode} {
        lappend queue [[$block findBTerm $name] getNet]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $nets
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each test tree net with a load in the near set hands its farther half of
# loads to a BUFx12f at their centre. Returns the new buffers.
proc split_test_enable_nets {block near prefix} {
    set split_master [[ord::get_db] findMaster [cell_name BUFx12f]]
    set buffers {}
    foreach net [test_tree_nets $block] {
        set driver ""
        set loads {}
        set hot 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {[dict exists $near $name]} { set hot 1 }
            }
        }
        if {!$hot || $driver eq "" || [llength $loads] < 4} continue
        lassign [iterm_xy $driver] dx dy
        set ranked {}
        foreach load $loads {
            lassign [iterm_xy $load] x y
            lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $load]
        }
        set far [lmap pair [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end] {lindex $pair 1}]
        set index [expr {[llength $buffers] + 1}]
        set buffer [odb::dbInst_create $block $split_master "${prefix}_$index"]
        set branch [odb::dbNet_create $block "${prefix}_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set x 0
        set y 0
        foreach load $far {
            lassign [iterm_xy $load] lx ly
            incr x $lx
            incr y $ly
            $load disconnect
            $load connect $branch
        }
        $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    return $buffers
}
