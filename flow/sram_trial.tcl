# Floorplan trial: route the placed design and count markers at the SRAM pins

read_db $::env(FLOW_RESULTS)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global routing skips the clock nets, which have no tree yet, and the
# detailed router wires them without guides. Reports go to the folder that
# this runs in.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -skip_large_fanout_nets 200 -critical_nets_percentage 0 \
  -congestion_report_file congestion.rpt
detailed_route -output_drc route_drc.rpt

# markers near the SRAM pins, and SRAM pins left without wire
set near [expr {round(1.0 * $dbu)}]
set pin_boxes {}
set unrouted {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend unrouted "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set markers 0
set at_sram 0
if {[file exists route_drc.rpt]} {
  set stream [open route_drc.rpt]
  set text [read $stream]
  close $stream
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    incr markers
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    foreach box $pin_boxes {
      lassign $box px0 py0 px1 py1
      if {$x1 + $near > $px0 && $x0 - $near < $px1 && $y1 + $near > $py0 && $y0 - $near < $py1} {
        incr at_sram
        break
      }
    }
  }
}

puts "Trial: [llength $pin_boxes] SRAM signal pins, [llength $unrouted] without wire[expr {[llength $unrouted] ? " ([lrange $unrouted 0 4])" : ""}]"
puts "Trial: $markers router markers, $at_sram of them within 1 um of an SRAM pin"
write_def sram_trial.def
