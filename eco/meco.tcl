# Revision 0x02: the patch on the spare cells of the 850 MHz revision
source flow/setup.tcl

set meco_dir build/pmu_meco
if {[info exists ::env(MECO_DIR)] && $::env(MECO_DIR) ne ""} {
    set meco_dir $::env(MECO_DIR)
}
set meco_reports $meco_dir/reports
file mkdir $meco_reports
set patch_file eco/meco_patch.txt

read_db build/pmu_eco/6_final.odb
set block [ord::get_db_block]

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        stop_flow "$::patch_file: no instance $name"
    }
    return $inst
}

# Nets of the patch
# low is the group's tie-low net and high a new net on the group's tie-high
# cell. New nets are created once.
set changed [dict create]
proc patch_net {name group} {
    if {$name eq "low"} {
        set name spare_${group}_low
    } elseif {$name eq "high"} {
        set name meco_${group}_high
        set tie [find_inst spare_${group}_tiehix1_0]
        set high [$::block findNet $name]
        if {$high eq "NULL"} {
            set high [odb::dbNet_create $::block $name]
            $tie setDoNotTouch 0
            [$tie findITerm H] connect $high
            dict set ::changed $name 1
        }
        return $high
    }
    set net [$::block findNet [escaped $name]]
    if {$net eq "NULL"} {
        if {![string match meco_* $name]} {
            stop_flow "$::patch_file: no net $name"
        }
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Connections
# Every net that gains or loses a pin is changed. Spare cells and their tie
# nets are dont_touch, which the connection calls refuse, so they are freed
# first.
set handle [open $patch_file]
set cells_used 0
set pins_rewired 0
set used {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [split [string trim [lindex [split $line |] 0]]]
    set words [lsearch -all -inline -not -exact $words ""]
    if {[lindex $words 0] eq "rewire"} {
        set inst [find_inst [lindex $words 1]]
        set connections [lrange $words 2 end]
        incr pins_rewired [llength $connections]
        set group ""
    } else {
        set inst [find_inst [lindex $words 0]]
        set connections [lrange $words 1 end]
        if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            stop_flow "$patch_file: [$inst getName] is not a spare cell"
        }
        incr cells_used
        regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
        dict lappend used $group $kind
    }
    $inst setDoNotTouch 0
    foreach connection $connections {
        lassign [split $connection =] pin name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop_flow "$patch_file: [$inst getName] has no pin $pin"
        }
        set net [patch_net $name $group]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {$old eq $net} continue
            $old setDoNotTouch 0
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $net setDoNotTouch 0
        $iterm connect $net
        dict set changed [$net getName] 1
    }
}
close $handle

# Wires of the changed nets go, and the routing stage routes them alone.
set handle [open $meco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet [escaped $name]]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
}
close $handle
puts "Patch: $cells_used spare cells, $pins_rewired pins rewired, [dict size $changed] nets changed"

# Spares used by group and kind
set handle [open $meco_reports/meco_patch.rpt w]
puts $handle [format "%-24s %d" spare_cells_used $cells_used]
puts $handle [format "%-24s %d" pins_rewired $pins_rewired]
puts $handle [format "%-24s %d" nets_changed [dict size $changed]]
puts $handle [format "%-24s %d" groups_used [dict size $used]]
puts $handle ""
set kinds {}
dict for {group list} $used {
    foreach kind $list {
        dict incr kinds $kind
    }
}
puts $handle [format "%-8s %s" group "kinds used"]
foreach group [lsort -integer [dict keys $used]] {
    set counts {}
    foreach kind [lsort -unique [dict get $used $group]] {
        lappend counts "$kind [llength [lsearch -all [dict get $used $group] $kind]]"
    }
    puts $handle [format "%-8s %s" $group [join $counts ", "]]
}
puts $handle ""
dict for {kind count} $kinds {
    puts $handle [format "%-24s %d" $kind $count]
}
close $handle

set handle [open $meco_dir/lefs.txt w]
puts $handle [concat $tech_lef $cell_lefs $macro_lefs]
close $handle

write_db $meco_dir/meco_1_patched.odb
write_def $meco_dir/meco_1_patched.def
