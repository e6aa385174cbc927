# Clock arrivals of the routed calicut_npd at the SRAM clock pins and the port registers, one corner a run

# Inputs come from the environment: FLOW_HOME, CLOCK_DEF, CLOCK_SPEF and
# CLOCK_CORNER (SS or FF), CLOCK_WORK for the table of port registers,
# SRAM_MASTER (fakeram_256x128 by default), and PROJECT_DIR for the
# constraints (the current folder by default).
# CLOCK_LEAD_MIN, CLOCK_LEAD_MAX and CLOCK_PORT_BOUND, in ps, replace the
# bounds below.
proc fail {message} {
  puts "Clock arrival: FAIL: $message"
  exit 1
}

foreach name {FLOW_HOME CLOCK_DEF CLOCK_SPEF CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF}} {
  fail "CLOCK_CORNER is $corner, not SS or FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(CLOCK_DEF)
set spef $::env(CLOCK_SPEF)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set work [expr {[info exists ::env(CLOCK_WORK)] && $::env(CLOCK_WORK) ne "" ? $::env(CLOCK_WORK) : "."}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
foreach file [list $layout_def $spef $project/constraints/func.sdc $project/constraints/calicut_npd.sdc \
                $platform/lib/NLDM/$sram_master.lib $platform/lef/$sram_master.lef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![file isdirectory $work] || ![file writable $work]} {
  fail "cannot write into $work"
}

# Bounds, in ps
#
# The SRAM clock must lead the registers' mean arrival by 0 to 35 ps at both
# corners, around the 20 ps that the flow aims at (doc/specification.rst,
# SRAM clock gates). A lagging SRAM clock adds its lag to the 50 ps hold of
# every SRAM input, which the lead is there to relieve. Each ps of lead comes
# off the setup of the gate's enable and of every path into the SRAM. The
# 20 ps setting kept +110.5 ps on the enable at SS after the tree's repair,
# with leads of up to 25 ps, so the +100 ps setup goal at SS holds up to
# about 35 ps. The 50 ps setting gave 38 to 51 ps and left +76.8 ps.
#
# Port registers must lie within 5% of their clock's period or 30 ps of its
# mean arrival, whichever is larger, as sign-off's clocks check holds them
# on ASAP7.
proc bound {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)]} {
    fail "$name is '$::env($name)', not a number of ps"
  }
  return $::env($name)
}
set lead_min [bound CLOCK_LEAD_MIN 0]
set lead_max [bound CLOCK_LEAD_MAX 35]
if {$lead_min > $lead_max} {
  fail "the SRAM lead window $lead_min to $lead_max ps is empty"
}
set port_bound [bound CLOCK_PORT_BOUND ""]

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

# Arrival of a clock's rising edge at a pin, in ps after the edge at the
# source, midway between the earliest and the latest arrival as sign-off
# takes it. Also returns the latest path, for its pins.
proc rise_arrival {pin clock} {
  set edge_time [$clock time rise]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set latest {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne [get_name $clock]} {
        continue
      }
      set time [expr {([$path arrival] - $edge_time) * 1e12}]
      if {![dict exists $times $side] || ($side eq "min" ? $time < [dict get $times $side] : $time > [dict get $times $side])} {
        dict set times $side $time
        if {$side eq "max"} {
          set latest $path
        }
      }
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    fail "no propagated rising edge of [get_name $clock] at [get_full_name $pin]"
  }
  set arrival [expr {([dict get $times min] + [dict get $times max]) / 2}]
  if {![string is double -strict $arrival]} {
    fail "cannot read the arrival at [get_full_name $pin] ($arrival)"
  }
  return [list $arrival $latest]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

sta::worst_slack_cmd max

# Flops of each clock
#
# Only flops are counted, as the port delays count from them. The timer gives
# no clock gates among the edge-triggered registers, and the SRAMs are left
# out here.
set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set macros 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr macros
      continue
    }
    dict set arrivals $clock_name [get_full_name $pin] [lindex [rise_arrival $pin $clock] 0]
  }
  if {![dict exists $arrivals $clock_name]} {
    fail "no flop is clocked by $clock_name"
  }
  set times [dict values [dict get $arrivals $clock_name]]
  dict set means $clock_name [mean $times]
  puts [format "%s %s: %d flops, mean %.1f ps, min %.1f, max %.1f (%d SRAMs and the clock gates not counted)" \
    $corner $clock_name [llength $times] [dict get $means $clock_name] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $macros]
}
foreach clock_name {core_clk apb_clk} {
  if {![dict exists $means $clock_name]} {
    fail "no clock $clock_name in the constraints"
  }
}

