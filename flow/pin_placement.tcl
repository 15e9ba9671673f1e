# Wide interfaces on the south edge in the L2 tag pipeline's order, ring west, core and scan east
source flow/setup.tcl
set_thread_count $threads
open_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_exists {name} {
    return [expr {[[ord::get_db_block] findBTerm $name] ne "NULL"}]
}

proc bus_width {bus} {
    set width 0
    while {[port_exists "$bus\[$width\]"]} { incr width }
    if {$width == 0} {
        stop_flow "the design has no bus $bus"
    }
    return $width
}

# One pair of interfaces: data bit i of the first, then of the second, the
# wider bus's remaining bits in order, then first valid, first ready, second
# valid, second ready.
proc interleaved_pair {first second} {
    set first_width [bus_width ${first}_data]
    set second_width [bus_width ${second}_data]
    set order {}
    for {set bit 0} {$bit < max($first_width, $second_width)} {incr bit} {
        if {$bit < $first_width} { lappend order "${first}_data\[$bit\]" }
        if {$bit < $second_width} { lappend order "${second}_data\[$bit\]" }
    }
    lappend order ${first}_valid ${first}_ready ${second}_valid ${second}_ready
    return $order
}

proc south_pin_order {} {
    set order {}
    foreach {first second} {l2_req l2_rsp drain_cmd drain_ack copy_cmd copy_cpl snoop_req snoop_rsp} {
        lappend order {*}[interleaved_pair $first $second]
    }
    return $order
}

proc bus_bits {bus} {
    set bits {}
    for {set bit 0} {$bit < [bus_width $bus]} {incr bit} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}

# Pins on one edge from start to end at an even pitch, each on a routing track
proc place_edge {names edge layer start end track_offset track_pitch} {
    global die_width die_height
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set position $start
    foreach name $names {
        if {![port_exists $name]} {
            stop_flow "the design has no port $name"
        }
        set track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            south { set location [list $track 0]; set size {0.024 0.192} }
            west  { set location [list 0 $track]; set size {0.192 0.024} }
            east  { set location [list $die_width $track]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}

# South edge
# The pins span the edge with 5 um left at each corner, at about 0.58 um.
set south [south_pin_order]
place_edge $south south M5 5.0 [expr {$die_width - 5.0}] 0.012 0.048

# West edge, ring node in the south-west corner
set west [concat ring_rst_n ring_clk ring_in_valid ring_in_ready ring_in_frame [bus_bits ring_in_data] \
    ring_out_valid ring_out_ready ring_out_frame [bus_bits ring_out_data]]
place_edge $west west M4 4.0 [expr {0.4 * $die_height}] 0.012 0.048

# East edge, clock, reset and scan
set east [list core_rst_n core_clk scan_enable test_mode]
foreach input [bus_bits scan_in] output [bus_bits scan_out] {
    lappend east $input $output
}
place_edge $east east M4 4.0 [expr {0.4 * $die_height}] 0.012 0.048

# Every port placed
set loose {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend loose [$port getName]
    }
}
if {[llength $loose]} {
    stop_flow "ports without a pin: $loose"
}

write_db $build_dir/2_3_pins.odb
