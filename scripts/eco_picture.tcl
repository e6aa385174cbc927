# Picture of the region that an ECO changed: cells that the start layout
# lacks are highlighted

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# cell names of the start layout
set channel [open $::env(PICTURE_BASE_DEF)]
set text [read $channel]
close $channel
set start {}
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
foreach {- name} [regexp -all -inline -line {^\s*-\s+(\S+)\s} $components] {
  dict set start [string map {\\ {}} $name] 1
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {![dict exists $start [string map {\\ {}} [$inst getName]]]} {
    lappend added $inst
  }
}
if {![llength $added]} {
  error "no cell is new"
}

# region around the new cells, 10 um wider on each side
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list [expr {$x0 / $micron - 10}] [expr {$y0 / $micron - 10}] \
  [expr {$x1 / $micron + 10}] [expr {$y1 / $micron + 10}]] {format %.2f $value}]
puts "Picture: [llength $added] new cells in [join $area { }] um"

set ::picture_area $area
set ::picture_resolution [expr {([lindex $area 2] - [lindex $area 0]) / 500.0}]
set ::picture_added $added
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/*" visible false
  foreach inst $::picture_added {
    select -type Inst -name [$inst getName] -highlight 0
  }
  save_image -area $::picture_area -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
