# Release 4.1 on the routed release 4.0 wide layout: every pin that changes,
# as {instance pin net}. A net named wide41_* is new; any other net is one of
# release 4.0 that the pin joins.
#
# u_sram01: the OR3 input from the reset inverter goes to a tie-low net, and
# the inverter keeps its input on the reset buffer with no load.
#
# u_sram23: the reset inverter's net climbs to M5 on its way to the OR3, so
# cutting it would leave a dead end or change V4 and M5. Instead a spare OR2
# takes scan_en and the sram_select[1] complement and drives the chip enable
# inverter, and the OR3 is left with no load.

set eco_cells {spare_c10_or2_1}

set eco_pins {
  {_31032_ A spare_c1_tie_11_low}

  {spare_c10_or2_1 A net3828}
  {spare_c10_or2_1 B net3787}
  {spare_c10_or2_1 Y wide41_sram23_disable}
  {_31306_ A wide41_sram23_disable}
}
