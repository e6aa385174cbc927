# ECO 1: where each port of the patch logic joins the routed layout
#
#   clock CLOCK   the nearest leaf of that clock's ungated tree, flop by flop
#   input PORT    the net that the port's input buffers feed
#   qn FLOP       the QN net of that flop
#   d_old FLOP    the net on D of that flop before the ECO
#   d_new FLOP    D of that flop, taken off its old net
#
# Flops are named as in the synthesized netlist, without the suffix from
# the '$' on.

set eco_prefix u_coef.
set eco_ports {
  core_clk        {clock core_clk}
  apb_clk         {clock apb_clk}
  core_rst_n      {input core_rst_n}
  apb_presetn     {input apb_presetn}
  apb_psel        {input apb_psel}
  apb_penable     {input apb_penable}
  apb_pwrite      {input apb_pwrite}
  load_strobe_n   {qn u_coef.load_strobe}
  pslverr_next    {d_old u_coef.apb_pslverr}
  pslverr_patched {d_new u_coef.apb_pslverr}
}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend eco_ports "apb_paddr\[$bit\]" [list input "apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend eco_ports "load_step_n\[$bit\]" [list qn "u_coef.load_step\[$bit\]"]
}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend eco_ports "load_set_n\[$bit\]" [list qn "u_coef.load_set\[$bit\]"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  lappend eco_ports "apb_state_n\[$bit\]" [list qn "u_coef.apb_state\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend eco_ports "prdata_next\[$bit\]" [list d_old "u_coef.apb_prdata\[$bit\]"]
  lappend eco_ports "prdata_patched\[$bit\]" [list d_new "u_coef.apb_prdata\[$bit\]"]
}

# scan chain of each clock that takes the new flops: chain 15 holds the
# apb_clk flops; the core_clk flops go to the core chain that ends nearest
set eco_chains {apb_clk {15} core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}
