# Registers of edge ports held near their pins
#
# PORT_REGIONS lists a port pattern, a width and a depth in um for each group
# of ports. The registers that capture from those ports are kept in a box of
# that size on the core edge of the pins, centred on them, through global and
# detailed placement. Other cells may share the box.

source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach {pattern width depth} $::env(PORT_REGIONS) {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {![llength $xs]} {
    error "Port regions: no port matches $pattern"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set half [expr {round($width * $dbu / 2.0)}]
  set inward [expr {round($depth * $dbu)}]

  # the core edge nearest the pins
  set die [$block getDieArea]
  set edges [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  switch $edge {
    north {set box [list [expr {$x - $half}] [expr {[$core yMax] - $inward}] [expr {$x + $half}] [$core yMax]]}
    south {set box [list [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [expr {[$core yMin] + $inward}]]}
    west {set box [list [$core xMin] [expr {$y - $half}] [expr {[$core xMin] + $inward}] [expr {$y + $half}]]}
    east {set box [list [expr {[$core xMax] - $inward}] [expr {$y - $half}] [$core xMax] [expr {$y + $half}]]}
  }

  set registers [port_registers [list $pattern] in]
  if {![llength $registers]} {
    error "Port regions: no register captures from $pattern"
  }
  set name "port_region_[regsub -all {\W} $pattern {}]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst [$block findInst $register]
  }
  puts [format "Port regions: %d registers of %s held on the %s edge in (%.2f, %.2f) to (%.2f, %.2f)" \
    [llength $registers] $pattern $edge {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
