# After the final report: port delays against the extracted tree, stage figures

source [file join [file dirname [info script]] stage_report.tcl]

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# The stock report read the parasitics once, for one corner, and port loads
# set after them are timed wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report final
