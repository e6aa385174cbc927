# Clock wires and SRAM clock pins ahead of the tree

# Clock nets are routed on M5 and above, whose resistance is about a third
# of the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree once it is built (cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock pins off their nets until the tree is built"
