# Abstract of calicut_npd read back against the routed design's pins

proc fail {message} {
  puts "Abstract: FAIL: $message"
  exit 1
}

set dir $::env(VIEWS_DIR)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $dir/calicut_npd.lef

set master [[ord::get_db] findMaster calicut_npd]
if {$master eq "NULL"} {
  fail "calicut_npd.lef holds no macro calicut_npd"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc shape {layer x0 y0 x1 y1} {
  format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1
}

# die and pins of the layout, with shapes from the die's lower left corner
set placed {}
set placed_shapes {}
set in [open $dir/work/pins.txt]
foreach line [split [string trim [read $in]] \n] {
  if {[lindex $line 0] eq "die"} {
    lassign $line - left bottom right top
    continue
  }
  lassign $line - name io use layer x0 y0 x1 y1
  dict set placed $name io $io
  dict set placed $name use $use
  dict lappend placed_shapes $name \
    [shape $layer [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
}
close $in

set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
if {abs($width - ($right - $left)) > 0.0005 || abs($height - ($top - $bottom)) > 0.0005} {
  fail "macro is $width x $height um, the die [expr {$right - $left}] x [expr {$top - $bottom}] um"
}

# each pin of the abstract against the layout's
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $placed $name]} {
    fail "pin $name is not a port of the layout"
  }
  foreach key {io use} value [list [$mterm getIoType] [$mterm getSigType]] {
    if {$value ne [dict get $placed $name $key]} {
      fail "pin $name has $key $value, the port [dict get $placed $name $key]"
    }
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [shape $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $micron}
      }]]
      dict set layers [expr {[$mterm getSigType] eq "SIGNAL" ? "signal" : "supply"}] $layer 1
    }
  }
  if {[lsort $shapes] ne [lsort [dict get $placed_shapes $name]]} {
    fail "pin $name has shapes {[lsort $shapes]}, the port {[lsort [dict get $placed_shapes $name]]}"
  }
  dict unset placed $name
}
if {[dict size $placed]} {
  fail "ports without a pin: [dict keys $placed]"
}

# obstructions
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
if {![dict size $blocked]} {
  fail "no obstructions"
}

puts [format "Abstract: pass, %d pins as placed (signals on %s, supplies on %s), %.3f x %.3f um, obstructions on %s" \
  [llength [$master getMTerms]] [lsort [dict keys [dict get $layers signal]]] \
  [lsort [dict keys [dict get $layers supply]]] $width $height [dict keys $blocked]]
