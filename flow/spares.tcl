# Spare cell groups over the logic regions, inputs tied, outputs open
source flow/setup.tcl
set_thread_count $threads
open_stage 3_1_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc box_microns {box} {
    set dbu $::dbu
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# Group contents
# Drawn from the cells the logic uses most, all LVT. The flop is the scan
# flop of the netlist. The kit has no two-input mux, so AO22 with a spare
# inverter on the select stands in for one.
set group_cells {
    SDFHx1  4
    NAND2x1 4
    NOR2x1  4
    AO21x1  2
    OA21x2  2
    AOI21x1 2
    OAI21x1 2
    AO22x1  2
    XOR2x2  1
    INVx2   4
    BUFx2   3
    TIEHIx1 1
    TIELOx1 1
}
set group_size 0
dict for {base count} $group_cells {
    incr group_size $count
}

# Logic cells and their density in bins
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    lappend logic $inst
}
set bin 8.0
set bin_columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set bin_rows [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
array set area {}
array set members {}
foreach inst $logic {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set column [expr {min($bin_columns - 1, max(0, int((($x0 + $x1) / 2 - $core_x0) / $bin)))}]
    set row [expr {min($bin_rows - 1, max(0, int((($y0 + $y1) / 2 - $core_y0) / $bin)))}]
    set key $column,$row
    if {![info exists area($key)]} {
        set area($key) 0.0
        set members($key) 0
    }
    set area($key) [expr {$area($key) + ($x1 - $x0) * ($y1 - $y0)}]
    incr members($key)
}

# Keep-outs
# Macros with their halo, the hold-buffer strips, and the south band under the
# east-centre macro pair. The closing congestion map peaked in that band, from
# the pair's west edge to the middle of the east channel, where the L2, snoop,
# drain and copy paths meet the port pins.
set halo 1.0
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach blockage [$block getBlockages] {
    lappend keepouts [box_microns [$blockage getBBox]]
}

# Macro columns by their west edge, and the two back-to-back pairs of them
set macro_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set key [format %.3f $x0]
    if {[dict exists $macro_columns $key]} {
        set y0 [expr {min($y0, [lindex [dict get $macro_columns $key] 2])}]
    }
    dict set macro_columns $key [list $x0 $x1 $y0]
}
set column_list [lsort -real -index 0 [dict values $macro_columns]]
set pairs {}
foreach west [lrange $column_list 0 end-1] east [lrange $column_list 1 end] {
    if {[lindex $east 0] - [lindex $west 1] < 1.0} {
        lappend pairs [list $west $east]
    }
}
if {[llength $pairs] != 2} {
    stop_flow "expected two back-to-back macro pairs, found [llength $pairs]"
}
lassign [lindex $pairs 1] pair_west pair_east
set next_column [lindex $column_list [expr {[lsearch -exact -index 0 $column_list [lindex $pair_east 0]] + 1}]]
set peak_x0 [lindex $pair_west 0]
set peak_x1 [expr {([lindex $pair_east 1] + [lindex $next_column 0]) / 2}]
set peak_y1 [expr {min([lindex $pair_west 2], [lindex $pair_east 2])}]
set peak [list $peak_x0 $core_y0 $peak_x1 $peak_y1]
lappend keepouts $peak
puts [format "Congestion keep-out: x %.1f to %.1f um, y %.1f to %.1f um" $peak_x0 $peak_x1 $core_y0 $peak_y1]

# Group footprint
# A group is laid out in rows of at most 6 um around its centre. The detailed
# placement stage legalizes it into the free sites nearby.
set width_limit 6.0
set footprint_rows 1
set row_width 0.0
set footprint_width 0.0
dict for {base count} $group_cells {
    set master [[ord::get_db] findMaster [cell_name $base]]
    if {$master eq "NULL"} {
        stop_flow "no master [cell_name $base]"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    for {set i 0} {$i < $count} {incr i} {
        if {$row_width + $width > $width_limit} {
            incr footprint_rows
            set row_width 0.0
        }
        set row_width [expr {$row_width + $width}]
        set footprint_width [expr {max($footprint_width, $row_width)}]
    }
}
set footprint_height [expr {($footprint_rows + 1) * $row_height}]

# Candidate centres
# One in each logic bin that is a third full or more: the point nearest the
# bin's centre, on a 1 um grid, where the footprint grown by a micron stays
# inside the core and clear of every keep-out.
proc clear_of {box keepouts} {
    global core_x0 core_y0 core_x1 core_y1
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { return 0 }
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} { return 0 }
    }
    return 1
}

