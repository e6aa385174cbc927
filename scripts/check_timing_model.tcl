# Liberty models of calicut_npd read back in OpenSTA, against the netlist's
# ports and the routed design's own figures

proc fail {message} {
  puts "Model: FAIL: $message"
  exit 1
}

set dir $::env(VIEWS_DIR)
set corners {ss ff}

# A model figure may differ from the flat one by this much (ps), because
# the model's output tables are interpolated between load points.
set tolerance 2.0

# ports of the final netlist, by bit and as declared
set ports {}
set declarations {}
set in [open $dir/calicut_npd.v]
foreach line [split [read $in] \n] {
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line \
          -> direction range high low name]} {
    continue
  }
  dict set declarations $name "$direction $range$name;"
  if {$range eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
close $in
if {![dict size $ports]} {
  fail "no ports found in $dir/calicut_npd.v"
}

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $dir/calicut_npd_$corner.lib
}

# pins of each model against the ports
foreach corner $corners {
  set cell [get_lib_cells -quiet calicut_npd_$corner/calicut_npd]
  if {$cell eq ""} {
    fail "calicut_npd_$corner.lib holds no cell calicut_npd"
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $pins $name]} {
      fail "$corner model has no pin $name"
    }
    if {[dict get $pins $name] ne [dict get $ports $name]} {
      fail "$corner model pin $name is [dict get $pins $name], the port [dict get $ports $name]"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fail "$corner model has pin $name, which the netlist lacks"
    }
  }
  puts "Model: $corner: [dict size $pins] pins, the netlist's ports"
}

# the model alone under a top whose ports have the same names
set top [open $dir/work/views_top.v w]
puts $top "module views_top ([join [dict keys $declarations] {, }]);"
foreach declaration [dict values $declarations] {
  puts $top "  $declaration"
}
set connections [lmap base [dict keys $declarations] {string cat .$base ($base)}]
puts $top "  calicut_npd u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $dir/work/views_top.v
link_design views_top

# Units, port loads and the design-wide derates as the constraints give
# them. The model's delay arcs leave the block's derates to the top, which
# scales them as it scales any cell. Its setup and hold arcs carry them
# already, and derates leave checks alone.
set in [open $::env(VIEWS_SDC)]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*(set_cmd_units|set_load)\s} $line]
      || [regexp {^\s*set_timing_derate\s[^\[]*$} $line]} {
    eval $line
  }
}
close $in

# Each figure of the routed design against the model's, with the ports timed
# as timing_model.tcl times them. Clocks are propagated as at a routed top,
# because with an ideal clock OpenSTA takes the model's clock tree delay off
# every arc.
set compared 0
set failed 0
foreach corner $corners {
  set in [open $dir/work/arcs_$corner.txt]
  set figures [split [string trim [read $in]] \n]
  close $in
  foreach figure $figures {
    lassign $figure port clock period name flat
    if {[get_clocks -quiet $clock] eq ""} {
      create_clock -name $clock -period $period [get_ports $clock]
      set_propagated_clock [get_clocks $clock]
    }
    set group [get_ports $port*]
    if {[string match clock_to_output* $name]} {
      set_output_delay 0 -clock $clock $group
      set side [expr {$name eq "clock_to_output_max" ? "max" : "min"}]
      set paths [find_timing_paths -to $group -path_delay $side -scenes $corner -sort_by_slack]
    } else {
      set_input_delay 0 -clock $clock $group
      set side [expr {$name eq "setup" ? "max" : "min"}]
      set paths [find_timing_paths -from $group -path_delay $side -scenes $corner -sort_by_slack]
    }
    if {![llength $paths]} {
      fail "$corner: no $side path at $port"
    }
    set slack [get_property [lindex $paths 0] slack]
    set model [expr {
      $name eq "setup" || $name eq "clock_to_output_max" ? $period - $slack :
      $name eq "hold" ? -$slack : $slack
    }]
    set difference [expr {$model - $flat}]
    set verdict [expr {abs($difference) <= $tolerance ? "ok" : "off"}]
    if {$verdict ne "ok"} {
      incr failed
    }
    incr compared
    puts [format "Model: %s %-10s %-19s flat %8.2f model %8.2f difference %+6.2f ps %s" \
      $corner $port $name $flat $model $difference $verdict]
  }
}

if {$failed} {
  fail "$failed of $compared figures differ by more than $tolerance ps"
}
puts "Model: pass, $compared figures within $tolerance ps of the routed design"
