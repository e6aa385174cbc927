# Floorplan and scan checks of a placed calicut_npd

# Inputs come from the environment: PLACED_DEF, and optionally FLOORPLAN_DEF
# (the layout right after the floorplan, for the utilization it starts from),
# FLOW_CONFIG, SRAM_ARRANGEMENT, which overrides the one in FLOW_CONFIG, and
# SRAM_MASTER (fakeram_256x128 by default).
set platform $::env(FLOW_HOME)/platforms/asap7
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
set placed_def $::env(PLACED_DEF)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : $placed_def}]

# targets
#
# The base and the wide derivative start at 53% in the 2:1 outline of the
# specification. The compact derivative keeps the height of 98.55 um for the
# west and east pin rows in a narrower outline, so it starts at 60%.
set targets {
  base {197.1 98.55 0.53}
  compact {172.8 98.55 0.60}
}
set product [expr {[info exists ::env(CHECK_PRODUCT)] && $::env(CHECK_PRODUCT) ne "" ? $::env(CHECK_PRODUCT) : "base"}]
if {![dict exists $targets $product]} {
  puts "FAIL no floorplan targets for the product '$product'"
  exit 1
}
lassign [dict get $targets $product] width height target_utilization
set outline [list $width $height]
set target_aspect [expr {$width / $height}]
set utilization_tolerance 0.03
set aspect_tolerance 0.02
set edge_tolerance 0.05
set chains 16
set apb_chain 15
set max_enable_fanout 48

set failures 0
proc result {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

# Settings, with an included file read where it is included. An include
# path built from make variables is taken as a file beside the config.
proc read_settings {file} {
  global max_layer channel arrangement
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if {[regexp {^\s*-?include\s+(.*\S)} $line -> included]} {
      if {[regsub {^.*\)/?} $included {} name]} {
        set included [file join [file dirname $file] $name]
      }
      read_settings $included
    }
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
    regexp {^\s*export\s+SRAM_PIN_CHANNEL\s*\??=\s*(\S+)} $line -> channel
    regexp {^\s*export\s+SRAM_ARRANGEMENT\s*\??=\s*(\S+)} $line -> arrangement
  }
}
set max_layer ""
set channel ""
set arrangement turned
read_settings $config
if {[info exists ::env(SRAM_ARRANGEMENT)]} {
  set arrangement $::env(SRAM_ARRANGEMENT)
}
result [expr {$max_layer eq "M7"}] "MAX_ROUTING_LAYER is M7 in $config (found '$max_layer')"
result [expr {$channel ne "" && $channel > 0}] "SRAM_PIN_CHANNEL is set in $config (found '$channel')"

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

if {[catch {read_def $placed_def} message]} {
  puts "FAIL cannot read $placed_def with the SRAM $sram_master: $message"
  exit 1
}
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the floorplan, over the placed core
set stream [open $floorplan_def]
set text [read $stream]
close $stream
set used 0.0
foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} \
    [lindex [regexp -inline {COMPONENTS.*?END COMPONENTS} $text] 0]] {
  set master [$db findMaster $master]
  if {$master ne "NULL" && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set used [expr {$used + [area_of $master]}]
  }
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization at the floorplan %.1f%% (cells and SRAMs over the core), target %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# The outline is fixed: a netlist that needs a larger one is an error.
set die_size [list [um [$die dx]] [um [$die dy]]]
set fixed [expr {[$die xMin] == 0 && [$die yMin] == 0}]
foreach measured $die_size wanted $outline {
  set fixed [expr {$fixed && abs($measured - $wanted) < 0.0005}]
}
result $fixed [format "die %.3f x %.3f um at the origin, fixed outline %s x %s um" {*}$die_size {*}$outline]

set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "outline %.3f x %.3f um, %.3f:1 east-west (target %.3f:1)" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

# SRAMs: the core edge each one sits on, the edge of its pins and, where it
# is fixed, its orientation
switch $arrangement {
  turned {
    set plan {0 {top bottom} 1 {top bottom} 2 {bottom top} 3 {bottom top}}
    set expected "four SRAMs u_sram0 to u_sram3"
  }
  upright {
    set plan {0 {left right} 1 {left right} 2 {right left} 3 {right left}}
    set expected "four SRAMs u_sram0 to u_sram3"
  }
  wide {
    set plan {01 {left right MY} 23 {right left R0}}
    set expected "two SRAMs u_sram01 and u_sram23"
  }
  default {
    puts "FAIL SRAM_ARRANGEMENT is turned, upright or wide (found '$arrangement')"
    exit 1
  }
}

proc edge_of {box side} {
  switch $side {
    left {return [$box xMin]}
    right {return [$box xMax]}
    bottom {return [$box yMin]}
    top {return [$box yMax]}
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp {u_sram(\d+)} [$inst getName] -> number]} {
    dict set srams $number $inst
  }
}
result [expr {[lsort [dict keys $srams]] eq [dict keys $plan]}] "$expected ([dict size $srams] found)"

