# Functional ECO on a routed layout: patch logic placed beside the logic it
# joins, with every cell of the layout locked

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_MAP)

set block [ord::get_db_block]
set db [ord::get_db]
set eco $::env(ECO_NAME)

# patch netlist: {master name {pin net ..}} for each cell
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set cells {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} {
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "cannot read '[string range $statement 0 60]' in $file"
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      lappend pins $pin [string trimleft [string trim $net] \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  return $cells
}

# Names keep the backslashes of the netlist before brackets.
proc base_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$.*$} $name {} name
  return $name
}

proc escaped {name} {
  regsub -all {([][])} $name {\\\1} name
  return $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# the net that a port's chain of input and hold buffers ends on
proc input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [pin_net [[lindex $loads 0] getInst] Y]
  }
}

# Scan enable and clock nets are dont_touch, which blocks a new pin too.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# state before the edits
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# flops by name, without the suffix of their register cell
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set flops [base_name [$inst getName]] $inst
  }
}
proc flop {name} {
  if {![dict exists $::flops $name]} {
    error "no flop $name in the layout"
  }
  dict get $::flops $name
}

# names of the new registers in the synthesized netlist of the new RTL
set channel [open $::env(ECO_NAMES)]
set register_names {}
foreach {- name} [regexp -all -inline -line {^\s+\w+_ASAP7_75t_\w+\s+\\(\S+)\s+\($} [read $channel]] {
  dict set register_names [base_name $name] $name
}
close $channel

global_route -start_incremental

# ports of the patch
set port_nets {}
set clock_of_port {}
set d_new {}
dict for {port target} $eco_ports {
  lassign $target kind name
  switch $kind {
    clock { dict set clock_of_port $port $name }
    input { dict set port_nets $port [input_net $name] }
    qn { dict set port_nets $port [pin_net [flop $name] QN] }
    d_old { dict set port_nets $port [pin_net [flop $name] D] }
    d_new {
      set net [odb::dbNet_create $block "${eco}_[regsub -all {[\[\]]} $port _]"]
      dict set port_nets $port $net
      dict set d_new $name $net
    }
    default { error "unknown kind $kind for port $port" }
  }
}

# cells of the patch; flops become their scan twins
set new_cells {}
set new_flops {}
set clock_of {}
foreach cell [read_netlist $::env(ECO_PATCH)] {
  lassign $cell master_name name pins
  set flop_cell [regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name {SDF\1\2} master_name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {$flop_cell} {
    set register $eco_prefix[base_name $name]
    if {![dict exists $register_names $register]} {
      error "register $register is not in $::env(ECO_NAMES)"
    }
    set inst_name [escaped [dict get $register_names $register]]
  } else {
    set inst_name ${eco}_[regsub -all {[\[\]$.]} $name _]
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "$inst_name is in the layout already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_cells $inst
  if {$flop_cell} {
    lappend new_flops $inst
  }
  foreach {pin net_name} $pins {
    if {[dict exists $clock_of_port $net_name]} {
      dict set clock_of $inst [dict get $clock_of_port $net_name]
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet ${eco}_$net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco}_$net_name]
      }
    }
    join_net [$inst findITerm $pin] $net
  }
}

# response registers onto the patched next state
dict for {name net} $d_new {
  set iterm [[flop $name] findITerm D]
  $iterm disconnect
  join_net $iterm $net
}

# Start points: each new cell at the mean of the placed pins on its nets,
# then moved toward its new neighbours. Wide nets (resets) pull nowhere.
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $cells [$other_inst getName]]} {
        lappend points [center $other_inst]
      } else {
        lappend others $other_inst
      }
    }
  }
  dict set anchors $inst $points
  dict set neighbours $inst $others
}
set all_points [concat {*}[dict values $anchors]]
set mean_x [expr {[::tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}]
set mean_y [expr {[::tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]
set place {}
foreach inst $new_cells {
  dict set place $inst [list $mean_x $mean_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [concat [dict get $anchors $inst] \
      [lmap other [dict get $neighbours $inst] {dict get $place $other}]]
    if {![llength $points]} {
      continue
    }
    dict set place $inst [list \
      [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal sites for the new cells, the rest locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "$moved cells of the layout moved"
}

# Inputs: each new pin on the net of the port's buffer tree whose driver is
# nearest, since the root net of a wide input (the core reset) lies at the
# port
proc buffer_tree {net} {
  set tree {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend tree $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [dict exists $::cells [$inst getName]]} {
          lappend next [pin_net $inst Y]
        }
      }
    }
    set front $next
  }
  return $tree
}

dict for {port target} $eco_ports {
  lassign $target kind name
  if {$kind ne "input"} {
    continue
  }
  set root [dict get $port_nets $port]
  set tree {}
  foreach net [buffer_tree [[$block findBTerm $name] getNet]] {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend tree [list $net [center [$driver getInst]]]
    }
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    set best ""
    foreach entry $tree {
      lassign $entry net point
      set length [distance $point [center $inst]]
      if {$best eq "" || $length < $best_distance} {
        set best $net
        set best_distance $length
      }
    }
    if {$best ne $root} {
      $iterm disconnect
      join_net $iterm $best
    }
  }
}

# Clocks: each new flop on the nearest leaf of its clock's ungated tree that
# clocks flops of the layout, with at most four new sinks on a leaf. Leaves
# that feed only clock gates arrive a gate's delay early.
set leaves {}
set seen_leaves {}
foreach inst [dict values $flops] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen_leaves $net]} {
    continue
  }
  dict set seen_leaves $net 1
  if {[regexp {^clknet_leaf_\d+_(\w+)$} [$net getName] -> clock]} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      dict lappend leaves $clock [list $net [center [$driver getInst]] 0]
    }
  }
}
foreach inst $new_flops {
  set clock [dict get $clock_of $inst]
  set best -1
  set best_distance 0
  set index 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net point added
    set length [distance $point [center $inst]]
    if {$added < 4 && ($best < 0 || $length < $best_distance)} {
      set best $index
      set best_distance $length
    }
    incr index
  }
  if {$best < 0} {
    error "no leaf of $clock left for [$inst getName]"
  }
  set leaf [lindex [dict get $leaves $clock] $best]
  join_net [$inst findITerm CLK] [lindex $leaf 0]
  dict set leaves $clock [lreplace [dict get $leaves $clock] $best $best \
    [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]]]
}

