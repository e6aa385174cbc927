# Picture of the routed calicut_npd for the README, without fill, supplies, M8 and M9,
# spare cells and SRAM clock gates marked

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

# About 800 pixels across the die
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set ::picture_resolution [expr {$width / 800.0}]

# label positions: the centre of each spare cluster and each SRAM clock gate
set marks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[regexp {^spare_(c\d+)_} $name -> cluster]} {
    dict lappend clusters $cluster [list $x $y]
  } elseif {[regexp {^u_coef\.u_gate_sram(\d+)\.} $name -> number]} {
    lappend marks [list $x $y] "gate $number"
  }
}
dict for {cluster points} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend marks [list $x $y] spare
}

gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  # spare clusters and SRAM clock gates, highlighted and labelled
  select -type Inst -name spare_* -highlight 2
  select -type Inst -name u_coef.u_gate_sram* -highlight 7
  set dbu [$::block getDbUnitsPerMicron]
  foreach {centre text} $::marks {
    lassign $centre x y
    gui::add_label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $text center white 14
  }
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
} false
