# Worst hold of the port paths of one revision at FF
source flow/setup.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop_flow "$name is not set"
    }
    return $::env($name)
}

set revision [setting PORT_HOLD_REVISION]
set database [setting PORT_HOLD_DB]
set spef [setting PORT_HOLD_SPEF]
set sdc [setting PORT_HOLD_SDC]
set report [setting PORT_HOLD_REPORT]
foreach file [list $database $spef $sdc] {
    if {![file isfile $file]} {
        stop_flow "$file is missing"
    }
}

# Fast corner alone
# With the slow corner loaded too, the fast corner's clock latency can take
# slow values, as the sign-off's own sessions avoid.
source $platform_dir/liberty_suppressions.tcl
foreach file [concat [cell_libs FF] $macro_libs] {
    read_liberty $file
}
read_db $database

# Parasitics around the constraints
# Read before the SDC, so that at_mean_arrival finds real clock latencies,
# and again after it, because OpenSTA times a load set later wrongly until
# the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
read_spef $spef

# Interfaces by port name
proc interface {port} {
    switch -glob -- $port {
        l2_* { return "L2 request and lookup response" }
        drain_* { return "drain command and acknowledge" }
        snoop_* { return "host snoop and snoop response" }
        copy_* { return "copy command and completion" }
        ring_* - scan_in\[8\] - scan_out\[8\] { return "register ring" }
        scan_* - test_mode { return "scan and test" }
        default { return "other" }
    }
}

proc worst_path {args} {
    set path [find_timing_paths -path_delay min {*}$args]
    if {![llength $path]} {
        return {}
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    return [list $slack $start $end]
}

# Top ports have no instance in their name.
proc is_port {name} {
    return [expr {[string first / $name] < 0}]
}

# Ports named by bus, as l2_req_data[0:6]
proc compress {names} {
    set bits [dict create]
    set singles {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            lappend singles $name
        }
    }
    set parts $singles
    foreach bus [lsort [dict keys $bits]] {
        set sorted [lsort -integer [dict get $bits $bus]]
        set first [lindex $sorted 0]
        set last $first
        foreach bit [concat [lrange $sorted 1 end] end] {
            if {$bit ne "end" && $bit == $last + 1} {
                set last $bit
                continue
            }
            lappend parts [expr {$first == $last ? "$bus\[$first\]" : "$bus\[$first:$last\]"}]
            set first $bit
            set last $bit
        }
    }
    return [join $parts " "]
}

# Worst path of every port
# Paths between the two asynchronous clocks make OpenSTA look for a common
# period at every port of the ring domain, to no purpose here.
# Registers include the macros, whose pins are timed against their Liberty.
# The worst path from an input ends at a register or at an output, and the
# other kind is looked for only where that port has one.
suppress_message STA 1010
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set outputs [all_outputs]
set found {}
set untimed {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set path [worst_path -from $port]
    if {![llength $path]} {
        lappend untimed $name
        continue
    }
    if {[is_port [lindex $path 2]]} {
        lappend found [list [interface $name] "input to output" {*}$path]
        set path [worst_path -from $port -to [all_registers -data_pins]]
        if {[llength $path]} {
            lappend found [list [interface $name] "input to register" {*}$path]
        }
    } else {
        lappend found [list [interface $name] "input to register" {*}$path]
        set path [worst_path -from $port -to $outputs]
        if {[llength $path]} {
            lappend found [list [interface $name] "input to output" {*}$path]
        }
    }
}
foreach port $outputs {
    set name [get_full_name $port]
    set path [worst_path -to $port]
    if {![llength $path]} {
        lappend untimed $name
        continue
    }
    if {[is_port [lindex $path 1]]} {
        set path [worst_path -from [all_registers -clock_pins] -to $port]
    }
    if {[llength $path]} {
        lappend found [list [interface $name] "register to output" {*}$path]
    }
}

# Report
# One row for each interface and direction, the worst of its ports.
set worst [dict create]
foreach item $found {
    lassign $item group direction slack
    set key [list $group $direction]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 2]} {
        dict set worst $key $item
    }
}
set handle [open $report w]
puts $handle "Port-path hold at FF, revision $revision"
puts $handle "database $database, parasitics $spef, constraints $sdc"
puts $handle ""
puts $handle [format "%-32s %-20s %10s  %-26s %s" interface direction slack_ps from to]
foreach key [lsort -index 0 [dict keys $worst]] {
    lassign [dict get $worst $key] group direction slack start end
    puts $handle [format "%-32s %-20s %10.1f  %-26s %s" $group $direction $slack $start $end]
}
puts $handle ""
foreach direction {"input to register" "register to output" "input to output"} {
    set least {}
    foreach item $found {
        if {[lindex $item 1] eq $direction && ($least eq "" || [lindex $item 2] < $least)} {
            set least [lindex $item 2]
        }
    }
    set label worst_[string map {" " _} $direction]_ps
    puts $handle [format "%-30s %s" $label [expr {$least eq "" ? "none" : [format %.1f $least]}]]
}
puts $handle [format "%-30s %d" ports_without_hold_check [llength $untimed]]
puts $handle [compress $untimed]
close $handle
puts [exec cat $report]