# Scan enable from the nearest old scan flop
set old_flops [lmap inst [dict values $flops] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $new_flops {
  set nearest ""
  foreach old $old_flops {
    set length [distance [center $old] [center $inst]]
    if {$nearest eq "" || $length < $nearest_distance} {
      set nearest $old
      set nearest_distance $length
    }
  }
  join_net [$inst findITerm SE] [pin_net $nearest SE]
}

# Scan chains: the new flops of each clock go at the end of the chain of
# that clock that ends nearest to them, ordered by a nearest-neighbour walk
# from its last flop, and never end on a synchronizer's first stage.
proc chain_tail {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_out\[$chain\] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $net $sink]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven through [$inst getName]"
    }
    set sink [$inst findITerm A]
    set net [pin_net $inst A]
  }
}

set stitched {}
set scan_buffers {}
set scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {clock chains} $eco_chains {
  set members [lmap inst $new_flops {
    if {[dict get $clock_of $inst] ne $clock} continue
    set inst
  }]
  if {![llength $members]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  set best ""
  foreach chain $chains {
    set tail [chain_tail $chain]
    set length [distance [center [lindex $tail 0]] $middle]
    if {$best eq "" || $length < $best_distance} {
      set best $chain
      set best_distance $length
      set best_tail $tail
    }
  }
  lassign $best_tail last tail_net sink

  set order {}
  set point [center $last]
  while {[llength $members]} {
    set pick 0
    set pick_distance -1
    for {set index 0} {$index < [llength $members]} {incr index} {
      set length [distance $point [center [lindex $members $index]]]
      if {$pick_distance < 0 || $length < $pick_distance} {
        set pick $index
        set pick_distance $length
      }
    }
    set inst [lindex $members $pick]
    lappend order $inst
    set point [center $inst]
    set members [lreplace $members $pick $pick]
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Each new SI is fed through a buffer beside its flop. Neighbours in the
  # chain hang on different clock leaves, and a bare QN to SI hop left only
  # 3 ps of hold at FF.
  set previous $tail_net
  foreach inst $order {
    set index [llength $scan_buffers]
    set buffer [odb::dbInst_create $block $scan_buffer_master ${eco}_scan_buffer_$index]
    set net [odb::dbNet_create $block ${eco}_scan_in_$index]
    join_net [$buffer findITerm A] $previous
    [$buffer findITerm Y] connect $net
    [$inst findITerm SI] connect $net
    lassign [center $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    set previous [$inst findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      $previous connect [odb::dbNet_create $block "${eco}_scan_[llength $stitched]"]
    }
    set previous [$previous getNet]
    lappend stitched $inst
  }
  $sink disconnect
  join_net $sink $previous
  puts "Eco: [llength $order] $clock flops at the end of chain $best, after [$last getName]"
}

# legal sites for the scan buffers, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $scan_buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lappend new_cells {*}$scan_buffers

global_connect

# wires of the changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Eco: [llength $new_cells] cells added ([llength $new_flops] flops), [llength $changed] nets to route"
set report [open $::env(REPORTS_DIR)/${eco}_nets.txt w]
puts $report [join [lsort $changed] \n]
close $report

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/${eco}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "Eco: nets left unrouted"
}
set report [open $::env(REPORTS_DIR)/${eco}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers} {
  write_db $::env(RESULTS_DIR)/${eco}-failed.odb
  error "Eco: $markers routing violations (layout in ${eco}-failed.odb)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
