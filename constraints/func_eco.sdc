# pmu functional mode of the 850 MHz revision, times in ps, loads in fF
# The base constraints of constraints/func.sdc with the core period of the
# next stepping. Every core port budget there is a share of core_period, and
# the crossing and reset bounds are one core period, so all follow it. The
# ring clock and its budgets stay as they are.

set eco_core_period 1176.5

# Period held
# func.sdc sets core_period on its first lines. The write trace puts the
# 850 MHz period back each time, so the base file is read unchanged.
proc hold_eco_period {name index operation} {
    upvar 1 $name period
    set period $::eco_core_period
}
set ::eco_core_period $eco_core_period
trace add variable core_period write hold_eco_period
source [file join [file dirname [file normalize [info script]]] func.sdc]
trace remove variable core_period write hold_eco_period
if {$core_period != $eco_core_period} {
    error "core period $core_period, not $eco_core_period"
}
