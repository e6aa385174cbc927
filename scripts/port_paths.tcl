# Port paths of the routed calicut_npd across the SRAM pairs, one corner a run

# Inputs come from the environment: FLOW_HOME, PORT_DEF, PORT_SPEF and
# PORT_CORNER (SS or FF), PORT_GROUPS for other port patterns, SRAM_MASTER
# (fakeram_256x128 by default), and PROJECT_DIR for the constraints (the
# current folder by default). The SS run takes the FF run's log as
# PORT_HOLD_LOG and prints the summary lines.
proc fail {message} {
  puts "Port paths: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME PORT_DEF PORT_SPEF PORT_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PORT_CORNER)
if {$corner ni {SS FF}} {
  fail "PORT_CORNER is $corner, not SS or FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(PORT_DEF)
set spef $::env(PORT_SPEF)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set groups [expr {[info exists ::env(PORT_GROUPS)] ? $::env(PORT_GROUPS) : {eq_* hz_* ldpc_*}}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]

set inputs [list $layout_def $spef $project/constraints/func.sdc $project/constraints/calicut_npd.sdc \
              $platform/lib/NLDM/$sram_master.lib $platform/lef/$sram_master.lef]
if {$corner eq "SS"} {
  if {![info exists ::env(PORT_HOLD_LOG)] || $::env(PORT_HOLD_LOG) eq ""} {
    fail "PORT_HOLD_LOG is not set (the log of the FF run)"
  }
  lappend inputs $::env(PORT_HOLD_LOG)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# hold figures of the FF run, read first so that a bad log fails early
if {$corner eq "SS"} {
  set log [open $::env(PORT_HOLD_LOG)]
  set hold {}
  foreach line [split [read $log] \n] {
    if {[regexp {^Hold FF: (\S+) (-?\d+\.\d+) ns } $line -> group slack]} {
      dict set hold $group $slack
    }
  }
  close $log
  foreach group $groups {
    if {![dict exists $hold $group]} {
      fail "no hold figure for $group in $::env(PORT_HOLD_LOG)"
    }
  }
}

# The kit's libraries warn of arcs on output pins, and the parasitics of the
# scan_en nets warn of pins that are really internal nodes.
suppress_message STA 1212
suppress_message STA 1652

# Cell libraries of the corner. The dates are those of the platform's corner
# lists, because FF has two SIMPLE RVT libraries.
set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $dates {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAM has a typical view only, read at both corners.
read_liberty $platform/lib/NLDM/$sram_master.lib

# layout and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
if {[catch {read_def $layout_def} message]} {
  fail "cannot read the layout $layout_def with the SRAM $sram_master: $message"
}
if {[llength [get_cells -quiet -filter "ref_name == $sram_master" *]] == 0} {
  fail "no $sram_master in $layout_def"
}
if {[catch {read_spef $spef} message]} {
  fail "cannot read the parasitics $spef: $message"
}

# functional constraints, read as sign-off reads them after the tree
set ::clock_tree_built 1
source $project/constraints/func.sdc
# grade: standard.sdc for 1.06 GHz, else the 1.40 GHz default
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  source $::env(GRADE_SDC)
}
source $project/constraints/calicut_npd.sdc
set_propagated_clock [all_clocks]

# drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    incr counted $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated [string map {\\ {}} $driver] 1
  }
}
if {$counted != [dict size $unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set nets [llength [get_nets *]]
puts "$corner: $counted of $nets drivers lack some parasitics"
if {$counted > 0.02 * $nets} {
  fail "more than 2% of the drivers lack parasitics: is $spef from this layout?"
}

# Worst path of one port group, with the inputs as startpoints and the outputs
# as endpoints: slack in ns, startpoint, endpoint and the pins of the path.
# Path ends go stale at the next search, so nothing else is kept of them.
proc worst_path {group delay} {
  if {[llength [get_ports -quiet $group]] == 0} {
    fail "no port matches $group"
  }
  set ends {}
  set sources [get_ports -quiet $group -filter "direction == input"]
  if {[llength $sources] > 0} {
    lappend ends {*}[find_timing_paths -from $sources -path_delay $delay -group_path_count 1]
  }
  set sinks [get_ports -quiet $group -filter "direction == output"]
  if {[llength $sinks] > 0} {
    lappend ends {*}[find_timing_paths -to $sinks -path_delay $delay -group_path_count 1]
  }

  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "a $delay path of $group has no slack ($slack)"
    }
    set slack_ns [expr {[sta::time_ui_sta $slack] * 1e9}]
    if {$worst eq "" || $slack_ns < [lindex $worst 0]} {
      set worst [list $slack_ns [get_property $end startpoint] [get_property $end endpoint] \
        [[$end path] pins]]
    }
  }
  if {$worst eq ""} {
    fail "no timed $delay path through the ports $group"
  }

  # The timer lists the pins from the endpoint back, and a path from a
  # register begins at its clock pin, which is dropped.
  lassign $worst slack_ns startpoint endpoint pins
  set names [lmap pin $pins { get_full_name $pin }]
  if {[lindex $names 0] eq [get_full_name $endpoint]} {
    set pins [lreverse $pins]
    set names [lreverse $names]
  }
  set first [lsearch -exact $names [get_full_name $startpoint]]
  if {$first < 0 || [lindex $names end] ne [get_full_name $endpoint]} {
    fail "cannot trace the $group path from [get_full_name $startpoint] to [get_full_name $endpoint]"
  }
  set pins [lrange $pins $first end]
  foreach pin $pins {
    if {[dict exists $::unannotated [get_full_name $pin]]} {
      fail "[get_full_name $pin] on the $group path has no parasitics"
    }
  }
  return [list $slack_ns $startpoint $endpoint $pins]
}

proc report_path {startpoint endpoint delay} {
  report_checks -from $startpoint -to $endpoint -path_delay $delay \
    -format full_clock_expanded -fields {cap slew fanout} -digits 3
}

# Routed length of a net by metal layer, in um, summed over the centre lines
# of its wire segments. Vias and patches add nothing. One decoder serves every
# net, because deleting one and making the next crashed openroad.
set decoder [odb::dbWireDecoder]
proc routed_length {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set microns [[$db_net getBlock] getDbUnitsPerMicron]
  set lengths {}
  set decoder $::decoder
  $decoder begin $wire
  set previous {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$step == $odb::dbWireDecoder_JUNCTION} {
      set previous [$wire getCoord [$decoder getJunctionValue]]
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($microns)}]
        set layer [[$decoder getLayer] getName]
        if {$span > 0} {
          set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
          dict set lengths $layer [expr {$sum + $span}]
        }
      }
      set previous $point
    }
  }
  return $lengths
}

