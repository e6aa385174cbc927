# Post-route ECO: repair what the extracted layout misses in either sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] final_pre.tcl]

set block [ord::get_db_block]
set modes {func shift}
set constraints [file dirname $::env(PROJECT_SDC)]
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]

# Hold is padded to 5 ps, not to the flow's HOLD_SLACK_MARGIN, because only
# the new nets are estimated here. That is enough for the gap to sign-off's
# hold figure, which was under 2 ps on the first routed layout, and it keeps
# the repair close to the endpoints that fail.
set hold_margin 5

# The platform has one set of extraction rules, so one SPEF serves both
# corners.
proc read_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Port delays count from the mean arrival of the extracted tree, so the
# constraints are sourced only once the parasitics are in. Every mode sets
# each constraint anew but one: func's case analysis on scan_en stays when
# shift is read after it, so shift would be timed with scan_en at 0. With
# ECO_MODE_CLEAR the case analysis is cleared first, as the compact
# derivative does; the base and the wide derivative keep their released
# repair without it.
proc read_mode {mode} {
  set ::clock_tree_built 1
  if {[env_var_equals ECO_MODE_CLEAR 1]} {
    unset_case_analysis [get_ports scan_en]
  }
  uplevel #0 [list source [file join $::constraints $mode.sdc]]
  uplevel #0 [list source $::env(PROJECT_SDC)]
  set_propagated_clock [all_clocks]
}

# standard cells, as the stage reports count them
proc cell_count {} {
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
  }
  return $cells
}

proc mode_figures {} {
  dict create \
    setup_ss [sta::worst_slack -max -corner slow] \
    setup_tns [sta::total_negative_slack -max -corner slow] \
    hold_ss [sta::worst_slack -min -corner slow] \
    hold_ff [sta::worst_slack -min -corner fast] \
    hold_tns [sta::total_negative_slack -min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc all_figures {} {
  set figures {}
  foreach mode $::modes {
    read_mode $mode
    dict set figures $mode [mode_figures]
  }
  dict set figures cells [cell_count]
  return $figures
}

proc limits_fail {figures} {
  expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0}
}

proc setup_fails {figures} {
  expr {[dict get $figures setup_ss] < 0}
}

proc hold_fails {figures} {
  expr {[dict get $figures hold_ss] < 0 || [dict get $figures hold_ff] < 0}
}

proc mode_fails {figures} {
  expr {[limits_fail $figures] || [setup_fails $figures] || [hold_fails $figures]}
}

# figure table
set rows {
  setup_ss "setup WNS SS (ps)"
  setup_tns "setup TNS SS (ps)"
  hold_ss "hold WNS SS (ps)"
  hold_ff "hold WNS FF (ps)"
  hold_tns "hold TNS SS and FF (ps)"
  slew "max slew violations"
  capacitance "max capacitance violations"
  fanout "max fanout violations"
}

proc value {key number} {
  switch $key {
    slew - capacitance - fanout { return $number }
    setup_tns - hold_tns { return [format %.1f $number] }
    default { return [format %+.1f $number] }
  }
}

proc print_table {before after} {
  puts [format "Eco: %-36s %10s %10s" figure before after]
  foreach mode $::modes {
    foreach {key label} $::rows {
      puts [format "Eco: %-36s %10s %10s" "$mode $label" \
        [value $key [dict get $before $mode $key]] [value $key [dict get $after $mode $key]]]
    }
  }
  puts [format "Eco: %-36s %10s %10s" "standard cells" [dict get $before cells] [dict get $after cells]]
}

# No slack may end lower than it started, beyond 0.5 ps of extraction noise,
# and no TNS or violation count may grow.
proc worse_figures {before after} {
  set worse {}
  foreach mode $::modes {
    foreach key {setup_ss hold_ss hold_ff} {
      if {[dict get $after $mode $key] < [dict get $before $mode $key] - 0.5} {
        lappend worse "$mode $key"
      }
    }
    foreach key {setup_tns hold_tns} {
      if {[dict get $after $mode $key] < [dict get $before $mode $key]} {
        lappend worse "$mode $key"
      }
    }
    foreach key {slew capacitance fanout} {
      if {[dict get $after $mode $key] > [dict get $before $mode $key]} {
        lappend worse "$mode $key"
      }
    }
  }
  return $worse
}

# cells and nets that the edits touched
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc cell_changed {inst} {
  set name [$inst getName]
  expr {![dict exists $::cells $name] || [dict get $::cells $name] ne [cell_state $inst]}
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# figures of the routed layout
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef
set before [all_figures]
set failing [lmap mode $modes {
  if {![mode_fails [dict get $before $mode]]} continue
  set mode
}]

if {![llength $failing]} {
  print_table $before $before
  puts "Eco: nothing fails in either mode, so 5_4_eco.odb is 5_3_fillcell.odb unchanged"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb

  # The copy keeps the time of the routed database, which would leave the
  # stage out of date for make.
  file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
} else {
  puts "Eco: repairing mode [join $failing { and mode }]"

  # state before the edits
  remove_fillers
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }

  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }

  global_route -start_incremental

  # sizing first
  foreach mode $failing {
    read_mode $mode
    set figures [mode_figures]
    if {[limits_fail $figures]} {
      repair_design
    }
    if {[setup_fails $figures]} {
      repair_timing -setup -setup_margin $setup_margin -sequence sizeup,vt_swap
    }
  }

  # then hold cells
  foreach mode $failing {
    read_mode $mode
    if {[hold_fails [mode_figures]]} {
      repair_timing -hold -hold_margin $hold_margin
    }
  }

  # Only new and resized cells may move, so every other cell is locked while
  # they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the changed nets
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[cell_changed [$iterm getInst]]} {
        set touched 1
      }
    }
    if {$touched} {
      incr changed
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set new_cells [llength [lmap inst [$block getInsts] {
    if {![cell_changed $inst]} continue
    set inst
  }]]
  puts "Eco: $new_cells cells new, resized or moved, $changed nets to route again"

  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # Should the router stop on a pin without an access point (DRT-1231), which
  # can happen on a net that the ECO did not touch, every signal net is
  # routed again from its guides.
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "Eco: detailed routing stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    error "Eco: nets left unrouted"
  }
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # figures of the repaired layout
  read_parasitics $::env(OBJECTS_DIR)/5_4_eco_after.spef
  set after [all_figures]
  print_table $before $after

  set failed {}
  if {$markers} {
    lappend failed "$markers routing violations"
  }
  foreach mode $modes {
    if {[mode_fails [dict get $after $mode]]} {
      lappend failed "violations left in mode $mode"
    }
  }
  set worse [worse_figures $before $after]
  if {[llength $worse]} {
    lappend failed "worse than before: [join $worse {, }]"
  }
  if {[llength $failed]} {
    write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
    error "Eco: [join $failed {; }] (layout in 5_4_eco-failed.odb)"
  }
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
