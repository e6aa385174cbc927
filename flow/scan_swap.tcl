# Every flop of calicut_npd becomes its muxed scan twin

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH and SDFL hold QN like DFFHQN and DFFLQN, so the logic keeps its
# polarity. swapMaster refuses a master with more pins, so each flop is
# built anew under its old name, which the register checks follow. SI stays
# open until the chains are stitched.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDF* $name]} {
    continue
  }
  if {![regsub {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $name {SDF\1\2} twin_name]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  set instance_name [$inst getName]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $twin_name] $instance_name]
  $flop setOrient $orient
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $refused]} {
  error "no scan twin for [llength $refused] flops, such as [lrange $refused 0 4]"
}
puts "Scan: swapped $swapped flops for their scan twins"

# Timing exceptions on the old flops went with them. Reading the synthesis
# constraints again puts them on the scan flops, which kept the names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
