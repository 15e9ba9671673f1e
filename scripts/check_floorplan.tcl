# Floorplan and scan targets on the placed design and the flow settings
# openroad -exit scripts/check_floorplan.tcl  (PLACED_DB and FLOORPLAN_DB name other databases)

set placed_db build/pmu/3_place.odb
set floorplan_db build/pmu/2_floorplan.odb
if {[info exists ::env(PLACED_DB)]} { set placed_db $::env(PLACED_DB) }
if {[info exists ::env(FLOORPLAN_DB)]} { set floorplan_db $::env(FLOORPLAN_DB) }

set passed 0
set failed 0
proc result {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc file_text {name} {
    set handle [open $name]
    set text [read $handle]
    close $handle
    return $text
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc box_microns {box dbu} {
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Flow settings
set floorplan_text [file_text flow/floorplan.tcl]
set ok [expr {[regexp {set target_utilization 0\.54\M} $floorplan_text] && [regexp {set aspect 2\.0\M} $floorplan_text]}]
result settings/outline $ok "54% start utilization and a 2:1 core in flow/floorplan.tcl"

set ok 1
foreach file {flow/global_placement.tcl flow/detailed_placement.tcl} {
    if {![regexp {set_routing_layers -signal M2-M7 -clock M4-M7} [file_text $file]]} { set ok 0 }
}
set grid_text [file_text flow/power_grid.tcl]
if {![regexp {define_pdn_grid -name core -pins M7} $grid_text] || [regexp {\mM[89]\M} $grid_text]} { set ok 0 }
result settings/layers $ok "routing M2 to M7, supply pins on M7, nothing above M7"

set ok [regexp {OPENROAD := openroad -no_splash -threads 8 } [file_text Makefile]]
result settings/threads $ok "eight fixed threads"

# Start utilization, on the floorplan database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set core [$start_block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used / $core_area}]

# The outline was sized at RTL freeze for 54.11% of the frozen netlist
# (doc/plan.rst, RTL freeze) and does not move with later RTL revisions, so
# the core must be that one; the netlist's own start utilization is reported.
set frozen_core {247.86 123.93}
set core_size [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
set ok [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.001 \
    && abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.001}]
result start_utilization $ok [format "core %.2f x %.2f um as fixed at RTL freeze (54.11%% of the frozen netlist);\
 this netlist after scan with the macros fills %.2f%%" {*}$core_size $utilization]
odb::dbDatabase_destroy $start_db

# Placed design
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_microns [$block getDieArea] $dbu] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea] $dbu] core_x0 core_y0 core_x1 core_y1
set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set core_ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
result outline [expr {abs($die_ratio - 2.0) < 0.002 && abs($core_ratio - 2.0) < 0.002}] \
    [format "die %.3f x %.3f um (%.4f), core %.4f, long edges north and south" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_ratio $core_ratio]

# Macros
set srams {}
set queue ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend srams $inst }
        fakeregfile_64x64 { set queue $inst }
    }
}
result macro_count [expr {[llength $srams] == 12 && $queue ne ""}] "[llength $srams] SRAMs and [expr {$queue ne {}}] queue"

# Columns west to east: x, orientation, and members south to north
set columns {}
foreach inst $srams {
    lassign [box_microns [$inst getBBox] $dbu] x0 y0 x1 y1
    dict lappend columns [format %.3f $x0] [list $y0 $y1 [$inst getOrient] [plain [$inst getName]]]
}
set column_x [lsort -real [dict keys $columns]]
set layout_ok [expr {[llength $column_x] == 6}]
set orientations {}
set members {}
foreach x $column_x {
    set column [lsort -real -index 0 [dict get $columns $x]]
    if {[llength $column] != 2} { set layout_ok 0; continue }
    lassign $column south north
    set gap [expr {[lindex $north 0] - [lindex $south 1]}]
    if {abs([lindex $north 1] - $core_y1) > 0.05 || $gap < 2.0 || $gap > 2.1} {
        set layout_ok 0
    }
    lappend orientations [lindex $south 2]
    if {[lindex $south 2] ne [lindex $north 2]} { set layout_ok 0 }
    lappend members [list [lindex $south 3] [lindex $north 3]]
}
result macro_columns $layout_ok "six columns of two, 2 um apart, flush with the north core edge"

