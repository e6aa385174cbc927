# Metal-only ECO on the routed release database: spare cells are rewired
# from their ties to the nets of the map, and only the nets that changed are
# routed, on M2 to M4. No cell is added, removed, resized or moved.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_MAP)

set block [ord::get_db_block]
set eco $::env(ECO_NAME)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# cells before the edit
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# the cells to use must be spares with every input on a tie
foreach name $eco_cells {
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "$name is not a spare cell"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_*_low [$net getName]])} {
      error "$name/[[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "$name/[[$iterm getMTerm] getName] drives [$net getName] already"
    }
  }
}

# Spares, scan enable and clock nets are dont_touch, which blocks any edit
# of their pins, so the mark is lifted for the edit and put back.
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# layers that a routed net's wire uses, vias by their top layer
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  odb::delete_dbWireDecoder $decoder
  return [dict keys $layers]
}

lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc above_top {net} {
  foreach layer [wire_layers $net] {
    if {[[$::tech findLayer $layer] getRoutingLevel] > $::top_level} {
      return 1
    }
  }
  return 0
}

global_route -start_incremental

set lost {}
set gained {}
set created {}
foreach entry $eco_pins {
  lassign $entry inst_name pin net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {[string match ${eco}_* $net_name]} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      dict set created $net_name 1
    }
  } elseif {$net eq "NULL"} {
    error "no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "$inst_name/$pin is on $net_name already"
    }
    dict set lost [$old getName] 1
  }
  join_net $iterm $net
  if {![dict exists $created $net_name]} {
    dict set gained $net_name 1
  }
}

# A net that lost a pin is routed again from its pins, since its old wire
# reaches the pin that left. A net that only gained one keeps its wire but
# for the stretches near the new branch that the incremental global route
# takes off, which the router draws again.
set rerouted {}
foreach net_name [dict keys $lost] {
  set net [$block findNet $net_name]
  if {[above_top $net]} {
    error "$net_name lost a pin and has wire above $top_layer"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net_name
}
# A layer range on a net with wire above it has that wire routed anew, so
# those nets get none.
set branched {}
set branched_high {}
foreach net_name [dict keys $gained] {
  if {[dict exists $lost $net_name]} {
    continue
  }
  if {[above_top [$block findNet $net_name]]} {
    lappend branched_high $net_name
  } else {
    lappend branched $net_name
  }
}
set routed [concat [dict keys $created] $rerouted]
puts "Eco: [llength $eco_cells] spare cells used, [dict size $created] nets new,\
  [llength $rerouted] routed again, [expr {[llength $branched] + [llength $branched_high]}] branched"
puts "Eco: routed again: [lsort $rerouted]"
puts "Eco: branched: [lsort $branched]"
puts "Eco: branched, with wire above $top_layer: [lsort $branched_high]"

set_net_routing -layers $::env(ECO_LAYERS) [concat $routed $branched]
global_route -end_incremental
detailed_route -skip_antennas -verbose 1 -bottom_routing_layer $bottom_layer

# nothing placed may have changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "Eco: new cell $name"
    incr changed
    continue
  }
  lassign [dict get $cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location \
      || [$inst getOrient] ne $orient} {
    puts "Eco: cell $name changed"
    incr changed
  }
}
if {[$block getInsts] ne "" && [llength [$block getInsts]] != [dict size $cells]} {
  puts "Eco: [expr {[dict size $cells] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
if {$changed} {
  error "$changed cells added, removed or changed"
}
check_wiring

set channel [open $::env(RESULTS_DIR)/5_eco_nets.txt w]
puts $channel [join [lsort [concat $routed $branched $branched_high]] \n]
close $channel
write_db $::env(RESULTS_DIR)/5_eco.odb
