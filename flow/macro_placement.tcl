# SRAM columns along the north edge, queue at the head of the centre channel, keep-outs and taps
source flow/setup.tcl
set_thread_count $threads
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro roles by master and instance name, the digit captured being the bank
set macro_roles {
    counter    {fakeram_256x64    {^counter\[(\d)\]\.counts\.}}
    remap      {fakeram_256x64    {^bank\[(\d)\]\.tables\.remap_memory\.}}
    line_state {fakeram_256x64    {^bank\[(\d)\]\.tables\.state_memory\.}}
    queue      {fakeregfile_64x64 {^hot_pages\.}}
}

set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set role ""
    set plain_name [string map {\\ {}} [$inst getName]]
    dict for {name rule} $macro_roles {
        lassign $rule role_master pattern
        if {$master eq $role_master && [regexp $pattern $plain_name -> bank]} {
            set role $name
            if {$name ne "queue"} { append role $bank }
            break
        }
    }
    if {$role eq ""} {
        stop_flow "macro [$inst getName] ($master) matches no role"
    }
    if {[dict exists $macros $role]} {
        stop_flow "macros [dict get $macros $role] and [$inst getName] both match $role"
    }
    dict set macros $role [$inst getName]
}

# Columns west to east, south macro first, and the side the pins face
set columns {
    {counter0 counter1}       east
    {remap2 line_state2}      west
    {remap0 line_state0}      east
    {remap1 line_state1}      west
    {remap3 line_state3}      east
    {counter2 counter3}       west
}

set sram [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set column_count [expr {[llength $columns] / 2}]
set channel [expr {($core_x1 - $core_x0 - $column_count * $sram_width) / 3.0}]

# Gap between the two macros of a column
# Abutted, each lower macro's top pin sat 0.1 um under the upper macro's
# obstruction and broke M4 spacing (run route-3). Two halos apart, no row
# fits between them.
set stack_gap 2.016
set south_band [expr {$core_y1 - $core_y0 - 2 * $sram_height - $stack_gap}]
if {$channel < 20.0 || $south_band < 15.0} {
    stop_flow [format "outline too small for the macro plan: channels %.1f um, south band %.1f um" $channel $south_band]
}

# Grids: the macro origin on the M4 track pitch, so that every SRAM pin sits on
# a track, and x on the site grid.
set track_pitch 0.048
proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc place_one {role x y orientation} {
    global macros
    if {![dict exists $macros $role]} {
        stop_flow "no macro found for $role"
    }
    place_macro -macro_name [dict get $macros $role] -location [list $x $y] -orientation $orientation -exact
}

# Two columns share each channel. The pin edges face it, so the west column of
# a pair is mirrored.
set column_x {}
set x $core_x0
set index 0
foreach {members side} $columns {
    set placed_x [snap_up $x $core_x0 $site_width]
    if {$index == $column_count - 1} {
        set placed_x [snap_down [expr {$core_x1 - $sram_width}] $core_x0 $site_width]
    }
    set orientation [expr {$side eq "east" ? "MY" : "R0"}]
    set column_bottom [snap_down [expr {$core_y1 - 2 * $sram_height - $stack_gap}] 0.0 $track_pitch]
    lassign $members south north
    place_one $south $placed_x $column_bottom $orientation
    place_one $north $placed_x [snap_down [expr {$core_y1 - $sram_height}] 0.0 $track_pitch] $orientation
    lappend column_x $placed_x
    set x [expr {$placed_x + $sram_width + ($side eq "east" ? $channel : 0.0)}]
    incr index
}

# Queue at the head of the centre channel
# Below the columns it stood in the south band, where the L2, drain, copy and
# snoop paths meet the port pins, and the band was the most congested area
# (run route-3). The counter banks that fill it sit at both ends of the die,
# and the tracker that drains it is in the band, so the north end of the
# centre channel is as near to both and leaves the band to the pipes.
set queue [[ord::get_db] findMaster fakeregfile_64x64]
set queue_width [expr {[$queue getWidth] / double($dbu)}]
set queue_height [expr {[$queue getHeight] / double($dbu)}]
set centre_west [expr {[lindex $column_x 2] + $sram_width}]
set centre_east [lindex $column_x 3]
set queue_x [snap_down [expr {($centre_west + $centre_east - $queue_width) / 2}] $core_x0 $site_width]
set queue_y [snap_down [expr {$core_y1 - $queue_height}] 0.0 $track_pitch]
place_one queue $queue_x $queue_y R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
require_legal_macros

# Keep-outs and taps
# Rows are cut 1 um around every macro. Taps every 25 um keep each cell within
# the kit's 30 um of a well tie, endcaps close every row, short ones included.
set halo 1.0
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master [cell_name TAPCELL] -endcap_master [cell_name TAPCELL]

# Room for hold buffers
# About five hold buffers for each SRAM input will be placed after the clock
# tree. A 4 um strip beside every pin edge is held at 40% density for them.
set strip 4.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1]
    } else {
        set region [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1]
    }
    create_blockage -region $region -max_density 40
}

write_db $build_dir/2_2_macros.odb