# Pins face the channel between the two columns of a pair: the west column is
# mirrored (pins east), the east one is not (pins west).
result macro_orientation [expr {$orientations eq {MY R0 MY R0 MY R0}}] "west to east: $orientations"

set channel_ok 1
set channels {west {0 1} centre {2 3} east {4 5}}
set expected {
    west   {counter 0 counter 1 remap 2 line_state 2}
    centre {remap 0 line_state 0 remap 1 line_state 1}
    east   {remap 3 line_state 3 counter 2 counter 3}
}
set role_patterns {
    counter    {^counter\[(\d)\]\.counts\.}
    remap      {^bank\[(\d)\]\.tables\.remap_memory\.}
    line_state {^bank\[(\d)\]\.tables\.state_memory\.}
}
set found_roles {}
dict for {channel pair} $channels {
    set roles {}
    foreach column $pair {
        foreach name [lindex $members $column] {
            dict for {role pattern} $role_patterns {
                if {[regexp $pattern $name -> bank]} { lappend roles [list $role $bank] }
            }
        }
    }
    set want {}
    foreach {role bank} [dict get $expected $channel] { lappend want [list $role $bank] }
    if {[lsort $roles] ne [lsort $want]} { set channel_ok 0 }
    lappend found_roles "$channel: [join [lmap item [lsort $roles] {join $item {}}] { }]"
}
result macro_channels $channel_ok [join $found_roles {; }]

if {$queue ne ""} {
    lassign [box_microns [$queue getBBox] $dbu] qx0 qy0 qx1 qy1
    set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
    set centre_west [expr {[lindex $column_x 2] + $sram_width}]
    set centre_east [expr {[lindex $column_x 3] + $sram_width}]
    set centre_east [lindex $column_x 3]
    set middle [expr {($centre_west + $centre_east) / 2}]
    set ok [expr {$qx0 >= $centre_west + 10 && $qx1 <= $centre_east - 10 && abs(($qx0 + $qx1) / 2 - $middle) < 0.5 \
        && abs($qy1 - $core_y1) <= 0.05 && [$queue getOrient] eq "R0"}]
    result queue_place $ok [format "queue at (%.2f, %.2f) %s, at the north end of the centre channel" $qx0 $qy0 [$queue getOrient]]
}

# Keep-outs: no standard cell within the 1 um halo of a macro
set halo 0.99
set intruders {}
set keepouts {}
foreach inst [concat $srams [list $queue]] {
    lassign [box_microns [$inst getBBox] $dbu] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox] $dbu] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            lappend intruders [plain [$inst getName]]
            break
        }
    }
}
result macro_keepouts [expr {![llength $intruders]}] "[llength $intruders] cells inside a macro halo [lrange $intruders 0 2]"

# Pins: edge, layer and order
set sides {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
        dict lappend sides none [$port getName]
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    lassign [box_microns $box $dbu] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    if {$y0 <= $die_y0 + 0.001} {
        dict lappend sides south [list [expr {($x0 + $x1) / 2}] [$port getName] $layer]
    } elseif {$x0 <= $die_x0 + 0.001} {
        dict lappend sides west [list [expr {($y0 + $y1) / 2}] [$port getName] $layer]
    } elseif {$x1 >= $die_x1 - 0.001} {
        dict lappend sides east [list [expr {($y0 + $y1) / 2}] [$port getName] $layer]
    } else {
        dict lappend sides north [list 0 [$port getName] $layer]
    }
}

proc width_of {bus} {
    set width 0
    while {[[ord::get_db_block] findBTerm "${bus}\[$width\]"] ne "NULL"} { incr width }
    return $width
}

