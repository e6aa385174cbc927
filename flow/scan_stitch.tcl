# Scan chains of calicut_npd, stitched by location after the first placement

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_common.tcl]

lassign [scan_domains $block] flops clock_of
set captures [capture_flops $clock_of]

# Order of each chain
#
# Chains 0 to 14 take the core_clk flops in 15 strips of the core from west
# to east, chain 15 the apb_clk flops. Each chain runs north along the
# western half of its flops and back south along the eastern half, so that
# both ends lie near the scan pins on the south edge.
set chains 16
set core_chains 15
set core_flops [lsort -integer -index 1 [lmap inst $flops {
  if {[dict get $clock_of $inst] ne "core_clk"} continue
  list $inst {*}[$inst getLocation]
}]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$count * $chain / $core_chains}] \
    [expr {$count * ($chain + 1) / $core_chains - 1}]]
  set order($chain) [u_turn [lmap entry $strip {lindex $entry 0}]]
}
set order($core_chains) [u_turn [lmap inst $flops {
  if {[dict get $clock_of $inst] ne "apb_clk"} continue
  set inst
}]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members $order($chain)
  for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
    set inst [lindex $members $k]
    if {![dict exists $captures $inst] && [is_reset_flop $inst]} {
      break
    }
  }
  if {$k < 0} {
    error "chain $chain has no reset flop that captures from its own clock alone"
  }
  set order($chain) [concat [lreplace $members $k $k] [list [lindex $members $k]]]
}

# stitch
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # scan_out leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "Scan: chain $chain has [llength $order($chain)] flops"
}

# scan_en buffer tree
#
# Two levels: a leaf buffer for each run of neighbouring flops of a chain,
# and a buffer for each group of leaves. The buffers are marked dont_touch,
# or the removal of synthesis buffers ahead of global placement takes them.
set leaf_fanout 24
set mid_fanout 12
set leaf_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set mid_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# The output net is named apart from its buffer, because parasitics of a
# net that shares its name with an instance are lost when they are read.
proc add_buffer {block master name input pins} {
  set net [odb::dbNet_create $block ${name}_out]
  set buffer [odb::dbInst_create $block $master $name]
  set x 0
  set y 0
  foreach pin $pins {
    $pin connect $net
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set leaves {}
set flop_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set pins [lmap inst $order($chain) {$inst findITerm SE}]
  for {set k 0} {$k < [llength $pins]} {incr k $leaf_fanout} {
    set group [lrange $pins $k [expr {$k + $leaf_fanout - 1}]]
    lappend leaves [add_buffer $block $leaf_buffer "scan_en_leaf_[llength $leaves]" $scan_enable $group]
  }
  incr flop_count [llength $pins]
}
set mids {}
for {set k 0} {$k < [llength $leaves]} {incr k $mid_fanout} {
  set group [lmap leaf [lrange $leaves $k [expr {$k + $mid_fanout - 1}]] {$leaf findITerm A}]
  lappend mids [add_buffer $block $mid_buffer "scan_en_mid_[llength $mids]" $scan_enable $group]
}
foreach buffer [concat $leaves $mids] {
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
global_connect
puts "Scan: scan_en drives [llength $mids] buffers, which drive [llength $leaves], which drive $flop_count flops"