# SRAM clocks
#
# Each path from core_clk to an SRAM pin must be annotated, or its wire would
# count as no delay.
set core_clock [get_clocks core_clk]
set core_mean [dict get $means core_clk]
set leads {}
set failures {}
set suffixes {}
foreach inst [get_cells -quiet -filter "ref_name == $sram_master" *] {
  if {![regexp {^u_coef\.u_sram(\w+)\.u_macro$} [get_full_name $inst] -> suffix]} {
    fail "$sram_master instance [get_full_name $inst] is not named u_coef.u_sram<n>.u_macro"
  }
  lappend suffixes $suffix
}
foreach suffix [lsort $suffixes] {
  set name "u_coef.u_sram$suffix.u_macro/clk"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no SRAM clock pin $name"
  }
  lassign [rise_arrival $pin $core_clock] arrival path
  foreach step [$path pins] {
    if {[$step is_driver] && [dict exists $unannotated [get_full_name $step]]} {
      fail "[get_full_name $step] on the clock of $name has no parasitics"
    }
  }
  set gate_name "u_coef.u_gate_sram$suffix.u_cell/CLK"
  set gate_pin [get_pins -quiet $gate_name]
  if {[llength $gate_pin] != 1} {
    fail "no clock gate pin $gate_name"
  }
  set gate_arrival [lindex [rise_arrival $gate_pin $core_clock] 0]

  set lead [expr {$core_mean - $arrival}]
  lappend leads $lead
  set ok [expr {$lead >= $lead_min && $lead <= $lead_max}]
  if {!$ok} {
    lappend failures [format "sram%s lead %.1f ps" $suffix $lead]
  }
  puts [format "%s sram%s: clk %.1f ps, lead %+.1f ps; gate CLK %.1f ps, lead %+.1f ps%s" \
    $corner $suffix $arrival $lead $gate_arrival [expr {$core_mean - $gate_arrival}] \
    [expr {$ok ? "" : "  OUT OF $lead_min TO $lead_max"}]]
}

# Port registers
#
# As sign-off finds them: the flops that a timed path from a data input ends
# at, and the flops in the fan-in of an output. A false path leaves its
# flop out.
set groups {eq_* hz_* ldpc_* apb_p* core_rst_n scan_*}
set port_registers {}
foreach group $groups {
  set ports [get_ports -quiet $group]
  if {[llength $ports] == 0} {
    fail "no port matches $group"
  }
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 10000000] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set found [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
  }
  dict set port_registers $group [dict keys $found]
}

# Offsets from the mean of each clock's flops. A port register that is not a
# flop (an SRAM, a clock gate) has no place in that mean.
set table [file join $work clock_arrival_$corner.tsv]
set stream [open $table w]
puts $stream "clock\tgroup\tregister clock pin\tarrival_ps\toffset_ps"
set worst {}
set clocked {}
set other {}
foreach group $groups {
  set offsets {}
  foreach pin_name [dict get $port_registers $group] {
    set clock_name ""
    foreach name [dict keys $arrivals] {
      if {[dict exists $arrivals $name $pin_name]} {
        set clock_name $name
      }
    }
    if {$clock_name eq ""} {
      dict set other $pin_name 1
      continue
    }
    set arrival [dict get $arrivals $clock_name $pin_name]
    set offset [expr {$arrival - [dict get $means $clock_name]}]
    dict lappend offsets $clock_name [list $offset $pin_name]
    dict set clocked $clock_name $pin_name 1
    puts $stream [format "%s\t%s\t%s\t%.2f\t%+.2f" $clock_name $group $pin_name $arrival $offset]
    if {![dict exists $worst $clock_name] || abs($offset) > abs([lindex [dict get $worst $clock_name] 0])} {
      dict set worst $clock_name [list $offset $pin_name]
    }
  }
  if {[dict size $offsets] == 0} {
    fail "no flop on a port path of $group"
  }
  dict for {clock_name entries} $offsets {
    set values [lmap entry $entries {lindex $entry 0}]
    set mean_clock [dict get $means $clock_name]
    set far [lindex [lsort -real -decreasing -index 0 [lmap entry $entries {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
    puts [format "%s %-10s %s: %d flops, %.1f to %.1f ps, mean %.1f, offsets %+.1f to %+.1f ps, farthest %s" \
      $corner $group $clock_name [llength $entries] \
      [expr {$mean_clock + [tcl::mathfunc::min {*}$values]}] [expr {$mean_clock + [tcl::mathfunc::max {*}$values]}] \
      [expr {$mean_clock + [mean $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [lindex $far 2]]
    if {[llength $entries] <= 40} {
      foreach entry [lsort -real -index 0 $entries] {
        puts [format "    %+6.1f ps  %s" {*}$entry]
      }
    }
  }
}
close $stream
puts "$corner: [dict size $other] port register pins are not flops and are left out: [lsort [dict keys $other]]"
puts "$corner: every port register is listed in $table"

# verdict
set summary {}
foreach clock_name {core_clk apb_clk} {
  if {![dict exists $worst $clock_name]} {
    fail "no port register of $clock_name"
  }
  set period [expr {[[get_clocks $clock_name] period] * 1e12}]
  set limit [expr {$port_bound eq "" ? max(0.05 * $period, 30.0) : $port_bound}]
  set values [lmap pin_name [dict keys [dict get $clocked $clock_name]] {dict get $arrivals $clock_name $pin_name}]
  puts [format "%s %s port registers: %d flops, %.1f to %.1f ps, mean %.1f, register mean %.1f" \
    $corner $clock_name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [mean $values] [dict get $means $clock_name]]
  lassign [dict get $worst $clock_name] offset pin_name
  if {abs($offset) > $limit} {
    lappend failures [format "%s port register %s %+.1f ps" $clock_name $pin_name $offset]
  }
  lappend summary [format "%d %s port registers within %.1f ps (%.1f)" \
    [dict size [dict get $clocked $clock_name]] $clock_name [expr {abs($offset)}] $limit]
}

set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]
puts [format "Clock arrival: %s core_clk mean %.1f ps, SRAM leads %s ps (%g to %g), %s: %s" \
  $corner $core_mean [join [lmap lead $leads {format %.1f $lead}] " "] $lead_min $lead_max \
  [join $summary ", "] $verdict]
if {[llength $failures]} {
  exit 1
}
