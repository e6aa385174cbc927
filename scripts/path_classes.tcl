# Setup slack of calicut_npd at SS by path class and by unit

# Inputs come from the environment: FLOW_HOME, CLASS_DEF, CLASS_SPEF (a SPEF,
# or "placement" for the placement estimate), GRADE_SDC for the 1.06 GHz
# grade, SRAM_MASTER (fakeram_256x128 by default), and PROJECT_DIR for the
# constraints (the current folder by default).
proc fail {message} {
  puts "Path classes: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME CLASS_DEF CLASS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(CLASS_DEF)
set spef $::env(CLASS_SPEF)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]

set sdc_files [list $project/constraints/func.sdc]
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  lappend sdc_files $::env(GRADE_SDC)
}
lappend sdc_files $project/constraints/calicut_npd.sdc
foreach file [list $layout_def {*}$sdc_files {*}[expr {$spef eq "placement" ? "" : [list $spef]}] \
                $platform/lib/NLDM/$sram_master.lib $platform/lef/$sram_master.lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The kit's libraries warn of arcs on output pins, the scan_en nets of pins
# that are internal nodes, and every search of the two unrelated periods.
suppress_message STA 1212
suppress_message STA 1652
suppress_message STA 1010

# SS libraries of every flavour, and the SRAM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt SS library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# layout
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

# Before the tree the core_clk port drives the registers directly. Such a
# layout is timed with ideal clocks, as the flow times its placement.
set clock_term [[ord::get_db_block] findBTerm core_clk]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  fail "no core_clk net in $layout_def"
}
set tree_built [expr {[llength [[$clock_term getNet] getITerms]] < 64}]

# The port delays take their reference pin from the clock arrival when the
# constraints are read, so the estimate runs once before them and again
# once the clock nets are known.
proc estimate {} {
  if {[catch {estimate_parasitics -placement} message]} {
    fail "cannot estimate the parasitics: $message"
  }
}
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate
} elseif {[catch {read_spef $spef} message]} {
  fail "cannot read the parasitics $spef: $message"
}

# func constraints, the grade, then the main file
if {$tree_built} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  if {[catch {source $sdc} message]} {
    fail "cannot read $sdc: $message"
  }
}
foreach clock {core_clk apb_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "the constraints define no $clock"
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef eq "placement"} {
  estimate
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set found [regexp -all -inline -line {^Found (\d+) } $annotation]
  if {[llength $found] == 0} {
    fail "cannot read the parasitic annotation report"
  }
  set counted [tcl::mathop::+ {*}[lmap {line count} $found {set count}]]
  if {$counted > 0.02 * [llength [get_nets *]]} {
    fail "$counted of [llength [get_nets *]] drivers lack parasitics: is $spef from this layout?"
  }
}

set period [expr {[[lindex [get_clocks core_clk] 0] period] * 1e12}]
puts [format "Path classes: %s, parasitics %s, core_clk %g ps, %s clocks" $layout_def $spef \
  $period [expr {$tree_built ? "propagated" : "ideal"}]]

# Worst setup paths of a search, one per endpoint and group, each as slack
# in ps, startpoint and endpoint. Path ends go stale at the next search, so
# they are read out here.
proc search {label arguments {count 1}} {
  if {[catch {find_timing_paths -path_delay max -endpoint_path_count 1 \
                -group_path_count $count {*}$arguments} ends]} {
    fail "$label: $ends"
  }
  set rows {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      fail "$label: a path has no slack ($slack)"
    }
    lappend rows [list [expr {[sta::time_ui_sta $slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  lsort -real -index 0 $rows
}

proc matching {kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {[llength $found] == 0} {
    fail "no $kind match $pattern"
  }
  return $found
}

foreach group {core_clk apb_clk} {
  if {![sta::is_path_group_name $group]} {
    fail "no path group $group"
  }
}
set registers [list -from [all_registers -clock_pins]]
set endpoints [sta::endpoint_count]

# classes by their ends
set classes [list \
  "hz inputs" [list -from [matching ports hz_*]] \
  "reset fan-out" [list -from [matching ports core_rst_n]] \
  "samples" [list -from [matching ports eq_*]] \
  "decisions" [list -to [matching ports ldpc_*]] \
  "ACS" [list {*}$registers -to [matching cells u_acs.*]] \
  "hidden-layer sums" [list -to [matching cells u_hidden.*]] \
  "output-layer sums" [list -to [matching cells u_output.*]] \
  "branch metrics" [list -to [matching cells u_branch.*]] \
  "coefficient store" [list {*}$registers -to [matching cells u_coef.*] -path_group core_clk] \
  "SRAM clock gates" [list -to [matching cells u_coef.u_gate_sram*]] \
  "APB" [list -path_group apb_clk]]

foreach {label arguments} $classes {
  set worst [lindex [search $label $arguments] 0]
  if {$worst eq ""} {
    fail "$label: no timed path"
  }
  lassign $worst slack startpoint endpoint
  set failing {}
  if {$slack < 0} {
    foreach row [search $label [list {*}$arguments -slack_max 0] $endpoints] {
      if {[lindex $row 0] < 0} {
        dict set failing [lindex $row 2] 1
      }
    }
  }
  puts [format "Path class: %-18s %8.1f ps %5d failing  %s -> %s" $label $slack \
    [dict size $failing] $startpoint $endpoint]
}

# units by the first part of the endpoint's name
set units {u_hidden u_output u_branch u_acs u_coef u_window other}
set worst_by_unit {}
set failing_by_unit [concat {*}[lmap unit $units {list $unit 0}]]
foreach row [search "core_clk endpoints" {-path_group core_clk} $endpoints] {
  lassign $row slack startpoint endpoint
  set unit other
  if {[regexp {^([^./]+)\.} $endpoint -> prefix] && $prefix in $units} {
    set unit $prefix
  }
  if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
    dict set worst_by_unit $unit $slack
  }
  if {$slack < 0} {
    dict incr failing_by_unit $unit
  }
}
foreach unit $units {
  if {![dict exists $worst_by_unit $unit]} {
    fail "no core_clk endpoint in $unit"
  }
  puts [format "Path unit: %-8s %5d failing, worst %8.1f ps" $unit \
    [dict get $failing_by_unit $unit] [dict get $worst_by_unit $unit]]
}