proc cells_in {block zone} {
  lassign $zone x0 y0 x1 y1
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend found [$inst getName]
    }
  }
  return $found
}

set tolerance [expr {round($edge_tolerance * [$block getDbUnitsPerMicron])}]
set channel_dbu [expr {round($channel * [$block getDbUnitsPerMicron])}]
dict for {number inst} $srams {
  if {![dict exists $plan $number]} {
    continue
  }
  lassign [dict get $plan $number] outer pin_side orient
  set box [$inst getBBox]
  set name [$inst getName]

  # flush with the core edges
  set flush [expr {abs([edge_of $box $outer] - [edge_of $core $outer]) <= $tolerance}]
  if {$arrangement eq "upright" && $number in {1 2}} {
    set flush [expr {[edge_of $box bottom] - [edge_of $core bottom] <= $tolerance}]
  } elseif {$arrangement eq "upright"} {
    set flush [expr {$flush && [edge_of $box bottom] - [edge_of $core bottom] <= $tolerance}]
  }
  set edges [expr {$arrangement ne "upright" ? $outer : ($number in {1 2} ? "bottom" : "$outer and bottom")}]
  result $flush "SRAM $number ($name) flush with the core's $edges edge, orientation [$inst getOrient]"
  if {$orient ne ""} {
    result [expr {[$inst getOrient] eq $orient}] "SRAM $number is placed $orient (found [$inst getOrient])"
  }

  # every signal pin on the edge that faces the band
  set off 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr pins
    if {abs([edge_of [$iterm getBBox] $pin_side] - [edge_of $box $pin_side]) > $tolerance} {
      incr off
    }
  }
  result [expr {$pins > 0 && $off == 0}] "SRAM $number has its $pins signal pins on its $pin_side edge ($off elsewhere)"

  # no cell in the channel in front of the pins
  switch $pin_side {
    bottom {set zone [list [$box xMin] [expr {[$box yMin] - $channel_dbu}] [$box xMax] [$box yMin]]}
    top {set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_dbu}]]}
    left {set zone [list [expr {[$box xMin] - $channel_dbu}] [$box yMin] [$box xMin] [$box yMax]]}
    right {set zone [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_dbu}] [$box yMax]]}
  }
  set intruders [cells_in $block $zone]
  result [expr {[llength $intruders] == 0}] \
    "SRAM $number keeps $channel um in front of its pins free of cells ([llength $intruders] inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
}

# Upright, the channel between the two SRAMs of a pair carries wire only.
if {$arrangement eq "upright"} {
  foreach {outer inner} {0 1 3 2} {
    if {![dict exists $srams $outer] || ![dict exists $srams $inner]} {
      continue
    }
    set a [[dict get $srams $outer] getBBox]
    set b [[dict get $srams $inner] getBBox]
    set zone [list [expr {min([$a xMax], [$b xMax])}] [$a yMin] [expr {max([$a xMin], [$b xMin])}] [$a yMax]]
    set intruders [cells_in $block $zone]
    result [expr {[llength $intruders] == 0}] \
      "the channel between SRAMs $outer and $inner is free of cells ([llength $intruders] inside)"
  }
}

# every M4 supply stripe of every SRAM carries a via from the grid
dict for {number inst} $srams {
  set stripes 0
  set open 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias {}
    if {[$iterm getNet] ne "NULL"} {
      foreach swire [[$iterm getNet] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M4"} {
            lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    foreach {layer stripe} [join [$iterm getGeometries]] {
      if {[$layer getName] ne "M4"} {
        continue
      }
      incr stripes
      set hit 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x1 > [$stripe xMin] && $x0 < [$stripe xMax] && $y1 > [$stripe yMin] && $y0 < [$stripe yMax]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        incr open
      }
    }
  }
  result [expr {$stripes > 0 && $open == 0}] "SRAM $number: [expr {$stripes - $open}] of $stripes M4 supply stripes reach the grid"
}

# pins
proc side_of {die bterm} {
  set box [$bterm getBBox]
  foreach side {left right bottom top} {
    if {[edge_of $box $side] == [edge_of $die $side]} {
      return $side
    }
  }
  return inside
}

set sides {eq_* left ldpc_* right apb_* top hz_* top core_clk bottom core_rst_n bottom scan_* bottom}
set tech [ord::get_db_tech]
set max_level [[$tech findLayer M7] getRoutingLevel]
foreach {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    set found [side_of $die $bterm]
    if {$found ne $side} {
      lappend wrong "[$bterm getName] ($found)"
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count $pattern pins on the $side edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
}

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {[llength $high] == 0}] "signal pins and wires on M7 and below[expr {[llength $high] ? ", not [lrange $high 0 3]" : ""}]"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Repair may put buffers or pairs of inverters into a chain.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# pins and ports that a net reaches through buffers and inverters
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# spare flops (spare_*) are kept out of the chains
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    dict set flops $inst [clock_port [$inst findITerm CLK]]
  }
}

# the clocks of the registers in the logic cone behind a pin
proc cone_clocks {iterm flops} {
  set clocks {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $flops $inst]} {
      dict set clocks [dict get $flops $inst] 1
    } elseif {[[$inst getMaster] isBlock]} {
      dict set clocks [clock_port [$inst findITerm clk]] 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $clocks]
}

set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set members {}
  set state broken
  while {$net ne "NULL" && [llength $members] <= [dict size $flops]} {
    set found [reach $net]
    set next {}
    foreach term $found {
      if {[string match *dbBTerm $term] && [$term getName] eq "scan_out\[$chain\]" && [llength $members]} {
        set state ended
      } elseif {[string match *dbITerm $term] && [[$term getMTerm] getName] eq "SI"} {
        lappend next [$term getInst]
      }
    }
    if {$state eq "ended" || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $members {dict get $flops $inst}]]
  set want [expr {$chain == $apb_chain ? "apb_clk" : "core_clk"}]
  result [expr {$state eq "ended" && $clocks eq $want}] \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $members] flops of [join $clocks {, }] (wanted $want only)"
  if {$state eq "ended"} {
    set last [lindex $members end]
    set crossing [lsearch -all -inline -not -exact [cone_clocks [$last findITerm D] $flops] $want]
    result [expr {[llength $crossing] == 0}] "chain $chain ends on [$last getName], which captures from $want only"
  }
  foreach inst $members {
    dict incr chained $inst
  }
}
set missing [expr {[dict size $flops] - [dict size $chained]}]
set twice [llength [lmap {inst count} $chained {if {$count < 2} continue; set inst}]]
result [expr {$missing == 0 && $twice == 0}] \
  "all [dict size $flops] scan flops are on exactly one chain ($missing on none, $twice on several)"

# scan_en reaches every enable pin through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set reached 0
set nets [list $enable]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [dict exists $flops $inst]} {
      incr reached
    }
  }
}
result [expr {$reached == [dict size $flops] && $widest <= $max_enable_fanout}] \
  "scan_en reaches $reached of [dict size $flops] SE pins through buffers, at most $widest pins a net (limit $max_enable_fanout)"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failed"
if {$failures} {
  exit 1
}
