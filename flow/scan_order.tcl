# Scan chains stitched again once the clock tree stands
#
# Neighbours on one clock leaf see the same clock edge, so the link between
# them needs no hold cell. The flops of each clock are taken leaf by leaf,
# leaves in west-to-east order, and cut into chains of equal length, so each
# cut splits at most one leaf. Within a chain the leaves run north along its
# western half and back south along the eastern half, and the flops of one
# leaf follow the shortest next step.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chains 16
set core_chains 15

# The flow sources this file inside a procedure.
global captures
lassign [scan_domains $block] flops clock_of
set captures [capture_flops $clock_of]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Repair may have put buffers or inverter pairs on a link, clock inverters
# (CKINVDC) among them.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc touches_port {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc location {inst} {
  return [$inst getLocation]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# scan wire in um, flop to flop
proc scan_wire {orders} {
  set total 0
  foreach order $orders {
    for {set k 1} {$k < [llength $order]} {incr k} {
      incr total [distance [lindex $order [expr {$k - 1}]] [lindex $order $k]]
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# present chains, from each scan_in through SI pins and buffers
set old_orders {}
set scan_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set net $port_net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set net [[$inst findITerm Y] getNet]
    }
  }

  # Placement can take a scan input's port buffer into the first flop. The
  # port net is then left as it is by the repair after the tree, which could
  # not pad the link behind it for hold, so the port gets its buffer again.
  if {$net eq $port_net} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffer_${chain}_net"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    puts "Scan: scan_in\[$chain\] had no port buffer, [$buffer getName] added"
  }
  set start($chain) $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$port getNet]]
  if {[string match *dbBTerm $driver] || $driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set tail_inst [$driver getInst]
  if {[is_buffer $tail_inst]} {
    set tail($chain) [$tail_inst findITerm A]
  } else {
    set tail($chain) $port
  }

  set members {}
  set seen {}
  set front [list $start($chain)]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $clock_of $inst]} {
          if {[dict exists $seen $inst]} {
            error "scan chain $chain loops at [$inst getName]"
          }
          dict set seen $inst 1
          lappend members $inst
          lappend next [[$inst findITerm QN] getNet]
        } elseif {[is_repeater $inst] && ![$inst isDoNotTouch]} {
          set output [[$inst findITerm Y] getNet]
          if {![touches_port $output]} {
            dict set scan_buffers $inst 1
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  lappend old_orders $members
}
set old_count [llength [concat {*}$old_orders]]
if {$old_count != [llength $flops]} {
  error "the chains hold $old_count of [llength $flops] scan flops"
}

# leaves, each with its flops and centre
proc leaves_of {members} {
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set entries {}
  dict for {net insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [location $inst] ix iy
      incr x $ix
      incr y $iy
    }
    set n [llength $insts]
    lappend entries [list $net [expr {$x / $n}] [expr {$y / $n}] $insts]
  }
  return $entries
}

# Leaf pieces in U-turn order, flops of a piece by nearest next step. With
# SCAN_LEAF_ORDER = latency the pieces run from the latest clock at the fast
# corner to the earliest instead, so that every link between two leaves
# launches no earlier than it captures and needs no hold cell.
proc piece_latency {piece} {
  return [clock_latency [get_pins "[[lindex $piece 3 0] getName]/CLK"] "" fast]
}

