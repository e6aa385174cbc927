# Worst ACS loop path of the routed calicut_npd at SS

# Inputs come from the environment: FLOW_HOME, ACS_DEF and ACS_SPEF,
# SRAM_MASTER (fakeram_256x128 by default), and PROJECT_DIR for the
# constraints (the current folder by default).
proc fail {message} {
  puts "ACS loop: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME ACS_DEF ACS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(ACS_DEF)
set spef $::env(ACS_SPEF)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
foreach file [list $layout_def $spef $project/constraints/func.sdc $project/constraints/calicut_npd.sdc \
                $platform/lib/NLDM/$sram_master.lib $platform/lef/$sram_master.lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# The kit's libraries warn of arcs on output pins, and the parasitics of the
# scan_en nets warn of pins that are really internal nodes (see below).
suppress_message STA 1212
suppress_message STA 1652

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
read_spef $spef

# functional constraints, read as sign-off reads them after the tree
set ::clock_tree_built 1
source $project/constraints/func.sdc
# grade: standard.sdc for 1.06 GHz, else the 1.40 GHz default
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
  source $::env(GRADE_SDC)
}
source $project/constraints/calicut_npd.sdc
set_propagated_clock [all_clocks]

# Drivers without parasitics, whole or in part. A few are expected (unread
# inputs, tie cells, open adder outputs, the scan_en nets whose buffers share
# their names), but none may lie on the loop path.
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
puts "ACS loop: $counted of $nets drivers lack some parasitics"
if {$counted > 0.02 * $nets} {
  fail "more than 2% of the drivers lack parasitics: is $spef from this layout?"
}

# loop: clock pins of the path metric registers to their D pins
set metric_flops [get_cells -quiet {u_acs.path_metric*}]
set metric_inputs [get_pins -quiet {u_acs.path_metric*/D}]
if {[llength $metric_flops] == 0 || [llength $metric_inputs] != [llength $metric_flops]} {
  fail "found [llength $metric_flops] path metric registers and [llength $metric_inputs] D pins"
}
puts "ACS loop: [llength $metric_flops] path metric registers"

set paths [find_timing_paths -from $metric_flops -to $metric_inputs -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  fail "no timed path from the path metric registers back to themselves"
}

# Path ends go stale at the next report, so everything is read from the
# worst one before it is printed.
set worst [lindex $paths 0]
foreach pin [[$worst path] pins] {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    fail "[get_full_name $pin] on the loop path has no parasitics"
  }
}

set slack [get_property $worst slack]
if {![string is double -strict $slack]} {
  fail "the worst path has no slack ($slack)"
}
set slack_ns [expr {[sta::time_ui_sta $slack] * 1e9}]
set startpoint [get_full_name [get_property $worst startpoint]]
set endpoint [get_full_name [get_property $worst endpoint]]

report_checks -from $metric_flops -to $metric_inputs -path_delay max -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "ACS loop path $startpoint -> $endpoint"
puts [format "ACS loop worst slack %.3f ns" $slack_ns]
if {$slack_ns < 0} {
  fail "negative slack"
}
