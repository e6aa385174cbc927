# After global routing: port delays against the routed tree, stage figures

source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
stage_report grt
