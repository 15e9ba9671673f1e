# pmu functional mode of the 850 MHz revision, times in ps, loads in fF

# The base constraints at the next stepping's core period. Every core port
# budget in func.sdc is a share of core_period, and its reset and crossing
# bounds are one core period, so all of them follow. The ring clock and its
# budgets stay as they are.
set core_period 1176.5
source [file join [file dirname [file normalize [info script]]] func.sdc]