# lengths by layer, from the lowest layer up
proc by_layer {lengths {digits 2}} {
  set levels [lmap layer [dict keys $lengths] {
    list [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] $layer
  }]
  set parts {}
  foreach pair [lsort -integer -index 0 $levels] {
    set layer [lindex $pair 1]
    lappend parts [format "%s %.${digits}f" $layer [dict get $lengths $layer]]
  }
  join $parts ", "
}

# hold at FF
if {$corner eq "FF"} {
  foreach group $groups {
    lassign [worst_path $group min] slack startpoint endpoint
    report_path $startpoint $endpoint min
    puts [format "Hold FF: %s %.3f ns from %s to %s" $group $slack \
      [get_full_name $startpoint] [get_full_name $endpoint]]
  }
  exit 0
}

# setup at SS, with the routed nets of each path
set summary {}
foreach group $groups {
  lassign [worst_path $group max] slack startpoint endpoint pins
  report_path $startpoint $endpoint max

  # nets of the path in order, from the layout
  set path_nets {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    } else {
      set term [sta::sta_to_db_pin $pin]
    }
    set net [expr {$term in {NULL {}} ? "NULL" : [$term getNet]}]
    if {$net eq "NULL"} {
      fail "[get_full_name $pin] on the $group path has no net in $layout_def"
    }
    if {$net ni $path_nets} {
      lappend path_nets $net
    }
  }

  puts "$group setup path [get_full_name $startpoint] -> [get_full_name $endpoint]"
  set path_lengths {}
  foreach net $path_nets {
    set lengths [routed_length $net]
    if {[dict size $lengths] == 0} {
      fail "net [$net getName] on the $group path has no routing in $layout_def"
    }
    dict for {layer length} $lengths {
      set sum [expr {[dict exists $path_lengths $layer] ? [dict get $path_lengths $layer] : 0}]
      dict set path_lengths $layer [expr {$sum + $length}]
    }
    puts [format "  %-40s %7.2f um  %s" [$net getName] \
      [tcl::mathop::+ {*}[dict values $lengths]] [by_layer $lengths]]
  }
  set total [tcl::mathop::+ {*}[dict values $path_lengths]]
  puts [format "  %-40s %7.2f um  %s" total $total [by_layer $path_lengths]]
  dict set summary $group [list $slack $total [by_layer $path_lengths 1]]
}

foreach group $groups {
  lassign [dict get $summary $group] slack total layers
  puts [format "Port paths: %-7s setup SS %6.3f ns, wire %6.1f um (%s), hold FF %6.3f ns" \
    $group $slack $total $layers [dict get $hold $group]]
}
