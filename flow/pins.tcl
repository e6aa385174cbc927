# Pin sides of calicut_npd, in the order of the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Longest stretch of a side edge that no SRAM stands on. The SRAMs block M4
# and below, so a pin level with one would have to climb over it at once.
proc free_stretch {block core side} {
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {($side eq "left" && [$box xMin] - [$core xMin] < $reach)
        || ($side eq "right" && [$core xMax] - [$box xMax] < $reach)} {
      lappend taken [list [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set best {0 0}
  set start [$core yMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span bottom top
    if {$bottom - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $bottom]
    }
    set start [expr {max($start, $top)}]
  }
  return [format "%s:%.3f-%.3f" $side [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $best 1] / double([$block getDbUnitsPerMicron])}]]
}

# samples in on the west, decisions out on the east
set west [free_stretch $block $core left]
set east [free_stretch $block $core right]
set_io_pin_constraint -pin_names [port_names $block eq_*] -region $west
set_io_pin_constraint -pin_names [port_names $block ldpc_*] -region $east

# APB and the head and zone select from the north, clock, reset and scan
# from the south
set_io_pin_constraint -pin_names [concat [port_names $block apb_*] [port_names $block hz_*]] \
  -region top:*
set_io_pin_constraint -pin_names [concat core_clk core_rst_n [port_names $block scan_*]] \
  -region bottom:*

puts "Pins: eq_* $west, ldpc_* $east, apb_* and hz_* top, core_clk, core_rst_n and scan_* bottom"