proc chain_order {pieces} {
  if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) eq "latency"} {
    set timed [lmap piece $pieces {list [piece_latency $piece] $piece}]
    set sequence [lmap entry [lsort -real -decreasing -index 0 $timed] {lindex $entry 1}]
  } else {
    set by_x [lsort -integer -index 1 $pieces]
    set half [expr {[llength $by_x] / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set sequence [concat $north $south]
  }
  set order {}
  foreach piece $sequence {
    set left [lindex $piece 3]
    if {![llength $order]} {
      set left [lsort -integer -index 1 [lmap inst $left {list $inst {*}[location $inst]}]]
      set left [lmap entry $left {lindex $entry 0}]
      set current [lindex $left 0]
      set left [lrange $left 1 end]
      lappend order $current
    }
    while {[llength $left]} {
      set current [lindex $order end]
      set best 0
      for {set k 1} {$k < [llength $left]} {incr k} {
        if {[distance $current [lindex $left $k]] < [distance $current [lindex $left $best]]} {
          set best $k
        }
      }
      lappend order [lindex $left $best]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# core_clk leaves west to east, cut into equal chains
set core_flops [lmap inst $flops {
  if {[dict get $clock_of $inst] ne "core_clk"} continue
  set inst
}]
set count [llength $core_flops]
set chain 0
set pieces($chain) {}
set filled 0
foreach leaf [lsort -integer -index 1 [leaves_of $core_flops]] {
  lassign $leaf net x y insts
  set insts [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]] {lindex $entry 0}]
  while {[llength $insts]} {
    set room [expr {$count * ($chain + 1) / $core_chains - $filled}]
    set piece [lrange $insts 0 [expr {$room - 1}]]
    set insts [lrange $insts $room end]
    lappend pieces($chain) [list $net {*}[lrange [lindex [leaves_of $piece] 0] 1 2] $piece]
    incr filled [llength $piece]
    if {$filled == $count * ($chain + 1) / $core_chains && $chain < $core_chains - 1} {
      incr chain
      set pieces($chain) {}
    }
  }
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set order($chain) [chain_order $pieces($chain)]
}
set order($core_chains) [chain_order [leaves_of [lmap inst $flops {
  if {[dict get $clock_of $inst] ne "apb_clk"} continue
  set inst
}]]]

# The last flop must be a reset flop that captures from its own clock. A
# core chain without one trades its last flop for the nearest such flop of
# another core chain that has two or more.
proc can_end {inst} {
  return [expr {![dict exists $::captures $inst] && [is_reset_flop $inst]}]
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {[llength [lmap inst $order($chain) {if {![can_end $inst]} continue; set inst}]]} {
    continue
  }
  set last [lindex $order($chain) end]
  set best {}
  for {set other 0} {$other < $core_chains} {incr other} {
    set candidates [lmap inst $order($other) {if {![can_end $inst]} continue; set inst}]
    if {$other == $chain || [llength $candidates] < 2} {
      continue
    }
    foreach inst $candidates {
      set gap [distance $last $inst]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $other $inst]
      }
    }
  }
  if {$best eq {}} {
    error "no core chain can spare a reset flop for chain $chain"
  }
  lassign $best gap other inst
  set at [lsearch -exact $order($other) $inst]
  set order($other) [lreplace $order($other) $at $at $last]
  set order($chain) [lreplace $order($chain) end end $inst]
  puts "Scan: chain $chain ends on [$inst getName] from chain $other"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members $order($chain)
  for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
    if {[can_end [lindex $members $k]]} {
      break
    }
  }
  if {$k < 0} {
    error "chain $chain has no reset flop that captures from its own clock alone"
  }
  set order($chain) [concat [lreplace $members $k $k] [list [lindex $members $k]]]
}

# Rewire. The old links go first, with the buffers that only they needed.
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
for {set chain 0} {$chain < $chains} {incr chain} {
  $tail($chain) disconnect
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [dict keys $scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads [expr {$output eq "NULL" ? 0 : [llength [$output getITerms]] + [llength [$output getBTerms]] - 1}]
    if {$loads == 0} {
      set input [[$inst findITerm A] getNet]
      dict unset scan_buffers $inst
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}

set new_orders {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous $start($chain)
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $tail($chain) connect $previous
  lappend new_orders $order($chain)
  lappend lengths [llength $order($chain)]
}

# nets that the old links left without loads
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 1 && [string match *_scan [$net getName]]} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    incr dropped
  }
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
puts [format "Scan: reordered by clock leaf, chains %s flops (core %d to %d), %d buffers and %d nets dropped" \
  [join $lengths /] [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] $removed $dropped]
puts [format "Scan: flop-to-flop wire %.0f um before, %.0f um after" [scan_wire $old_orders] [scan_wire $new_orders]]
