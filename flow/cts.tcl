# After the tree: SRAM clocks, constraints on the built tree, timing repair

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

# buffers of the tree below a net that drive flops directly
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        incr flops
      } elseif {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach iterm [$net getITerms] {
      if {$flops && [$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clocks
#
# An SRAM clock pin loads like fifty flops and lies up to 60 um from the
# nearest leaf. Each SRAM gets a driver beside a buffer of the tree for the
# long wire, and at the pin its clock gate and a buffer, so that the gate's
# enable stays beside the SRAM logic. The driver is tried on the net of the
# nearest leaf buffer and on each net above it, and stays on the one that
# brings the SRAM clock closest to sram_clock_lead ahead of the registers'
# mean arrival at both corners. The SRAM inputs need 50 ps of hold, and each
# input that misses takes a hold cell (doc/specification.rst, Release 2.0).
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

set sram_clock_lead 20
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
  set sram_clock_lead $::env(SRAM_CLOCK_LEAD)
}
set master [$db findMaster [lindex $::env(CTS_BUF_LIST) end]]

# In a narrow core the leaves lie close to the SRAM pins, and the strongest
# driver brings the clock up to 38 ps early (the compact derivative at its
# first tree). SRAM_CLOCK_DRIVERS then names the buffers tried as the driver
# too, each on every net of the walk.
set driver_masters [list $master]
if {[info exists ::env(SRAM_CLOCK_DRIVERS)]} {
  set driver_masters [lmap name $::env(SRAM_CLOCK_DRIVERS) {$db findMaster $name}]
  if {"NULL" in $driver_masters || ![llength $driver_masters]} {
    error "SRAM_CLOCK_DRIVERS names a cell that the libraries lack: $::env(SRAM_CLOCK_DRIVERS)"
  }
}
set mean {}
set count 0
foreach entry $::sram_clocks {
  lassign $entry sram_name gate_name net_name
  set sram [$block findInst $sram_name]
  set gate [$block findInst $gate_name]
  set pin [$sram findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  if {![dict exists $mean $net_name]} {
    foreach corner {slow fast} {
      dict set mean $net_name $corner [mean_clock_arrival $net_name $corner]
    }
  }

  set nearest ""
  set best 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer under $net_name for $sram_name"
  }

  set gated [[$gate findITerm GCLK] getNet]
  set driver [odb::dbInst_create $block $master "sram_clock_driver_$count"]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  set wire [odb::dbNet_create $block "sram_clock_wire_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  foreach clock_net [list $gated $wire $net] {
    $clock_net setSigType CLOCK
  }
  $pin disconnect
  [$driver findITerm Y] connect $wire
  [$gate findITerm CLK] connect $wire
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $pin connect $net
  foreach inst [list $gate $buffer] {
    $inst setLocation $pin_x $pin_y
    $inst setPlacementStatus PLACED
  }

  set driver_input [$driver findITerm A]
  set tries {}
  foreach driver_master $driver_masters {
    if {$driver_master ne [$driver getMaster]} {
      $driver swapMaster $driver_master
    }
    for {set tree_buffer $nearest} {$tree_buffer ne "" && [is_tree_buffer $tree_buffer]} \
        {set tree_buffer [net_driver [[$tree_buffer findITerm A] getNet]]} {
      $driver_input disconnect
      $driver_input connect [[$tree_buffer findITerm Y] getNet]
      $driver setLocation {*}[$tree_buffer getLocation]
      $driver setPlacementStatus PLACED
      estimate_parasitics -placement
      set lags {}
      foreach corner {slow fast} {
        lappend lags [expr {[clock_latency [get_pins "$sram_name/clk"] $net_name $corner] - [dict get $mean $net_name $corner]}]
      }
      lappend tries [list [tcl::mathfunc::max {*}[lmap lag $lags {expr {abs($lag + $sram_clock_lead)}}]] $tree_buffer $lags $driver_master]
    }
  }
  lassign [lindex [lsort -real -index 0 $tries] 0] off tree_buffer lags driver_master
  if {$driver_master ne [$driver getMaster]} {
    $driver swapMaster $driver_master
  }
  $driver_input disconnect
  $driver_input connect [[$tree_buffer findITerm Y] getNet]
  $driver setLocation {*}[$tree_buffer getLocation]
  set driver_note ""
  if {[llength $driver_masters] > 1} {
    set driver_note " by [$driver_master getName]"
  }
  puts [format "Clock tree: %s gated at its pin, driven from %s%s (%d tried), %+.1f ps slow, %+.1f ps fast from the mean" \
    $sram_name [$tree_buffer getName] $driver_note [llength $tries] {*}$lags]
  incr count
}

# new buffers on rows and supplies
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_order.tcl]

# Placement can also take the port buffer of another input into a gate
# (scan_en into an OR2 of the compact's SRAM enables at its first layout of
# release 6.1), which sign-off refuses: every input that switches must meet a
# buffer or an inverter first. Such a port gets a buffer again at its pin,
# before the port nets are held below, and the placement after the repair
# legalizes it.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port_net eq "NULL"
      || [$port_net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "port_buffer_$name"]
  set net [odb::dbNet_create $block "port_buffer_${name}_net"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  puts "Ports: [$bterm getName] had no port buffer, [$buffer getName] added"
}
estimate_parasitics -placement

# Port delays now count from the mean arrival of the built tree.
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
stage_report cts_built

# setup and hold
# Port nets stay as they are. The repair can rebuild the logic behind an
# input buffer and take the buffer into a gate (hz_head[0] and hz_head[2] at
# the first 714 ps run), and sign-off wants a buffer at every port that
# switches.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net ne "NULL" && [$port_net getSigType] ni {CLOCK POWER GROUND}} {
    $port_net setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts
