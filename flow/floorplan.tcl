# Outline, SRAM places and SRAM channels of calicut_npd

# The floorplan's setup repair reads no cell list of its own, and at 714 ps
# it sized thousands of cells down to the weak xp cells that the later stages
# bar, whose light loads speed up clock-to-Q and cost hold cells on scan
# links. FLOORPLAN_DONT_USE applies the list here too. The base keeps the
# layout of its release without it.
if {[info exists ::env(FLOORPLAN_DONT_USE)] && $::env(FLOORPLAN_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# placement site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# cell and SRAM area
#
# Each flop counts as its scan twin, which replaces it right after the
# floorplan, so that the utilization holds for the scan netlist.
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
    continue
  }
  if {[regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDF\1\2} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set arrangement $::env(SRAM_ARRANGEMENT)
set sram_count [expr {$arrangement eq "wide" ? 2 : 4}]
if {[llength $srams] != $sram_count} {
  error "expected $sram_count SRAMs, found [llength $srams]"
}
foreach inst $srams {
  if {![regexp {u_sram(\d+)} [$inst getName] -> number]} {
    error "cannot tell the SRAM number of [$inst getName]"
  }
  set sram($number) $inst
}
set sram_master [[lindex $srams 0] getMaster]
set sram_long [um [expr {max([$sram_master getWidth], [$sram_master getHeight])}]]
set sram_short [um [expr {min([$sram_master getWidth], [$sram_master getHeight])}]]
set sram_area [expr {$sram_count * $sram_long * $sram_short}]

# Outline by the sizing rule, for the netlist at hand. It must fit in the
# fixed outline of DIE_AREA and CORE_AREA, which the rule gave for the frozen
# netlist.
lassign $::env(DIE_AREA) die_llx die_lly fixed_die_width fixed_die_height
lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set margin $core_llx
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_height [expr {sqrt($core_area * $aspect)}]
set core_width [expr {$core_area / $core_height}]

# The SRAMs must fit beside a band for the datapath, and a row that ends at
# an SRAM must stay long enough to carry taps.
set row_halo_x $::env(MACRO_ROWS_HALO_X)
set row_halo_y $::env(MACRO_ROWS_HALO_Y)
set pin_channel $::env(SRAM_PIN_CHANNEL)
set pair_channel 10.0
set min_row_piece 14.0

# pdngen keeps its vias about 2.8 um clear of another SRAM's M4 obstruction,
# so the stripes at the inner ends of a turned pair need a gap between the
# two SRAMs to be reached.
set pair_gap 3.0
if {$arrangement eq "turned"} {
  set min_width [expr {2 * $sram_long + $pair_gap + $min_row_piece + $row_halo_x}]
  set min_height [expr {2 * ($sram_short + $pin_channel) + 20.0}]
} elseif {$arrangement eq "wide"} {
  set min_width [expr {2 * ($sram_short + $pin_channel) + 40.0}]
  set min_height [expr {$sram_long + 2 * $row_halo_y}]
} else {
  set min_width [expr {4 * $sram_short + 2 * ($pair_channel + $pin_channel) + 40.0}]
  set min_height [expr {$sram_long + 2 * $row_halo_y}]
}
set core_width [expr {max($core_width, $min_width, $min_height / $aspect)}]
set core_height [expr {max($core_width * $aspect, $min_height)}]

# whole rows and sites, and the aspect ratio on the die
set rows [expr {int(round($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(round(($die_height / $aspect - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

puts [format "Floorplan: cells %.1f um2 as scan flops, SRAMs %.1f um2, target %.0f%%" \
  $cell_area $sram_area [expr {100 * $utilization}]]
puts [format "Floorplan: the rule gives a die of %.3f x %.3f um, the fixed outline is %.3f x %.3f um" \
  $die_width $die_height $fixed_die_width $fixed_die_height]

# The outline is fixed for every release, so the netlist must meet the
# starting utilization in it. The rule's die above rounds to whole rows and
# sites at the aspect ratio, and is only shown.
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set rows [expr {int(round($core_height / $row_height))}]
set die_area $::env(DIE_AREA)
set core_area_box $::env(CORE_AREA)
set start_utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um in %d rows, utilization %.1f%%" \
  $fixed_die_width $fixed_die_height $core_width $core_height $rows [expr {100 * $start_utilization}]]
if {$start_utilization > $utilization} {
  error [format "the netlist fills %.1f%% of the fixed core, more than the starting utilization of %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

# The flow initializes the floorplan again from DIE_AREA and CORE_AREA after
# this hook, which gives the same rows and tracks. We do it here first only
# to place the SRAMs on the real track grid.
initialize_floorplan -die_area $die_area -core_area $core_area_box -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SRAM places
#
# Each entry: SRAM, orientation, lower left corner of the placed outline, and
# the edge that carries the pins. Turned, SRAMs 0 and 1 lie along the north
# edge and 2 and 3 along the south edge. Upright, 0 and 1 stand at the west
# end and 2 and 3 at the east end, outer one first. Wide, the SRAM that holds
# 0 and 1 stands at the west end and the one that holds 2 and 3 at the east
# end, pins facing the logic.
if {$arrangement eq "wide"} {
  set placements [list \
    01 MY $core_llx $core_lly right \
    23 R0 [expr {$core_urx - $sram_short}] $core_lly left]
} elseif {$arrangement eq "turned"} {
  set north_y [expr {$core_ury - $sram_short}]
  set east_x [expr {$core_llx + $sram_long + $pair_gap}]
  set placements [list \
    0 R90 $core_llx $north_y bottom \
    1 R90 $east_x $north_y bottom \
    2 MYR90 $core_llx $core_lly top \
    3 MYR90 $east_x $core_lly top]
} else {
  set inner_offset [expr {$sram_short + $pair_channel}]
  set placements [list \
    0 MY $core_llx $core_lly right \
    1 MY [expr {$core_llx + $inner_offset}] $core_lly right \
    3 R0 [expr {$core_urx - $sram_short}] $core_lly left \
    2 R0 [expr {$core_urx - $sram_short - $inner_offset}] $core_lly left]
}

proc track_shift {block layer axis centre inward} {
  lassign [[$block findTrackGrid $layer] getGridPattern$axis 0] origin count step
  set shift [expr {($origin - $centre) % $step}]
  if {$shift && $inward < 0} {
    set shift [expr {$shift - $step}]
  }
  return $shift
}

foreach {number orient x y pin_edge} $placements {
  set inst $sram($number)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

  # Put the pin centres on tracks, moving the SRAM into the core by less than
  # a pitch. Pins on a horizontal edge sit on M4 tracks and under M5 tracks,
  # pins on a vertical edge on M4 tracks.
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_layer [[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward_y [expr {$y > $core_lly + $sram_short ? -1 : 1}]
  if {$pin_edge in {top bottom}} {
    set access [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set x [expr {$x + [um [track_shift $block $access X $centre_x 1]]}]
  }
  set y [expr {$y + [um [track_shift $block $pin_layer Y $centre_y $inward_y]]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # pin channel
  set box [$inst getBBox]
  set channel [expr {round($pin_channel * $dbu)}]
  switch $pin_edge {
    bottom {set keepout [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]}
    top {set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]}
    left {set keepout [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]}
    right {set keepout [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]}
  }
  odb::dbBlockage_create $block {*}$keepout
  puts [format "Floorplan: SRAM %s %s at (%.3f, %.3f) %s, pins %s" $number [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] $orient $pin_edge]
}

# Halos
#
# The pin edge keeps the pin channel, a side that faces rows keeps
# MACRO_ROWS_HALO and a side on the core edge keeps none. Across the gap of
# a turned pair the halo stops at the other SRAM, because pdngen puts no via
# on an SRAM stripe inside another SRAM's halo.
set core_box [$block getCoreArea]
set touch [expr {round(0.1 * $dbu)}]
set near [expr {round(($pair_gap + 0.1) * $dbu)}]
foreach {number orient x y pin_edge} $placements {
  set box [$sram($number) getBBox]
  set halo {}
  foreach side {left bottom right top} {
    set axis [expr {$side in {left right} ? "x" : "y"}]
    set along [expr {$side in {left right} ? "y" : "x"}]
    set edge $axis[expr {$side in {left bottom} ? "Min" : "Max"}]
    set facing $axis[expr {$side in {left bottom} ? "Max" : "Min"}]
    set width [expr {$axis eq "x" ? $row_halo_x : $row_halo_y}]
    if {$side eq $pin_edge} {
      set width $pin_channel
    }
    set width [expr {round($width * $dbu)}]
    if {abs([$box $edge] - [$core_box $edge]) < $touch} {
      set width 0
    }
    foreach other $srams {
      set other_box [$other getBBox]
      set distance [expr {abs([$other_box $facing] - [$box $edge])}]
      if {$other ne $sram($number) && $distance < $near
          && [$other_box ${along}Max] > [$box ${along}Min] && [$other_box ${along}Min] < [$box ${along}Max]} {
        set width $distance
      }
    }
    lappend halo $width
  }
  odb::dbBox_create $sram($number) {*}$halo
}

# Between the two SRAMs of a pair go wires alone. The outer SRAM of an
# upright pair escapes through that channel, and a turned pair's gap would
# leave rows too short for taps. The blockage runs on over the pin channel,
# or the rows there keep a sliver in the gap.
set channel [expr {round($pin_channel * $dbu)}]
set pairs [dict get {turned {0 1 2 3} upright {0 1 3 2} wide {}} $arrangement]
foreach {first second} $pairs {
  set a [$sram($first) getBBox]
  set b [$sram($second) getBBox]
  set bottom [$a yMin]
  set top [$a yMax]
  if {$arrangement eq "turned" && $first == 0} {
    set bottom [expr {$bottom - $channel}]
  } elseif {$arrangement eq "turned"} {
    set top [expr {$top + $channel}]
  }
  odb::dbBlockage_create $block [expr {min([$a xMax], [$b xMax])}] $bottom \
    [expr {max([$a xMin], [$b xMin])}] $top
}

