# Clock wires and SRAM clock pins ahead of the tree

# Clock nets are routed on M5 and above, whose resistance is about a third
# of the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# Each SRAM is clocked through its own clock gate, whose output drives the
# SRAM clock pin alone. The tree builder would give the gates a branch of
# their own, clocked well ahead of the registers, so the gates' clock pins
# leave the net here and join the register tree once it is built (cts.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock pin on a net"
  }
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [[$pin getNet] getITerms]] != 2} {
    error "SRAM [$inst getName] is not clocked by a clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_clocks [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "Clock tree: [llength $::sram_clocks] SRAM clock gates off their nets until the tree is built"
