# Pins of calicut_npd, where the hand-off abstract has them
#
# The chip takes each release as a drop-in, so every signal pin keeps the
# layer and the shape that views/calicut_npd.lef gives it. That abstract was
# written from release 1.0, whose pins followed the data flow: samples on the
# west, decisions on the east, APB and head/zone select on the north, clocks,
# reset and scan on the south. The pins are fixed, so the pin placer keeps
# them. The shapes are copied to the database unit, which place_pin would
# round about the pin's centre.
#
# A narrower outline keeps every pin but those of the east edge where the
# abstract has it: a pin on the abstract's east edge moves with that edge to
# the die's, keeping its row, layer and length (the compact derivative).

set abstract [file normalize [file join [file dirname [info script]] .. views calicut_npd.lef]]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set stream [open $abstract]
regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $stream] -> abstract_width abstract_height
seek $stream 0
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set east_shift [expr {$die_width - $abstract_width}]
set moved 0
set pin ""
set placed 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "Pins: $pin of the abstract is no port of the design"
    }
    if {[$bterm getSigType] eq "SIGNAL"} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      if {$east_shift != 0 && abs($x1 - $abstract_width) < 0.0005} {
        set x0 [expr {$x0 + $east_shift}]
        set x1 [expr {$x1 + $east_shift}]
        incr moved
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      $bpin setPlacementStatus FIRM
      incr placed
    }
    set pin ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $stream

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr ports
  }
}
if {$placed != $ports} {
  error "Pins: the abstract places $placed of $ports signal ports"
}
puts "Pins: $placed signal pins placed from $abstract"
if {$east_shift != 0} {
  puts [format "Pins: %d east pins moved %.3f um with the east edge" $moved $east_shift]
}