set expected_south {}
foreach {first second} {l2_req l2_rsp drain_cmd drain_ack copy_cmd copy_cpl snoop_req snoop_rsp} {
    set first_width [width_of ${first}_data]
    set second_width [width_of ${second}_data]
    for {set bit 0} {$bit < max($first_width, $second_width)} {incr bit} {
        if {$bit < $first_width} { lappend expected_south "${first}_data\[$bit\]" }
        if {$bit < $second_width} { lappend expected_south "${second}_data\[$bit\]" }
    }
    lappend expected_south ${first}_valid ${first}_ready ${second}_valid ${second}_ready
}
set south_order {}
set south_layers {}
if {[dict exists $sides south]} {
    foreach pin [lsort -real -index 0 [dict get $sides south]] {
        lappend south_order [lindex $pin 1]
        lappend south_layers [lindex $pin 2]
    }
}
result pins_south [expr {$south_order eq $expected_south && [lsort -unique $south_layers] eq "M5"}] \
    "[llength $south_order] pins west to east, [llength $expected_south] expected, layers [lsort -unique $south_layers]"

set west_names [lsort [lmap pin [expr {[dict exists $sides west] ? [dict get $sides west] : {}}] {lindex $pin 1}]]
set ok [expr {[llength $west_names] > 0}]
foreach name $west_names {
    if {![string match ring_* $name]} { set ok 0 }
}
foreach name {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_out_valid ring_out_ready} {
    if {$name ni $west_names} { set ok 0 }
}
result pins_west $ok "[llength $west_names] ring pins on the west edge"

set east_names [lsort [lmap pin [expr {[dict exists $sides east] ? [dict get $sides east] : {}}] {lindex $pin 1}]]
set ok [expr {[llength $east_names] == 22}]
foreach name $east_names {
    if {$name ni {core_clk core_rst_n scan_enable test_mode} && ![regexp {^scan_(in|out)\[\d\]$} $name]} { set ok 0 }
}
result pins_east $ok "[llength $east_names] core clock, reset and scan pins on the east edge"
result pins_elsewhere [expr {![dict exists $sides north] && ![dict exists $sides none]}] "no pin on the north edge or unplaced"

# Nothing above M7
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend high [$net getName] }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend high [$port getName] }
        }
    }
}
set supply_layers {}
foreach name {VDD VSS} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
result layers [expr {![llength $high] && [lsort -unique $supply_layers] eq "M7"}] \
    "no shape above M7, supply pins on [lsort -unique $supply_layers]"

# Scan chains
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# The scan loads reached from a net through buffers and inverters
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach port [$current getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [list port [$port getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

proc first_stage {inst clock} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver_clock [[$iterm getInst] findITerm CLK]
        if {$driver_clock eq "NULL"} continue
        set source [clock_port $driver_clock]
        if {$source ne "" && $source ne $clock} { return 1 }
    }
    return 0
}

# Spare flops have their inputs tied and stay off the chains.
set all_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        dict set spare_flops $inst 1
    } else {
        dict set all_flops $inst 0
    }
}
set chain_ok 1
set lengths {}
set problems {}
for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "core_clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set count 0
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain: [llength $loads] scan loads after $count flops"
            set chain_ok 0
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on $object"
                set chain_ok 0
            }
            break
        }
        if {[dict exists $spare_flops $object]} {
            lappend problems "chain $chain reaches the spare flop [plain [$object getName]]"
            set chain_ok 0
            break
        }
        if {[dict get $all_flops $object]} {
            lappend problems "chain $chain revisits [plain [$object getName]]"
            set chain_ok 0
            break
        }
        dict set all_flops $object 1
        if {[clock_port [$object findITerm CLK]] ne $clock} {
            lappend problems "chain $chain crosses to [clock_port [$object findITerm CLK]] at [plain [$object getName]]"
            set chain_ok 0
        }
        incr count
        set last $object
        set net [[$object findITerm QN] getNet]
    }
    if {$last ne "" && [first_stage $last $clock]} {
        lappend problems "chain $chain ends on the synchronizer stage [plain [$last getName]]"
        set chain_ok 0
    }
    lappend lengths $count
}
set loose 0
dict for {inst on_chain} $all_flops {
    if {!$on_chain} { incr loose }
}
result scan_chains [expr {$chain_ok && $loose == 0}] \
    "lengths $lengths, $loose scan flops on no chain, [dict size $spare_flops] spare flops apart [lrange $problems 0 2]"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
