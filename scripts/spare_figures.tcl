# Spare cell figures on a placed database: mix, groups, reach and keep-outs
# openroad -exit scripts/spare_figures.tcl  (PLACED_DB and SPARES_DB name other databases)

set placed_db build/pmu/3_place.odb
set spares_db build/pmu/3_2_spares.odb
if {[info exists ::env(PLACED_DB)]} { set placed_db $::env(PLACED_DB) }
if {[info exists ::env(SPARES_DB)]} { set spares_db $::env(SPARES_DB) }

proc box_microns {box dbu} {
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

# Spare stage: positions before legalization and the hold-buffer strips
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $spares_db
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set start_origin {}
foreach inst [$start_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set start_origin [$inst getName] [$inst getOrigin]
    }
}
set strips {}
foreach blockage [$start_block getBlockages] {
    lappend strips [box_microns [$blockage getBBox] $dbu]
}
odb::dbDatabase_destroy $start_db

# Congestion keep-out as the spare stage reported it
set handle [open [file join [file dirname $spares_db] reports 3_2_spares.rpt]]
regexp {congestion_keepout_um\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read $handle] -> px0 py0 px1 py1
close $handle
set peak [list $px0 $py0 $px1 $py1]

read_db $placed_db
set block [ord::get_db_block]

# Spares by group and kind
set kinds {}
set groups {}
set not_placed {}
set dont_touch 0
set moved 0
set largest_move 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> group]} continue
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} base
    if {![string match spare_*_tie $name]} { dict incr kinds $base }
    lassign [box_microns [$inst getBBox] $dbu] x0 y0 x1 y1
    dict lappend groups $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1 $name]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend not_placed $name }
    if {[$inst isDoNotTouch]} { incr dont_touch }
    if {[dict exists $start_origin $name]} {
        lassign [dict get $start_origin $name] sx sy
        lassign [$inst getOrigin] x y
        set move [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
        if {$move > 0} { incr moved }
        set largest_move [expr {max($largest_move, $move)}]
    }
}

# Group centres and spans
set centres {}
set widest 0.0
set in_strips {}
set in_peak {}
dict for {group members} $groups {
    set sx 0.0
    set sy 0.0
    foreach member $members {
        set sx [expr {$sx + [lindex $member 0]}]
        set sy [expr {$sy + [lindex $member 1]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    lappend centres [list $cx $cy]
    foreach member $members {
        lassign $member x y x0 y0 x1 y1 name
        set widest [expr {max($widest, abs($x - $cx) + abs($y - $cy))}]
        foreach strip $strips {
            if {[overlaps [list $x0 $y0 $x1 $y1] $strip]} { lappend in_strips $name }
        }
        if {[overlaps [list $x0 $y0 $x1 $y1] $peak]} { lappend in_peak $name }
    }
}

# Reach: from every logic cell to the nearest group centre, Manhattan
set reach 0.0
set farthest ""
set reach_outside 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [box_microns [$inst getBBox] $dbu] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set best Inf
    foreach centre $centres {
        lassign $centre cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$best > $reach} {
        set reach $best
        set farthest "[$inst getName] at [format {%.1f %.1f} $x $y]"
    }
    if {![overlaps [list $x0 $y0 $x1 $y1] $peak]} {
        set reach_outside [expr {max($reach_outside, $best)}]
    }
}

set spares [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "%-34s %s" database $placed_db]
puts [format "%-34s %d" groups [dict size $groups]]
puts [format "%-34s %d" "spare cells (tie cells apart)" $spares]
puts [format "%-34s %d" "tie cells" [dict size $groups]]
dict for {base count} $kinds {
    puts [format "  %-32s %d" $base $count]
}
puts [format "%-34s %.1f um (%s)" "largest distance to a group" $reach $farthest]
puts [format "%-34s %.1f um" "  outside the congestion keep-out" $reach_outside]
puts [format "%-34s %.1f um" "largest spread within a group" $widest]
puts [format "%-34s %d of %d, largest %.2f um" "moved by legalization" $moved [dict size $start_origin] $largest_move]
puts [format "%-34s %d" "dont_touch" $dont_touch]
puts [format "%-34s %d %s" "not placed" [llength $not_placed] [lrange $not_placed 0 2]]
puts [format "%-34s %d %s" "in a hold-buffer strip" [llength $in_strips] [lrange $in_strips 0 2]]
puts [format "%-34s %d %s" "in the congestion keep-out" [llength $in_peak] [lrange $in_peak 0 2]]