set offsets {}
for {set dx [expr {-int($bin / 2)}]} {$dx <= int($bin / 2)} {incr dx} {
    for {set dy [expr {-int($bin / 2)}]} {$dy <= int($bin / 2)} {incr dy} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

set candidates {}
set targets {}
set half_width [expr {$footprint_width / 2 + 1}]
set half_height [expr {$footprint_height / 2 + 1}]
for {set column 0} {$column < $bin_columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set key $column,$row
        if {![info exists area($key)]} continue
        set bin_x0 [expr {$core_x0 + $column * $bin}]
        set bin_y0 [expr {$core_y0 + $row * $bin}]
        set bin_x1 [expr {min($core_x1, $bin_x0 + $bin)}]
        set bin_y1 [expr {min($core_y1, $bin_y0 + $bin)}]
        set x [expr {($bin_x0 + $bin_x1) / 2}]
        set y [expr {($bin_y0 + $bin_y1) / 2}]
        lappend targets [list $x $y $members($key)]
        if {$area($key) / (($bin_x1 - $bin_x0) * ($bin_y1 - $bin_y0)) < 0.33} continue
        foreach offset $offsets {
            lassign $offset -> dx dy
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            if {$cx < $bin_x0 || $cx > $bin_x1 || $cy < $bin_y0 || $cy > $bin_y1} continue
            set box [list [expr {$cx - $half_width}] [expr {$cy - $half_height}] \
                          [expr {$cx + $half_width}] [expr {$cy + $half_height}]]
            if {[clear_of $box $keepouts]} {
                lappend candidates [list $cx $cy]
                break
            }
        }
    }
}
if {![llength $candidates]} {
    stop_flow "no logic bin can take a spare group"
}

# Number of groups
# About 1.5% of the logic cells are spares.
set spare_share 0.015
set group_count [expr {max(1, int(round($spare_share * [llength $logic] / $group_size)))}]
puts "Spares: [llength $logic] logic cells, $group_count groups of $group_size, [llength $candidates] candidate bins"

# Group centres
# Each new group goes to the candidate that most shortens the longest
# distance from a logic bin to its nearest group, and among equals the sum of
# distances over the logic cells. Each centre then moves, a few times over,
# to the candidate that serves its own share of bins best by the same rule.
# Distances are Manhattan, as wires run.
proc nearest {x y centres} {
    set best Inf
    set index -1
    set i 0
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best} {
            set best $distance
            set index $i
        }
        incr i
    }
    return [list $index $best]
}

# Longest and weighted total distance of some bins to a centre, where each
# bin keeps its own distance if that is shorter
proc serve {candidate share} {
    lassign $candidate cx cy
    set longest 0.0
    set total 0.0
    foreach target $share {
        lassign $target x y count reach
        set distance [expr {min($reach, abs($cx - $x) + abs($cy - $y))}]
        set longest [expr {max($longest, $distance)}]
        set total [expr {$total + $count * $distance}]
    }
    return [list $longest $total]
}

proc better {a b} {
    lassign $a a_longest a_total
    lassign $b b_longest b_total
    return [expr {$a_longest < $b_longest - 1e-6 || (abs($a_longest - $b_longest) <= 1e-6 && $a_total < $b_total - 1e-6)}]
}

