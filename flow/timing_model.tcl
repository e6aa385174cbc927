# Liberty model of the routed calicut_npd at one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# OpenROAD's timer gives every model the slow clock-to-output when several
# corners are loaded, and counts the clock port's driving cell into every
# arc. The router's model came out the same either way in a trial, but the
# views are written as both timers need them, one corner a session and from
# constraints without set_driving_cell.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "one corner a session, not '$corner'"
}
set label [dict get {slow ss fast ff} $corner]
set out $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)
read_spef $out/calicut_npd.spef

# constraints without set_driving_cell
set in [open $::env(VIEWS_SDC)]
set lines [split [string map [list "\\\n" " "] [read $in]] \n]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sdc [open $out/work/calicut_npd_$label.sdc w]
puts $sdc [join $kept \n]
close $sdc
puts "Views: $corner: set_driving_cell commands left out: [expr {[llength $lines] - [llength $kept]}]"

set ::clock_tree_built 1
source $out/work/calicut_npd_$label.sdc
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name calicut_npd_$label \
  $out/calicut_npd_$label.lib

# Figures of the flat design for the check of the model. Ports are timed from
# the ideal edge at the clock pin, without uncertainty, as the model's arcs
# are. Setup and hold are the times before and after the edge, and the
# clock-to-output times those after it.
set_clock_uncertainty 0 [all_clocks]
set figures [open $out/work/arcs_$label.txt w]
foreach {port clock} {eq_sample core_clk apb_pwdata apb_clk ldpc_dec core_clk apb_prdata apb_clk} {
  set ports [get_ports $port*]
  set period [get_property [get_clocks $clock] period]
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay 0 -clock $clock $ports
    set late [find_timing_paths -from $ports -path_delay max -sort_by_slack]
    set early [find_timing_paths -from $ports -path_delay min -sort_by_slack]
    set names {setup hold}
    set values [list [expr {$period - [get_property [lindex $late 0] slack]}] \
      [expr {-[get_property [lindex $early 0] slack]}]]
  } else {
    set_output_delay 0 -clock $clock $ports
    set late [find_timing_paths -to $ports -path_delay max -sort_by_slack]
    set early [find_timing_paths -to $ports -path_delay min -sort_by_slack]
    set names {clock_to_output_max clock_to_output_min}
    set values [list [expr {$period - [get_property [lindex $late 0] slack]}] \
      [get_property [lindex $early 0] slack]]
  }
  foreach name $names value $values {
    puts $figures [list $port $clock $period $name [format %.2f $value]]
  }
}
close $figures
