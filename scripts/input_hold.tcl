# Hold at every data input of the routed calicut_npd with no driver, at one corner

# Inputs come from the environment: FLOW_HOME, HOLD_DEF, HOLD_SPEF, HOLD_CORNER
# (SS or FF), SRAM_MASTER (fakeram_256x128 by default), and PROJECT_DIR for
# the constraints (the current folder by default).
proc fail {message} {
  puts "Input hold: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME HOLD_DEF HOLD_SPEF HOLD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HOLD_CORNER)
if {$corner ni {SS FF}} {
  fail "corner '$corner' is neither SS nor FF"
}
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
foreach file [list $::env(HOLD_DEF) $::env(HOLD_SPEF) $project/constraints/calicut_npd.sdc \
                $platform/lib/NLDM/$sram_master.lib $platform/lef/$sram_master.lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

suppress_message STA 1212
suppress_message STA 1652

# libraries of the corner, and the SRAM. The kit also has a later SIMPLE RVT
# FF library, which the flow does not read.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    set found [lsearch -all -inline -not $found *_250407.*]
    if {[llength $found] != 1} {
      fail "expected one $group $vt $corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# layout and parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
if {[catch {read_def $::env(HOLD_DEF)} message]} {
  fail "cannot read the layout $::env(HOLD_DEF) with the SRAM $sram_master: $message"
}
if {[llength [get_cells -quiet -filter "ref_name == $sram_master" *]] == 0} {
  fail "no $sram_master in $::env(HOLD_DEF)"
}
read_spef $::env(HOLD_SPEF)

# The constraints as the layout flow reads them: no driver at the data inputs
# for hold, the input delays at their minimum of 0, and scan_en free, so that
# the paths of both modes are timed.
set ::clock_tree_built 1
# grade: standard.sdc for 1.06 GHz, else the 1.40 GHz default
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  source $::env(GRADE_SDC)
}
source $project/constraints/calicut_npd.sdc
set_propagated_clock [all_clocks]

# The written constraints must give the data inputs a driver for setup only.
set written [file join [expr {[info exists ::env(HOLD_WORK)] ? $::env(HOLD_WORK) : "."}] input_hold_$corner.sdc]
write_sdc $written
set stream [open $written]
set max_only 0
foreach line [split [read $stream] \n] {
  if {![regexp {^set_driving_cell} $line]} {
    continue
  }
  if {[regexp {\s-max\s} $line]} {
    incr max_only
  } elseif {![regexp {get_ports \{?(core_clk|apb_clk)\}?\]$} $line]} {
    fail "a driver for hold in the constraints: $line"
  }
}
close $stream
if {$max_only == 0} {
  fail "no driver for setup only in the constraints"
}

set failures 0
set inputs [all_inputs -no_clocks]
foreach group {eq_* hz_* apb_p* core_rst_n scan_*} {
  set ports [get_ports -quiet $group -filter "direction == input"]
  if {[llength $ports] == 0} {
    fail "no input matches $group"
  }
  # one path for each path group that the ports reach, the worst of them
  set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no hold path from $group"
  }
  set worst ""
  set slack_ps ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "a hold path from $group has no slack ($slack)"
    }
    set value [expr {[sta::time_ui_sta $slack] * 1e12}]
    if {$slack_ps eq "" || $value < $slack_ps} {
      set slack_ps $value
      set worst $path
    }
  }
  set ok [expr {$slack_ps >= 0}]
  if {!$ok} {
    incr failures
  }
  puts [format "Input hold: %s %-10s %+7.1f ps  %s -> %s%s" $corner $group $slack_ps \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
    [expr {$ok ? "" : "  VIOLATED"}]]
}

# every data input, worst over the path groups of both clocks
set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no hold path from the data inputs"
}
set slack_ps {}
foreach path $paths {
  set value [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
  if {$slack_ps eq "" || $value < $slack_ps} {
    set slack_ps $value
  }
}
puts [format "Input hold: %s all %d data inputs, worst %+.1f ps" $corner [llength $inputs] $slack_ps]
if {$slack_ps < 0} {
  incr failures
}

if {$failures} {
  fail "$failures groups miss hold at $corner with no driver"
}
puts "Input hold: $corner pass"