set centres {}
set open_targets [lmap target $targets {concat $target Inf}]
while {[llength $centres] < $group_count} {
    set best ""
    set best_score {Inf Inf}
    foreach candidate $candidates {
        if {$candidate in $centres} continue
        set score [serve $candidate $open_targets]
        if {[better $score $best_score]} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq ""} break
    lappend centres $best
    lassign $best cx cy
    set open_targets [lmap target $open_targets {
        lassign $target x y count reach
        list $x $y $count [expr {min($reach, abs($cx - $x) + abs($cy - $y))}]
    }]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set shares {}
    foreach target $targets {
        dict lappend shares [lindex [nearest {*}[lrange $target 0 1] $centres] 0] [concat $target Inf]
    }
    set moved 0
    dict for {index share} $shares {
        set best [lindex $centres $index]
        set best_score [serve $best $share]
        foreach candidate $candidates {
            if {$candidate in $centres} continue
            set score [serve $candidate $share]
            if {[better $score $best_score]} {
                set best $candidate
                set best_score $score
            }
        }
        if {$best ne [lindex $centres $index]} {
            lset centres $index $best
            incr moved
        }
    }
    if {!$moved} break
}

# Groups
# Every input of a group goes to its tie cell. The gates and ties are
# dont_touch, so that repair and buffer removal pass them by. The flops are
# left free, because the tree builder stops on a dont_touch flop (ODB-0370).
proc site_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc row_y {y} {
    global core_y0 row_height
    return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

set placed_spares {}
set group 0
foreach centre $centres {
    lassign $centre cx cy
    set x0 [expr {$cx - $footprint_width / 2}]
    set y [expr {$cy - $footprint_height / 2}]
    set x $x0

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [cell_name TIELOx1]] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    $tie setLocation [expr {round([site_x $x] * $dbu)}] [expr {round([row_y $y] * $dbu)}]
    $tie setPlacementStatus PLACED
    set y [expr {$y + $row_height}]
    set group_insts [list $tie]

    dict for {base count} $group_cells {
        set master [[ord::get_db] findMaster [cell_name $base]]
        set width [expr {[$master getWidth] / double($dbu)}]
        for {set i 0} {$i < $count} {incr i} {
            if {$x + $width > $x0 + $width_limit} {
                set x $x0
                set y [expr {$y + $row_height}]
            }
            set name spare_${group}_[string tolower $base]_$i
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            $inst setLocation [expr {round([site_x $x] * $dbu)}] [expr {round([row_y $y] * $dbu)}]
            $inst setPlacementStatus PLACED
            set x [expr {$x + $width}]
            lappend group_insts $inst
        }
    }
    lappend placed_spares {*}$group_insts
    incr group
}

# Supplies go on before dont_touch, because global_connect skips dont_touch cells.
global_connect
foreach inst $placed_spares {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells $name]
}
for {set i 0} {$i < $group} {incr i} {
    set_dont_touch [get_nets spare_${i}_low]
}

# Report
set kinds {}
foreach inst $placed_spares {
    if {[string match *_tie [$inst getName]]} continue
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} base
    dict incr kinds $base
}
set reach 0.0
foreach inst $logic {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set reach [expr {max($reach, [lindex [nearest [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $centres] 1])}]
}
set handle [open $report_dir/3_2_spares.rpt w]
puts $handle [format "%-24s %d" groups $group]
puts $handle [format "%-24s %d" spare_cells [expr {[llength $placed_spares] - $group}]]
puts $handle [format "%-24s %d" tie_cells $group]
puts $handle [format "%-24s %d" logic_cells [llength $logic]]
puts $handle [format "%-24s %.1f" largest_distance_um $reach]
puts $handle [format "%-24s %.2f %.2f %.2f %.2f" congestion_keepout_um {*}$peak]
puts $handle ""
dict for {base count} $kinds {
    puts $handle [format "%-24s %d" $base $count]
}
puts $handle ""
puts $handle [format "%-6s %9s %9s" group x_um y_um]
set index 0
foreach centre $centres {
    puts $handle [format "%-6d %9.2f %9.2f" $index {*}$centre]
    incr index
}
close $handle
puts [exec cat $report_dir/3_2_spares.rpt]

write_db $build_dir/3_2_spares.odb
