# Picture of the region that a metal-only ECO changed: the spare cells that
# it uses and the nets that it routed are highlighted

set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master [expr {[info exists ::env(SRAM_MASTER)] && $::env(SRAM_MASTER) ne "" ? $::env(SRAM_MASTER) : "fakeram_256x128"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(PICTURE_DEF)
if {$sram_master ni [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]} {
  error "no $sram_master in $::env(PICTURE_DEF)"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# used spares from the ECO map, routed nets from a file of names
set channel [open $::env(PICTURE_MAP)]
set used [lsort -unique [regexp -all -inline {\mspare_c\d+_\w+?_\d+\M} [read $channel]]]
close $channel
set channel [open $::env(PICTURE_NETS)]
set net_names [split [string trim [read $channel]]]
close $channel

set cells {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  lappend cells $inst
}
set nets {}
foreach name $net_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend nets $net
}

# region around the used cells and the pins of the routed nets, clock and
# scan enable trees left out, 4 um wider on each side
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach net $nets {
  if {[string match clknet* [$net getName]] || [string match scan_en* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set area [lmap value [list [expr {$x0 / $micron - 4}] [expr {$y0 / $micron - 4}] \
  [expr {$x1 / $micron + 4}] [expr {$y1 / $micron + 4}]] {format %.2f $value}]
puts "Picture: [llength $cells] used spares, [llength $nets] routed nets, in [join $area { }] um"

set ::picture_area $area
set ::picture_resolution [expr {([lindex $area 2] - [lindex $area 0]) / 800.0}]
set ::picture_cells $cells
set ::picture_nets $nets
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach kind {Signal Power Ground Clock Reset} {
    gui::set_display_controls "Nets/$kind" visible false
  }
  foreach inst $::picture_cells {
    select -type Inst -name [$inst getName] -highlight 0
  }
  foreach net $::picture_nets {
    select -type Net -name [$net getName] -highlight 1
  }
  save_image -area $::picture_area -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
